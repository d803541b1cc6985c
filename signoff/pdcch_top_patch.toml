include = ["signoff/pdcch_top.limits.toml", "signoff/pdcch_top.common.toml", "signoff/pdcch_top_patch.frozen.toml"]

# Release 1.1: release 1.0's routed top with the functional patch of the MBIST program and status
# (flow variant 'patch'). Equivalence compares the patched netlist with the current RTL's synthesis.
[files]
synth = "build/flow/pdcch_top/synth_patch/pdcch_top.v"
def = "build/flow/pdcch_top/results/asap7/pdcch_top/patch/final.def"
gds = "build/flow/pdcch_top/results/asap7/pdcch_top/patch/6_final.gds"
