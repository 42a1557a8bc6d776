set flow_corners {slow fast}
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl

# last violations
# A net that the router leaves in violation is routed again on its own, and
# in the last round without its wide rule, since the wide wire's jogs
# around a neighbour can break the same-net spacing and rectangle rules.
proc violating_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

proc repair_violations {report} {
  global route_iterations
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set names [violating_nets $report]
    if {![llength $names]} {
      return
    }
    puts "route: rerouting [join $names {, }]"
    foreach name $names {
      set net [$block findNet $name]
      if {$round == 2} {
        $net setNonDefaultRule NULL
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $report -droute_end_iter $route_iterations
  }
}

set ::clock_tree_built 1
open_stage groute
top_layers
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $flow_out/reports/route_drc.rpt -droute_end_iter $route_iterations
repair_violations $flow_out/reports/route_drc.rpt
save_stage route
