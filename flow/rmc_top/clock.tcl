# a clock buffer centred on x y (um), driven by input_net, with a new output
# net named after it. The net's name must differ from the instance's, or
# the extracted parasitics would name the instance's pins.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "clock: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set x [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}]
  set y [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# late rise arrival at a pin, in ps
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# register clock pins of the top's own flops and gates on a clock
proc top_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_spread {pins} {
  set times [lmap pin $pins { clock_arrival $pin }]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# register and gate clock pins behind a clock net, through the tree's
# buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        if {[[$pin getMTerm] getName] eq "A"} {
          lappend nets [[[$pin getInst] findITerm Y] getNet]
        }
      } elseif {[$pin isInputSignal]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  lindex [arrival_spread [lmap pin $iterms { sta::db_to_sta_pin $pin }]] 1
}

# a delay cell just ahead of a pin, at its instance
proc pad_ahead {pin master} {
  global pad_count
  set block [ord::get_db_block]
  if {![info exists pad_count]} {
    set pad_count 0
    foreach inst [$block getInsts] {
      if {[regexp {^clk_pad_(\d+)$} [$inst getName]  -> index]} {
        set pad_count [expr {max($pad_count, $index + 1)}]
      }
    }
  }
  set name clk_pad_$pad_count
  incr pad_count
  set inst [$pin getInst]
  set box [$inst getBBox]
  set net [$pin getNet]
  $pin disconnect
  set padded [clock_buffer $name $master [ord::dbu_to_microns [$box xCenter]] \
    [ord::dbu_to_microns [$box yCenter]] $net]
  $pin connect $padded
  $block findInst $name
}

# the pad that drives a pin, if any
proc pad_of {pin} {
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match clk_pad_* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

# Clock edits are made between the start and end of an incremental global
# route, so that the next round of pads is judged on updated routes.
proc clock_edits {step} {
  if {$step eq "begin"} {
    global_route -start_incremental
    return
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Pads are cells of one ladder, from the shortest delay to the longest. A
# group below its target by more than the tolerance gets the pad nearest to
# its deficit, round by round, and a large deficit leaves some 18 ps to a
# small pad, whose neighbours on the ladder lie close. Then the pad next to
# each group's pin steps along the ladder, up or down, until the group lies
# within the tolerance or the step that passes the target, whichever comes
# nearer, and a pad at the foot of the ladder is taken out if the group is
# still late by more than half its delay. Where a group comes later than the
# target unpadded, the others are padded to it. The tree's own cells are held
# in place meanwhile, since the legalizer would otherwise move them aside for
# the pads and shift other groups.
proc pad_groups {groups target tolerance} {
  global pad_ladder
  set block [ord::get_db_block]
  set ladder [lsort -stride 2 -index 1 -real $pad_ladder]
  set cells [dict keys $ladder]
  dict for {pin sinks} $groups {
    if {[pad_of $pin] eq ""} {
      set target [expr {max($target, [mean_arrival $sinks] - $tolerance)}]
    }
  }
  set held [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && [is_clock_cell $inst] &&
      ![string match clk_pad_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }

  set added 0
  for {set round 0} {$round < 6} {incr round} {
    clock_edits begin
    set changed 0
    dict for {pin sinks} $groups {
      set deficit [expr {$target - [mean_arrival $sinks]}]
      if {$deficit <= $tolerance} {
        continue
      }
      set aim [expr {$deficit > 40.0 ? $deficit - 18.0 : $deficit}]
      set choice [lindex $cells end]
      dict for {cell delay} $ladder {
        if {abs($aim - $delay) < abs($aim - [dict get $ladder $choice])} {
          set choice $cell
        }
      }
      if {abs($deficit - [dict get $ladder $choice]) < $deficit} {
        pad_ahead $pin $choice
        incr added
        incr changed
      }
    }
    clock_edits end
    if {!$changed} {
      break
    }
  }

  set tried {}
  for {set round 0} {$round < 6} {incr round} {
    clock_edits begin
    set changed 0
    dict for {pin sinks} $groups {
      set pad [pad_of $pin]
      set deficit [expr {$target - [mean_arrival $sinks]}]
      if {$pad eq "" || abs($deficit) <= $tolerance || [dict exists $tried $pin done]} {
        continue
      }
      set master [[$pad getMaster] getName]
      if {[dict exists $tried $pin master] && [dict get $tried $pin deficit] * $deficit < 0} {
        if {abs($deficit) > abs([dict get $tried $pin deficit])} {
          $pad swapMaster [[ord::get_db] findMaster [dict get $tried $pin master]]
          incr changed
        }
        dict set tried $pin done 1
        continue
      }
      set next [lindex $cells [expr {[lsearch -exact $cells $master] + ($deficit > 0 ? 1 : -1)}]]
      if {$next eq "" && $deficit < -[dict get $ladder $master] / 2} {
        remove_pad $pad
        dict unset tried $pin
        incr changed
      } elseif {$next ne ""} {
        dict set tried $pin master $master
        dict set tried $pin deficit $deficit
        $pad swapMaster [[ord::get_db] findMaster $next]
        incr changed
      }
    }
    clock_edits end
    if {!$changed} {
      break
    }
  }

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts [format "clock: groups padded to %.1f ps with %d new pads" $target $added]
  return $target
}

# a pad taken out again, its load back on its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lmap pin [$output getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  odb::dbInst_destroy $pad
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  odb::dbNet_destroy $output
}

# the top's padded groups: each clock gate's flops, ahead of the gate, and
# the free flops, ahead of the flop branch
proc flop_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set groups [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  set root [$block findInst clk_flop_root_1]
  dict set groups [$root findITerm A] [clock_sinks [[[$block findInst clk_flop_root_2] findITerm Y] getNet]]
  return $groups
}

# The bank pins are evened out by pads ahead of each, then brought to their
# target by a pad ahead of the root, on the path that every sink shares. The
# top's groups are then padded to the arrival of the bank registers.
proc balance_clocks {} {
  global bank_clock_target bank_insertion pad_tolerance
  set block [ord::get_db_block]
  set bank_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bank_pins [$inst findITerm clk]
    }
  }
  pad_groups [dict create {*}[concat {*}[lmap pin $bank_pins { list $pin [list $pin] }]]] \
    $bank_clock_target [expr {$pad_tolerance / 2}]
  set root_pin [[$block findInst clk_root] findITerm A]
  pad_groups [dict create $root_pin $bank_pins] $bank_clock_target $pad_tolerance
  set slews [lmap pin $bank_pins { get_property [sta::db_to_sta_pin $pin] slew_max_rise }]
  set latency [bank_register_latency [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
  puts [format "clock: bank registers %.1f ps behind the bank pin" $latency]
  pad_groups [flop_groups] [expr {[mean_arrival $bank_pins] + $latency}] $pad_tolerance
}

# The arrival of the bank's registers behind its clock pin, midway between
# the shortest and longest clock tree path of the bank's slow view at the
# slew seen at the pin. The top's flops follow the bank's registers as
# built, so that paths between the levels need no padding for a bank that
# misses its budget. Without a view the budget stands.
proc bank_register_latency {slew} {
  global bank_insertion
  set view $::env(BANK_VIEWS)/rmc_bank_slow.lib
  if {![file exists $view]} {
    return $bank_insertion
  }
  set file [open $view]
  set text [read $file]
  close $file
  set latency 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0} {
      error "clock: no $type in $view"
    }
    set template [liberty_field $text cell_rise( ) $at]
    set values [liberty_field $text values(\" \" $at]
    set index [liberty_field $text index_1(\" \" [string first "lu_table_template($template)" $text]]
    set latency [expr {$latency + [interpolate [split $index ,] [split $values ,] $slew] / 2}]
  }
  return $latency
}

# the text between the first opening after a place and its closing
proc liberty_field {text opening closing from} {
  set start [expr {[string first $opening $text $from] + [string length $opening]}]
  string range $text $start [expr {[string first $closing $text $start] - 1}]
}

proc interpolate {xs ys x} {
  for {set k 1} {$k < [llength $xs] - 1 && [lindex $xs $k] < $x} {incr k} {}
  lassign [lrange $xs [expr {$k - 1}] $k] x0 x1
  lassign [lrange $ys [expr {$k - 1}] $k] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# a cell whose output is a clock net: tree buffers and gates
proc is_clock_cell {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# clock figures against the budgets, at the corner that the session times
proc report_clock_figures {} {
  global bank_clock_target flop_clock_target
  set pins [get_pins -of_objects [get_cells -filter "ref_name == rmc_bank" *] -filter "name == clk"]
  lassign [arrival_spread $pins] early mean late
  puts [format "clock: bank pins %.1f to %.1f ps, mean %.1f (budget %.0f within 10)" $early $late $mean $bank_clock_target]
  lassign [arrival_spread [top_clock_pins clk]] early mean late
  puts [format "clock: top flops %.1f to %.1f ps, mean %.1f (budget %.0f within 20)" $early $late $mean $flop_clock_target]
  lassign [arrival_spread [top_clock_pins reg_clk]] early mean late
  puts [format "clock: reg_clk flops %.1f to %.1f ps, mean %.1f" $early $late $mean]
}

# one round on global routes: long wires buffered, the clock balanced on the
# result, then setup and hold repaired
proc repair_and_balance {} {
  repair_on_routes design
  hold_clock_structure 0
  balance_clocks
  hold_clock_structure 1
  repair_on_routes setup
  repair_on_routes hold
}

# The built trunk, branches and pads are kept from repairs, and released
# while they are balanced. Their nets stay free, so that the tree builder can
# work below the branches.
proc hold_clock_structure {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_* [$inst getName]]} {
      continue
    }
    if {$held} {
      set_dont_touch [$inst getName]
    } else {
      unset_dont_touch [$inst getName]
    }
  }
}
