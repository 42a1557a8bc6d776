set flow_corners {slow fast}
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

set ::clock_tree_built 1
open_stage cts
top_layers
keep_trunk_on_m7
set_propagated_clock [all_clocks]
unset_dont_use $kit_delay_cells

# global route
global_route -congestion_report_file $flow_out/reports/congestion.rpt
estimate_parasitics -global_routing
report_clock_figures
report_stage global_route_first

# repair and balance
# The pads are trimmed on the final global routes.
tool_stage_settings groute
repair_and_balance

report_clock_figures
report_stage groute
save_stage groute
