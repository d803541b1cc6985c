# Sunbittern-PDCCH decoder top level: spine logic and eight partitions
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.9              # top share of 3% at 1.25x power: top 1.9 + partition 0.5 = 2.4 at 1.0x

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

# CLOCKS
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

[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dci_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "td*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "bench_decode_cycles"
max = 23000

# OUTLINE
# Two rows of four partitions about the spine at the RTL freeze outline (725.92 x 309.15 um).
[[goal]]
figure = "die_area_um2"
max = 224500
