kind = "block"
kit = "asap7"
# twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# top share of the 3% static drop
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner
[power]
corner = "SS"

[timing]
max_delay_ns = 1.0

# clocks, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# lane inputs, receive blocks adjacent
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# event streams, DMA across the die
[[timing.port]]
name = ["ev*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AHB-Lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan data outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# events on both streams per 1,000 cycles of the workload
[[goal]]
figure = "bench_events_per_kcycle"
min = 1995

# the top outline: two rows of four partitions at their outline, channels of at most 12 um, as fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 176200
