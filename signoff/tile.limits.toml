# Roseburg-DR tile: targets from the block implementation specification
kind = "block"
kit = "asap7"

# the bar is twice the first plan's 38,000 cells; at six chain cells the tile
# synthesizes to about 51,000
cells = 76000

# the tile's share of the static drop at the workload's power (top 1.6%)
[limits]
ir_drop_pct = 0.8

# tiles route and strap on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.35 GHz; scan shift and capture at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# square outline at 68% utilization of the placed netlist's cells (7,634 um2
# with scan flops and taps at six chain cells), within a point either way
[[goal]]
figure = "die_area_um2"
min = 11500
max = 11900
