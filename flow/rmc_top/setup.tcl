# macros
# The top's only macros are the hardened banks, read from the abstract that
# the bank's flow writes.
proc kit_macro_lefs {} {
  list $::env(BANK_LEF)
}

# floorplan
set edge_margin 2.16
set spine_width 60.048
set bank_channel 9.984
set south_band 48.0
set north_band 40.0
set bank_halo_x 2.16
set bank_halo_y 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set edge_pin_layers {M4 M6}
set end_pin_layers {M5 M7}
set pin_group_span 72.0

# power grid
set tap_distance 25
set rail_width 0.018

# placement
set place_density 0.60

proc top_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
}
