source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] spares.tcl]

# The place-and-route tool's own settings come from a file that the make
# rules name, so that no stage runs without them.
if {![info exists ::env(FLOW_TOOL_HOOKS)] || ![file exists $::env(FLOW_TOOL_HOOKS)]} {
  error "setup: FLOW_TOOL_HOOKS names no file"
}
source $::env(FLOW_TOOL_HOOKS)

set design $::env(FLOW_DESIGN)
set flow_out $::env(FLOW_OUT)
set flow_sdc $::env(FLOW_SDC)
set flavours $::env(FLOW_FLAVOURS)
file mkdir $flow_out/reports

# timing views
# Placement judges setup at SS alone. A stage from the clock tree on sets
# flow_corners to {slow fast} before it opens its database, so that hold is
# timed and repaired at FF too. The cell libraries come first because the
# first sets the time unit.
if {![info exists flow_corners]} {
  set flow_corners slow
}

proc read_timing_views {} {
  global flow_corners flavours kit_corners
  set options {}
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
  }
  foreach corner $flow_corners {
    if {[llength $flow_corners] > 1} {
      set options [list -corner $corner]
    }
    foreach flavour $flavours {
      foreach liberty [kit_liberty [dict get $kit_corners $corner] $flavour] {
        read_liberty {*}$options $liberty
      }
    }
    foreach liberty [kit_macro_liberty] {
      read_liberty {*}$options $liberty
    }
  }
}

# The scan enable is left free in the flow, so that it gets a buffer tree
# and the shift paths get hold repair. Sign-off holds it in each mode, so
# its own paths are not timed here.
set free_ports {scan_en}

proc read_constraints {} {
  global flow_sdc kit_rc_script kit_dont_use kit_delay_cells free_ports
  read_sdc $flow_sdc
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
  source $kit_rc_script
  # The kit's estimate for clock wires is 51 ohm/um, and the trees run on M5
  # at 19.
  set_wire_rc -clock -layer M5
  set_dont_use [concat $kit_dont_use $kit_delay_cells]
}

# hold repair, with the delay cells that are held back elsewhere
proc repair_hold {margin args} {
  global kit_delay_cells
  unset_dont_use $kit_delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $kit_delay_cells
}

# first stage: the netlist on the kit's views
proc open_netlist {netlist} {
  global kit_tech_lef flavours design
  read_timing_views
  read_lef $kit_tech_lef
  foreach flavour $flavours {
    read_lef [kit_cell_lef $flavour]
  }
  foreach lef [kit_macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
  read_constraints
}

proc open_stage {stage} {
  global flow_out
  read_timing_views
  read_db $flow_out/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global flow_out
  report_spares $stage
  write_db $flow_out/$stage.odb
  write_def $flow_out/$stage.def
}

proc report_stage {stage} {
  global flow_out
  set report $flow_out/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "$stage: setup wns [format %.1f [worst_slack -max]] ps,\
    tns [format %.1f [total_negative_slack -max]] ps,\
    hold wns [format %.1f [worst_slack -min]] ps"
}

# queries
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc master_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc master_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc site_width {} {
  ord::dbu_to_microns [[kit_site] getWidth]
}

proc site_height {} {
  ord::dbu_to_microns [[kit_site] getHeight]
}

proc kit_site {} {
  global kit_site
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "kit_site: no site $kit_site"
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# cells and macros in um2, taps and fill aside
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  dict create cells $cells macros $macros
}

proc report_floorplan {} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set area [netlist_area]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [dict get $area cells] [dict get $area macros] \
    [expr {100 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]]
}

# Vt mix and hold buffers, taps and fill aside
proc report_cell_mix {stage} {
  global flow_out
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set text [format "%s: %d cells, %.1f%% SLVT, cell area %.1f um2, hold buffers %.1f um2 (%.1f%%)" \
    $stage $cells [expr {100.0 * $slvt / $cells}] $area $hold_area [expr {100 * $hold_area / $area}]]
  puts $text
  set file [open $flow_out/reports/$stage.mix w]
  puts $file $text
  close $file
}
