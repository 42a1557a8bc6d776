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

# placement
set place_density 0.62
