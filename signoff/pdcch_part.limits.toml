# Sunbittern-PDCCH decoder partition (hardened, eight placed copies)
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000

[limits]
ir_drop_pct = 0.5              # partition share of 3% at 1.25x power: top 1.9 + partition 0.5 = 2.4 at 1.0x

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# The 1.5:1 rectangle at 48% utilization of the frozen netlist (175.23 x 117.45 um).
[[goal]]
figure = "die_area_um2"
max = 20600
