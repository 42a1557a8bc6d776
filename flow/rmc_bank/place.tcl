source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/rmc_bank/setup.tcl

open_stage grid

# global placement
global_placement -timing_driven -density $place_density
save_stage global_place

# spare cells, ahead of the stitch so that their flops join the chain
place_spares $spare_regions

# scan stitch
stitch_scan_chain scan_in scan_out
save_stage stitched

# repair
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_driver
repair_design
repair_timing -setup -repair_tns 100
report_stage repaired

# detailed placement
# Legalizing moves the port buffers and their registers, so setup is repaired
# once more on the legal places, and the few cells that it changes are
# legalized again.
detailed_placement
fix_spares
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_floorplan
report_stage place
save_stage place
write_verilog $flow_out/place.v
write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
