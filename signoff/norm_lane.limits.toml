kind = "block"
kit = "asap7"
# twice the planned 24,000 cells
cells = 48000

[limits]
# lane share of the 3% static drop
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power and static drop at the slow corner
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the partition outline at about 52% starting utilization, as fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16000
