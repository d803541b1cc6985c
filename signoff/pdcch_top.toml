include = "signoff/pdcch_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/pdcch_top/synth/pdcch_top.v"
def = "build/flow/pdcch_top/results/asap7/pdcch_top/base/final.def"
gds = "build/flow/pdcch_top/results/asap7/pdcch_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdcch_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pdcch_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pdcch_top/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pdcch_part"
lef = "build/flow/pdcch_part/views/pdcch_part.lef"
gds = "build/flow/pdcch_part/results/asap7/pdcch_part/base/6_final.gds"
lib = { slow = "build/flow/pdcch_part/views/pdcch_part_slow.lib", fast = "build/flow/pdcch_part/views/pdcch_part_fast.lib", typical = "build/flow/pdcch_part/views/pdcch_part_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after global placement"
