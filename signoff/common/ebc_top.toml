design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ebc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebc_top_shift.sdc"]

[[macro]]
name = "ebc_lane"
lef = "build/ebc_top/lane/ebc_lane.lef"
gds = "build/ebc_lane/results/asap7/ebc_lane/base_eco/6_final.gds"
lib = { slow = "build/ebc_lane/abstract/ebc_lane_slow.lib", typical = "build/ebc_lane/abstract/ebc_lane_typical.lib", fast = "build/ebc_lane/abstract/ebc_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted asynchronously and released through ebc_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight from the pins"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["gen_lane[*].u_lane.scan_in"]
reason = "scan inputs, held by the tester in function mode, and taken by each lane's first scan flop only with scan_en high"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray*", "u_link_fifo.read_gray*", "u_budget_cdc.write_gray*", "u_budget_cdc.read_gray*"]
reason = "Gray-coded write and read pointers of both asynchronous FIFOs, each through ebc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.entries*", "u_budget_cdc.entries*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_link_reset_sync.stage2"]
reason = "each reset synchronizer's last stage, taken ahead of any distribution register and brought into the other domain through ebc_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
