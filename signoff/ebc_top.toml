include = ["signoff/ebc_top.limits.toml", "signoff/common/ebc_top.toml", "signoff/supply/ebc_top_base.toml"]

[files]
synth = "build/ebc_top/synth/ebc_top.v"
def = "build/ebc_top/results/asap7/ebc_top/base_eco/6_final.def"
gds = "build/ebc_top/results/asap7/ebc_top/base_eco/6_final.gds"
