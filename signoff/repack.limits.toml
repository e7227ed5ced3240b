# Top level of the thread payload repacking crossbar: the specification's limits.

kind = "block"
kit  = "asap7"

# Own cells of the top level (spine), twice its estimate. The first estimate of
# 16,000 left no room for the 1024-bit spill and refill stages; the spine
# synthesized to 110,807 cells at 16 buckets, the smallest bucket count, so
# the estimate is corrected to 110,000.
cells = 220000

[limits]
# 2.5% per rail in all, shared with the partition's 0.5%.
ir_drop_pct = 2.0

[timing]
# Longest bound on a crossing or an asynchronous input: one main clock period.
max_delay_ns = 0.909

# Clocks. The first entry that matches a clock binds, so the functional ones come first.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode.
[[timing.port]]
name      = ["spill_*", "refill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ovf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Port budgets in scan shift, for every port.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Driver and load of every other port, clocks and resets included.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 4.0

# Outline of the top, from the partitions at 50% utilization, the spine, the
# channel and the south strip (154,722.8 um2).
[[goal]]
figure = "die_area_um2"
max    = 154723

# Throughput of 8-register warps and refill latency, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_spill_cycles_per_warp"
max    = 8.0

[[goal]]
figure = "bench_refill_cycles_per_warp"
max    = 8.0

[[goal]]
figure = "bench_refill_latency_cycles"
max    = 7
