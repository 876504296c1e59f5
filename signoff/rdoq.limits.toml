# rdoq: limits from the specification

kind = "block"
kit = "asap7"
cells = 104000                      # twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 1.5                   # the block's share of 3% per rail; the top takes the rest

[routing]
top_layer = "M7"                    # M8 and M9 carry the top's power
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous resets, one core period

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode

[[timing.port]]
name = "coef_*"                     # coefficients in, coef_ready out
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "tu_*"                       # TU header
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "snap_*"                     # snapshot writes in, snap_ready out
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "lvl_*"                      # levels and cost out, lvl_ready in
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"                      # register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.80]
output_ns = [0.0, 1.80]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM power for the drop analysis

[power.macro_mw]
fakeram7_128x64 = 2.0               # coefficient bank
fakeram_256x64 = 2.5                # snapshot bank
fakeram7_64x256 = 1.5               # rate table

# Throughput and latency of one 32x32 TU, from the workload run

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "tu32_interval_margin_cycles"
value = "1024 / bench_lanes + 32 - bench_tu32_interval_cycles"
min = 0

[[goal]]
figure = "tu32_latency_margin_cycles"
value = "1024 / bench_lanes + 32 - bench_tu32_latency_cycles"
min = 0

# Outline fixed at RTL freeze: die 516.024 x 104.760 um, from the frozen
# scan netlist at 46% starting utilization

[[goal]]
figure = "die_area_um2"
min = 54058.2
max = 54059.2

[[goal]]
figure = "die_width_um"
min = 516.01
max = 516.04
