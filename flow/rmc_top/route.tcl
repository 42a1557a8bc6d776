set flow_corners {slow fast}
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl

set ::clock_tree_built 1
open_stage groute
top_layers
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $flow_out/reports/route_drc.rpt -droute_end_iter $route_iterations
save_stage route
