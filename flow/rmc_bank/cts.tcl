source flow/common/setup.tcl
source flow/rmc_bank/setup.tcl

set flow_corners {slow fast}
open_stage place
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers, so their pins leave the clock net while the register
# tree is built. They are then hung on its root, and the root is built again
# with the latency of the register tree counted, which puts them among the
# registers.
set sram_pins {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  }
}
foreach pin $sram_pins {
  $pin disconnect
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_skew \
  -sink_clustering_size $clock_cluster

# SRAM branches
foreach pin $sram_pins {
  $pin connect $clock_net
}
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_skew \
  -sink_clustering_size $clock_cluster -clk_nets [$clock_net getName]
detailed_placement
estimate_parasitics -placement
report_insertion cts_tree

# branches and insertion
# The tree builder balances the branches behind clock gates coarsely. Each
# gate, and then each cell three and two stages above the sinks, is sized to
# bring its branch level with the late ones. Cells at the root add most of
# the planned insertion, and each leaf buffer is sized to bring its sinks to
# it.
set built_latency [expr {$clock_latency + $clock_estimate_excess}]
foreach depth {0 3 2} {
  balance_clock_branches $depth $clock_share
}
pad_clock_root clk $built_latency $clock_pad_cells
balance_clock_branches 1 $built_latency
detailed_placement

# timing on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_insertion cts_balanced

# repair
repair_timing -setup -repair_tns 100
repair_hold $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_insertion cts
report_stage cts
save_stage cts
