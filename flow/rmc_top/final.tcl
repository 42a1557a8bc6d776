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
read_spef -corner slow $flow_out/fill.spef
read_spef -corner fast $flow_out/fill.spef

# clock trim
# The routes' estimate set the pads within some 7 ps of the extracted
# arrivals, so they are trimmed here on the filled layout's extraction.
report_clock_figures
hold_clock_structure 0
trim_clocks
speed_up_misses 25.0 $hold_margin

# final database
save_stage final
write_verilog $flow_out/final.v

# extracted timing
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_out/final.spef
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef
report_clock_figures
report_stage final
report_floorplan
