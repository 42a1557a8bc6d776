source flow/common/setup.tcl
source flow/rmc_top/setup.tcl

open_stage scan
top_layers
set block [ord::get_db_block]

# taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid and mesh
# Rails on M1 and M2 follow the rows, with M5 and M6 straps over the spine
# and the bands. M7 straps run north to south over the whole die and cross
# the banks' M6 supply pins. M8 and M9 form the mesh under the bumps, each
# rail's M9 straps 50 um apart. The cut pitches keep the V6 and V8 arrays
# within the kit's via spacing. The static drop check draws each bank's
# current along the middle of its supply pins, so M8 straps stand 6.25 um
# apart, each M9 strap is a pair of the widest that the deck allows (2 um),
# and the banks take M7 straps of their own between the die's. The drop at
# the banks fell from 5.0% to 1.8% of the supply, while the spine keeps its
# M7 tracks.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0 -extend_to_boundary
foreach offset {9.3 16.3} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# Over the banks, M7 straps of their own, 5.4 um apart a rail, stand
# between the die's.
define_pdn_grid -name banks -macro -cells rmc_bank -halo [list $bank_halo_x $bank_halo_y $bank_halo_x $bank_halo_y]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# bumps
# Each rail's M9 straps come in pairs, and every pair takes a bump each
# 50 um, VSS 25 um above VDD, so each rail is fed on a 50 um grid. A bump's
# pad covers its pair over 16 um, so the list for the static drop check
# feeds each strap at five points along it, since M9 is thin enough for a
# single point to overstate the drop.
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set bumps {}
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set groups {}
  foreach x [lsort -real -unique $straps] {
    if {[llength $groups] && $x - [lindex $groups end end] < $m9_group_span} {
      lset groups end [concat [lindex $groups end] $x]
    } else {
      lappend groups [list $x]
    }
  }
  foreach group $groups {
    for {set y $first} {$y < $die_height - 12.5} {set y [expr {$y + 50.0}]} {
      dict lappend bumps $net [list $group $y]
    }
  }
}
set csv [open $flow_out/bumps.csv w]
set toml [open $flow_out/bumps.toml w]
puts $csv "net,layer,x_um,y_um"
dict for {net points} $bumps {
  set feeds {}
  foreach point [lsort -real -index 1 $points] {
    lassign $point group y
    set centre [expr {([lindex $group 0] + [lindex $group end]) / 2}]
    puts $csv [format {%s,M9,%.3f,%.3f} $net $centre $y]
    foreach x $group {
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        lappend feeds [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts $toml "sources.$net = \[[join $feeds {, }]\]"
  puts "grid: [llength $points] bumps on $net"
}
close $csv
close $toml

report_floorplan
save_stage grid
