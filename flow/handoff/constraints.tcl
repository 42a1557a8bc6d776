# The constraints of one mode (SIGNOFF_MODE) as the timer reads them on the
# final layout at the slow corner. Each port budget is then written against
# the register that the SDC takes for the mean clock arrival, so the file no
# longer needs the procedures of the sign-off's SDC file.
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/$design/setup.tcl

read_timing_views
read_db $flow_out/$::env(FLOW_FINAL).odb
read_sdc $flow_sdc
foreach file $::env(FLOW_EXTRA_SDC) {
  read_sdc $file
}
read_spef $flow_out/$::env(FLOW_FINAL).spef
write_sdc $::env(VIEW_SDC)
