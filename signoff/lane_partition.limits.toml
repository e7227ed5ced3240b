# Lane partition of the thread payload repacking crossbar: the specification's limits.

kind = "block"
kit  = "asap7"

# Twice the partition's estimate of 24,000 cells.
cells = 48000

[limits]
# 2.5% per rail in all, shared with the top's 2.0%.
ir_drop_pct = 0.5

# Clocks. The first entry that matches a clock binds, so the functional one comes first.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 6.0

# Outline of the partition at 50% utilization, 120.96 x 180.36 um (21,816.3 um2).
[[goal]]
figure = "die_area_um2"
max    = 21817
