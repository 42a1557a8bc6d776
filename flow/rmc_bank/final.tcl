source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_built_stage eco

# fill
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# final database
# The files are written before extraction, which drops the router's patches.
save_stage final
write_verilog $flow_out/final.v

# extracted timing
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_out/final.spef
read_spef $flow_out/final.spef
report_insertion final
report_stage final
report_floorplan
report_cell_mix final

# abstract for the top
file mkdir $flow_out/views
write_abstract_lef -bloat_occupied_layers $flow_out/views/$design.lef
