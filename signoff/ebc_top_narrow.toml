include = ["signoff/ebc_top.limits.toml", "signoff/common/ebc_top.toml", "signoff/supply/ebc_top_narrow.toml"]

[files]
synth = "build/ebc_top/synth/ebc_top.v"
def = "build/ebc_top/results/asap7/ebc_top/narrow_eco/6_final.def"
gds = "build/ebc_top/results/asap7/ebc_top/narrow_eco/6_final.gds"

# the outline is 16.74 um lower and the south pins move with its edge, so only the logic and the pins' order are held
[frozen]
start = "build/ebc_top/results/asap7/ebc_top/base_eco/6_final.def"
keep = ["logic", "pin_order"]
reason = "the narrowed outline is laid out again from the base's final netlist, with its buffers taken out and its logic and scan chains kept, its west and east pins in place and its south pins in the same order"
