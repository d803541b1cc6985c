include = ["signoff/pdcch_top.limits.toml", "signoff/pdcch_top.common.toml"]

# Release 1.0's layout, built from its RTL (rtl/v1_0 for the files that 1.1 changed). The RTL checks
# (bench, coverage, mutants) run the current RTL.
[files]
synth = "build/flow/pdcch_top/synth/pdcch_top.v"
def = "build/flow/pdcch_top/results/asap7/pdcch_top/base/final.def"
gds = "build/flow/pdcch_top/results/asap7/pdcch_top/base/6_final.gds"
