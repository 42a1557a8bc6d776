set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

open_stage fill
top_layers
set_propagated_clock [all_clocks]
read_spef $flow_out/fill.spef

# clock trim
# The routes' estimate set the pads within some 7 ps of the extracted
# arrivals, so they are trimmed here on the filled layout's extraction.
report_clock_figures
hold_clock_structure 0
trim_clocks

# final database
save_stage final
write_verilog $flow_out/final.v

# extracted timing
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_out/final.spef
read_spef $flow_out/final.spef
report_clock_figures
report_stage final
report_floorplan
