# One corner a session, as for the bank, whose views of the same corner time
# the eight banks.
set corner $::env(FLOW_VIEW_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/rmc_top/setup.tcl
source flow/rmc_top/clock.tcl

set view_out $::env(VIEW_OUT)
set view_work $::env(VIEW_WORK)
file mkdir $view_out $view_work

read_timing_views
read_db $flow_out/$::env(FLOW_FINAL).odb

# constraints without the driving cells
# The driving cell of the SDC on the clock ports would count into every arc,
# where the chip's own tree drives the pins. The scan enable and test mode
# are left free so that the view keeps the shift paths.
set file [open $flow_sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $view_work/${design}_${corner}_view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
read_sdc $view_sdc
foreach file $::env(FLOW_EXTRA_SDC) {
  read_sdc $file
}
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
read_spef $flow_out/$::env(FLOW_FINAL).spef
report_clock_figures

# insertion at the port registers
# The port budgets count from the mean clock arrival at the rising-edge
# registers, banks and clock gates aside. Its early and late means are
# written beside the view, measured with the same ideal edge at the pins.
proc register_arrivals {clock} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} {
      continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  list [expr {$early / $count}] [expr {$late / $count}] $count
}

set file [open $view_out/${design}_${corner}_insertion.tsv w]
puts $file "clock\tearly_ps\tlate_ps\tregisters"
foreach clock {clk reg_clk} {
  lassign [register_arrivals $clock] early late count
  puts $file [format "%s\t%.2f\t%.2f\t%d" $clock $early $late $count]
  puts [format "view_%s: %s at %d registers, early %.1f ps, late %.1f ps, mean %.1f ps" \
    $corner $clock $count $early $late [mean_clock_arrival $clock]]
}
close $file

write_timing_model -library_name ${design}_$corner -cell_name $design $view_out/${design}_$corner.lib
