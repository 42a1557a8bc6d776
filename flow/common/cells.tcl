# cell counts of a netlist, as the size limit counts them (buffers and ties
# aside), with taps and fill left out
set file [open [lindex $argv 0]]
set counts {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> master] ||
      [regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(\.} $line -> master]} {
    if {$master ni {module input output wire inout assign} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $master
    }
  }
}
close $file

set total 0
set logic 0
set flops 0
set slvt 0
dict for {master count} $counts {
  incr total $count
  if {[regexp {^(BUF|HB|TIE)} $master]} {
    continue
  }
  incr logic $count
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops $count
  }
  if {[string match *_SL $master]} {
    incr slvt $count
  }
}
puts [format "cells %d, logic cells %d, flops %d, SLVT %d (%.1f%% of cells)" \
  $total $logic $flops $slvt [expr {100.0 * $slvt / $total}]]
