include = "signoff/ebc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ebc_top/synth/ebc_top.v"
def = "build/ebc_top/results/asap7/ebc_top/base_eco/6_final.def"
gds = "build/ebc_top/results/asap7/ebc_top/base_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebc_top_shift.sdc"]

[[macro]]
name = "ebc_lane"
lef = "build/ebc_top/lane/ebc_lane.lef"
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

# bumps on a 40 um grid with the rails alternating, each feeding its rail's M9 straps along the 16 um of its pad
[power]
sources.VDD = [
  ["M9", 24.960, 12.000], ["M9", 24.960, 14.000], ["M9", 24.960, 16.000], ["M9", 24.960, 18.000], ["M9", 24.960, 20.000], ["M9", 24.960, 22.000],
  ["M9", 24.960, 24.000], ["M9", 24.960, 26.000], ["M9", 24.960, 28.000], ["M9", 18.960, 12.000], ["M9", 18.960, 14.000], ["M9", 18.960, 16.000],
  ["M9", 18.960, 18.000], ["M9", 18.960, 20.000], ["M9", 18.960, 22.000], ["M9", 18.960, 24.000], ["M9", 18.960, 26.000], ["M9", 18.960, 28.000],
  ["M9", 12.960, 12.000], ["M9", 12.960, 14.000], ["M9", 12.960, 16.000], ["M9", 12.960, 18.000], ["M9", 12.960, 20.000], ["M9", 12.960, 22.000],
  ["M9", 12.960, 24.000], ["M9", 12.960, 26.000], ["M9", 12.960, 28.000], ["M9", 24.960, 92.000], ["M9", 24.960, 94.000], ["M9", 24.960, 96.000],
  ["M9", 24.960, 98.000], ["M9", 24.960, 100.000], ["M9", 24.960, 102.000], ["M9", 24.960, 104.000], ["M9", 24.960, 106.000], ["M9", 24.960, 108.000],
  ["M9", 18.960, 92.000], ["M9", 18.960, 94.000], ["M9", 18.960, 96.000], ["M9", 18.960, 98.000], ["M9", 18.960, 100.000], ["M9", 18.960, 102.000],
  ["M9", 18.960, 104.000], ["M9", 18.960, 106.000], ["M9", 18.960, 108.000], ["M9", 12.960, 92.000], ["M9", 12.960, 94.000], ["M9", 12.960, 96.000],
  ["M9", 12.960, 98.000], ["M9", 12.960, 100.000], ["M9", 12.960, 102.000], ["M9", 12.960, 104.000], ["M9", 12.960, 106.000], ["M9", 12.960, 108.000],
  ["M9", 24.960, 172.000], ["M9", 24.960, 174.000], ["M9", 24.960, 176.000], ["M9", 24.960, 178.000], ["M9", 24.960, 180.000], ["M9", 24.960, 182.000],
  ["M9", 24.960, 184.000], ["M9", 24.960, 186.000], ["M9", 24.960, 188.000], ["M9", 18.960, 172.000], ["M9", 18.960, 174.000], ["M9", 18.960, 176.000],
  ["M9", 18.960, 178.000], ["M9", 18.960, 180.000], ["M9", 18.960, 182.000], ["M9", 18.960, 184.000], ["M9", 18.960, 186.000], ["M9", 18.960, 188.000],
  ["M9", 12.960, 172.000], ["M9", 12.960, 174.000], ["M9", 12.960, 176.000], ["M9", 12.960, 178.000], ["M9", 12.960, 180.000], ["M9", 12.960, 182.000],
  ["M9", 12.960, 184.000], ["M9", 12.960, 186.000], ["M9", 12.960, 188.000], ["M9", 66.960, 52.000], ["M9", 66.960, 54.000], ["M9", 66.960, 56.000],
  ["M9", 66.960, 58.000], ["M9", 66.960, 60.000], ["M9", 66.960, 62.000], ["M9", 66.960, 64.000], ["M9", 66.960, 66.000], ["M9", 66.960, 68.000],
  ["M9", 60.960, 52.000], ["M9", 60.960, 54.000], ["M9", 60.960, 56.000], ["M9", 60.960, 58.000], ["M9", 60.960, 60.000], ["M9", 60.960, 62.000],
  ["M9", 60.960, 64.000], ["M9", 60.960, 66.000], ["M9", 60.960, 68.000], ["M9", 54.960, 52.000], ["M9", 54.960, 54.000], ["M9", 54.960, 56.000],
  ["M9", 54.960, 58.000], ["M9", 54.960, 60.000], ["M9", 54.960, 62.000], ["M9", 54.960, 64.000], ["M9", 54.960, 66.000], ["M9", 54.960, 68.000],
  ["M9", 66.960, 132.000], ["M9", 66.960, 134.000], ["M9", 66.960, 136.000], ["M9", 66.960, 138.000], ["M9", 66.960, 140.000], ["M9", 66.960, 142.000],
  ["M9", 66.960, 144.000], ["M9", 66.960, 146.000], ["M9", 66.960, 148.000], ["M9", 60.960, 132.000], ["M9", 60.960, 134.000], ["M9", 60.960, 136.000],
  ["M9", 60.960, 138.000], ["M9", 60.960, 140.000], ["M9", 60.960, 142.000], ["M9", 60.960, 144.000], ["M9", 60.960, 146.000], ["M9", 60.960, 148.000],
  ["M9", 54.960, 132.000], ["M9", 54.960, 134.000], ["M9", 54.960, 136.000], ["M9", 54.960, 138.000], ["M9", 54.960, 140.000], ["M9", 54.960, 142.000],
  ["M9", 54.960, 144.000], ["M9", 54.960, 146.000], ["M9", 54.960, 148.000], ["M9", 66.960, 212.000], ["M9", 66.960, 214.000], ["M9", 66.960, 216.000],
  ["M9", 66.960, 218.000], ["M9", 66.960, 220.000], ["M9", 66.960, 222.000], ["M9", 66.960, 224.000], ["M9", 66.960, 226.000], ["M9", 66.960, 228.000],
  ["M9", 60.960, 212.000], ["M9", 60.960, 214.000], ["M9", 60.960, 216.000], ["M9", 60.960, 218.000], ["M9", 60.960, 220.000], ["M9", 60.960, 222.000],
  ["M9", 60.960, 224.000], ["M9", 60.960, 226.000], ["M9", 60.960, 228.000], ["M9", 54.960, 212.000], ["M9", 54.960, 214.000], ["M9", 54.960, 216.000],
  ["M9", 54.960, 218.000], ["M9", 54.960, 220.000], ["M9", 54.960, 222.000], ["M9", 54.960, 224.000], ["M9", 54.960, 226.000], ["M9", 54.960, 228.000],
  ["M9", 102.960, 12.000], ["M9", 102.960, 14.000], ["M9", 102.960, 16.000], ["M9", 102.960, 18.000], ["M9", 102.960, 20.000], ["M9", 102.960, 22.000],
  ["M9", 102.960, 24.000], ["M9", 102.960, 26.000], ["M9", 102.960, 28.000], ["M9", 96.960, 12.000], ["M9", 96.960, 14.000], ["M9", 96.960, 16.000],
  ["M9", 96.960, 18.000], ["M9", 96.960, 20.000], ["M9", 96.960, 22.000], ["M9", 96.960, 24.000], ["M9", 96.960, 26.000], ["M9", 96.960, 28.000],
  ["M9", 102.960, 92.000], ["M9", 102.960, 94.000], ["M9", 102.960, 96.000], ["M9", 102.960, 98.000], ["M9", 102.960, 100.000], ["M9", 102.960, 102.000],
  ["M9", 102.960, 104.000], ["M9", 102.960, 106.000], ["M9", 102.960, 108.000], ["M9", 96.960, 92.000], ["M9", 96.960, 94.000], ["M9", 96.960, 96.000],
  ["M9", 96.960, 98.000], ["M9", 96.960, 100.000], ["M9", 96.960, 102.000], ["M9", 96.960, 104.000], ["M9", 96.960, 106.000], ["M9", 96.960, 108.000],
  ["M9", 102.960, 172.000], ["M9", 102.960, 174.000], ["M9", 102.960, 176.000], ["M9", 102.960, 178.000], ["M9", 102.960, 180.000], ["M9", 102.960, 182.000],
  ["M9", 102.960, 184.000], ["M9", 102.960, 186.000], ["M9", 102.960, 188.000], ["M9", 96.960, 172.000], ["M9", 96.960, 174.000], ["M9", 96.960, 176.000],
  ["M9", 96.960, 178.000], ["M9", 96.960, 180.000], ["M9", 96.960, 182.000], ["M9", 96.960, 184.000], ["M9", 96.960, 186.000], ["M9", 96.960, 188.000],
  ["M9", 144.960, 52.000], ["M9", 144.960, 54.000], ["M9", 144.960, 56.000], ["M9", 144.960, 58.000], ["M9", 144.960, 60.000], ["M9", 144.960, 62.000],
  ["M9", 144.960, 64.000], ["M9", 144.960, 66.000], ["M9", 144.960, 68.000], ["M9", 138.960, 52.000], ["M9", 138.960, 54.000], ["M9", 138.960, 56.000],
  ["M9", 138.960, 58.000], ["M9", 138.960, 60.000], ["M9", 138.960, 62.000], ["M9", 138.960, 64.000], ["M9", 138.960, 66.000], ["M9", 138.960, 68.000],
  ["M9", 132.960, 52.000], ["M9", 132.960, 54.000], ["M9", 132.960, 56.000], ["M9", 132.960, 58.000], ["M9", 132.960, 60.000], ["M9", 132.960, 62.000],
  ["M9", 132.960, 64.000], ["M9", 132.960, 66.000], ["M9", 132.960, 68.000], ["M9", 144.960, 132.000], ["M9", 144.960, 134.000], ["M9", 144.960, 136.000],
  ["M9", 144.960, 138.000], ["M9", 144.960, 140.000], ["M9", 144.960, 142.000], ["M9", 144.960, 144.000], ["M9", 144.960, 146.000], ["M9", 144.960, 148.000],
  ["M9", 138.960, 132.000], ["M9", 138.960, 134.000], ["M9", 138.960, 136.000], ["M9", 138.960, 138.000], ["M9", 138.960, 140.000], ["M9", 138.960, 142.000],
  ["M9", 138.960, 144.000], ["M9", 138.960, 146.000], ["M9", 138.960, 148.000], ["M9", 132.960, 132.000], ["M9", 132.960, 134.000], ["M9", 132.960, 136.000],
  ["M9", 132.960, 138.000], ["M9", 132.960, 140.000], ["M9", 132.960, 142.000], ["M9", 132.960, 144.000], ["M9", 132.960, 146.000], ["M9", 132.960, 148.000],
  ["M9", 144.960, 212.000], ["M9", 144.960, 214.000], ["M9", 144.960, 216.000], ["M9", 144.960, 218.000], ["M9", 144.960, 220.000], ["M9", 144.960, 222.000],
  ["M9", 144.960, 224.000], ["M9", 144.960, 226.000], ["M9", 144.960, 228.000], ["M9", 138.960, 212.000], ["M9", 138.960, 214.000], ["M9", 138.960, 216.000],
  ["M9", 138.960, 218.000], ["M9", 138.960, 220.000], ["M9", 138.960, 222.000], ["M9", 138.960, 224.000], ["M9", 138.960, 226.000], ["M9", 138.960, 228.000],
  ["M9", 132.960, 212.000], ["M9", 132.960, 214.000], ["M9", 132.960, 216.000], ["M9", 132.960, 218.000], ["M9", 132.960, 220.000], ["M9", 132.960, 222.000],
  ["M9", 132.960, 224.000], ["M9", 132.960, 226.000], ["M9", 132.960, 228.000], ["M9", 186.960, 12.000], ["M9", 186.960, 14.000], ["M9", 186.960, 16.000],
  ["M9", 186.960, 18.000], ["M9", 186.960, 20.000], ["M9", 186.960, 22.000], ["M9", 186.960, 24.000], ["M9", 186.960, 26.000], ["M9", 186.960, 28.000],
  ["M9", 180.960, 12.000], ["M9", 180.960, 14.000], ["M9", 180.960, 16.000], ["M9", 180.960, 18.000], ["M9", 180.960, 20.000], ["M9", 180.960, 22.000],
  ["M9", 180.960, 24.000], ["M9", 180.960, 26.000], ["M9", 180.960, 28.000], ["M9", 174.960, 12.000], ["M9", 174.960, 14.000], ["M9", 174.960, 16.000],
  ["M9", 174.960, 18.000], ["M9", 174.960, 20.000], ["M9", 174.960, 22.000], ["M9", 174.960, 24.000], ["M9", 174.960, 26.000], ["M9", 174.960, 28.000],
  ["M9", 186.960, 92.000], ["M9", 186.960, 94.000], ["M9", 186.960, 96.000], ["M9", 186.960, 98.000], ["M9", 186.960, 100.000], ["M9", 186.960, 102.000],
  ["M9", 186.960, 104.000], ["M9", 186.960, 106.000], ["M9", 186.960, 108.000], ["M9", 180.960, 92.000], ["M9", 180.960, 94.000], ["M9", 180.960, 96.000],
  ["M9", 180.960, 98.000], ["M9", 180.960, 100.000], ["M9", 180.960, 102.000], ["M9", 180.960, 104.000], ["M9", 180.960, 106.000], ["M9", 180.960, 108.000],
  ["M9", 174.960, 92.000], ["M9", 174.960, 94.000], ["M9", 174.960, 96.000], ["M9", 174.960, 98.000], ["M9", 174.960, 100.000], ["M9", 174.960, 102.000],
  ["M9", 174.960, 104.000], ["M9", 174.960, 106.000], ["M9", 174.960, 108.000], ["M9", 186.960, 172.000], ["M9", 186.960, 174.000], ["M9", 186.960, 176.000],
  ["M9", 186.960, 178.000], ["M9", 186.960, 180.000], ["M9", 186.960, 182.000], ["M9", 186.960, 184.000], ["M9", 186.960, 186.000], ["M9", 186.960, 188.000],
  ["M9", 180.960, 172.000], ["M9", 180.960, 174.000], ["M9", 180.960, 176.000], ["M9", 180.960, 178.000], ["M9", 180.960, 180.000], ["M9", 180.960, 182.000],
  ["M9", 180.960, 184.000], ["M9", 180.960, 186.000], ["M9", 180.960, 188.000], ["M9", 174.960, 172.000], ["M9", 174.960, 174.000], ["M9", 174.960, 176.000],
  ["M9", 174.960, 178.000], ["M9", 174.960, 180.000], ["M9", 174.960, 182.000], ["M9", 174.960, 184.000], ["M9", 174.960, 186.000], ["M9", 174.960, 188.000],
  ["M9", 222.960, 52.000], ["M9", 222.960, 54.000], ["M9", 222.960, 56.000], ["M9", 222.960, 58.000], ["M9", 222.960, 60.000], ["M9", 222.960, 62.000],
  ["M9", 222.960, 64.000], ["M9", 222.960, 66.000], ["M9", 222.960, 68.000], ["M9", 216.960, 52.000], ["M9", 216.960, 54.000], ["M9", 216.960, 56.000],
  ["M9", 216.960, 58.000], ["M9", 216.960, 60.000], ["M9", 216.960, 62.000], ["M9", 216.960, 64.000], ["M9", 216.960, 66.000], ["M9", 216.960, 68.000],
  ["M9", 222.960, 132.000], ["M9", 222.960, 134.000], ["M9", 222.960, 136.000], ["M9", 222.960, 138.000], ["M9", 222.960, 140.000], ["M9", 222.960, 142.000],
  ["M9", 222.960, 144.000], ["M9", 222.960, 146.000], ["M9", 222.960, 148.000], ["M9", 216.960, 132.000], ["M9", 216.960, 134.000], ["M9", 216.960, 136.000],
  ["M9", 216.960, 138.000], ["M9", 216.960, 140.000], ["M9", 216.960, 142.000], ["M9", 216.960, 144.000], ["M9", 216.960, 146.000], ["M9", 216.960, 148.000],
  ["M9", 222.960, 212.000], ["M9", 222.960, 214.000], ["M9", 222.960, 216.000], ["M9", 222.960, 218.000], ["M9", 222.960, 220.000], ["M9", 222.960, 222.000],
  ["M9", 222.960, 224.000], ["M9", 222.960, 226.000], ["M9", 222.960, 228.000], ["M9", 216.960, 212.000], ["M9", 216.960, 214.000], ["M9", 216.960, 216.000],
  ["M9", 216.960, 218.000], ["M9", 216.960, 220.000], ["M9", 216.960, 222.000], ["M9", 216.960, 224.000], ["M9", 216.960, 226.000], ["M9", 216.960, 228.000],
  ["M9", 264.960, 12.000], ["M9", 264.960, 14.000], ["M9", 264.960, 16.000], ["M9", 264.960, 18.000], ["M9", 264.960, 20.000], ["M9", 264.960, 22.000],
  ["M9", 264.960, 24.000], ["M9", 264.960, 26.000], ["M9", 264.960, 28.000], ["M9", 258.960, 12.000], ["M9", 258.960, 14.000], ["M9", 258.960, 16.000],
  ["M9", 258.960, 18.000], ["M9", 258.960, 20.000], ["M9", 258.960, 22.000], ["M9", 258.960, 24.000], ["M9", 258.960, 26.000], ["M9", 258.960, 28.000],
  ["M9", 252.960, 12.000], ["M9", 252.960, 14.000], ["M9", 252.960, 16.000], ["M9", 252.960, 18.000], ["M9", 252.960, 20.000], ["M9", 252.960, 22.000],
  ["M9", 252.960, 24.000], ["M9", 252.960, 26.000], ["M9", 252.960, 28.000], ["M9", 264.960, 92.000], ["M9", 264.960, 94.000], ["M9", 264.960, 96.000],
  ["M9", 264.960, 98.000], ["M9", 264.960, 100.000], ["M9", 264.960, 102.000], ["M9", 264.960, 104.000], ["M9", 264.960, 106.000], ["M9", 264.960, 108.000],
  ["M9", 258.960, 92.000], ["M9", 258.960, 94.000], ["M9", 258.960, 96.000], ["M9", 258.960, 98.000], ["M9", 258.960, 100.000], ["M9", 258.960, 102.000],
  ["M9", 258.960, 104.000], ["M9", 258.960, 106.000], ["M9", 258.960, 108.000], ["M9", 252.960, 92.000], ["M9", 252.960, 94.000], ["M9", 252.960, 96.000],
  ["M9", 252.960, 98.000], ["M9", 252.960, 100.000], ["M9", 252.960, 102.000], ["M9", 252.960, 104.000], ["M9", 252.960, 106.000], ["M9", 252.960, 108.000],
  ["M9", 264.960, 172.000], ["M9", 264.960, 174.000], ["M9", 264.960, 176.000], ["M9", 264.960, 178.000], ["M9", 264.960, 180.000], ["M9", 264.960, 182.000],
  ["M9", 264.960, 184.000], ["M9", 264.960, 186.000], ["M9", 264.960, 188.000], ["M9", 258.960, 172.000], ["M9", 258.960, 174.000], ["M9", 258.960, 176.000],
  ["M9", 258.960, 178.000], ["M9", 258.960, 180.000], ["M9", 258.960, 182.000], ["M9", 258.960, 184.000], ["M9", 258.960, 186.000], ["M9", 258.960, 188.000],
  ["M9", 252.960, 172.000], ["M9", 252.960, 174.000], ["M9", 252.960, 176.000], ["M9", 252.960, 178.000], ["M9", 252.960, 180.000], ["M9", 252.960, 182.000],
  ["M9", 252.960, 184.000], ["M9", 252.960, 186.000], ["M9", 252.960, 188.000], ["M9", 306.960, 52.000], ["M9", 306.960, 54.000], ["M9", 306.960, 56.000],
  ["M9", 306.960, 58.000], ["M9", 306.960, 60.000], ["M9", 306.960, 62.000], ["M9", 306.960, 64.000], ["M9", 306.960, 66.000], ["M9", 306.960, 68.000],
  ["M9", 300.960, 52.000], ["M9", 300.960, 54.000], ["M9", 300.960, 56.000], ["M9", 300.960, 58.000], ["M9", 300.960, 60.000], ["M9", 300.960, 62.000],
  ["M9", 300.960, 64.000], ["M9", 300.960, 66.000], ["M9", 300.960, 68.000], ["M9", 294.960, 52.000], ["M9", 294.960, 54.000], ["M9", 294.960, 56.000],
  ["M9", 294.960, 58.000], ["M9", 294.960, 60.000], ["M9", 294.960, 62.000], ["M9", 294.960, 64.000], ["M9", 294.960, 66.000], ["M9", 294.960, 68.000],
  ["M9", 306.960, 132.000], ["M9", 306.960, 134.000], ["M9", 306.960, 136.000], ["M9", 306.960, 138.000], ["M9", 306.960, 140.000], ["M9", 306.960, 142.000],
  ["M9", 306.960, 144.000], ["M9", 306.960, 146.000], ["M9", 306.960, 148.000], ["M9", 300.960, 132.000], ["M9", 300.960, 134.000], ["M9", 300.960, 136.000],
  ["M9", 300.960, 138.000], ["M9", 300.960, 140.000], ["M9", 300.960, 142.000], ["M9", 300.960, 144.000], ["M9", 300.960, 146.000], ["M9", 300.960, 148.000],
  ["M9", 294.960, 132.000], ["M9", 294.960, 134.000], ["M9", 294.960, 136.000], ["M9", 294.960, 138.000], ["M9", 294.960, 140.000], ["M9", 294.960, 142.000],
  ["M9", 294.960, 144.000], ["M9", 294.960, 146.000], ["M9", 294.960, 148.000], ["M9", 306.960, 212.000], ["M9", 306.960, 214.000], ["M9", 306.960, 216.000],
  ["M9", 306.960, 218.000], ["M9", 306.960, 220.000], ["M9", 306.960, 222.000], ["M9", 306.960, 224.000], ["M9", 306.960, 226.000], ["M9", 306.960, 228.000],
  ["M9", 300.960, 212.000], ["M9", 300.960, 214.000], ["M9", 300.960, 216.000], ["M9", 300.960, 218.000], ["M9", 300.960, 220.000], ["M9", 300.960, 222.000],
  ["M9", 300.960, 224.000], ["M9", 300.960, 226.000], ["M9", 300.960, 228.000], ["M9", 294.960, 212.000], ["M9", 294.960, 214.000], ["M9", 294.960, 216.000],
  ["M9", 294.960, 218.000], ["M9", 294.960, 220.000], ["M9", 294.960, 222.000], ["M9", 294.960, 224.000], ["M9", 294.960, 226.000], ["M9", 294.960, 228.000],
  ["M9", 342.960, 12.000], ["M9", 342.960, 14.000], ["M9", 342.960, 16.000], ["M9", 342.960, 18.000], ["M9", 342.960, 20.000], ["M9", 342.960, 22.000],
  ["M9", 342.960, 24.000], ["M9", 342.960, 26.000], ["M9", 342.960, 28.000], ["M9", 336.960, 12.000], ["M9", 336.960, 14.000], ["M9", 336.960, 16.000],
  ["M9", 336.960, 18.000], ["M9", 336.960, 20.000], ["M9", 336.960, 22.000], ["M9", 336.960, 24.000], ["M9", 336.960, 26.000], ["M9", 336.960, 28.000],
  ["M9", 342.960, 92.000], ["M9", 342.960, 94.000], ["M9", 342.960, 96.000], ["M9", 342.960, 98.000], ["M9", 342.960, 100.000], ["M9", 342.960, 102.000],
  ["M9", 342.960, 104.000], ["M9", 342.960, 106.000], ["M9", 342.960, 108.000], ["M9", 336.960, 92.000], ["M9", 336.960, 94.000], ["M9", 336.960, 96.000],
  ["M9", 336.960, 98.000], ["M9", 336.960, 100.000], ["M9", 336.960, 102.000], ["M9", 336.960, 104.000], ["M9", 336.960, 106.000], ["M9", 336.960, 108.000],
  ["M9", 342.960, 172.000], ["M9", 342.960, 174.000], ["M9", 342.960, 176.000], ["M9", 342.960, 178.000], ["M9", 342.960, 180.000], ["M9", 342.960, 182.000],
  ["M9", 342.960, 184.000], ["M9", 342.960, 186.000], ["M9", 342.960, 188.000], ["M9", 336.960, 172.000], ["M9", 336.960, 174.000], ["M9", 336.960, 176.000],
  ["M9", 336.960, 178.000], ["M9", 336.960, 180.000], ["M9", 336.960, 182.000], ["M9", 336.960, 184.000], ["M9", 336.960, 186.000], ["M9", 336.960, 188.000],
  ["M9", 384.960, 52.000], ["M9", 384.960, 54.000], ["M9", 384.960, 56.000], ["M9", 384.960, 58.000], ["M9", 384.960, 60.000], ["M9", 384.960, 62.000],
  ["M9", 384.960, 64.000], ["M9", 384.960, 66.000], ["M9", 384.960, 68.000], ["M9", 378.960, 52.000], ["M9", 378.960, 54.000], ["M9", 378.960, 56.000],
  ["M9", 378.960, 58.000], ["M9", 378.960, 60.000], ["M9", 378.960, 62.000], ["M9", 378.960, 64.000], ["M9", 378.960, 66.000], ["M9", 378.960, 68.000],
  ["M9", 372.960, 52.000], ["M9", 372.960, 54.000], ["M9", 372.960, 56.000], ["M9", 372.960, 58.000], ["M9", 372.960, 60.000], ["M9", 372.960, 62.000],
  ["M9", 372.960, 64.000], ["M9", 372.960, 66.000], ["M9", 372.960, 68.000], ["M9", 384.960, 132.000], ["M9", 384.960, 134.000], ["M9", 384.960, 136.000],
  ["M9", 384.960, 138.000], ["M9", 384.960, 140.000], ["M9", 384.960, 142.000], ["M9", 384.960, 144.000], ["M9", 384.960, 146.000], ["M9", 384.960, 148.000],
  ["M9", 378.960, 132.000], ["M9", 378.960, 134.000], ["M9", 378.960, 136.000], ["M9", 378.960, 138.000], ["M9", 378.960, 140.000], ["M9", 378.960, 142.000],
  ["M9", 378.960, 144.000], ["M9", 378.960, 146.000], ["M9", 378.960, 148.000], ["M9", 372.960, 132.000], ["M9", 372.960, 134.000], ["M9", 372.960, 136.000],
  ["M9", 372.960, 138.000], ["M9", 372.960, 140.000], ["M9", 372.960, 142.000], ["M9", 372.960, 144.000], ["M9", 372.960, 146.000], ["M9", 372.960, 148.000],
  ["M9", 384.960, 212.000], ["M9", 384.960, 214.000], ["M9", 384.960, 216.000], ["M9", 384.960, 218.000], ["M9", 384.960, 220.000], ["M9", 384.960, 222.000],
  ["M9", 384.960, 224.000], ["M9", 384.960, 226.000], ["M9", 384.960, 228.000], ["M9", 378.960, 212.000], ["M9", 378.960, 214.000], ["M9", 378.960, 216.000],
  ["M9", 378.960, 218.000], ["M9", 378.960, 220.000], ["M9", 378.960, 222.000], ["M9", 378.960, 224.000], ["M9", 378.960, 226.000], ["M9", 378.960, 228.000],
  ["M9", 372.960, 212.000], ["M9", 372.960, 214.000], ["M9", 372.960, 216.000], ["M9", 372.960, 218.000], ["M9", 372.960, 220.000], ["M9", 372.960, 222.000],
  ["M9", 372.960, 224.000], ["M9", 372.960, 226.000], ["M9", 372.960, 228.000], ["M9", 426.960, 12.000], ["M9", 426.960, 14.000], ["M9", 426.960, 16.000],
  ["M9", 426.960, 18.000], ["M9", 426.960, 20.000], ["M9", 426.960, 22.000], ["M9", 426.960, 24.000], ["M9", 426.960, 26.000], ["M9", 426.960, 28.000],
  ["M9", 420.960, 12.000], ["M9", 420.960, 14.000], ["M9", 420.960, 16.000], ["M9", 420.960, 18.000], ["M9", 420.960, 20.000], ["M9", 420.960, 22.000],
  ["M9", 420.960, 24.000], ["M9", 420.960, 26.000], ["M9", 420.960, 28.000], ["M9", 414.960, 12.000], ["M9", 414.960, 14.000], ["M9", 414.960, 16.000],
  ["M9", 414.960, 18.000], ["M9", 414.960, 20.000], ["M9", 414.960, 22.000], ["M9", 414.960, 24.000], ["M9", 414.960, 26.000], ["M9", 414.960, 28.000],
  ["M9", 426.960, 92.000], ["M9", 426.960, 94.000], ["M9", 426.960, 96.000], ["M9", 426.960, 98.000], ["M9", 426.960, 100.000], ["M9", 426.960, 102.000],
  ["M9", 426.960, 104.000], ["M9", 426.960, 106.000], ["M9", 426.960, 108.000], ["M9", 420.960, 92.000], ["M9", 420.960, 94.000], ["M9", 420.960, 96.000],
  ["M9", 420.960, 98.000], ["M9", 420.960, 100.000], ["M9", 420.960, 102.000], ["M9", 420.960, 104.000], ["M9", 420.960, 106.000], ["M9", 420.960, 108.000],
  ["M9", 414.960, 92.000], ["M9", 414.960, 94.000], ["M9", 414.960, 96.000], ["M9", 414.960, 98.000], ["M9", 414.960, 100.000], ["M9", 414.960, 102.000],
  ["M9", 414.960, 104.000], ["M9", 414.960, 106.000], ["M9", 414.960, 108.000], ["M9", 426.960, 172.000], ["M9", 426.960, 174.000], ["M9", 426.960, 176.000],
  ["M9", 426.960, 178.000], ["M9", 426.960, 180.000], ["M9", 426.960, 182.000], ["M9", 426.960, 184.000], ["M9", 426.960, 186.000], ["M9", 426.960, 188.000],
  ["M9", 420.960, 172.000], ["M9", 420.960, 174.000], ["M9", 420.960, 176.000], ["M9", 420.960, 178.000], ["M9", 420.960, 180.000], ["M9", 420.960, 182.000],
  ["M9", 420.960, 184.000], ["M9", 420.960, 186.000], ["M9", 420.960, 188.000], ["M9", 414.960, 172.000], ["M9", 414.960, 174.000], ["M9", 414.960, 176.000],
  ["M9", 414.960, 178.000], ["M9", 414.960, 180.000], ["M9", 414.960, 182.000], ["M9", 414.960, 184.000], ["M9", 414.960, 186.000], ["M9", 414.960, 188.000],
  ["M9", 462.960, 52.000], ["M9", 462.960, 54.000], ["M9", 462.960, 56.000], ["M9", 462.960, 58.000], ["M9", 462.960, 60.000], ["M9", 462.960, 62.000],
  ["M9", 462.960, 64.000], ["M9", 462.960, 66.000], ["M9", 462.960, 68.000], ["M9", 456.960, 52.000], ["M9", 456.960, 54.000], ["M9", 456.960, 56.000],
  ["M9", 456.960, 58.000], ["M9", 456.960, 60.000], ["M9", 456.960, 62.000], ["M9", 456.960, 64.000], ["M9", 456.960, 66.000], ["M9", 456.960, 68.000],
  ["M9", 462.960, 132.000], ["M9", 462.960, 134.000], ["M9", 462.960, 136.000], ["M9", 462.960, 138.000], ["M9", 462.960, 140.000], ["M9", 462.960, 142.000],
  ["M9", 462.960, 144.000], ["M9", 462.960, 146.000], ["M9", 462.960, 148.000], ["M9", 456.960, 132.000], ["M9", 456.960, 134.000], ["M9", 456.960, 136.000],
  ["M9", 456.960, 138.000], ["M9", 456.960, 140.000], ["M9", 456.960, 142.000], ["M9", 456.960, 144.000], ["M9", 456.960, 146.000], ["M9", 456.960, 148.000],
  ["M9", 462.960, 212.000], ["M9", 462.960, 214.000], ["M9", 462.960, 216.000], ["M9", 462.960, 218.000], ["M9", 462.960, 220.000], ["M9", 462.960, 222.000],
  ["M9", 462.960, 224.000], ["M9", 462.960, 226.000], ["M9", 462.960, 228.000], ["M9", 456.960, 212.000], ["M9", 456.960, 214.000], ["M9", 456.960, 216.000],
  ["M9", 456.960, 218.000], ["M9", 456.960, 220.000], ["M9", 456.960, 222.000], ["M9", 456.960, 224.000], ["M9", 456.960, 226.000], ["M9", 456.960, 228.000],
]
sources.VSS = [
  ["M9", 22.160, 52.000], ["M9", 22.160, 54.000], ["M9", 22.160, 56.000], ["M9", 22.160, 58.000], ["M9", 22.160, 60.000], ["M9", 22.160, 62.000],
  ["M9", 22.160, 64.000], ["M9", 22.160, 66.000], ["M9", 22.160, 68.000], ["M9", 16.160, 52.000], ["M9", 16.160, 54.000], ["M9", 16.160, 56.000],
  ["M9", 16.160, 58.000], ["M9", 16.160, 60.000], ["M9", 16.160, 62.000], ["M9", 16.160, 64.000], ["M9", 16.160, 66.000], ["M9", 16.160, 68.000],
  ["M9", 22.160, 132.000], ["M9", 22.160, 134.000], ["M9", 22.160, 136.000], ["M9", 22.160, 138.000], ["M9", 22.160, 140.000], ["M9", 22.160, 142.000],
  ["M9", 22.160, 144.000], ["M9", 22.160, 146.000], ["M9", 22.160, 148.000], ["M9", 16.160, 132.000], ["M9", 16.160, 134.000], ["M9", 16.160, 136.000],
  ["M9", 16.160, 138.000], ["M9", 16.160, 140.000], ["M9", 16.160, 142.000], ["M9", 16.160, 144.000], ["M9", 16.160, 146.000], ["M9", 16.160, 148.000],
  ["M9", 22.160, 212.000], ["M9", 22.160, 214.000], ["M9", 22.160, 216.000], ["M9", 22.160, 218.000], ["M9", 22.160, 220.000], ["M9", 22.160, 222.000],
  ["M9", 22.160, 224.000], ["M9", 22.160, 226.000], ["M9", 22.160, 228.000], ["M9", 16.160, 212.000], ["M9", 16.160, 214.000], ["M9", 16.160, 216.000],
  ["M9", 16.160, 218.000], ["M9", 16.160, 220.000], ["M9", 16.160, 222.000], ["M9", 16.160, 224.000], ["M9", 16.160, 226.000], ["M9", 16.160, 228.000],
  ["M9", 64.160, 12.000], ["M9", 64.160, 14.000], ["M9", 64.160, 16.000], ["M9", 64.160, 18.000], ["M9", 64.160, 20.000], ["M9", 64.160, 22.000],
  ["M9", 64.160, 24.000], ["M9", 64.160, 26.000], ["M9", 64.160, 28.000], ["M9", 58.160, 12.000], ["M9", 58.160, 14.000], ["M9", 58.160, 16.000],
  ["M9", 58.160, 18.000], ["M9", 58.160, 20.000], ["M9", 58.160, 22.000], ["M9", 58.160, 24.000], ["M9", 58.160, 26.000], ["M9", 58.160, 28.000],
  ["M9", 52.160, 12.000], ["M9", 52.160, 14.000], ["M9", 52.160, 16.000], ["M9", 52.160, 18.000], ["M9", 52.160, 20.000], ["M9", 52.160, 22.000],
  ["M9", 52.160, 24.000], ["M9", 52.160, 26.000], ["M9", 52.160, 28.000], ["M9", 64.160, 92.000], ["M9", 64.160, 94.000], ["M9", 64.160, 96.000],
  ["M9", 64.160, 98.000], ["M9", 64.160, 100.000], ["M9", 64.160, 102.000], ["M9", 64.160, 104.000], ["M9", 64.160, 106.000], ["M9", 64.160, 108.000],
  ["M9", 58.160, 92.000], ["M9", 58.160, 94.000], ["M9", 58.160, 96.000], ["M9", 58.160, 98.000], ["M9", 58.160, 100.000], ["M9", 58.160, 102.000],
  ["M9", 58.160, 104.000], ["M9", 58.160, 106.000], ["M9", 58.160, 108.000], ["M9", 52.160, 92.000], ["M9", 52.160, 94.000], ["M9", 52.160, 96.000],
  ["M9", 52.160, 98.000], ["M9", 52.160, 100.000], ["M9", 52.160, 102.000], ["M9", 52.160, 104.000], ["M9", 52.160, 106.000], ["M9", 52.160, 108.000],
  ["M9", 64.160, 172.000], ["M9", 64.160, 174.000], ["M9", 64.160, 176.000], ["M9", 64.160, 178.000], ["M9", 64.160, 180.000], ["M9", 64.160, 182.000],
  ["M9", 64.160, 184.000], ["M9", 64.160, 186.000], ["M9", 64.160, 188.000], ["M9", 58.160, 172.000], ["M9", 58.160, 174.000], ["M9", 58.160, 176.000],
  ["M9", 58.160, 178.000], ["M9", 58.160, 180.000], ["M9", 58.160, 182.000], ["M9", 58.160, 184.000], ["M9", 58.160, 186.000], ["M9", 58.160, 188.000],
  ["M9", 52.160, 172.000], ["M9", 52.160, 174.000], ["M9", 52.160, 176.000], ["M9", 52.160, 178.000], ["M9", 52.160, 180.000], ["M9", 52.160, 182.000],
  ["M9", 52.160, 184.000], ["M9", 52.160, 186.000], ["M9", 52.160, 188.000], ["M9", 106.160, 52.000], ["M9", 106.160, 54.000], ["M9", 106.160, 56.000],
  ["M9", 106.160, 58.000], ["M9", 106.160, 60.000], ["M9", 106.160, 62.000], ["M9", 106.160, 64.000], ["M9", 106.160, 66.000], ["M9", 106.160, 68.000],
  ["M9", 100.160, 52.000], ["M9", 100.160, 54.000], ["M9", 100.160, 56.000], ["M9", 100.160, 58.000], ["M9", 100.160, 60.000], ["M9", 100.160, 62.000],
  ["M9", 100.160, 64.000], ["M9", 100.160, 66.000], ["M9", 100.160, 68.000], ["M9", 94.160, 52.000], ["M9", 94.160, 54.000], ["M9", 94.160, 56.000],
  ["M9", 94.160, 58.000], ["M9", 94.160, 60.000], ["M9", 94.160, 62.000], ["M9", 94.160, 64.000], ["M9", 94.160, 66.000], ["M9", 94.160, 68.000],
  ["M9", 106.160, 132.000], ["M9", 106.160, 134.000], ["M9", 106.160, 136.000], ["M9", 106.160, 138.000], ["M9", 106.160, 140.000], ["M9", 106.160, 142.000],
  ["M9", 106.160, 144.000], ["M9", 106.160, 146.000], ["M9", 106.160, 148.000], ["M9", 100.160, 132.000], ["M9", 100.160, 134.000], ["M9", 100.160, 136.000],
  ["M9", 100.160, 138.000], ["M9", 100.160, 140.000], ["M9", 100.160, 142.000], ["M9", 100.160, 144.000], ["M9", 100.160, 146.000], ["M9", 100.160, 148.000],
  ["M9", 94.160, 132.000], ["M9", 94.160, 134.000], ["M9", 94.160, 136.000], ["M9", 94.160, 138.000], ["M9", 94.160, 140.000], ["M9", 94.160, 142.000],
  ["M9", 94.160, 144.000], ["M9", 94.160, 146.000], ["M9", 94.160, 148.000], ["M9", 106.160, 212.000], ["M9", 106.160, 214.000], ["M9", 106.160, 216.000],
  ["M9", 106.160, 218.000], ["M9", 106.160, 220.000], ["M9", 106.160, 222.000], ["M9", 106.160, 224.000], ["M9", 106.160, 226.000], ["M9", 106.160, 228.000],
  ["M9", 100.160, 212.000], ["M9", 100.160, 214.000], ["M9", 100.160, 216.000], ["M9", 100.160, 218.000], ["M9", 100.160, 220.000], ["M9", 100.160, 222.000],
  ["M9", 100.160, 224.000], ["M9", 100.160, 226.000], ["M9", 100.160, 228.000], ["M9", 94.160, 212.000], ["M9", 94.160, 214.000], ["M9", 94.160, 216.000],
  ["M9", 94.160, 218.000], ["M9", 94.160, 220.000], ["M9", 94.160, 222.000], ["M9", 94.160, 224.000], ["M9", 94.160, 226.000], ["M9", 94.160, 228.000],
  ["M9", 142.160, 12.000], ["M9", 142.160, 14.000], ["M9", 142.160, 16.000], ["M9", 142.160, 18.000], ["M9", 142.160, 20.000], ["M9", 142.160, 22.000],
  ["M9", 142.160, 24.000], ["M9", 142.160, 26.000], ["M9", 142.160, 28.000], ["M9", 136.160, 12.000], ["M9", 136.160, 14.000], ["M9", 136.160, 16.000],
  ["M9", 136.160, 18.000], ["M9", 136.160, 20.000], ["M9", 136.160, 22.000], ["M9", 136.160, 24.000], ["M9", 136.160, 26.000], ["M9", 136.160, 28.000],
  ["M9", 142.160, 92.000], ["M9", 142.160, 94.000], ["M9", 142.160, 96.000], ["M9", 142.160, 98.000], ["M9", 142.160, 100.000], ["M9", 142.160, 102.000],
  ["M9", 142.160, 104.000], ["M9", 142.160, 106.000], ["M9", 142.160, 108.000], ["M9", 136.160, 92.000], ["M9", 136.160, 94.000], ["M9", 136.160, 96.000],
  ["M9", 136.160, 98.000], ["M9", 136.160, 100.000], ["M9", 136.160, 102.000], ["M9", 136.160, 104.000], ["M9", 136.160, 106.000], ["M9", 136.160, 108.000],
  ["M9", 142.160, 172.000], ["M9", 142.160, 174.000], ["M9", 142.160, 176.000], ["M9", 142.160, 178.000], ["M9", 142.160, 180.000], ["M9", 142.160, 182.000],
  ["M9", 142.160, 184.000], ["M9", 142.160, 186.000], ["M9", 142.160, 188.000], ["M9", 136.160, 172.000], ["M9", 136.160, 174.000], ["M9", 136.160, 176.000],
  ["M9", 136.160, 178.000], ["M9", 136.160, 180.000], ["M9", 136.160, 182.000], ["M9", 136.160, 184.000], ["M9", 136.160, 186.000], ["M9", 136.160, 188.000],
  ["M9", 184.160, 52.000], ["M9", 184.160, 54.000], ["M9", 184.160, 56.000], ["M9", 184.160, 58.000], ["M9", 184.160, 60.000], ["M9", 184.160, 62.000],
  ["M9", 184.160, 64.000], ["M9", 184.160, 66.000], ["M9", 184.160, 68.000], ["M9", 178.160, 52.000], ["M9", 178.160, 54.000], ["M9", 178.160, 56.000],
  ["M9", 178.160, 58.000], ["M9", 178.160, 60.000], ["M9", 178.160, 62.000], ["M9", 178.160, 64.000], ["M9", 178.160, 66.000], ["M9", 178.160, 68.000],
  ["M9", 172.160, 52.000], ["M9", 172.160, 54.000], ["M9", 172.160, 56.000], ["M9", 172.160, 58.000], ["M9", 172.160, 60.000], ["M9", 172.160, 62.000],
  ["M9", 172.160, 64.000], ["M9", 172.160, 66.000], ["M9", 172.160, 68.000], ["M9", 184.160, 132.000], ["M9", 184.160, 134.000], ["M9", 184.160, 136.000],
  ["M9", 184.160, 138.000], ["M9", 184.160, 140.000], ["M9", 184.160, 142.000], ["M9", 184.160, 144.000], ["M9", 184.160, 146.000], ["M9", 184.160, 148.000],
  ["M9", 178.160, 132.000], ["M9", 178.160, 134.000], ["M9", 178.160, 136.000], ["M9", 178.160, 138.000], ["M9", 178.160, 140.000], ["M9", 178.160, 142.000],
  ["M9", 178.160, 144.000], ["M9", 178.160, 146.000], ["M9", 178.160, 148.000], ["M9", 172.160, 132.000], ["M9", 172.160, 134.000], ["M9", 172.160, 136.000],
  ["M9", 172.160, 138.000], ["M9", 172.160, 140.000], ["M9", 172.160, 142.000], ["M9", 172.160, 144.000], ["M9", 172.160, 146.000], ["M9", 172.160, 148.000],
  ["M9", 184.160, 212.000], ["M9", 184.160, 214.000], ["M9", 184.160, 216.000], ["M9", 184.160, 218.000], ["M9", 184.160, 220.000], ["M9", 184.160, 222.000],
  ["M9", 184.160, 224.000], ["M9", 184.160, 226.000], ["M9", 184.160, 228.000], ["M9", 178.160, 212.000], ["M9", 178.160, 214.000], ["M9", 178.160, 216.000],
  ["M9", 178.160, 218.000], ["M9", 178.160, 220.000], ["M9", 178.160, 222.000], ["M9", 178.160, 224.000], ["M9", 178.160, 226.000], ["M9", 178.160, 228.000],
  ["M9", 172.160, 212.000], ["M9", 172.160, 214.000], ["M9", 172.160, 216.000], ["M9", 172.160, 218.000], ["M9", 172.160, 220.000], ["M9", 172.160, 222.000],
  ["M9", 172.160, 224.000], ["M9", 172.160, 226.000], ["M9", 172.160, 228.000], ["M9", 226.160, 12.000], ["M9", 226.160, 14.000], ["M9", 226.160, 16.000],
  ["M9", 226.160, 18.000], ["M9", 226.160, 20.000], ["M9", 226.160, 22.000], ["M9", 226.160, 24.000], ["M9", 226.160, 26.000], ["M9", 226.160, 28.000],
  ["M9", 220.160, 12.000], ["M9", 220.160, 14.000], ["M9", 220.160, 16.000], ["M9", 220.160, 18.000], ["M9", 220.160, 20.000], ["M9", 220.160, 22.000],
  ["M9", 220.160, 24.000], ["M9", 220.160, 26.000], ["M9", 220.160, 28.000], ["M9", 214.160, 12.000], ["M9", 214.160, 14.000], ["M9", 214.160, 16.000],
  ["M9", 214.160, 18.000], ["M9", 214.160, 20.000], ["M9", 214.160, 22.000], ["M9", 214.160, 24.000], ["M9", 214.160, 26.000], ["M9", 214.160, 28.000],
  ["M9", 226.160, 92.000], ["M9", 226.160, 94.000], ["M9", 226.160, 96.000], ["M9", 226.160, 98.000], ["M9", 226.160, 100.000], ["M9", 226.160, 102.000],
  ["M9", 226.160, 104.000], ["M9", 226.160, 106.000], ["M9", 226.160, 108.000], ["M9", 220.160, 92.000], ["M9", 220.160, 94.000], ["M9", 220.160, 96.000],
  ["M9", 220.160, 98.000], ["M9", 220.160, 100.000], ["M9", 220.160, 102.000], ["M9", 220.160, 104.000], ["M9", 220.160, 106.000], ["M9", 220.160, 108.000],
  ["M9", 214.160, 92.000], ["M9", 214.160, 94.000], ["M9", 214.160, 96.000], ["M9", 214.160, 98.000], ["M9", 214.160, 100.000], ["M9", 214.160, 102.000],
  ["M9", 214.160, 104.000], ["M9", 214.160, 106.000], ["M9", 214.160, 108.000], ["M9", 226.160, 172.000], ["M9", 226.160, 174.000], ["M9", 226.160, 176.000],
  ["M9", 226.160, 178.000], ["M9", 226.160, 180.000], ["M9", 226.160, 182.000], ["M9", 226.160, 184.000], ["M9", 226.160, 186.000], ["M9", 226.160, 188.000],
  ["M9", 220.160, 172.000], ["M9", 220.160, 174.000], ["M9", 220.160, 176.000], ["M9", 220.160, 178.000], ["M9", 220.160, 180.000], ["M9", 220.160, 182.000],
  ["M9", 220.160, 184.000], ["M9", 220.160, 186.000], ["M9", 220.160, 188.000], ["M9", 214.160, 172.000], ["M9", 214.160, 174.000], ["M9", 214.160, 176.000],
  ["M9", 214.160, 178.000], ["M9", 214.160, 180.000], ["M9", 214.160, 182.000], ["M9", 214.160, 184.000], ["M9", 214.160, 186.000], ["M9", 214.160, 188.000],
  ["M9", 262.160, 52.000], ["M9", 262.160, 54.000], ["M9", 262.160, 56.000], ["M9", 262.160, 58.000], ["M9", 262.160, 60.000], ["M9", 262.160, 62.000],
  ["M9", 262.160, 64.000], ["M9", 262.160, 66.000], ["M9", 262.160, 68.000], ["M9", 256.160, 52.000], ["M9", 256.160, 54.000], ["M9", 256.160, 56.000],
  ["M9", 256.160, 58.000], ["M9", 256.160, 60.000], ["M9", 256.160, 62.000], ["M9", 256.160, 64.000], ["M9", 256.160, 66.000], ["M9", 256.160, 68.000],
  ["M9", 262.160, 132.000], ["M9", 262.160, 134.000], ["M9", 262.160, 136.000], ["M9", 262.160, 138.000], ["M9", 262.160, 140.000], ["M9", 262.160, 142.000],
  ["M9", 262.160, 144.000], ["M9", 262.160, 146.000], ["M9", 262.160, 148.000], ["M9", 256.160, 132.000], ["M9", 256.160, 134.000], ["M9", 256.160, 136.000],
  ["M9", 256.160, 138.000], ["M9", 256.160, 140.000], ["M9", 256.160, 142.000], ["M9", 256.160, 144.000], ["M9", 256.160, 146.000], ["M9", 256.160, 148.000],
  ["M9", 262.160, 212.000], ["M9", 262.160, 214.000], ["M9", 262.160, 216.000], ["M9", 262.160, 218.000], ["M9", 262.160, 220.000], ["M9", 262.160, 222.000],
  ["M9", 262.160, 224.000], ["M9", 262.160, 226.000], ["M9", 262.160, 228.000], ["M9", 256.160, 212.000], ["M9", 256.160, 214.000], ["M9", 256.160, 216.000],
  ["M9", 256.160, 218.000], ["M9", 256.160, 220.000], ["M9", 256.160, 222.000], ["M9", 256.160, 224.000], ["M9", 256.160, 226.000], ["M9", 256.160, 228.000],
  ["M9", 304.160, 12.000], ["M9", 304.160, 14.000], ["M9", 304.160, 16.000], ["M9", 304.160, 18.000], ["M9", 304.160, 20.000], ["M9", 304.160, 22.000],
  ["M9", 304.160, 24.000], ["M9", 304.160, 26.000], ["M9", 304.160, 28.000], ["M9", 298.160, 12.000], ["M9", 298.160, 14.000], ["M9", 298.160, 16.000],
  ["M9", 298.160, 18.000], ["M9", 298.160, 20.000], ["M9", 298.160, 22.000], ["M9", 298.160, 24.000], ["M9", 298.160, 26.000], ["M9", 298.160, 28.000],
  ["M9", 292.160, 12.000], ["M9", 292.160, 14.000], ["M9", 292.160, 16.000], ["M9", 292.160, 18.000], ["M9", 292.160, 20.000], ["M9", 292.160, 22.000],
  ["M9", 292.160, 24.000], ["M9", 292.160, 26.000], ["M9", 292.160, 28.000], ["M9", 304.160, 92.000], ["M9", 304.160, 94.000], ["M9", 304.160, 96.000],
  ["M9", 304.160, 98.000], ["M9", 304.160, 100.000], ["M9", 304.160, 102.000], ["M9", 304.160, 104.000], ["M9", 304.160, 106.000], ["M9", 304.160, 108.000],
  ["M9", 298.160, 92.000], ["M9", 298.160, 94.000], ["M9", 298.160, 96.000], ["M9", 298.160, 98.000], ["M9", 298.160, 100.000], ["M9", 298.160, 102.000],
  ["M9", 298.160, 104.000], ["M9", 298.160, 106.000], ["M9", 298.160, 108.000], ["M9", 292.160, 92.000], ["M9", 292.160, 94.000], ["M9", 292.160, 96.000],
  ["M9", 292.160, 98.000], ["M9", 292.160, 100.000], ["M9", 292.160, 102.000], ["M9", 292.160, 104.000], ["M9", 292.160, 106.000], ["M9", 292.160, 108.000],
  ["M9", 304.160, 172.000], ["M9", 304.160, 174.000], ["M9", 304.160, 176.000], ["M9", 304.160, 178.000], ["M9", 304.160, 180.000], ["M9", 304.160, 182.000],
  ["M9", 304.160, 184.000], ["M9", 304.160, 186.000], ["M9", 304.160, 188.000], ["M9", 298.160, 172.000], ["M9", 298.160, 174.000], ["M9", 298.160, 176.000],
  ["M9", 298.160, 178.000], ["M9", 298.160, 180.000], ["M9", 298.160, 182.000], ["M9", 298.160, 184.000], ["M9", 298.160, 186.000], ["M9", 298.160, 188.000],
  ["M9", 292.160, 172.000], ["M9", 292.160, 174.000], ["M9", 292.160, 176.000], ["M9", 292.160, 178.000], ["M9", 292.160, 180.000], ["M9", 292.160, 182.000],
  ["M9", 292.160, 184.000], ["M9", 292.160, 186.000], ["M9", 292.160, 188.000], ["M9", 346.160, 52.000], ["M9", 346.160, 54.000], ["M9", 346.160, 56.000],
  ["M9", 346.160, 58.000], ["M9", 346.160, 60.000], ["M9", 346.160, 62.000], ["M9", 346.160, 64.000], ["M9", 346.160, 66.000], ["M9", 346.160, 68.000],
  ["M9", 340.160, 52.000], ["M9", 340.160, 54.000], ["M9", 340.160, 56.000], ["M9", 340.160, 58.000], ["M9", 340.160, 60.000], ["M9", 340.160, 62.000],
  ["M9", 340.160, 64.000], ["M9", 340.160, 66.000], ["M9", 340.160, 68.000], ["M9", 334.160, 52.000], ["M9", 334.160, 54.000], ["M9", 334.160, 56.000],
  ["M9", 334.160, 58.000], ["M9", 334.160, 60.000], ["M9", 334.160, 62.000], ["M9", 334.160, 64.000], ["M9", 334.160, 66.000], ["M9", 334.160, 68.000],
  ["M9", 346.160, 132.000], ["M9", 346.160, 134.000], ["M9", 346.160, 136.000], ["M9", 346.160, 138.000], ["M9", 346.160, 140.000], ["M9", 346.160, 142.000],
  ["M9", 346.160, 144.000], ["M9", 346.160, 146.000], ["M9", 346.160, 148.000], ["M9", 340.160, 132.000], ["M9", 340.160, 134.000], ["M9", 340.160, 136.000],
  ["M9", 340.160, 138.000], ["M9", 340.160, 140.000], ["M9", 340.160, 142.000], ["M9", 340.160, 144.000], ["M9", 340.160, 146.000], ["M9", 340.160, 148.000],
  ["M9", 334.160, 132.000], ["M9", 334.160, 134.000], ["M9", 334.160, 136.000], ["M9", 334.160, 138.000], ["M9", 334.160, 140.000], ["M9", 334.160, 142.000],
  ["M9", 334.160, 144.000], ["M9", 334.160, 146.000], ["M9", 334.160, 148.000], ["M9", 346.160, 212.000], ["M9", 346.160, 214.000], ["M9", 346.160, 216.000],
  ["M9", 346.160, 218.000], ["M9", 346.160, 220.000], ["M9", 346.160, 222.000], ["M9", 346.160, 224.000], ["M9", 346.160, 226.000], ["M9", 346.160, 228.000],
  ["M9", 340.160, 212.000], ["M9", 340.160, 214.000], ["M9", 340.160, 216.000], ["M9", 340.160, 218.000], ["M9", 340.160, 220.000], ["M9", 340.160, 222.000],
  ["M9", 340.160, 224.000], ["M9", 340.160, 226.000], ["M9", 340.160, 228.000], ["M9", 334.160, 212.000], ["M9", 334.160, 214.000], ["M9", 334.160, 216.000],
  ["M9", 334.160, 218.000], ["M9", 334.160, 220.000], ["M9", 334.160, 222.000], ["M9", 334.160, 224.000], ["M9", 334.160, 226.000], ["M9", 334.160, 228.000],
  ["M9", 382.160, 12.000], ["M9", 382.160, 14.000], ["M9", 382.160, 16.000], ["M9", 382.160, 18.000], ["M9", 382.160, 20.000], ["M9", 382.160, 22.000],
  ["M9", 382.160, 24.000], ["M9", 382.160, 26.000], ["M9", 382.160, 28.000], ["M9", 376.160, 12.000], ["M9", 376.160, 14.000], ["M9", 376.160, 16.000],
  ["M9", 376.160, 18.000], ["M9", 376.160, 20.000], ["M9", 376.160, 22.000], ["M9", 376.160, 24.000], ["M9", 376.160, 26.000], ["M9", 376.160, 28.000],
  ["M9", 382.160, 92.000], ["M9", 382.160, 94.000], ["M9", 382.160, 96.000], ["M9", 382.160, 98.000], ["M9", 382.160, 100.000], ["M9", 382.160, 102.000],
  ["M9", 382.160, 104.000], ["M9", 382.160, 106.000], ["M9", 382.160, 108.000], ["M9", 376.160, 92.000], ["M9", 376.160, 94.000], ["M9", 376.160, 96.000],
  ["M9", 376.160, 98.000], ["M9", 376.160, 100.000], ["M9", 376.160, 102.000], ["M9", 376.160, 104.000], ["M9", 376.160, 106.000], ["M9", 376.160, 108.000],
  ["M9", 382.160, 172.000], ["M9", 382.160, 174.000], ["M9", 382.160, 176.000], ["M9", 382.160, 178.000], ["M9", 382.160, 180.000], ["M9", 382.160, 182.000],
  ["M9", 382.160, 184.000], ["M9", 382.160, 186.000], ["M9", 382.160, 188.000], ["M9", 376.160, 172.000], ["M9", 376.160, 174.000], ["M9", 376.160, 176.000],
  ["M9", 376.160, 178.000], ["M9", 376.160, 180.000], ["M9", 376.160, 182.000], ["M9", 376.160, 184.000], ["M9", 376.160, 186.000], ["M9", 376.160, 188.000],
  ["M9", 424.160, 52.000], ["M9", 424.160, 54.000], ["M9", 424.160, 56.000], ["M9", 424.160, 58.000], ["M9", 424.160, 60.000], ["M9", 424.160, 62.000],
  ["M9", 424.160, 64.000], ["M9", 424.160, 66.000], ["M9", 424.160, 68.000], ["M9", 418.160, 52.000], ["M9", 418.160, 54.000], ["M9", 418.160, 56.000],
  ["M9", 418.160, 58.000], ["M9", 418.160, 60.000], ["M9", 418.160, 62.000], ["M9", 418.160, 64.000], ["M9", 418.160, 66.000], ["M9", 418.160, 68.000],
  ["M9", 412.160, 52.000], ["M9", 412.160, 54.000], ["M9", 412.160, 56.000], ["M9", 412.160, 58.000], ["M9", 412.160, 60.000], ["M9", 412.160, 62.000],
  ["M9", 412.160, 64.000], ["M9", 412.160, 66.000], ["M9", 412.160, 68.000], ["M9", 424.160, 132.000], ["M9", 424.160, 134.000], ["M9", 424.160, 136.000],
  ["M9", 424.160, 138.000], ["M9", 424.160, 140.000], ["M9", 424.160, 142.000], ["M9", 424.160, 144.000], ["M9", 424.160, 146.000], ["M9", 424.160, 148.000],
  ["M9", 418.160, 132.000], ["M9", 418.160, 134.000], ["M9", 418.160, 136.000], ["M9", 418.160, 138.000], ["M9", 418.160, 140.000], ["M9", 418.160, 142.000],
  ["M9", 418.160, 144.000], ["M9", 418.160, 146.000], ["M9", 418.160, 148.000], ["M9", 412.160, 132.000], ["M9", 412.160, 134.000], ["M9", 412.160, 136.000],
  ["M9", 412.160, 138.000], ["M9", 412.160, 140.000], ["M9", 412.160, 142.000], ["M9", 412.160, 144.000], ["M9", 412.160, 146.000], ["M9", 412.160, 148.000],
  ["M9", 424.160, 212.000], ["M9", 424.160, 214.000], ["M9", 424.160, 216.000], ["M9", 424.160, 218.000], ["M9", 424.160, 220.000], ["M9", 424.160, 222.000],
  ["M9", 424.160, 224.000], ["M9", 424.160, 226.000], ["M9", 424.160, 228.000], ["M9", 418.160, 212.000], ["M9", 418.160, 214.000], ["M9", 418.160, 216.000],
  ["M9", 418.160, 218.000], ["M9", 418.160, 220.000], ["M9", 418.160, 222.000], ["M9", 418.160, 224.000], ["M9", 418.160, 226.000], ["M9", 418.160, 228.000],
  ["M9", 412.160, 212.000], ["M9", 412.160, 214.000], ["M9", 412.160, 216.000], ["M9", 412.160, 218.000], ["M9", 412.160, 220.000], ["M9", 412.160, 222.000],
  ["M9", 412.160, 224.000], ["M9", 412.160, 226.000], ["M9", 412.160, 228.000], ["M9", 466.160, 12.000], ["M9", 466.160, 14.000], ["M9", 466.160, 16.000],
  ["M9", 466.160, 18.000], ["M9", 466.160, 20.000], ["M9", 466.160, 22.000], ["M9", 466.160, 24.000], ["M9", 466.160, 26.000], ["M9", 466.160, 28.000],
  ["M9", 460.160, 12.000], ["M9", 460.160, 14.000], ["M9", 460.160, 16.000], ["M9", 460.160, 18.000], ["M9", 460.160, 20.000], ["M9", 460.160, 22.000],
  ["M9", 460.160, 24.000], ["M9", 460.160, 26.000], ["M9", 460.160, 28.000], ["M9", 454.160, 12.000], ["M9", 454.160, 14.000], ["M9", 454.160, 16.000],
  ["M9", 454.160, 18.000], ["M9", 454.160, 20.000], ["M9", 454.160, 22.000], ["M9", 454.160, 24.000], ["M9", 454.160, 26.000], ["M9", 454.160, 28.000],
  ["M9", 466.160, 92.000], ["M9", 466.160, 94.000], ["M9", 466.160, 96.000], ["M9", 466.160, 98.000], ["M9", 466.160, 100.000], ["M9", 466.160, 102.000],
  ["M9", 466.160, 104.000], ["M9", 466.160, 106.000], ["M9", 466.160, 108.000], ["M9", 460.160, 92.000], ["M9", 460.160, 94.000], ["M9", 460.160, 96.000],
  ["M9", 460.160, 98.000], ["M9", 460.160, 100.000], ["M9", 460.160, 102.000], ["M9", 460.160, 104.000], ["M9", 460.160, 106.000], ["M9", 460.160, 108.000],
  ["M9", 454.160, 92.000], ["M9", 454.160, 94.000], ["M9", 454.160, 96.000], ["M9", 454.160, 98.000], ["M9", 454.160, 100.000], ["M9", 454.160, 102.000],
  ["M9", 454.160, 104.000], ["M9", 454.160, 106.000], ["M9", 454.160, 108.000], ["M9", 466.160, 172.000], ["M9", 466.160, 174.000], ["M9", 466.160, 176.000],
  ["M9", 466.160, 178.000], ["M9", 466.160, 180.000], ["M9", 466.160, 182.000], ["M9", 466.160, 184.000], ["M9", 466.160, 186.000], ["M9", 466.160, 188.000],
  ["M9", 460.160, 172.000], ["M9", 460.160, 174.000], ["M9", 460.160, 176.000], ["M9", 460.160, 178.000], ["M9", 460.160, 180.000], ["M9", 460.160, 182.000],
  ["M9", 460.160, 184.000], ["M9", 460.160, 186.000], ["M9", 460.160, 188.000], ["M9", 454.160, 172.000], ["M9", 454.160, 174.000], ["M9", 454.160, 176.000],
  ["M9", 454.160, 178.000], ["M9", 454.160, 180.000], ["M9", 454.160, 182.000], ["M9", 454.160, 184.000], ["M9", 454.160, 186.000], ["M9", 454.160, 188.000],
]
