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

# PORT BUDGETS
# Scan ports outside shift mode; the other ports are the specification's.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at each chain's exit and where a chain changes clock tree hold scan data for half a cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb_crossing.ack", "u_apb_crossing.active", "u_apb_crossing.clk_ready", "u_regs.apb_error", "u_regs.carrier_error", "u_tap.ctrl_selected", "u_tap.ctrl_toggle", "u_tap.prog_selected", "u_tap.prog_toggle", "u_tap.status_ack", "u_mbist_crossing.status_req"]
reason = "request and acknowledge toggles and status levels of the APB and MBIST handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_apb.req_refuse", "u_apb_crossing.rdata_hold", "u_tap.prog_data", "u_tap.ctrl_data", "u_mbist_crossing.status_held"]
reason = "command, read data, MBIST program and status words are held stable while their request toggle crosses, and are taken on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["capture", "shift"]
reason = "in test modes the APB reset synchronizer is bypassed and the tester drives presetn as a data input, held during shift"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "mbist"]
reason = "APB reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "decode reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the TAP state machine, instruction register and the tck side of the MBIST crossing; it asserts with tck stopped, and the TAP leaves Test-Logic-Reset only on TMS"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test modes the reset synchronizer is bypassed and the tester drives rst_n as a data input, held during shift"
