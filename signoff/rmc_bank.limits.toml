# Cordelia-RMC bank partition: the specification's limits.
# The partition's port budgets follow from the top's clock plan and stand in
# the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 cells

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 0.8 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the core at 54% utilization of the synthesized
# netlist and its eight arrays (15,411 um2), with its margins and grid
[[goal]]
figure = "die_area_um2"
max = 16000
