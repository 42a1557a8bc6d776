source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

open_netlist $flow_out/synth.v
set block [ord::get_db_block]

# core size
set rams [instances_of fakeram_256x128]
set tags [instances_of fakeregfile_32x46]
set ram_width [master_width [lindex $rams 0]]
set ram_height [master_height [lindex $rams 0]]
set tag_width [master_width [lindex $tags 0]]
set tag_height [master_height [lindex $tags 0]]

set area [netlist_area]
set core_width [expr {[dict get $area cells] + [dict get $area macros]}]
set core_width [expr {$core_width / $core_utilization / $core_height}]
# the data arrays and their two channels span the west part, and the strip
# east of them must stay wide enough for tapped rows
set least_width [expr {4 * $ram_width + 2 * $data_channel + $least_row_piece + $macro_halo}]
if {$core_width < $least_width} {
  puts "floorplan: core widened from [format %.2f $core_width] to [format %.2f $least_width] um for the data arrays"
  set core_width $least_width
}
set core_width [snap_up $core_width [site_width]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# data arrays
# The four arrays stand in one row against the north edge of the core. Each
# pair of a sector faces its own channel, the first array mirrored so that its
# pins on the left edge turn east. They are set one M4 pitch below the top
# of the core, because place_macro moves their pins onto the tracks.
set core_top [expr {$core_margin + $core_height}]
set ram_y [expr {$core_top - $ram_height - 0.048}]
set x $core_margin
foreach ram $rams orientation {MY R0 MY R0} gap [list $data_channel 0 $data_channel 0] {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation $orientation
  set x [expr {$x + $ram_width + $gap}]
}

# tag arrays
# Two columns of two, back to back, so that both pin edges face open rows in
# the middle of the south band between the request pins and the channels.
set band_height [expr {$ram_y - $core_margin}]
set tag_x [expr {$core_margin + 0.55 * $core_width - $tag_width}]
set tag_y [expr {$core_margin + ($band_height - 2 * $tag_height) / 2}]
foreach tag $tags column {0 0 1 1} row {0 1 0 1} orientation {R0 R0 MY MY} {
  place_macro -macro_name [$tag getName] -orientation $orientation \
    -location [list [expr {$tag_x + $column * $tag_width}] [expr {$tag_y + $row * $tag_height}]]
}

# keep-outs and taps
# Row pieces shorter than the tap spacing allows beside a macro are removed
# with the halo, because their cells would lie too far from a tap.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_piece

# pins
# Every pin is on the east edge, which faces the spine in R0. The clock sits
# at mid-height for the bank's own tree, the data buses beside the data
# arrays and the control ports beside the tag arrays.
set die_right $die_width
place_pin -pin_name clk -layer M6 -location [list $die_right [expr {$die_height / 2}]] -force_to_die_boundary

set data_ports {}
set control_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name eq "clk"} {
    continue
  } elseif {[string match {fill_data*} $name] || [string match {rsp_data*} $name]} {
    lappend data_ports $name
  } else {
    lappend control_ports $name
  }
}
set_io_pin_constraint -pin_names $data_ports -region right:[expr {$ram_y - $macro_halo}]-$die_height
set_io_pin_constraint -pin_names $control_ports -region right:0-[expr {$ram_y - $macro_halo}]
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 1.0

report_floorplan
save_stage floorplan
