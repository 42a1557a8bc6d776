# settings of the place-and-route tool's own, by level and stage

proc tool_stage_settings {stage} {
  global design
  if {$design eq "rmc_top" && $stage eq "groute"} {
    # The setup repair on global routes ends by sizing every cell for slack
    # and area together and by buffering nets over the banks. Where its
    # rounds leave the clock missed, that step took the worst slack from
    # -27.3 to -67.2 ps and 467 ends, with the spares in (trial 34,
    # runs/rmc_spares.rst). With this setting the repair goes on to the ends
    # within reach: -15.6 ps and 10 ends on the same database.
    set_opt_config -close_reachable 1
  }
  if {$design eq "rmc_top" && $stage eq "eco"} {
    # The detailed router cures antenna violations with diodes and
    # repeaters by default, cells that the change list does not name.
    # Bridges in metal alone add none.
    lappend ::eco_route_options -bridge_antennas
  }
}
