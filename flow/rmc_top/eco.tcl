set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

if {![info exists ::env(ECO_CHANGES)] || ![file exists $::env(ECO_CHANGES)]} {
  error "eco: ECO_CHANGES names no change list"
}
set changes $::env(ECO_CHANGES)

# cells and their places
# Every instance of the start, spares included, keeps its master, place,
# orientation and status. A change in metal alone keeps the fill too.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc compare_cells {before after} {
  set faults {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend faults "$name changed from {$cell} to {[dict get $after $name]}"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added as {$cell}"
    }
  }
  return $faults
}

# wire length of each net in um
proc wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
  }
  return $lengths
}

# timing on the router's extraction
# The flow's own extraction of this layout comes after the stage, so the
# figures here are an estimate. The start is extracted the same way, so
# that the two compare.
proc time_layout {stage} {
  global flow_out kit_rcx_rules
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $flow_out/eco_estimate.spef
  read_spef -corner slow $flow_out/eco_estimate.spef
  read_spef -corner fast $flow_out/eco_estimate.spef
  puts "$stage: estimate on the router's extraction, before the flow's own"
  report_clock_figures
  report_stage $stage
}

open_stage final
if {[info exists ::env(FLOW_EXTRA_SDC)]} {
  foreach file $::env(FLOW_EXTRA_SDC) {
    read_sdc $file
  }
}
top_layers
set_propagated_clock [all_clocks]
set eco_route_options {}
tool_stage_settings eco

set cells_before [cell_record]
set fill_before [fill_count]
set lengths_before [wire_lengths]
time_layout eco_start

# change list
# Spares and their tie nets are held from repairs, which odb enforces on
# every connection too. The hold is lifted for each edit and put back.
set touched {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco: $name is a supply net"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    error "eco: $inst_name/$pin is not a signal pin"
  }
  return $term
}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

proc held_edit {term net script} {
  set holds {}
  foreach object [concat [list [$term getInst]] [lsearch -all -inline -not [list [$term getNet] $net] NULL]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend holds $object
    }
  }
  uplevel 1 $script
  foreach object $holds {
    $object setDoNotTouch 1
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  touch [odb::dbNet_create $block $name]
}

proc eco_pin {inst_name pin net_name} {
  set term [find_pin $inst_name $pin]
  set net [find_net $net_name]
  set old [$term getNet]
  held_edit $term $net {
    if {$old ne "NULL"} {
      touch $old
      $term disconnect
    }
    $term connect $net
  }
  touch $net
}

proc eco_cut {inst_name pin} {
  set term [find_pin $inst_name $pin]
  set old [$term getNet]
  if {$old eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  held_edit $term NULL {
    touch $old
    $term disconnect
  }
}

# new cells
# An all-layer change adds cells: they are placed first, unconnected, in the
# free sites that the fill leaves when it is taken out, while every cell of
# the start is locked, and the fill is then made again around them.
set new_cells {}
proc eco_cell {name master x y} {
  global new_cells
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: no cell $master, or $name exists"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set new_cells [lsort [concat $new_cells [list $name]]]
}
proc skip {args} {}

rename eco_net eco_net_edit
rename eco_pin eco_pin_edit
rename eco_cut eco_cut_edit
interp alias {} eco_net {} skip
interp alias {} eco_pin {} skip
interp alias {} eco_cut {} skip
source $changes
if {[llength $new_cells]} {
  remove_fillers
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  puts "eco: [llength $new_cells] cells added and placed"
}
rename eco_cell {}
interp alias {} eco_cell {} skip
interp alias {} eco_net {} eco_net_edit
interp alias {} eco_pin {} eco_pin_edit
interp alias {} eco_cut {} eco_cut_edit

global_route -start_incremental
source $changes
set block [ord::get_db_block]
set touched_nets [lmap name [lsort -dictionary [dict keys $touched]] { $block findNet $name }]
puts "eco: [llength $touched_nets] nets touched by [file tail $changes]"

# touched wires off
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed route of the touched nets
# The router loads the other nets' wires as they are and moves them only to
# make way.
set route_report $flow_out/reports/eco_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter $route_iterations {*}$eco_route_options

# last violations
# A net left in violation is routed again on its own, as in the route stage.
proc violation_count {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "eco: no violation read from the text of $report"
  }
  return $count
}

proc violating_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets [$block findNet $name] 1
  }
  foreach {match inst_name pin} [regexp -all -inline {iterm:(\S+)/([^/\s]+)} $text] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      dict set nets [[$inst findITerm $pin] getNet] 1
    }
  }
  lmap net [dict keys $nets] {
    expr {$net eq "NULL" || [$net isSpecial] ? [continue] : $net}
  }
}

for {set round 0} {$round < 3 && [violation_count $route_report]} {incr round} {
  set nets [violating_nets $route_report]
  puts "eco: rerouting [join [lmap net $nets { $net getName }] {, }]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $route_report -droute_end_iter $route_iterations {*}$eco_route_options
}
global_connect

# routed result
set unrouted {}
foreach net $touched_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: no wire on [join $unrouted {, }]"
}
set lengths_after [wire_lengths]
set added 0.0
set changed 0
foreach net $touched_nets {
  set name [$net getName]
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0.0}]
  set after [dict get $lengths_after $name]
  set added [expr {$added + $after - $before}]
  puts [format "eco: %-40s %4d pins %8.2f um, was %8.2f um" $name \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $after $before]
}
dict for {name length} $lengths_after {
  if {![dict exists $touched $name] && [dict exists $lengths_before $name] && $length != [dict get $lengths_before $name]} {
    incr changed
  }
}
puts [format "eco: %.2f um of wire added on the touched nets, %d other nets changed length" $added $changed]

# cells unchanged, the new ones and the fill of an all-layer change aside
set faults {}
foreach fault [compare_cells $cells_before [cell_record]] {
  set name [lindex $fault 0]
  if {[lsearch -exact -sorted $new_cells $name] >= 0} {
    continue
  }
  if {[llength $new_cells] && [string match FILLER* $name]} {
    continue
  }
  lappend faults $fault
}
set fill_after [fill_count]
puts "eco: [dict size $cells_before] instances compared, [llength $new_cells] added, $fill_after fill cells (was $fill_before), [llength $faults] differences"
if {[llength $faults] || (![llength $new_cells] && $fill_after != $fill_before)} {
  foreach fault [lrange $faults 0 19] {
    puts "eco: $fault"
  }
  error "eco: cells differ from the final stage"
}

# design rules over the whole layout
set check_report $flow_out/reports/eco_check_drc.rpt
drt::check_drc -output_file $check_report
set violations [violation_count $check_report]
set antennas [check_antennas -report_file $flow_out/reports/eco_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "eco: violations left, see $check_report and $flow_out/reports/eco_antenna.rpt"
}

time_layout eco
file delete $flow_out/eco_estimate.spef

# slack through each touched net, from its driver
foreach net $touched_nets {
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [sta::db_to_sta_pin $term]
    }
  }
  set slacks {}
  foreach delay {max min} {
    set paths [expr {$driver eq "" ? {} : [find_timing_paths -through $driver -path_delay $delay]}]
    lappend slacks [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
  puts "eco: [$net getName] setup [lindex $slacks 0], hold [lindex $slacks 1]"
}
save_stage eco
write_verilog $flow_out/eco.v
