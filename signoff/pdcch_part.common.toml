# Shared by the partition's configurations: the layout of record (pdcch_part.toml), which judges power
# and drop on the higher of the two power cases, and pdcch_part_mbist.toml for the other one.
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
model = ["rtl/models/fakeregfile_64x64.sv", "rtl/models/regfile_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/regfile_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after global placement"

# PORT BUDGETS
# Every partition port is registered on its side, so the spine owns 400 ps of each cycle. Scan outputs
# leave from lockup latches on the falling edge and keep 200 ps of the second half.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at each chain's exit and where a chain changes clock tree hold scan data for half a cycle"
