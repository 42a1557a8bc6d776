# checks on a placed stage, each returning the number of faults found

proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose }
  set faults [llength [regexp -all -inline -line {^.*\S.*$} $text]]
  if {$faults} {
    puts "check: timing setup is not clean\n$text"
  }
  return $faults
}

# every macro placed, fixed, on the grid, inside the core and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name reaches outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  return $faults
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check: [$inst getName]/[[$pin getMTerm] getName] is on no $type net"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "check: grid of $net: $message"
      incr faults
    }
  }
  return $faults
}

# every name in the constraints matches something, with -quiet queries aside
proc check_constraint_names {sdc} {
  set ::empty_queries 0
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [checked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        puts "check: QUERY $args matches nothing"
        incr ::empty_queries
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach query $queries {
    rename $query {}
    rename checked_$query $query
  }
  return $::empty_queries
}
