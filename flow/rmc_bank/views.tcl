# One corner a session: with both read, the fast view takes the slow
# clock-to-output times.
set flow_corners [list $::env(FLOW_VIEW_CORNER)]
set ::clock_tree_built 1
source flow/common/setup.tcl

read_timing_views
read_db $flow_out/final.odb

# constraints without the driving cell
# The SDC's driving cell on the clock port would count into every arc of the
# view, where the top's own tree drives the pin. The scan enable is left free
# so that the view keeps the shift paths.
set file [open $flow_sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $flow_out/views/${design}_view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
read_sdc $view_sdc
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
read_spef $flow_out/final.spef

report_insertion view_$::env(FLOW_VIEW_CORNER)
write_timing_model -library_name ${design}_$::env(FLOW_VIEW_CORNER) -cell_name $design \
  $flow_out/views/${design}_$::env(FLOW_VIEW_CORNER).lib
