source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps run north to south and cross
# every macro, M6 straps run east to west and are the bank's supply pins,
# which the top joins from M7. The M6 straps end at the core, because signal
# pins on M6 at the east edge would be shut in by them.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $vertical_pitch -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $horizontal_pitch -offset 0.51
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The SRAMs' supply pins are M4 bars across the macro, joined to the M5
# straps above them.
define_pdn_grid -name data_arrays -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid data_arrays -layers {M4 M5}

# Only two M5 straps of a net cross a tag array. Sign-off feeds a macro's
# current in at its centre, from where the thin M4 bars to those straps
# dropped 8.5 mV, so the tag arrays get M5 straps of their own at a finer
# pitch.
define_pdn_grid -name tag_arrays -macro -cells fakeregfile_32x46 -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid tag_arrays -layer M5 -width 0.12 -spacing 0.072 -pitch $tag_array_pitch -offset 0.30
add_pdn_connect -grid tag_arrays -layers {M4 M5}
add_pdn_connect -grid tag_arrays -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
