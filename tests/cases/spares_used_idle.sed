# the input of a spare that the ECO took put back on its cluster's tie
s/^\(    - reg_wdata\[8\] ( PIN reg_wdata\[8\] )\) ( spare_port_0_buf4_7 A )/\1/
s/^\(    - spare_port_0_low ( spare_port_0_tie_lo L )\)/\1 ( spare_port_0_buf4_7 A )/
