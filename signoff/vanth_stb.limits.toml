# Vanth-STB sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling, twice the estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.5 }

# Clocks: 900 MHz core, 450 MHz configuration, 100 MHz scan shift
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ld0_*", "ld1_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["fw0_*", "fw1_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port and mode (scan ports, scan shift): 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_stores_per_kcycle"
min = 1000

[[goal]]
figure = "bench_loads_per_kcycle"
min = 2000

[[goal]]
figure = "bench_lines_per_kcycle"
min = 250

[[goal]]
figure = "bench_tag_lines_per_kcycle"
min = 250

[[goal]]
figure = "bench_forward_latency"
max = 5

# Outline frozen at RTL freeze: 46% starting utilization, 1.3 times as tall as wide (132.732 x 172.530 um)
[[goal]]
figure = "die_area_um2"
max = 22900.3
