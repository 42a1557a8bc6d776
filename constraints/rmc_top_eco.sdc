# register port crossings of release 1.4
# The peers' cache enables are held in spare flops of the register port's
# reg_clk cluster, and cross to clk as the held access of the main file does.
# The spares are placed after synthesis, so a netlist from synthesis has none.
set held_enables [get_cells -quiet {spare_regs_0_flop_0 spare_regs_0_flop_1 spare_regs_0_flop_2 spare_regs_0_flop_3
  spare_regs_0_flop_4 spare_regs_0_flop_5 spare_regs_0_flop_6 spare_regs_0_flop_7}]
if {[llength $held_enables] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from $held_enables -to [get_clocks clk]
  set_false_path -hold -from $held_enables -to [get_clocks clk]
}
