# the clock reaches the pin 150 ps late
set_clock_latency -source 150 [get_clocks clk]
