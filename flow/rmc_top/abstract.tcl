source flow/common/setup.tcl
source flow/rmc_top/setup.tcl

read_db $flow_out/$::env(FLOW_FINAL).odb
set block [ord::get_db_block]

# supply pins at the bumps
# The grid leaves each rail's pins as stubs where its straps meet the die
# edge, but the block is fed from bumps on M9 only. The supply pins of the
# abstract are therefore the M9 straps under each bump's pad, over 16 um of
# the pair that it covers, or of the one strap at the east edge.
set pad_size 16.0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set file [open $flow_out/bumps.csv]
gets $file
set bumps 0
while {[gets $file line] > 0} {
  lassign [split $line ,] net layer x y
  set metal [[ord::get_db_tech] findLayer $layer]
  set bterm [lindex [[$block findNet $net] getBTerms] 0]
  set low [ord::microns_to_dbu [expr {$y - $pad_size / 2}]]
  set high [ord::microns_to_dbu [expr {$y + $pad_size / 2}]]
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal} {
        continue
      }
      set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($middle - $x) > $m9_group_span || [$box yMin] > $low || [$box yMax] < $high} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $metal [$box xMin] $low [$box xMax] $high
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "abstract: the $net bump at $x $y covers no $layer strap"
  }
  incr bumps
}
close $file
puts "abstract: supply pins at $bumps bumps"

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
