set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

# setup misses on extracted wires
# The cells of a path that misses setup after the trim move to a faster
# flavour, which keeps every footprint and wire. A swap that takes hold under
# the margin anywhere is undone.
proc faster_flavour {master} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*_)$from\$" $master -> stem]} {
      return $stem$to
    }
  }
  return ""
}

proc speed_up_misses {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set swapped 0
  set hold_floor [expr {min($hold_margin, [worst_slack -min])}]
  for {set round 0} {$round < 10} {incr round} {
    set changes 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 -slack_max $setup_margin] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
          continue
        }
        lappend cells $inst
      }
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        set faster [faster_flavour $master]
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $faster]
        if {[worst_slack -min] < $hold_floor} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        incr changes
        break
      }
    }
    incr swapped $changes
    if {!$changes || [worst_slack -max] >= $setup_margin} {
      break
    }
  }
  puts "eco: $swapped cells to a faster flavour, setup wns [format %.1f [worst_slack -max]] ps,\
    hold wns [format %.1f [worst_slack -min]] ps"
}

open_stage fill
top_layers
set_propagated_clock [all_clocks]
# one extraction, read for each corner
read_spef -corner slow $flow_out/fill.spef
read_spef -corner fast $flow_out/fill.spef
report_clock_figures
report_stage fill

# clock trim
# The pads were set on the global routes' estimate, so they are trimmed here
# on the filled layout's extraction.
hold_clock_structure 0
trim_clocks

# bank pins together
# The trim above brings each group of bank pins to its target by its mean,
# but a row's two pins can lie further apart than that mends: in trial 23
# the south row's read 313.8 and 326.1 ps against 320 within 10, the late
# one behind a pad already at the fastest flavour
# (runs/rmc_top_clock_tree.rst). So while any pin is more than 3.5 ps off
# its target, the H-tree's cells below the trunk, the pads ahead of the pin
# buffers and the pin buffers change flavour one at a time, each to the one
# that brings the farthest pin nearest, until no change helps. A pin buffer
# may only slow to RVT, because a faster buffer's sharper edge shortens the
# bank's own insertion. The trunk stays, since the top flops hang from it.
proc set_flavour {inst tag} {
  regexp {^(.*_)[A-Z]+$} [[$inst getMaster] getName] -> stem
  $inst swapMaster [[ord::get_db] findMaster $stem$tag]
}

proc flavour_of {inst} {
  regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> tag
  return $tag
}

# the farthest pin's distance from the target, and the sum of squares
proc pin_deviation {pins target} {
  set errors [lmap pin $pins { expr {[clock_arrival [sta::db_to_sta_pin $pin]] - $target} }]
  list [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]] \
    [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap error $errors { expr {$error * $error} }]]]
}

proc better {trial best} {
  expr {[lindex $trial 0] < [lindex $best 0] - 0.05 ||
    ([lindex $trial 0] < [lindex $best 0] + 0.05 && [lindex $trial 1] < [lindex $best 1] - 0.5)}
}

set block [ord::get_db_block]
set pins [bank_clock_pins]
set pin_target [expr {$bank_clock_target - $bank_entry_delay}]
set choices {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_h_(south|north)_(arm|repeater|pair)$|^clk_h_row[0-9]+$} $name]} {
    dict set choices $inst {R L SL}
  }
}
foreach pin $pins {
  set buffer [pin_driver $pin]
  dict set choices $buffer {L R}
  foreach pad [pad_chain [$buffer findITerm A]] {
    dict set choices $pad {R L SL}
  }
}
set best [pin_deviation $pins $pin_target]
set changed 0
for {set round 0} {$round < 6 && [lindex $best 0] > 3.5} {incr round} {
  set improved 0
  dict for {inst tags} $choices {
    set keep [flavour_of $inst]
    set pick $keep
    foreach tag $tags {
      if {$tag eq $keep} {
        continue
      }
      set_flavour $inst $tag
      set trial [pin_deviation $pins $pin_target]
      if {[better $trial $best]} {
        set best $trial
        set pick $tag
      }
    }
    set_flavour $inst $pick
    if {$pick ne $keep} {
      incr changed
      incr improved
    }
  }
  if {!$improved} {
    break
  }
}
puts [format "clock: %d flavours changed below the trunk, bank pins within %.1f ps of target" $changed [lindex $best 0]]

# top flops within their window
# The pads bring each group's mean to the target, and a group's own spread
# can still leave flops outside the window: in trial 35 a dozen free flops on
# several leaves read 554.9 to 555.1 ps against 545 within 20
# (runs/rmc_spares.rst). The heads up to ten stages above the farthest,
# pads included,
# flops change flavour while that draws the flops nearer than 8.5 ps, which
# keeps every footprint and wire, but not the root, trunk and H-tree, which
# the banks share.
set flop_pins [lmap pin [top_clock_pins clk] {
  set pin [sta::sta_to_db_pin $pin]
  expr {[string match $kit_clock_gates [[[$pin getInst] getMaster] getName]] ? [continue] : $pin}
}]
narrow_clock_window $flop_pins $flop_clock_target 8.5 {0 1 2 3 4 5 6 7 8 9 10} {clk_root* clk_trunk_* clk_h_*}
speed_up_misses 25.0 $hold_margin

# final database
save_stage final
write_verilog $flow_out/final.v

# The trim and the repair swap only flavours, which keep every footprint
# and wire, so the fill stage's parasitics still hold. final.spef is
# extracted again from the final layout after this session.
report_clock_figures
report_stage final
report_floorplan
