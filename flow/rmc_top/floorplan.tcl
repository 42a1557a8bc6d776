source flow/common/setup.tcl
source flow/rmc_top/setup.tcl

open_netlist $flow_out/synth.v
set block [ord::get_db_block]

# outline
# The die is two bank columns and the spine wide, and the two bands and four
# bank rows tall. Banks go on a 0.432 um grid in x (sites and M5 tracks) and
# a 0.192 um grid in y, so that the pins of both orientations meet the top's
# M4 and M6 tracks.
set banks [instances_of rmc_bank]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 banks, found [llength $banks]"
}
set bank_width [snap_up [master_width [lindex $banks 0]] 0.432]
set bank_height [snap_up [master_height [lindex $banks 0]] 0.192]
set south_band [snap_up $south_band 0.192]
set die_width [expr {2 * $edge_margin + 2 * $bank_width + $spine_width}]
set die_height [expr {2 * $edge_margin + $south_band + 4 * $bank_height + 3 * $bank_channel + $north_band}]
set die_height [snap_up $die_height 0.27]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
top_layers

report_floorplan
save_stage floorplan

# banks
# g_bank[0..3] are the west column from south to north and g_bank[4..7] the
# east column. East banks are mirrored, so every bank's pins face the spine.
set west_x $edge_margin
set east_x [expr {$edge_margin + $bank_width + $spine_width}]
set array_y [expr {$edge_margin + $south_band}]
set placed {}
foreach bank $banks {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> index]} {
    error "floorplan: bank [$bank getName] has no generate index"
  }
  set y [expr {$array_y + ($index % 4) * ($bank_height + $bank_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$bank getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$bank getName] -location [list $east_x $y] -orientation MY
  }
  $bank setPlacementStatus FIRM
  dict set placed $index 1
}
if {[dict size $placed] != 8} {
  error "floorplan: bank indices [lsort -integer [dict keys $placed]] are not 0 to 7"
}

# keep-outs
# Rows stop short of a bank's sides by a halo that keeps cells off its pins,
# and of its top and bottom by more than half a channel, so the channels
# between bank rows are left to wires.
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

report_floorplan
save_stage macro
