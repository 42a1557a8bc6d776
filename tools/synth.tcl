source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, macros last because the first file sets the time unit
foreach flavour $::env(SYNTH_FLAVOURS) {
  read_liberty [kit_liberty SS $flavour]
}
read_liberty [kit_macro_liberty]

set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# registers
# Registers keep their names, their polarity and every bit, so that the
# netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 -format end > $out/synth_timing.rpt
report_checks -path_count 5 >> $out/synth_timing.rpt
report_wns
report_tns
