source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_built_stage route
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
report_insertion eco_start
report_stage eco_start

# clock on extracted wires
# Cells at the root make up a shortfall of the insertion, and every level of
# branch heads is then sized to the planned insertion. Only masters of the
# same width are tried, so the tree keeps its wiring.
global_route -start_incremental
pad_clock_root clk $clock_latency $clock_pad_cells
foreach depth {0 3 2 1} {
  balance_clock_branches $depth $clock_latency 1
}
narrow_clock_window [clock_sinks] [expr {$clock_latency + [clock_port_arrival clk]}] 6.0 {0 1}

# hold
repair_hold $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_wiring

extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
report_insertion eco
report_stage eco
save_stage eco
