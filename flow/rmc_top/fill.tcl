set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

open_stage route
top_layers
set_propagated_clock [all_clocks]

# fill
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches.
save_stage fill

# extracted timing
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_out/fill.spef
# one extraction, read for each corner
read_spef -corner slow $flow_out/fill.spef
read_spef -corner fast $flow_out/fill.spef
report_clock_figures
report_stage fill
