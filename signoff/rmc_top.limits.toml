# Cordelia-RMC top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional budgets by interface
[[timing.port]]
name = ["sm_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# test ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput and latency, printed by the testbench workload
[[goal]]
figure = "bench_hits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_fills_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_fill_latency_cycles"
max = 7

# outline at RTL freeze: two columns of four banks at their 54% outline,
# the spine, channels of at most 12 um and the south and north bands
[[goal]]
figure = "die_area_um2"
max = 200000
