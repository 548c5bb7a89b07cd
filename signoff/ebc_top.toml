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

# bumps on a 40 um grid with the rails alternating, each feeding its rail's M9 strap along the 16 um of its pad
[power]
sources.VDD = [
  ["M9", 26.560, 12.000], ["M9", 26.560, 13.000], ["M9", 26.560, 14.000], ["M9", 26.560, 15.000], ["M9", 26.560, 16.000], ["M9", 26.560, 17.000],
  ["M9", 26.560, 18.000], ["M9", 26.560, 19.000], ["M9", 26.560, 20.000], ["M9", 26.560, 21.000], ["M9", 26.560, 22.000], ["M9", 26.560, 23.000],
  ["M9", 26.560, 24.000], ["M9", 26.560, 25.000], ["M9", 26.560, 26.000], ["M9", 26.560, 27.000], ["M9", 26.560, 28.000], ["M9", 26.560, 92.000],
  ["M9", 26.560, 93.000], ["M9", 26.560, 94.000], ["M9", 26.560, 95.000], ["M9", 26.560, 96.000], ["M9", 26.560, 97.000], ["M9", 26.560, 98.000],
  ["M9", 26.560, 99.000], ["M9", 26.560, 100.000], ["M9", 26.560, 101.000], ["M9", 26.560, 102.000], ["M9", 26.560, 103.000], ["M9", 26.560, 104.000],
  ["M9", 26.560, 105.000], ["M9", 26.560, 106.000], ["M9", 26.560, 107.000], ["M9", 26.560, 108.000], ["M9", 26.560, 172.000], ["M9", 26.560, 173.000],
  ["M9", 26.560, 174.000], ["M9", 26.560, 175.000], ["M9", 26.560, 176.000], ["M9", 26.560, 177.000], ["M9", 26.560, 178.000], ["M9", 26.560, 179.000],
  ["M9", 26.560, 180.000], ["M9", 26.560, 181.000], ["M9", 26.560, 182.000], ["M9", 26.560, 183.000], ["M9", 26.560, 184.000], ["M9", 26.560, 185.000],
  ["M9", 26.560, 186.000], ["M9", 26.560, 187.000], ["M9", 26.560, 188.000], ["M9", 66.560, 52.000], ["M9", 66.560, 53.000], ["M9", 66.560, 54.000],
  ["M9", 66.560, 55.000], ["M9", 66.560, 56.000], ["M9", 66.560, 57.000], ["M9", 66.560, 58.000], ["M9", 66.560, 59.000], ["M9", 66.560, 60.000],
  ["M9", 66.560, 61.000], ["M9", 66.560, 62.000], ["M9", 66.560, 63.000], ["M9", 66.560, 64.000], ["M9", 66.560, 65.000], ["M9", 66.560, 66.000],
  ["M9", 66.560, 67.000], ["M9", 66.560, 68.000], ["M9", 66.560, 132.000], ["M9", 66.560, 133.000], ["M9", 66.560, 134.000], ["M9", 66.560, 135.000],
  ["M9", 66.560, 136.000], ["M9", 66.560, 137.000], ["M9", 66.560, 138.000], ["M9", 66.560, 139.000], ["M9", 66.560, 140.000], ["M9", 66.560, 141.000],
  ["M9", 66.560, 142.000], ["M9", 66.560, 143.000], ["M9", 66.560, 144.000], ["M9", 66.560, 145.000], ["M9", 66.560, 146.000], ["M9", 66.560, 147.000],
  ["M9", 66.560, 148.000], ["M9", 66.560, 212.000], ["M9", 66.560, 213.000], ["M9", 66.560, 214.000], ["M9", 66.560, 215.000], ["M9", 66.560, 216.000],
  ["M9", 66.560, 217.000], ["M9", 66.560, 218.000], ["M9", 66.560, 219.000], ["M9", 66.560, 220.000], ["M9", 66.560, 221.000], ["M9", 66.560, 222.000],
  ["M9", 66.560, 223.000], ["M9", 66.560, 224.000], ["M9", 66.560, 225.000], ["M9", 66.560, 226.000], ["M9", 66.560, 227.000], ["M9", 66.560, 228.000],
  ["M9", 106.560, 12.000], ["M9", 106.560, 13.000], ["M9", 106.560, 14.000], ["M9", 106.560, 15.000], ["M9", 106.560, 16.000], ["M9", 106.560, 17.000],
  ["M9", 106.560, 18.000], ["M9", 106.560, 19.000], ["M9", 106.560, 20.000], ["M9", 106.560, 21.000], ["M9", 106.560, 22.000], ["M9", 106.560, 23.000],
  ["M9", 106.560, 24.000], ["M9", 106.560, 25.000], ["M9", 106.560, 26.000], ["M9", 106.560, 27.000], ["M9", 106.560, 28.000], ["M9", 106.560, 92.000],
  ["M9", 106.560, 93.000], ["M9", 106.560, 94.000], ["M9", 106.560, 95.000], ["M9", 106.560, 96.000], ["M9", 106.560, 97.000], ["M9", 106.560, 98.000],
  ["M9", 106.560, 99.000], ["M9", 106.560, 100.000], ["M9", 106.560, 101.000], ["M9", 106.560, 102.000], ["M9", 106.560, 103.000], ["M9", 106.560, 104.000],
  ["M9", 106.560, 105.000], ["M9", 106.560, 106.000], ["M9", 106.560, 107.000], ["M9", 106.560, 108.000], ["M9", 106.560, 172.000], ["M9", 106.560, 173.000],
  ["M9", 106.560, 174.000], ["M9", 106.560, 175.000], ["M9", 106.560, 176.000], ["M9", 106.560, 177.000], ["M9", 106.560, 178.000], ["M9", 106.560, 179.000],
  ["M9", 106.560, 180.000], ["M9", 106.560, 181.000], ["M9", 106.560, 182.000], ["M9", 106.560, 183.000], ["M9", 106.560, 184.000], ["M9", 106.560, 185.000],
  ["M9", 106.560, 186.000], ["M9", 106.560, 187.000], ["M9", 106.560, 188.000], ["M9", 146.560, 52.000], ["M9", 146.560, 53.000], ["M9", 146.560, 54.000],
  ["M9", 146.560, 55.000], ["M9", 146.560, 56.000], ["M9", 146.560, 57.000], ["M9", 146.560, 58.000], ["M9", 146.560, 59.000], ["M9", 146.560, 60.000],
  ["M9", 146.560, 61.000], ["M9", 146.560, 62.000], ["M9", 146.560, 63.000], ["M9", 146.560, 64.000], ["M9", 146.560, 65.000], ["M9", 146.560, 66.000],
  ["M9", 146.560, 67.000], ["M9", 146.560, 68.000], ["M9", 146.560, 132.000], ["M9", 146.560, 133.000], ["M9", 146.560, 134.000], ["M9", 146.560, 135.000],
  ["M9", 146.560, 136.000], ["M9", 146.560, 137.000], ["M9", 146.560, 138.000], ["M9", 146.560, 139.000], ["M9", 146.560, 140.000], ["M9", 146.560, 141.000],
  ["M9", 146.560, 142.000], ["M9", 146.560, 143.000], ["M9", 146.560, 144.000], ["M9", 146.560, 145.000], ["M9", 146.560, 146.000], ["M9", 146.560, 147.000],
  ["M9", 146.560, 148.000], ["M9", 146.560, 212.000], ["M9", 146.560, 213.000], ["M9", 146.560, 214.000], ["M9", 146.560, 215.000], ["M9", 146.560, 216.000],
  ["M9", 146.560, 217.000], ["M9", 146.560, 218.000], ["M9", 146.560, 219.000], ["M9", 146.560, 220.000], ["M9", 146.560, 221.000], ["M9", 146.560, 222.000],
  ["M9", 146.560, 223.000], ["M9", 146.560, 224.000], ["M9", 146.560, 225.000], ["M9", 146.560, 226.000], ["M9", 146.560, 227.000], ["M9", 146.560, 228.000],
  ["M9", 186.560, 12.000], ["M9", 186.560, 13.000], ["M9", 186.560, 14.000], ["M9", 186.560, 15.000], ["M9", 186.560, 16.000], ["M9", 186.560, 17.000],
  ["M9", 186.560, 18.000], ["M9", 186.560, 19.000], ["M9", 186.560, 20.000], ["M9", 186.560, 21.000], ["M9", 186.560, 22.000], ["M9", 186.560, 23.000],
  ["M9", 186.560, 24.000], ["M9", 186.560, 25.000], ["M9", 186.560, 26.000], ["M9", 186.560, 27.000], ["M9", 186.560, 28.000], ["M9", 186.560, 92.000],
  ["M9", 186.560, 93.000], ["M9", 186.560, 94.000], ["M9", 186.560, 95.000], ["M9", 186.560, 96.000], ["M9", 186.560, 97.000], ["M9", 186.560, 98.000],
  ["M9", 186.560, 99.000], ["M9", 186.560, 100.000], ["M9", 186.560, 101.000], ["M9", 186.560, 102.000], ["M9", 186.560, 103.000], ["M9", 186.560, 104.000],
  ["M9", 186.560, 105.000], ["M9", 186.560, 106.000], ["M9", 186.560, 107.000], ["M9", 186.560, 108.000], ["M9", 186.560, 172.000], ["M9", 186.560, 173.000],
  ["M9", 186.560, 174.000], ["M9", 186.560, 175.000], ["M9", 186.560, 176.000], ["M9", 186.560, 177.000], ["M9", 186.560, 178.000], ["M9", 186.560, 179.000],
  ["M9", 186.560, 180.000], ["M9", 186.560, 181.000], ["M9", 186.560, 182.000], ["M9", 186.560, 183.000], ["M9", 186.560, 184.000], ["M9", 186.560, 185.000],
  ["M9", 186.560, 186.000], ["M9", 186.560, 187.000], ["M9", 186.560, 188.000], ["M9", 226.560, 52.000], ["M9", 226.560, 53.000], ["M9", 226.560, 54.000],
  ["M9", 226.560, 55.000], ["M9", 226.560, 56.000], ["M9", 226.560, 57.000], ["M9", 226.560, 58.000], ["M9", 226.560, 59.000], ["M9", 226.560, 60.000],
  ["M9", 226.560, 61.000], ["M9", 226.560, 62.000], ["M9", 226.560, 63.000], ["M9", 226.560, 64.000], ["M9", 226.560, 65.000], ["M9", 226.560, 66.000],
  ["M9", 226.560, 67.000], ["M9", 226.560, 68.000], ["M9", 226.560, 132.000], ["M9", 226.560, 133.000], ["M9", 226.560, 134.000], ["M9", 226.560, 135.000],
  ["M9", 226.560, 136.000], ["M9", 226.560, 137.000], ["M9", 226.560, 138.000], ["M9", 226.560, 139.000], ["M9", 226.560, 140.000], ["M9", 226.560, 141.000],
  ["M9", 226.560, 142.000], ["M9", 226.560, 143.000], ["M9", 226.560, 144.000], ["M9", 226.560, 145.000], ["M9", 226.560, 146.000], ["M9", 226.560, 147.000],
  ["M9", 226.560, 148.000], ["M9", 226.560, 212.000], ["M9", 226.560, 213.000], ["M9", 226.560, 214.000], ["M9", 226.560, 215.000], ["M9", 226.560, 216.000],
  ["M9", 226.560, 217.000], ["M9", 226.560, 218.000], ["M9", 226.560, 219.000], ["M9", 226.560, 220.000], ["M9", 226.560, 221.000], ["M9", 226.560, 222.000],
  ["M9", 226.560, 223.000], ["M9", 226.560, 224.000], ["M9", 226.560, 225.000], ["M9", 226.560, 226.000], ["M9", 226.560, 227.000], ["M9", 226.560, 228.000],
  ["M9", 266.560, 12.000], ["M9", 266.560, 13.000], ["M9", 266.560, 14.000], ["M9", 266.560, 15.000], ["M9", 266.560, 16.000], ["M9", 266.560, 17.000],
  ["M9", 266.560, 18.000], ["M9", 266.560, 19.000], ["M9", 266.560, 20.000], ["M9", 266.560, 21.000], ["M9", 266.560, 22.000], ["M9", 266.560, 23.000],
  ["M9", 266.560, 24.000], ["M9", 266.560, 25.000], ["M9", 266.560, 26.000], ["M9", 266.560, 27.000], ["M9", 266.560, 28.000], ["M9", 266.560, 92.000],
  ["M9", 266.560, 93.000], ["M9", 266.560, 94.000], ["M9", 266.560, 95.000], ["M9", 266.560, 96.000], ["M9", 266.560, 97.000], ["M9", 266.560, 98.000],
  ["M9", 266.560, 99.000], ["M9", 266.560, 100.000], ["M9", 266.560, 101.000], ["M9", 266.560, 102.000], ["M9", 266.560, 103.000], ["M9", 266.560, 104.000],
  ["M9", 266.560, 105.000], ["M9", 266.560, 106.000], ["M9", 266.560, 107.000], ["M9", 266.560, 108.000], ["M9", 266.560, 172.000], ["M9", 266.560, 173.000],
  ["M9", 266.560, 174.000], ["M9", 266.560, 175.000], ["M9", 266.560, 176.000], ["M9", 266.560, 177.000], ["M9", 266.560, 178.000], ["M9", 266.560, 179.000],
  ["M9", 266.560, 180.000], ["M9", 266.560, 181.000], ["M9", 266.560, 182.000], ["M9", 266.560, 183.000], ["M9", 266.560, 184.000], ["M9", 266.560, 185.000],
  ["M9", 266.560, 186.000], ["M9", 266.560, 187.000], ["M9", 266.560, 188.000], ["M9", 306.560, 52.000], ["M9", 306.560, 53.000], ["M9", 306.560, 54.000],
  ["M9", 306.560, 55.000], ["M9", 306.560, 56.000], ["M9", 306.560, 57.000], ["M9", 306.560, 58.000], ["M9", 306.560, 59.000], ["M9", 306.560, 60.000],
  ["M9", 306.560, 61.000], ["M9", 306.560, 62.000], ["M9", 306.560, 63.000], ["M9", 306.560, 64.000], ["M9", 306.560, 65.000], ["M9", 306.560, 66.000],
  ["M9", 306.560, 67.000], ["M9", 306.560, 68.000], ["M9", 306.560, 132.000], ["M9", 306.560, 133.000], ["M9", 306.560, 134.000], ["M9", 306.560, 135.000],
  ["M9", 306.560, 136.000], ["M9", 306.560, 137.000], ["M9", 306.560, 138.000], ["M9", 306.560, 139.000], ["M9", 306.560, 140.000], ["M9", 306.560, 141.000],
  ["M9", 306.560, 142.000], ["M9", 306.560, 143.000], ["M9", 306.560, 144.000], ["M9", 306.560, 145.000], ["M9", 306.560, 146.000], ["M9", 306.560, 147.000],
  ["M9", 306.560, 148.000], ["M9", 306.560, 212.000], ["M9", 306.560, 213.000], ["M9", 306.560, 214.000], ["M9", 306.560, 215.000], ["M9", 306.560, 216.000],
  ["M9", 306.560, 217.000], ["M9", 306.560, 218.000], ["M9", 306.560, 219.000], ["M9", 306.560, 220.000], ["M9", 306.560, 221.000], ["M9", 306.560, 222.000],
  ["M9", 306.560, 223.000], ["M9", 306.560, 224.000], ["M9", 306.560, 225.000], ["M9", 306.560, 226.000], ["M9", 306.560, 227.000], ["M9", 306.560, 228.000],
  ["M9", 346.560, 12.000], ["M9", 346.560, 13.000], ["M9", 346.560, 14.000], ["M9", 346.560, 15.000], ["M9", 346.560, 16.000], ["M9", 346.560, 17.000],
  ["M9", 346.560, 18.000], ["M9", 346.560, 19.000], ["M9", 346.560, 20.000], ["M9", 346.560, 21.000], ["M9", 346.560, 22.000], ["M9", 346.560, 23.000],
  ["M9", 346.560, 24.000], ["M9", 346.560, 25.000], ["M9", 346.560, 26.000], ["M9", 346.560, 27.000], ["M9", 346.560, 28.000], ["M9", 346.560, 92.000],
  ["M9", 346.560, 93.000], ["M9", 346.560, 94.000], ["M9", 346.560, 95.000], ["M9", 346.560, 96.000], ["M9", 346.560, 97.000], ["M9", 346.560, 98.000],
  ["M9", 346.560, 99.000], ["M9", 346.560, 100.000], ["M9", 346.560, 101.000], ["M9", 346.560, 102.000], ["M9", 346.560, 103.000], ["M9", 346.560, 104.000],
  ["M9", 346.560, 105.000], ["M9", 346.560, 106.000], ["M9", 346.560, 107.000], ["M9", 346.560, 108.000], ["M9", 346.560, 172.000], ["M9", 346.560, 173.000],
  ["M9", 346.560, 174.000], ["M9", 346.560, 175.000], ["M9", 346.560, 176.000], ["M9", 346.560, 177.000], ["M9", 346.560, 178.000], ["M9", 346.560, 179.000],
  ["M9", 346.560, 180.000], ["M9", 346.560, 181.000], ["M9", 346.560, 182.000], ["M9", 346.560, 183.000], ["M9", 346.560, 184.000], ["M9", 346.560, 185.000],
  ["M9", 346.560, 186.000], ["M9", 346.560, 187.000], ["M9", 346.560, 188.000], ["M9", 386.560, 52.000], ["M9", 386.560, 53.000], ["M9", 386.560, 54.000],
  ["M9", 386.560, 55.000], ["M9", 386.560, 56.000], ["M9", 386.560, 57.000], ["M9", 386.560, 58.000], ["M9", 386.560, 59.000], ["M9", 386.560, 60.000],
  ["M9", 386.560, 61.000], ["M9", 386.560, 62.000], ["M9", 386.560, 63.000], ["M9", 386.560, 64.000], ["M9", 386.560, 65.000], ["M9", 386.560, 66.000],
  ["M9", 386.560, 67.000], ["M9", 386.560, 68.000], ["M9", 386.560, 132.000], ["M9", 386.560, 133.000], ["M9", 386.560, 134.000], ["M9", 386.560, 135.000],
  ["M9", 386.560, 136.000], ["M9", 386.560, 137.000], ["M9", 386.560, 138.000], ["M9", 386.560, 139.000], ["M9", 386.560, 140.000], ["M9", 386.560, 141.000],
  ["M9", 386.560, 142.000], ["M9", 386.560, 143.000], ["M9", 386.560, 144.000], ["M9", 386.560, 145.000], ["M9", 386.560, 146.000], ["M9", 386.560, 147.000],
  ["M9", 386.560, 148.000], ["M9", 386.560, 212.000], ["M9", 386.560, 213.000], ["M9", 386.560, 214.000], ["M9", 386.560, 215.000], ["M9", 386.560, 216.000],
  ["M9", 386.560, 217.000], ["M9", 386.560, 218.000], ["M9", 386.560, 219.000], ["M9", 386.560, 220.000], ["M9", 386.560, 221.000], ["M9", 386.560, 222.000],
  ["M9", 386.560, 223.000], ["M9", 386.560, 224.000], ["M9", 386.560, 225.000], ["M9", 386.560, 226.000], ["M9", 386.560, 227.000], ["M9", 386.560, 228.000],
  ["M9", 426.560, 12.000], ["M9", 426.560, 13.000], ["M9", 426.560, 14.000], ["M9", 426.560, 15.000], ["M9", 426.560, 16.000], ["M9", 426.560, 17.000],
  ["M9", 426.560, 18.000], ["M9", 426.560, 19.000], ["M9", 426.560, 20.000], ["M9", 426.560, 21.000], ["M9", 426.560, 22.000], ["M9", 426.560, 23.000],
  ["M9", 426.560, 24.000], ["M9", 426.560, 25.000], ["M9", 426.560, 26.000], ["M9", 426.560, 27.000], ["M9", 426.560, 28.000], ["M9", 426.560, 92.000],
  ["M9", 426.560, 93.000], ["M9", 426.560, 94.000], ["M9", 426.560, 95.000], ["M9", 426.560, 96.000], ["M9", 426.560, 97.000], ["M9", 426.560, 98.000],
  ["M9", 426.560, 99.000], ["M9", 426.560, 100.000], ["M9", 426.560, 101.000], ["M9", 426.560, 102.000], ["M9", 426.560, 103.000], ["M9", 426.560, 104.000],
  ["M9", 426.560, 105.000], ["M9", 426.560, 106.000], ["M9", 426.560, 107.000], ["M9", 426.560, 108.000], ["M9", 426.560, 172.000], ["M9", 426.560, 173.000],
  ["M9", 426.560, 174.000], ["M9", 426.560, 175.000], ["M9", 426.560, 176.000], ["M9", 426.560, 177.000], ["M9", 426.560, 178.000], ["M9", 426.560, 179.000],
  ["M9", 426.560, 180.000], ["M9", 426.560, 181.000], ["M9", 426.560, 182.000], ["M9", 426.560, 183.000], ["M9", 426.560, 184.000], ["M9", 426.560, 185.000],
  ["M9", 426.560, 186.000], ["M9", 426.560, 187.000], ["M9", 426.560, 188.000], ["M9", 466.560, 52.000], ["M9", 466.560, 53.000], ["M9", 466.560, 54.000],
  ["M9", 466.560, 55.000], ["M9", 466.560, 56.000], ["M9", 466.560, 57.000], ["M9", 466.560, 58.000], ["M9", 466.560, 59.000], ["M9", 466.560, 60.000],
  ["M9", 466.560, 61.000], ["M9", 466.560, 62.000], ["M9", 466.560, 63.000], ["M9", 466.560, 64.000], ["M9", 466.560, 65.000], ["M9", 466.560, 66.000],
  ["M9", 466.560, 67.000], ["M9", 466.560, 68.000], ["M9", 466.560, 132.000], ["M9", 466.560, 133.000], ["M9", 466.560, 134.000], ["M9", 466.560, 135.000],
  ["M9", 466.560, 136.000], ["M9", 466.560, 137.000], ["M9", 466.560, 138.000], ["M9", 466.560, 139.000], ["M9", 466.560, 140.000], ["M9", 466.560, 141.000],
  ["M9", 466.560, 142.000], ["M9", 466.560, 143.000], ["M9", 466.560, 144.000], ["M9", 466.560, 145.000], ["M9", 466.560, 146.000], ["M9", 466.560, 147.000],
  ["M9", 466.560, 148.000], ["M9", 466.560, 212.000], ["M9", 466.560, 213.000], ["M9", 466.560, 214.000], ["M9", 466.560, 215.000], ["M9", 466.560, 216.000],
  ["M9", 466.560, 217.000], ["M9", 466.560, 218.000], ["M9", 466.560, 219.000], ["M9", 466.560, 220.000], ["M9", 466.560, 221.000], ["M9", 466.560, 222.000],
  ["M9", 466.560, 223.000], ["M9", 466.560, 224.000], ["M9", 466.560, 225.000], ["M9", 466.560, 226.000], ["M9", 466.560, 227.000], ["M9", 466.560, 228.000],
]
sources.VSS = [
  ["M9", 24.160, 52.000], ["M9", 24.160, 53.000], ["M9", 24.160, 54.000], ["M9", 24.160, 55.000], ["M9", 24.160, 56.000], ["M9", 24.160, 57.000],
  ["M9", 24.160, 58.000], ["M9", 24.160, 59.000], ["M9", 24.160, 60.000], ["M9", 24.160, 61.000], ["M9", 24.160, 62.000], ["M9", 24.160, 63.000],
  ["M9", 24.160, 64.000], ["M9", 24.160, 65.000], ["M9", 24.160, 66.000], ["M9", 24.160, 67.000], ["M9", 24.160, 68.000], ["M9", 24.160, 132.000],
  ["M9", 24.160, 133.000], ["M9", 24.160, 134.000], ["M9", 24.160, 135.000], ["M9", 24.160, 136.000], ["M9", 24.160, 137.000], ["M9", 24.160, 138.000],
  ["M9", 24.160, 139.000], ["M9", 24.160, 140.000], ["M9", 24.160, 141.000], ["M9", 24.160, 142.000], ["M9", 24.160, 143.000], ["M9", 24.160, 144.000],
  ["M9", 24.160, 145.000], ["M9", 24.160, 146.000], ["M9", 24.160, 147.000], ["M9", 24.160, 148.000], ["M9", 24.160, 212.000], ["M9", 24.160, 213.000],
  ["M9", 24.160, 214.000], ["M9", 24.160, 215.000], ["M9", 24.160, 216.000], ["M9", 24.160, 217.000], ["M9", 24.160, 218.000], ["M9", 24.160, 219.000],
  ["M9", 24.160, 220.000], ["M9", 24.160, 221.000], ["M9", 24.160, 222.000], ["M9", 24.160, 223.000], ["M9", 24.160, 224.000], ["M9", 24.160, 225.000],
  ["M9", 24.160, 226.000], ["M9", 24.160, 227.000], ["M9", 24.160, 228.000], ["M9", 64.160, 12.000], ["M9", 64.160, 13.000], ["M9", 64.160, 14.000],
  ["M9", 64.160, 15.000], ["M9", 64.160, 16.000], ["M9", 64.160, 17.000], ["M9", 64.160, 18.000], ["M9", 64.160, 19.000], ["M9", 64.160, 20.000],
  ["M9", 64.160, 21.000], ["M9", 64.160, 22.000], ["M9", 64.160, 23.000], ["M9", 64.160, 24.000], ["M9", 64.160, 25.000], ["M9", 64.160, 26.000],
  ["M9", 64.160, 27.000], ["M9", 64.160, 28.000], ["M9", 64.160, 92.000], ["M9", 64.160, 93.000], ["M9", 64.160, 94.000], ["M9", 64.160, 95.000],
  ["M9", 64.160, 96.000], ["M9", 64.160, 97.000], ["M9", 64.160, 98.000], ["M9", 64.160, 99.000], ["M9", 64.160, 100.000], ["M9", 64.160, 101.000],
  ["M9", 64.160, 102.000], ["M9", 64.160, 103.000], ["M9", 64.160, 104.000], ["M9", 64.160, 105.000], ["M9", 64.160, 106.000], ["M9", 64.160, 107.000],
  ["M9", 64.160, 108.000], ["M9", 64.160, 172.000], ["M9", 64.160, 173.000], ["M9", 64.160, 174.000], ["M9", 64.160, 175.000], ["M9", 64.160, 176.000],
  ["M9", 64.160, 177.000], ["M9", 64.160, 178.000], ["M9", 64.160, 179.000], ["M9", 64.160, 180.000], ["M9", 64.160, 181.000], ["M9", 64.160, 182.000],
  ["M9", 64.160, 183.000], ["M9", 64.160, 184.000], ["M9", 64.160, 185.000], ["M9", 64.160, 186.000], ["M9", 64.160, 187.000], ["M9", 64.160, 188.000],
  ["M9", 104.160, 52.000], ["M9", 104.160, 53.000], ["M9", 104.160, 54.000], ["M9", 104.160, 55.000], ["M9", 104.160, 56.000], ["M9", 104.160, 57.000],
  ["M9", 104.160, 58.000], ["M9", 104.160, 59.000], ["M9", 104.160, 60.000], ["M9", 104.160, 61.000], ["M9", 104.160, 62.000], ["M9", 104.160, 63.000],
  ["M9", 104.160, 64.000], ["M9", 104.160, 65.000], ["M9", 104.160, 66.000], ["M9", 104.160, 67.000], ["M9", 104.160, 68.000], ["M9", 104.160, 132.000],
  ["M9", 104.160, 133.000], ["M9", 104.160, 134.000], ["M9", 104.160, 135.000], ["M9", 104.160, 136.000], ["M9", 104.160, 137.000], ["M9", 104.160, 138.000],
  ["M9", 104.160, 139.000], ["M9", 104.160, 140.000], ["M9", 104.160, 141.000], ["M9", 104.160, 142.000], ["M9", 104.160, 143.000], ["M9", 104.160, 144.000],
  ["M9", 104.160, 145.000], ["M9", 104.160, 146.000], ["M9", 104.160, 147.000], ["M9", 104.160, 148.000], ["M9", 104.160, 212.000], ["M9", 104.160, 213.000],
  ["M9", 104.160, 214.000], ["M9", 104.160, 215.000], ["M9", 104.160, 216.000], ["M9", 104.160, 217.000], ["M9", 104.160, 218.000], ["M9", 104.160, 219.000],
  ["M9", 104.160, 220.000], ["M9", 104.160, 221.000], ["M9", 104.160, 222.000], ["M9", 104.160, 223.000], ["M9", 104.160, 224.000], ["M9", 104.160, 225.000],
  ["M9", 104.160, 226.000], ["M9", 104.160, 227.000], ["M9", 104.160, 228.000], ["M9", 144.160, 12.000], ["M9", 144.160, 13.000], ["M9", 144.160, 14.000],
  ["M9", 144.160, 15.000], ["M9", 144.160, 16.000], ["M9", 144.160, 17.000], ["M9", 144.160, 18.000], ["M9", 144.160, 19.000], ["M9", 144.160, 20.000],
  ["M9", 144.160, 21.000], ["M9", 144.160, 22.000], ["M9", 144.160, 23.000], ["M9", 144.160, 24.000], ["M9", 144.160, 25.000], ["M9", 144.160, 26.000],
  ["M9", 144.160, 27.000], ["M9", 144.160, 28.000], ["M9", 144.160, 92.000], ["M9", 144.160, 93.000], ["M9", 144.160, 94.000], ["M9", 144.160, 95.000],
  ["M9", 144.160, 96.000], ["M9", 144.160, 97.000], ["M9", 144.160, 98.000], ["M9", 144.160, 99.000], ["M9", 144.160, 100.000], ["M9", 144.160, 101.000],
  ["M9", 144.160, 102.000], ["M9", 144.160, 103.000], ["M9", 144.160, 104.000], ["M9", 144.160, 105.000], ["M9", 144.160, 106.000], ["M9", 144.160, 107.000],
  ["M9", 144.160, 108.000], ["M9", 144.160, 172.000], ["M9", 144.160, 173.000], ["M9", 144.160, 174.000], ["M9", 144.160, 175.000], ["M9", 144.160, 176.000],
  ["M9", 144.160, 177.000], ["M9", 144.160, 178.000], ["M9", 144.160, 179.000], ["M9", 144.160, 180.000], ["M9", 144.160, 181.000], ["M9", 144.160, 182.000],
  ["M9", 144.160, 183.000], ["M9", 144.160, 184.000], ["M9", 144.160, 185.000], ["M9", 144.160, 186.000], ["M9", 144.160, 187.000], ["M9", 144.160, 188.000],
  ["M9", 184.160, 52.000], ["M9", 184.160, 53.000], ["M9", 184.160, 54.000], ["M9", 184.160, 55.000], ["M9", 184.160, 56.000], ["M9", 184.160, 57.000],
  ["M9", 184.160, 58.000], ["M9", 184.160, 59.000], ["M9", 184.160, 60.000], ["M9", 184.160, 61.000], ["M9", 184.160, 62.000], ["M9", 184.160, 63.000],
  ["M9", 184.160, 64.000], ["M9", 184.160, 65.000], ["M9", 184.160, 66.000], ["M9", 184.160, 67.000], ["M9", 184.160, 68.000], ["M9", 184.160, 132.000],
  ["M9", 184.160, 133.000], ["M9", 184.160, 134.000], ["M9", 184.160, 135.000], ["M9", 184.160, 136.000], ["M9", 184.160, 137.000], ["M9", 184.160, 138.000],
  ["M9", 184.160, 139.000], ["M9", 184.160, 140.000], ["M9", 184.160, 141.000], ["M9", 184.160, 142.000], ["M9", 184.160, 143.000], ["M9", 184.160, 144.000],
  ["M9", 184.160, 145.000], ["M9", 184.160, 146.000], ["M9", 184.160, 147.000], ["M9", 184.160, 148.000], ["M9", 184.160, 212.000], ["M9", 184.160, 213.000],
  ["M9", 184.160, 214.000], ["M9", 184.160, 215.000], ["M9", 184.160, 216.000], ["M9", 184.160, 217.000], ["M9", 184.160, 218.000], ["M9", 184.160, 219.000],
  ["M9", 184.160, 220.000], ["M9", 184.160, 221.000], ["M9", 184.160, 222.000], ["M9", 184.160, 223.000], ["M9", 184.160, 224.000], ["M9", 184.160, 225.000],
  ["M9", 184.160, 226.000], ["M9", 184.160, 227.000], ["M9", 184.160, 228.000], ["M9", 224.160, 12.000], ["M9", 224.160, 13.000], ["M9", 224.160, 14.000],
  ["M9", 224.160, 15.000], ["M9", 224.160, 16.000], ["M9", 224.160, 17.000], ["M9", 224.160, 18.000], ["M9", 224.160, 19.000], ["M9", 224.160, 20.000],
  ["M9", 224.160, 21.000], ["M9", 224.160, 22.000], ["M9", 224.160, 23.000], ["M9", 224.160, 24.000], ["M9", 224.160, 25.000], ["M9", 224.160, 26.000],
  ["M9", 224.160, 27.000], ["M9", 224.160, 28.000], ["M9", 224.160, 92.000], ["M9", 224.160, 93.000], ["M9", 224.160, 94.000], ["M9", 224.160, 95.000],
  ["M9", 224.160, 96.000], ["M9", 224.160, 97.000], ["M9", 224.160, 98.000], ["M9", 224.160, 99.000], ["M9", 224.160, 100.000], ["M9", 224.160, 101.000],
  ["M9", 224.160, 102.000], ["M9", 224.160, 103.000], ["M9", 224.160, 104.000], ["M9", 224.160, 105.000], ["M9", 224.160, 106.000], ["M9", 224.160, 107.000],
  ["M9", 224.160, 108.000], ["M9", 224.160, 172.000], ["M9", 224.160, 173.000], ["M9", 224.160, 174.000], ["M9", 224.160, 175.000], ["M9", 224.160, 176.000],
  ["M9", 224.160, 177.000], ["M9", 224.160, 178.000], ["M9", 224.160, 179.000], ["M9", 224.160, 180.000], ["M9", 224.160, 181.000], ["M9", 224.160, 182.000],
  ["M9", 224.160, 183.000], ["M9", 224.160, 184.000], ["M9", 224.160, 185.000], ["M9", 224.160, 186.000], ["M9", 224.160, 187.000], ["M9", 224.160, 188.000],
  ["M9", 264.160, 52.000], ["M9", 264.160, 53.000], ["M9", 264.160, 54.000], ["M9", 264.160, 55.000], ["M9", 264.160, 56.000], ["M9", 264.160, 57.000],
  ["M9", 264.160, 58.000], ["M9", 264.160, 59.000], ["M9", 264.160, 60.000], ["M9", 264.160, 61.000], ["M9", 264.160, 62.000], ["M9", 264.160, 63.000],
  ["M9", 264.160, 64.000], ["M9", 264.160, 65.000], ["M9", 264.160, 66.000], ["M9", 264.160, 67.000], ["M9", 264.160, 68.000], ["M9", 264.160, 132.000],
  ["M9", 264.160, 133.000], ["M9", 264.160, 134.000], ["M9", 264.160, 135.000], ["M9", 264.160, 136.000], ["M9", 264.160, 137.000], ["M9", 264.160, 138.000],
  ["M9", 264.160, 139.000], ["M9", 264.160, 140.000], ["M9", 264.160, 141.000], ["M9", 264.160, 142.000], ["M9", 264.160, 143.000], ["M9", 264.160, 144.000],
  ["M9", 264.160, 145.000], ["M9", 264.160, 146.000], ["M9", 264.160, 147.000], ["M9", 264.160, 148.000], ["M9", 264.160, 212.000], ["M9", 264.160, 213.000],
  ["M9", 264.160, 214.000], ["M9", 264.160, 215.000], ["M9", 264.160, 216.000], ["M9", 264.160, 217.000], ["M9", 264.160, 218.000], ["M9", 264.160, 219.000],
  ["M9", 264.160, 220.000], ["M9", 264.160, 221.000], ["M9", 264.160, 222.000], ["M9", 264.160, 223.000], ["M9", 264.160, 224.000], ["M9", 264.160, 225.000],
  ["M9", 264.160, 226.000], ["M9", 264.160, 227.000], ["M9", 264.160, 228.000], ["M9", 304.160, 12.000], ["M9", 304.160, 13.000], ["M9", 304.160, 14.000],
  ["M9", 304.160, 15.000], ["M9", 304.160, 16.000], ["M9", 304.160, 17.000], ["M9", 304.160, 18.000], ["M9", 304.160, 19.000], ["M9", 304.160, 20.000],
  ["M9", 304.160, 21.000], ["M9", 304.160, 22.000], ["M9", 304.160, 23.000], ["M9", 304.160, 24.000], ["M9", 304.160, 25.000], ["M9", 304.160, 26.000],
  ["M9", 304.160, 27.000], ["M9", 304.160, 28.000], ["M9", 304.160, 92.000], ["M9", 304.160, 93.000], ["M9", 304.160, 94.000], ["M9", 304.160, 95.000],
  ["M9", 304.160, 96.000], ["M9", 304.160, 97.000], ["M9", 304.160, 98.000], ["M9", 304.160, 99.000], ["M9", 304.160, 100.000], ["M9", 304.160, 101.000],
  ["M9", 304.160, 102.000], ["M9", 304.160, 103.000], ["M9", 304.160, 104.000], ["M9", 304.160, 105.000], ["M9", 304.160, 106.000], ["M9", 304.160, 107.000],
  ["M9", 304.160, 108.000], ["M9", 304.160, 172.000], ["M9", 304.160, 173.000], ["M9", 304.160, 174.000], ["M9", 304.160, 175.000], ["M9", 304.160, 176.000],
  ["M9", 304.160, 177.000], ["M9", 304.160, 178.000], ["M9", 304.160, 179.000], ["M9", 304.160, 180.000], ["M9", 304.160, 181.000], ["M9", 304.160, 182.000],
  ["M9", 304.160, 183.000], ["M9", 304.160, 184.000], ["M9", 304.160, 185.000], ["M9", 304.160, 186.000], ["M9", 304.160, 187.000], ["M9", 304.160, 188.000],
  ["M9", 344.160, 52.000], ["M9", 344.160, 53.000], ["M9", 344.160, 54.000], ["M9", 344.160, 55.000], ["M9", 344.160, 56.000], ["M9", 344.160, 57.000],
  ["M9", 344.160, 58.000], ["M9", 344.160, 59.000], ["M9", 344.160, 60.000], ["M9", 344.160, 61.000], ["M9", 344.160, 62.000], ["M9", 344.160, 63.000],
  ["M9", 344.160, 64.000], ["M9", 344.160, 65.000], ["M9", 344.160, 66.000], ["M9", 344.160, 67.000], ["M9", 344.160, 68.000], ["M9", 344.160, 132.000],
  ["M9", 344.160, 133.000], ["M9", 344.160, 134.000], ["M9", 344.160, 135.000], ["M9", 344.160, 136.000], ["M9", 344.160, 137.000], ["M9", 344.160, 138.000],
  ["M9", 344.160, 139.000], ["M9", 344.160, 140.000], ["M9", 344.160, 141.000], ["M9", 344.160, 142.000], ["M9", 344.160, 143.000], ["M9", 344.160, 144.000],
  ["M9", 344.160, 145.000], ["M9", 344.160, 146.000], ["M9", 344.160, 147.000], ["M9", 344.160, 148.000], ["M9", 344.160, 212.000], ["M9", 344.160, 213.000],
  ["M9", 344.160, 214.000], ["M9", 344.160, 215.000], ["M9", 344.160, 216.000], ["M9", 344.160, 217.000], ["M9", 344.160, 218.000], ["M9", 344.160, 219.000],
  ["M9", 344.160, 220.000], ["M9", 344.160, 221.000], ["M9", 344.160, 222.000], ["M9", 344.160, 223.000], ["M9", 344.160, 224.000], ["M9", 344.160, 225.000],
  ["M9", 344.160, 226.000], ["M9", 344.160, 227.000], ["M9", 344.160, 228.000], ["M9", 384.160, 12.000], ["M9", 384.160, 13.000], ["M9", 384.160, 14.000],
  ["M9", 384.160, 15.000], ["M9", 384.160, 16.000], ["M9", 384.160, 17.000], ["M9", 384.160, 18.000], ["M9", 384.160, 19.000], ["M9", 384.160, 20.000],
  ["M9", 384.160, 21.000], ["M9", 384.160, 22.000], ["M9", 384.160, 23.000], ["M9", 384.160, 24.000], ["M9", 384.160, 25.000], ["M9", 384.160, 26.000],
  ["M9", 384.160, 27.000], ["M9", 384.160, 28.000], ["M9", 384.160, 92.000], ["M9", 384.160, 93.000], ["M9", 384.160, 94.000], ["M9", 384.160, 95.000],
  ["M9", 384.160, 96.000], ["M9", 384.160, 97.000], ["M9", 384.160, 98.000], ["M9", 384.160, 99.000], ["M9", 384.160, 100.000], ["M9", 384.160, 101.000],
  ["M9", 384.160, 102.000], ["M9", 384.160, 103.000], ["M9", 384.160, 104.000], ["M9", 384.160, 105.000], ["M9", 384.160, 106.000], ["M9", 384.160, 107.000],
  ["M9", 384.160, 108.000], ["M9", 384.160, 172.000], ["M9", 384.160, 173.000], ["M9", 384.160, 174.000], ["M9", 384.160, 175.000], ["M9", 384.160, 176.000],
  ["M9", 384.160, 177.000], ["M9", 384.160, 178.000], ["M9", 384.160, 179.000], ["M9", 384.160, 180.000], ["M9", 384.160, 181.000], ["M9", 384.160, 182.000],
  ["M9", 384.160, 183.000], ["M9", 384.160, 184.000], ["M9", 384.160, 185.000], ["M9", 384.160, 186.000], ["M9", 384.160, 187.000], ["M9", 384.160, 188.000],
  ["M9", 424.160, 52.000], ["M9", 424.160, 53.000], ["M9", 424.160, 54.000], ["M9", 424.160, 55.000], ["M9", 424.160, 56.000], ["M9", 424.160, 57.000],
  ["M9", 424.160, 58.000], ["M9", 424.160, 59.000], ["M9", 424.160, 60.000], ["M9", 424.160, 61.000], ["M9", 424.160, 62.000], ["M9", 424.160, 63.000],
  ["M9", 424.160, 64.000], ["M9", 424.160, 65.000], ["M9", 424.160, 66.000], ["M9", 424.160, 67.000], ["M9", 424.160, 68.000], ["M9", 424.160, 132.000],
  ["M9", 424.160, 133.000], ["M9", 424.160, 134.000], ["M9", 424.160, 135.000], ["M9", 424.160, 136.000], ["M9", 424.160, 137.000], ["M9", 424.160, 138.000],
  ["M9", 424.160, 139.000], ["M9", 424.160, 140.000], ["M9", 424.160, 141.000], ["M9", 424.160, 142.000], ["M9", 424.160, 143.000], ["M9", 424.160, 144.000],
  ["M9", 424.160, 145.000], ["M9", 424.160, 146.000], ["M9", 424.160, 147.000], ["M9", 424.160, 148.000], ["M9", 424.160, 212.000], ["M9", 424.160, 213.000],
  ["M9", 424.160, 214.000], ["M9", 424.160, 215.000], ["M9", 424.160, 216.000], ["M9", 424.160, 217.000], ["M9", 424.160, 218.000], ["M9", 424.160, 219.000],
  ["M9", 424.160, 220.000], ["M9", 424.160, 221.000], ["M9", 424.160, 222.000], ["M9", 424.160, 223.000], ["M9", 424.160, 224.000], ["M9", 424.160, 225.000],
  ["M9", 424.160, 226.000], ["M9", 424.160, 227.000], ["M9", 424.160, 228.000], ["M9", 464.160, 12.000], ["M9", 464.160, 13.000], ["M9", 464.160, 14.000],
  ["M9", 464.160, 15.000], ["M9", 464.160, 16.000], ["M9", 464.160, 17.000], ["M9", 464.160, 18.000], ["M9", 464.160, 19.000], ["M9", 464.160, 20.000],
  ["M9", 464.160, 21.000], ["M9", 464.160, 22.000], ["M9", 464.160, 23.000], ["M9", 464.160, 24.000], ["M9", 464.160, 25.000], ["M9", 464.160, 26.000],
  ["M9", 464.160, 27.000], ["M9", 464.160, 28.000], ["M9", 464.160, 92.000], ["M9", 464.160, 93.000], ["M9", 464.160, 94.000], ["M9", 464.160, 95.000],
  ["M9", 464.160, 96.000], ["M9", 464.160, 97.000], ["M9", 464.160, 98.000], ["M9", 464.160, 99.000], ["M9", 464.160, 100.000], ["M9", 464.160, 101.000],
  ["M9", 464.160, 102.000], ["M9", 464.160, 103.000], ["M9", 464.160, 104.000], ["M9", 464.160, 105.000], ["M9", 464.160, 106.000], ["M9", 464.160, 107.000],
  ["M9", 464.160, 108.000], ["M9", 464.160, 172.000], ["M9", 464.160, 173.000], ["M9", 464.160, 174.000], ["M9", 464.160, 175.000], ["M9", 464.160, 176.000],
  ["M9", 464.160, 177.000], ["M9", 464.160, 178.000], ["M9", 464.160, 179.000], ["M9", 464.160, 180.000], ["M9", 464.160, 181.000], ["M9", 464.160, 182.000],
  ["M9", 464.160, 183.000], ["M9", 464.160, 184.000], ["M9", 464.160, 185.000], ["M9", 464.160, 186.000], ["M9", 464.160, 187.000], ["M9", 464.160, 188.000],
]
