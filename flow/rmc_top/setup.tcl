# macros
# The top's only macros are the hardened banks, read from the abstract that
# the bank's flow writes, and timed by its view of each corner once that
# exists.
proc kit_macro_lefs {} {
  list $::env(BANK_LEF)
}

proc kit_macro_liberty {} {
  upvar 1 corner corner
  if {![info exists corner]} {
    set corner slow
  }
  set view $::env(BANK_VIEWS)/rmc_bank_$corner.lib
  if {[file exists $view]} {
    return [list $view]
  }
  return {}
}

# test_mode is left free too, like scan_en, because nets that it holds
# constant in functional operation switch in scan shift, and repairs judge
# only what they see switch.
lappend free_ports test_mode

# floorplan
set edge_margin 2.16
set spine_width 60.048
set bank_channel 9.984
set south_band 48.0
set north_band 40.0
set bank_halo_x 4.32
set bank_halo_y 5.4

# routing
set signal_layers M2-M7
set clock_layers M6-M7

# pins
set edge_pin_layers {M4 M6}
set end_pin_layers {M5 M7}
set pin_group_span 72.0

# power grid
set tap_distance 25
set rail_width 0.018
# M9 straps closer than this belong to one bump
set m9_group_span 8.0

# placement
set place_density 0.50

# spare cells
# Clusters over the control logic, one beside the register port's pins with
# repeaters for its inputs, and four at equal steps up the spine: region,
# registers that place them, clock, clusters, scan flops, asynchronous flops
# and added repeaters a cluster (doc/plan.rst, spare cells).
set spare_regions {
  {regs u_regs.* reg_clk 1 8 1}
  {regs u_regs.* clk 1 8 1}
  {port port:reg_* reg_clk 1 0 0 8}
  {route u_route.* clk 3 4 0}
  {link_tx u_link_tx.* clk 2 4 0}
  {link_rx u_link_rx.* clk 1 4 0}
  {sm {g_port\[0\].*} clk 1 4 0}
  {sm {g_port\[1\].*} clk 1 4 0}
  {epoch u_epoch.* clk 1 4 0}
  {bypass u_bypass.* clk 2 4 0}
  {spine spread clk 4 2 0}
}

# Estimates follow the extraction rules, because the clock is balanced on
# them and the plain wire values made the routed tree 20 ps faster.
proc top_layers {} {
  global signal_layers clock_layers kit_rcx_rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $kit_rcx_rules
}

# clock tree
set root_cell INVx5_ASAP7_75t_SL
set tree_cell INVx13_ASAP7_75t_SL
set arm_cell INVx13_ASAP7_75t_L
# The buffer beside each bank pin. Timed flat on the layout of commit
# 01b8da0 with sign-off's parasitics, a bank's insertion from its first cells
# to its flops and SRAMs was 209.6 to 220.6 ps behind a pin slew of 23 ps,
# 214.0 to 225.0 behind this cell (35 ps) and 216.5 to 227.5 behind 44 ps,
# against 220 within 15 (212.5 to 227.5). An inverter's edge follows its
# input's: one of these gave 22 ps behind a pad and 51 ps behind the pair
# stage.
set pin_driver_cell BUFx2_ASAP7_75t_L
# its distance from the bank's edge, in um
set pin_driver_inset 3.0
set branch_cells {INVx3_ASAP7_75t_SL INVx8_ASAP7_75t_SL}
set gate_cell ICGx4_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set root_offset 3.0
# Minimum-width trunk spans of some 58 um (runs/rmc_top_clock_tree.rst); an
# even count keeps the bank pins upright.
set trunk_stages 4
# the column along the trunk without M3 and M5 capacity (um), and the length
# kept free at each stage for its pin access
set trunk_column_half_width 0.6
set trunk_pin_clearance 2.0
set arm_repeater 1
# Moving the H-tree's centre to the south (um) shortens the south arms and
# the trunk. The south arms run beside more of the spine's wires: routed,
# they were 83 and 79 um long for 69, and carried half as much capacitance
# again as the north arms. With the centre midway, the flow's extraction read
# the south half's bank pins at 282 to 288 ps after the trim, the north
# half's at 278 to 280; with the centre 20 um to the south, all eight at 276
# to 280 (runs/rmc_top_clock_pins.rst).
set tree_centre_offset -20.0
# a row inverter on the spine between the pair stage and the pin buffers
set row_stage 1
# The bank pins' target is near the arrival that the minimum-width tree
# gives on sign-off's extraction, so that the last trim can move each pin
# either way. Before the trim the pins read 329.0 to 341.4 ps in trial 23:
# a trim to 320 ps took the south half to its fastest flavour and left one
# pin behind a pad 1 ps late (trial 26), and with 330 ps the link outputs
# missed flat setup by 2.3 ps, their clock path 50 ps longer than at 280
# (trial 27, runs/rmc_top_clock_tree.rst). The top flops' target is the bank
# pins' and the partition's 220 ps, so the partition's port budgets in its
# pin frame stay as they are.
set bank_clock_target 325.0
# The first cells inside a bank see its clock some 2.5 ps after its pin
# when a cell beside the pin drives it (flat timing, as above).
set bank_entry_delay 2.5
set flop_clock_target 545.0
# Global routes give clock arrivals earlier than the routed layout's
# extraction: by about 18 ps at the bank pins and 11 ps at the top flops in
# trials 23 and 27, and by 14 ps at the free flops in trial 35, whose pads
# are too coarse for the last trim to mend 3 ps (runs/rmc_spares.rst). The
# pads aim early by these amounts.
set bank_route_offset 18.0
set flop_route_offset 14.0
# pad cells with their delay in ps ahead of a gate and another pad at SS
set pad_ladder {
  BUFx3_ASAP7_75t_SL 13.0 BUFx2_ASAP7_75t_SL 15.0 BUFx3_ASAP7_75t_L 16.2 BUFx2_ASAP7_75t_L 18.7
  BUFx4_ASAP7_75t_SL 19.0 BUFx3_ASAP7_75t_R 21.7 BUFx4_ASAP7_75t_L 22.9 HB1xp67_ASAP7_75t_SL 23.1
  BUFx2_ASAP7_75t_R 25.1 HB1xp67_ASAP7_75t_L 28.7 BUFx4_ASAP7_75t_R 30.4 HB2xp67_ASAP7_75t_SL 33.2
  HB1xp67_ASAP7_75t_R 37.8 HB2xp67_ASAP7_75t_L 41.0 HB3xp67_ASAP7_75t_SL 44.3 HB2xp67_ASAP7_75t_R 54.4
  HB3xp67_ASAP7_75t_L 54.5 HB4xp67_ASAP7_75t_SL 56.4 HB4xp67_ASAP7_75t_L 69.3 HB3xp67_ASAP7_75t_R 72.8
  HB4xp67_ASAP7_75t_R 92.7
}
set pad_tolerance 3.0

# port budgets in the flow
# Flat timing counts the port budgets from the register nearest the mean
# clock arrival over both levels, which is a bank flop; the top alone counts
# from a top flop. The bank flop's early arrival leaves the launching flop's
# clock path at the first trunk stage, so the derate of some 430 ps of clock
# path that the two do not share comes off an output's slack. In the closing
# run of commit ce714c0 link_req_addr[4] read +22.4 ps in the top's own
# timing on the flow's extraction, -6.5 ps flat on the same extraction and
# -14.4 ps flat on sign-off's. So the flow holds the SM and link outputs'
# budgets this much (ps) tighter than the SDC, from placement to the last
# repair; the views and sign-off read the SDC as it is. With 80 ps the
# output registers' routes get stronger buffers, and flat timing on the
# flow's extraction read +26 ps (runs/rmc_top_flat_setup.rst).
set output_budget_margin 80.0
# the SDC's output delays (ps) that the margin adds to
set output_budgets {sm_* 400 link_* 500}
# Sign-off's extraction moves the top's gate groups unevenly, by 20 to 40 ps
# against the flow's, and with them the register that its port budgets count
# from. On the layout of commit 9fe8596, repaired for hold with the flow's
# 4 ps margin, sign-off read hold at FF from the SM inputs at -1.7 ps, and 99
# of its 121 endpoints under 15 ps came from the SM inputs. So the flow takes
# the SM and link inputs' minimum delay this much (ps) earlier than the
# SDC's 0, and the hold repair leaves these paths that much more.
set input_hold_margin 15.0
set input_ports {sm_* link_*}
# The core reset's maximum-delay paths to the gated outputs have no clock
# path, so no derate sets them apart from flat timing, and their estimate on
# global routes read 3.4 ps under the extracted figure in the closing run of
# commit bd47be9. The margin of the outputs falls on them too, and the flow
# gives them back all of it but this much (ps). With the whole 80 ps the
# repair on global routes stopped at -93 ps on rst_n to link_req_valid.
set reset_budget_margin 25.0

proc hold_port_budgets {} {
  global output_budget_margin output_budgets input_hold_margin input_ports reset_budget_margin
  set reference [at_mean_arrival clk]
  foreach {pattern budget} $output_budgets {
    set ports [get_ports -filter "direction == output" $pattern]
    if {![llength $ports]} {
      error "hold_port_budgets: no output matches $pattern"
    }
    set_output_delay {*}$reference -max [expr {$budget + $output_budget_margin}] $ports
  }
  set period [get_property [get_clocks clk] period]
  set outputs [get_ports -filter "direction == output" [dict keys $output_budgets]]
  set_max_delay [expr {$period + $output_budget_margin - $reset_budget_margin}] -ignore_clock_latency \
    -from [get_ports rst_n] -to $outputs
  foreach pattern $input_ports {
    set ports [get_ports -filter "direction == input" $pattern]
    if {![llength $ports]} {
      error "hold_port_budgets: no input matches $pattern"
    }
    set_input_delay {*}$reference -min [expr {-$input_hold_margin}] $ports
  }
}

if {![llength [info procs read_sdc_constraints]]} {
  rename read_constraints read_sdc_constraints
}
proc read_constraints {} {
  read_sdc_constraints
  hold_port_budgets
}

# repair
set hold_margin 4.0

# Long wires are buffered before the clock is balanced, since their buffers
# move the tree's routes. Setup is repaired on the balanced tree, and hold
# last.
proc repair_on_routes {step} {
  global hold_margin
  global_route -start_incremental
  switch $step {
    design {
      repair_design
    }
    setup {
      repair_timing -setup -repair_tns 100
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# routing
set route_iterations 64
