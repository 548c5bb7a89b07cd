include = "signoff/ebc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ebc_top/synth/ebc_top.v"
def = "build/ebc_top/results/asap7/ebc_top/base/6_final.def"
gds = "build/ebc_top/results/asap7/ebc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebc_top_shift.sdc"]

[[macro]]
name = "ebc_lane"
lef = "build/ebc_lane/abstract/ebc_lane.lef"
gds = "build/ebc_lane/results/asap7/ebc_lane/base/6_final.gds"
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
scheme = "synchroniser"
from = ["u_link_fifo.write_gray*", "u_link_fifo.read_gray*", "u_budget_cdc.write_gray*", "u_budget_cdc.read_gray*"]
reason = "Gray-coded write and read pointers of both asynchronous FIFOs, each through ebc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.entries*", "u_budget_cdc.entries*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "u_link_reset_sync.stage2"]
reason = "each domain's synchronous reset, brought into the other domain through ebc_sync for both sides of the crossings"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[mutants.keep]]
module = "ebc_rate_ctrl"
reason = "its writes at a variable index (result_len, ids) are read for mutation as shifts that write_verilog prints as part-selects starting below bit 0, which the simulator reads as 0, so every run fails on the module as read with no mutant on; it is simulated as written"
