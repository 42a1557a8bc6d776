# floorplan
# The height is the bank row's share of the die. The width follows from the
# netlist's area at the target utilization.
set core_utilization 0.54
set core_height 140.40
set core_margin 1.08
set macro_halo 2.0
set data_channel 20.0
set least_row_piece 14.0
set pin_layers {M4 M6}

# power grid
set rail_width 0.018
set strap_pitch 5.40

# placement
set place_density 0.62
