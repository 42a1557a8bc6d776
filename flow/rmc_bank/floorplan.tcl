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

# The width is set by the row of data arrays, with their two channels and the
# strip on the pin side. The height follows from the netlist's area at the
# target utilization, and the south band must still hold the tag arrays.
set core_width [expr {4 * $ram_width + 2 * $data_channel + $pin_strip}]
set core_width [snap_up $core_width [site_width]]
set area [netlist_area]
set core_height [expr {([dict get $area cells] + [dict get $area macros]) / $core_utilization / $core_width}]
set least_height [expr {$ram_height + $tag_height + 2 * $macro_halo + 2 * $least_band}]
if {$core_height < $least_height} {
  puts "floorplan: core raised from [format %.2f $core_height] to [format %.2f $least_height] um for the tag arrays"
  set core_height $least_height
}
set core_height [snap_up $core_height [site_height]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# data arrays
# The four arrays stand in one row against the north edge of the core. Each
# pair of a sector faces its own channel, its west array mirrored so that the
# pins on its left edge turn east. The row is set one M4 pitch below the top
# of the core, because place_macro moves the pins onto the tracks.
set core_top [expr {$core_margin + $core_height}]
set ram_y [expr {$core_top - $ram_height - 0.048}]
set x $core_margin
foreach ram $rams orientation {MY R0 MY R0} gap [list $data_channel 0 $data_channel 0] {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation $orientation
  set x [expr {$x + $ram_width + $gap}]
}

# tag arrays
# One row in the middle of the south band, in two back-to-back pairs, so that
# every pin edge faces open rows between the request pins and the channels.
set band_height [expr {$ram_y - $core_margin}]
set tag_x [expr {$core_margin + ($core_width - 4 * $tag_width - $tag_channel) / 2}]
set tag_y [expr {$core_margin + ($band_height - $tag_height) / 2}]
foreach tag $tags orientation {R0 MY R0 MY} gap [list 0 $tag_channel 0 0] {
  place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation $orientation
  set tag_x [expr {$tag_x + $tag_width + $gap}]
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
