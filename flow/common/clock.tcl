# clock sinks
# Register and macro clock pins on the tree, as odb terminals. Clock gates
# are not sinks.
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      continue
    }
    set pins {}
    set gate 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $pin]]} {
        continue
      }
      if {[$pin isOutputSignal]} {
        set gate 1
      }
      lappend pins $pin
    }
    if {!$gate} {
      lappend sinks {*}$pins
    }
  }
  return $sinks
}

proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc late_arrival {pin} {
  get_property [get_pins [pin_name $pin]] arrival_max_rise
}

# The head of a sink's branch: the cell that depth stages of the tree above
# the sink, or the clock gate that comes first; with depth 0, the clock gate
# above the sink, or else the cell that drives it.
proc branch_head {pin depth} {
  global kit_clock_gates
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set leaf [$driver getInst]
  set inst $leaf
  for {set stage 1} {$depth == 0 || $stage < $depth} {incr stage} {
    if {[string match $kit_clock_gates [[$inst getMaster] getName]]} {
      return $inst
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {$depth == 0 ? $leaf : $inst}]
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# Masters that can stand in for a head: for a clock gate every gate of the
# libraries, for a buffer the same cell in the other flavours.
proc head_masters {inst} {
  global kit_clock_gates kit_tags flavours
  set name [[$inst getMaster] getName]
  if {[string match $kit_clock_gates $name]} {
    set found {}
    foreach cell [get_lib_cells */$kit_clock_gates] {
      if {![get_property $cell dont_use]} {
        lappend found [get_name $cell]
      }
    }
    return [lsort -unique $found]
  }
  regsub {_[A-Z]+$} $name {} base
  lmap flavour $flavours { string cat $base _ [dict get $kit_tags $flavour] }
}

# branch balance
# Each branch head is given the master that brings the mean arrival of its
# sinks nearest the target, late at the slow corner. Every head is at its
# fastest after the tree, so the target is set late among the sinks, with
# the given share of them earlier, and the rest are slowed to it. A target
# over 1 is an insertion from the clock port instead. Heads are found by
# branch_head at the given depth. A gate's own setup time grows as it slows, so a
# master that leaves its enable under the floor slack is passed by. With
# same_size, only masters of the head's own width are tried, which a routed
# design takes without new wiring.
proc balance_clock_branches {depth target {same_size 0} {floor 10.0} {rounds 2}} {
  set branches {}
  foreach pin [clock_sinks] {
    set head [branch_head $pin $depth]
    if {$head ne "NULL"} {
      dict lappend branches $head $pin
    }
  }
  if {$target <= 1.0} {
    set arrivals {}
    dict for {head pins} $branches {
      foreach pin $pins {
        lappend arrivals [late_arrival $pin]
      }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int([llength $arrivals] * $target)}]]
  } else {
    set target [expr {$target + [clock_port_arrival clk]}]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    dict for {head pins} $branches {
      set master [[$head getMaster] getName]
      set enables [enable_pins $head]
      set least [expr {min($floor, [worst_pin_slack $enables])}]
      set best $master
      set best_gap [expr {abs([mean_arrival $pins] - $target)}]
      foreach candidate [head_masters $head] {
        if {$candidate eq $master} {
          continue
        }
        set width [[[ord::get_db] findMaster $candidate] getWidth]
        if {$same_size && $width != [[$head getMaster] getWidth]} {
          continue
        }
        replace_cell [$head getName] $candidate
        set gap [expr {abs([mean_arrival $pins] - $target)}]
        if {$gap < $best_gap && [worst_pin_slack $enables] >= $least} {
          set best $candidate
          set best_gap $gap
        }
      }
      replace_cell [$head getName] $best
      if {$best ne $master} {
        incr changed
      }
    }
    puts [format "clock: depth %d, round %d, target %.1f ps, %d of %d heads changed" \
      $depth $round $target $changed [dict size $branches]]
  }
}

# earliest and latest sink with their arrivals
proc sink_extremes {sinks} {
  set early ""
  set late ""
  foreach pin $sinks {
    set arrival [late_arrival $pin]
    if {$early eq "" || $arrival < [lindex $early 1]} {
      set early [list $pin $arrival]
    }
    if {$late eq "" || $arrival > [lindex $late 1]} {
      set late [list $pin $arrival]
    }
  }
  concat $early $late
}

# how far the sinks lie beyond a distance from the target, as the sum of
# the squares of their excess
proc sink_excess {sinks target limit} {
  set excess 0.0
  foreach pin $sinks {
    set beyond [expr {abs([late_arrival $pin] - $target) - $limit}]
    if {$beyond > 0} {
      set excess [expr {$excess + $beyond * $beyond}]
    }
  }
  return $excess
}

# window narrowing
# Balancing each branch's mean can leave sinks near either end of the
# planned window around the target arrival (ps, from the clock source). Each
# round tries every master for the heads above the earliest and the latest
# sink, at the given depths, and keeps the one change that most reduces the
# sinks' excess beyond the limit (ps from the target), until none does. A
# change may not take a gate's enable under the floor slack, as in
# balance_clock_branches, nor hold anywhere under the worst hold slack at the
# start or the floor, whichever is less. Heads whose names match a pattern
# of kept are passed by, such as cells that other sinks share.
proc narrow_clock_window {sinks target limit depths {kept {}} {same_size 1} {floor 10.0} {rounds 12}} {
  set hold_floor [expr {min($floor, [worst_slack -min])}]
  set excess [sink_excess $sinks $target $limit]
  for {set round 1} {$round <= $rounds && $excess > 0} {incr round} {
    lassign [sink_extremes $sinks] early early_arrival late late_arrival
    set best {}
    set best_excess [expr {$excess * 0.99}]
    set tried {}
    foreach pin [list $early $late] {
      foreach depth $depths {
        set head [branch_head $pin $depth]
        if {$head eq "NULL" || [lsearch -exact $tried $head] >= 0} {
          continue
        }
        lappend tried $head
        set name [$head getName]
        if {[llength [lmap pattern $kept { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
          continue
        }
        set master [[$head getMaster] getName]
        set enables [enable_pins $head]
        set least [expr {min($floor, [worst_pin_slack $enables])}]
        foreach candidate [head_masters $head] {
          set width [[[ord::get_db] findMaster $candidate] getWidth]
          if {$candidate eq $master || ($same_size && $width != [[$head getMaster] getWidth])} {
            continue
          }
          replace_cell $name $candidate
          set trial [sink_excess $sinks $target $limit]
          if {$trial < $best_excess && [worst_pin_slack $enables] >= $least && [worst_slack -min] >= $hold_floor} {
            set best [list $name $candidate]
            set best_excess $trial
          }
        }
        replace_cell $name $master
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best name candidate
    replace_cell $name $candidate
    lassign [sink_extremes $sinks] early early_arrival late late_arrival
    puts [format "clock: %s as %s, sinks %.1f to %.1f ps, target %.1f within %.1f" \
      $name $candidate $early_arrival $late_arrival $target $limit]
    set excess $best_excess
  }
}

# data inputs of a clock gate
proc enable_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![sta::is_clock [sta::db_to_sta_pin $pin]]} {
      lappend pins [get_pins [pin_name $pin]]
    }
  }
  return $pins
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# insertion delay
# Cells between the clock port and the root of the tree add to the
# insertion. Each step takes the cell that comes nearest the target without
# passing it, and leaf balance makes up the rest.
proc pad_clock_root {port target cells} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set step 0
  while {1} {
    set mean [expr {[mean_arrival [clock_sinks]] - [clock_port_arrival $port]}]
    set best ""
    set best_gap [expr {$target - $mean}]
    foreach cell $cells {
      begin_trial
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_pad_trial -net_name clk_pad_trial
      set gap [expr {$target - [mean_arrival [clock_sinks]] + [clock_port_arrival $port]}]
      end_trial -undo
      if {$gap >= 0 && $gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      puts [format "clock: insertion %.1f ps before the root cells" $mean]
      break
    }
    insert_buffer -buffer_cell $best -net [$net getName] -buffer_name clk_pad_$step -net_name clk_pad_$step
    puts [format "clock: %s at the root for %.1f ps" $best [expr {$target - $mean - $best_gap}]]
    incr step
  }
}

# the latest arrival among the loads of the clock port, where the block
# starts, because the SDC's driving cell lies outside it
proc clock_port_arrival {port} {
  set start 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    set start [expr {max($start, [get_property $pin arrival_max_rise])}]
  }
  return $start
}

# Latest arrival of the rising edge at every sink, derates included, at the
# slow corner where both are read, counted from the clock port's loads.
proc report_insertion {stage {port clk}} {
  global flow_out
  set start [clock_port_arrival $port]
  set times {}
  foreach pin [clock_sinks] {
    dict set times [pin_name $pin] [expr {[late_arrival $pin] - $start}]
  }
  set values [lsort -real [dict values $times]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set text [format "%s: insertion of %d sinks from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $stage [llength $values] [lindex $values 0] [lindex $values end] $mean \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $text
  set file [open $flow_out/reports/$stage.insertion w]
  puts $file $text
  dict for {name time} $times {
    puts $file [format "%.1f %s" $time $name]
  }
  close $file
  return $mean
}
