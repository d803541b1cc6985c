include = "signoff/pdcch_part.limits.toml"
design = "designs/pdcch_part.json"
patience = 3

[files]
synth = "build/flow/pdcch_part/synth/pdcch_part.v"
def = "build/flow/pdcch_part/results/asap7/pdcch_part/base/final.def"
gds = "build/flow/pdcch_part/results/asap7/pdcch_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdcch_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pdcch_part/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pdcch_part/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after global placement"
