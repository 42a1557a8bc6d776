source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_built_stage cts

# global route
global_route -verbose -congestion_report_file $flow_out/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_insertion groute_first
report_stage groute_first

# repair
repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $flow_out/reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_insertion groute
report_stage groute
save_stage groute
