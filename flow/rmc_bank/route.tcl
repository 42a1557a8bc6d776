source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_built_stage groute

detailed_route -output_drc $flow_out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_wiring

extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
report_insertion route
report_stage route
save_stage route
