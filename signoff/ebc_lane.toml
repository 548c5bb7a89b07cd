include = "signoff/ebc_lane.limits.toml"
design = "designs/ebc_lane.json"

[files]
synth = "build/ebc_lane/synth/ebc_lane.v"
def = "build/ebc_lane/results/asap7/ebc_lane/base_eco/6_final.def"
gds = "build/ebc_lane/results/asap7/ebc_lane/base_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebc_lane_shift.sdc"]

# port budgets from the top floorplan: the top keeps 600 ps of every input path and 650 ps of every output path
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
