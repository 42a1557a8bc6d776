set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rmc_bank.sdc: unknown mode $mode"
}

# clock
if {$mode eq "func"} {
  set period 1000
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# scan_en is held for the whole of each mode, 0 in functional operation and
# 1 while the chain shifts, so each mode times only its own path into the
# scan flops and clock gates.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAMs have a typical view only
set srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Delays count from the mean clock arrival at the port registers, where the
# top's flops launch and capture too, so each is the top's share of the cycle.
# The input minimum below 0 covers the spread of the two clock trees.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set inputs [get_ports -filter "direction == input" {rst_n req_* fill_* miss_* rsp_* epoch_* scan_*}]
set outputs [get_ports -filter "direction == output" {req_* miss_* rsp_* scrub_* scan_*}]

if {$mode eq "func"} {
  set_input_delay {*}$core_clock -min -20 $inputs
  set_input_delay {*}$core_clock -max 380 $inputs
  set_output_delay {*}$core_clock -min 0 $outputs
  set_output_delay {*}$core_clock -max 720 $outputs
} else {
  set_input_delay {*}$core_clock -min 0 $inputs
  set_input_delay {*}$core_clock -max 4000 $inputs
  set_output_delay {*}$core_clock -min 0 $outputs
  set_output_delay {*}$core_clock -max 4000 $outputs
}
