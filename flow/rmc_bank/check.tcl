source flow/common/setup.tcl
source flow/common/checks.tcl

open_stage place
estimate_parasitics -placement

set faults [check_constraint_names $flow_sdc]
incr faults [check_constrained]
incr faults [check_macros]
incr faults [check_supplies]
if {$faults} {
  error "check: $faults faults in the placed bank"
}
puts "check: the placed bank is constrained, its macros legal and its supplies joined"
