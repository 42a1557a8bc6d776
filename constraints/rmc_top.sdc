set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rmc_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  set core_period 1000
  set register_period 5000
} else {
  set core_period 10000
  set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en and test_mode are held for the whole of each mode: 0 and 0 in
# functional operation, 1 and 1 while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAMs have a typical view only, so they take 10% where the banks are
# read flat; the banks' own abstracts carry their slow and fast views
foreach sram {fakeram_256x128 fakeregfile_32x46} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set sm_inputs [get_ports -filter "direction == input" sm_*]
set sm_outputs [get_ports -filter "direction == output" sm_*]
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
# chains 0 to 8 shift on clk, chain 9 on reg_clk
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set register_scan_inputs [get_ports {scan_in[9]}]
set register_scan_outputs [get_ports {scan_out[9]}]

if {$mode eq "func"} {
  set_input_delay {*}$core_clock -min 0 [concat $sm_inputs $link_inputs]
  set_input_delay {*}$core_clock -max 400 $sm_inputs
  set_input_delay {*}$core_clock -max 500 $link_inputs
  set_output_delay {*}$core_clock -min 0 [concat $sm_outputs $link_outputs]
  set_output_delay {*}$core_clock -max 400 $sm_outputs
  set_output_delay {*}$core_clock -max 500 $link_outputs

  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_input_delay {*}$register_clock -max 2250 $register_inputs
  set_output_delay {*}$register_clock -min 0 $register_outputs
  set_output_delay {*}$register_clock -max 2250 $register_outputs

  set_input_delay {*}$core_clock -min 0 $core_scan_inputs
  set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
  set_input_delay {*}$register_clock -min 0 $register_scan_inputs
  set_input_delay {*}$register_clock -max [expr {0.4 * $register_period}] $register_scan_inputs
  set_output_delay {*}$register_clock -min 0 $register_scan_outputs
  set_output_delay {*}$register_clock -max [expr {0.4 * $register_period}] $register_scan_outputs
} else {
  set core_inputs [concat $sm_inputs $link_inputs $core_scan_inputs]
  set core_outputs [concat $sm_outputs $link_outputs $core_scan_outputs]
  set register_side_inputs [concat $register_inputs $register_scan_inputs]
  set register_side_outputs [concat $register_outputs $register_scan_outputs]
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_input_delay {*}$core_clock -max 4000 $core_inputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set_output_delay {*}$core_clock -max 4000 $core_outputs
  set_input_delay {*}$register_clock -min 0 $register_side_inputs
  set_input_delay {*}$register_clock -max 4000 $register_side_inputs
  set_output_delay {*}$register_clock -min 0 $register_side_outputs
  set_output_delay {*}$register_clock -max 4000 $register_side_outputs
}

# bank chains in functional operation
# With scan_en at 0 every bank's shift mux takes its functional input, so
# nothing that reaches a bank's scan_in is captured. The bank's timing view
# cannot carry that case, so these paths are cut here, through the pin so
# that the cut holds where both levels are timed flat too.
if {$mode eq "func"} {
  set_false_path -through [get_pins {g_bank*.u_bank/scan_in}]
}

# asynchronous resets
# Both resets assert without a clock and deassert through their own
# synchronizer, so a path from either pin has no cycle to meet. Each is held
# to one period of its own clock to bound the wire, and has no hold check.
# Their delays count from the ideal edge, because the bound ignores clock
# latency and a reference pin would take the tree's latency off it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# reg_rst_n also clears the register port's handshake on clk through a third
# synchronizer, which is held to a clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]

# register port crossings
# The request and the held access cross from reg_clk to clk, and the core's
# acknowledge and read data cross back. The request and acknowledge enter
# two-stage synchronizers, and the held access and read data are stable for
# at least two cycles of the receiving clock before the synchronized control
# samples them. Each crossing is held to one clk period and has no hold check.
set port_side [get_cells {u_regs.request_q* u_regs.hold_*}]
set core_side [get_cells {u_regs.core_ack_q* u_regs.core_rdata_q*}]
set_max_delay 1000 -ignore_clock_latency -from $port_side -to [get_clocks clk]
set_false_path -hold -from $port_side -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
set_false_path -hold -from $core_side -to [get_clocks reg_clk]
