# floorplan
set core_utilization 0.54
set core_margin 1.08
set macro_halo 2.0
set data_channel 20.0
set tag_channel 20.0
set pin_strip 16.0
set least_band 5.0
set least_row_piece 14.0
set pin_layers {M4 M6}

# power grid
set rail_width 0.018
set vertical_pitch 2.70
set horizontal_pitch 5.40
set tag_array_pitch 1.08

# placement
set place_density 0.62

# spare cells
# Clusters over the fill tracking and the lookup: region, registers that
# place them, clock, clusters, scan flops and asynchronous flops a cluster.
# Four clusters of 2.07 um2 take the core from 53.93% to 53.99%, inside the
# 54% that sizes it (doc/plan.rst, spare cells).
set spare_regions {
  {mshr u_mshr.* clk 2 2 0}
  {lookup u_lookup.* clk 2 2 0}
}

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster 20
set clock_skew 10.0
set clock_latency 220.0
# The placement estimate of the tree reads about 13 ps over its extraction
# after routing, so the tree is built that much later and trimmed then.
set clock_estimate_excess 13.0
set clock_share 0.9
set clock_pad_cells {}
foreach size {BUFx2 BUFx4f BUFx6f BUFx12f} {
  foreach tag {R L SL} {
    lappend clock_pad_cells ${size}_ASAP7_75t_$tag
  }
}

# timing repair
set hold_margin 10.0
# The repair pads ends that already meet the margin as well, and on the
# bank's inputs, whose minimum delay at FF needs some 50 ps, that left up to
# 330 ps between a pin and its register at SS, which flat timing read as a
# 12 ps setup miss from the top's spine into bank 3 (trial 31,
# runs/rmc_spares.rst). Ends that meet the margin are left as they are.
set hold_options {-hold_missed_only}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# A stage behind the clock tree reads both corners, and the SDC on the built
# tree.
proc open_built_stage {stage} {
  global signal_layers clock_layers
  set ::flow_corners {slow fast}
  set ::clock_tree_built 1
  open_stage $stage
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
