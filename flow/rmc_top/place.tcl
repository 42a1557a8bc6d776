source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/chains.tcl

# the top's own registers among timing cells, but those already fixed in
# place, such as the core reset's synchronizer
proc top_registers {cells} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend found $inst
    }
  }
  lsort -unique $found
}

open_stage grid
top_layers
set block [ord::get_db_block]

# pins
# The SM crossbar is south and the link layer north, each channel on its own
# side of the centre. The register port and the test pins sit on the west
# and east edges within the south band, and the clock at the south centre.
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set array_bottom [tcl::mathfunc::min {*}[lmap bank [instances_of rmc_bank] { [$bank getBBox] yMin }]]
set south_band_top [expr {[ord::dbu_to_microns $array_bottom] - $bank_halo_y}]

proc pin_group {edge from to pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  set region [format {%s:%.3f-%.3f} $edge $from $to]
  set_io_pin_constraint -region $region -pin_names [lsort -dictionary $names] -group -order
}

# The clock and reset pins sit on M5 tracks, wholly inside the die.
set m5_tracks [lmap x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] { ord::dbu_to_microns $x }]
proc nearest {value choices} {
  lindex [lsort -real -index 0 [lmap choice $choices { list [expr {abs($choice - $value)}] $choice }]] 0 1
}
set clock_x [nearest $centre $m5_tracks]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.25] -pin_size {0.024 0.5}
place_pin -pin_name rst_n -layer M5 -location [list [nearest [expr {$clock_x - 1.008}] $m5_tracks] 0.25] -pin_size {0.024 0.5}
set near 4.0
set far [expr {$near + $pin_group_span}]
set farthest [expr {$far + 2.0 + $pin_group_span}]
pin_group bottom [expr {$centre - $farthest}] [expr {$centre - $far - 2.0}] {^sm_req0_}
pin_group bottom [expr {$centre - $far}] [expr {$centre - $near}] {^sm_rsp0_}
pin_group bottom [expr {$centre + $near}] [expr {$centre + $far}] {^sm_rsp1_}
pin_group bottom [expr {$centre + $far + 2.0}] [expr {$centre + $farthest}] {^sm_req1_}
pin_group top [expr {$centre - $farthest}] [expr {$centre - $near}] {^link_req_}
pin_group top [expr {$centre + $near}] [expr {$centre + $farthest}] {^link_fill_}
pin_group left $edge_margin $south_band_top {^reg_}
pin_group right $edge_margin $south_band_top {^(scan_|test_mode)}
place_pins -hor_layers $edge_pin_layers -ver_layers $end_pin_layers -min_distance 2 -min_distance_in_tracks

save_stage pins

# reset synchronizer
# The core reset's synchronizer gates link_req_valid and the SM ready
# outputs as well as driving every reset, so it sits at the middle of the
# spine, as far from the north ports as from the south ones.
set middle_y [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]]
set x [ord::microns_to_dbu [expr {floor($centre / [site_width]) * [site_width]}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y <= $middle_y && $middle_y < $row_y + [[$row getSite] getHeight] && [[$row getBBox] xMax] > $x} {
    break
  }
}
foreach stage {u_first u_second} {
  set inst [$block findInst u_core_reset.$stage]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
save_stage global_place

# register port's reset synchronizer
# Its two flops are reg_clk leaves, and the placer took them some 160 um
# north of the register port's other flops, to the middle of the spine
# beside the core reset's synchronizer, where they stood last on the reg_clk
# tree (200.5 ps against the plan's 200 in release 1.1). They go to the mean
# place of the other reg_clk flops, and the legalizer sets them beside it.
# Bounding all reg_clk flops to a region instead moved the whole placement,
# and the top's setup after routing with it (trial 20,
# runs/rmc_top_clock_tree.rst).
set reset_stages [lmap name {u_register_reset.u_first u_register_reset.u_second} { $block findInst $name }]
if {"NULL" in $reset_stages} {
  error "place: the register port's reset synchronizer is missing"
}
set others [lmap inst [top_registers [all_registers -clock reg_clk]] {
  expr {$inst in $reset_stages ? [continue] : $inst}
}]
if {![llength $others]} {
  error "place: no reg_clk flop besides the reset synchronizer"
}
set sum_x 0
set sum_y 0
foreach inst $others {
  incr sum_x [[$inst getBBox] xCenter]
  incr sum_y [[$inst getBBox] yCenter]
}
set mean_x [expr {$sum_x / [llength $others]}]
set mean_y [expr {$sum_y / [llength $others]}]
foreach inst $reset_stages {
  $inst setLocation [expr {$mean_x - [[$inst getMaster] getWidth] / 2}] [expr {$mean_y - [[$inst getMaster] getHeight] / 2}]
}
puts [format "place: reset synchronizer of reg_clk beside %d flops at %.1f %.1f um" [llength $others] \
  [ord::dbu_to_microns $mean_x] [ord::dbu_to_microns $mean_y]]

# spare cells, ahead of the stitch so that their flops join the chains
place_spares $spare_regions

# scan chains
# Chains 0 to 7 run through the banks, each followed by a segment of the
# clk flops, chain 8 through the clk flops left and chain 9 through the
# reg_clk flops. The segments are sized from the bank's own chain of 4,487
# flops (4,479 and its 8 spares), so that chains 0 to 8 come out equal.
set bank_chain_flops 4487
stitch_domain_chain clk {scan_in[8]} {scan_out[8]} $bank_chain_flops
stitch_domain_chain reg_clk {scan_in[9]} {scan_out[9]}
save_stage stitched

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
report_stage repaired

# detailed placement
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at SS
# The banks have no timing view yet, so paths into and out of them are not
# timed here.
estimate_parasitics -placement
report_floorplan
report_stage place
save_stage place
