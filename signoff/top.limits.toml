# Roseburg-DR top level: targets from the block implementation specification
kind = "block"
kit = "asap7"

# planned 26,000 cells of the top's own logic; the bar is twice that
cells = 52000

# 3% per rail at 1.25 times the heavy-sharing workload's power is 2.4% at
# that power; the top keeps 1.6% and the tile 0.8%
[limits]
ir_drop_pct = 1.6

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is taken at 3 mW
[power]
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.35 GHz; scan shift and capture at 100 MHz on the same root
[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "tap"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, 675 MHz, divided from clk
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist", "tap"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

# TAP clock, 50 MHz, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "tap", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["func", "mbist", "tap", "shift", "capture"]
uncertainty_ns = [0.008, 0.022]

# candidate stream: 482 ps (65%) outside, counted from the clock at the port registers
[[timing.port]]
name = "cand_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]

# survivor stream: 296 ps outside
[[timing.port]]
name = "surv_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# AXI4-Lite and TAP pins: half of their own clock's period
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist", "tap", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "jtag_*"
modes = ["func", "mbist", "tap", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan pins, and every other pin while the tester drives the core at 100 MHz: 40%
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "mbist", "tap", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# throughput at 16 chain cells a tile (128 candidates an event); the latency
# bound holds for every event, the bench's hardest ones included
[[goal]]
figure = "bench_event_interval_cycles"
max = 1080

[[goal]]
figure = "bench_survivor_latency_cycles"
max = 1100

[[goal]]
figure = "bench_pathological_interval_cycles"
max = 1080

[[goal]]
figure = "bench_pathological_latency_cycles"
max = 1100

[[goal]]
figure = "bench_refit_one_tile_latency_cycles"
max = 1100

# outline: two rows of four tiles at their own outline, channels of 12 um at
# most, the spine between the rows, about 5:3
[[goal]]
figure = "die_area_um2"
max = 162000
