include = ["signoff/pdcch_top.limits.toml", "signoff/pdcch_top.common.toml"]

[files]
synth = "build/flow/pdcch_top/synth/pdcch_top.v"
def = "build/flow/pdcch_top/results/asap7/pdcch_top/base/final.def"
gds = "build/flow/pdcch_top/results/asap7/pdcch_top/base/6_final.gds"
