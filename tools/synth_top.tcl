# The top reads each hardened partition as a black box. This script runs the
# common synthesis script, named as its first word, with its RTL reader
# wrapped to add the boxes of SYNTH_BLACKBOXES.
rename read_rtl read_rtl_with_bodies
proc read_rtl {args} {
  set boxes {}
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
  read_rtl_with_bodies {*}$boxes {*}$args
}
source [lindex $argv 0]
