# rate_est: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rate_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_lane_occupancy_pct"
min = 99.95

[[goal]]
figure = "bench_rate_latency_cycles"
max = 18

# Frozen die: two slice widths and the spine by two slice heights and the channel, 287.712 x 362.88 um
[[goal]]
figure = "die_area_um2"
max = 104406
