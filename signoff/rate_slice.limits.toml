# rate_slice: the specification's limits for the slice level
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.5, fakeregfile_32x46 = 1.5 }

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

# Frozen outline: 119.556 x 179.28 um, sized for 53% routed utilization at 1.5 to 1
[[goal]]
figure = "die_area_um2"
max = 21435
