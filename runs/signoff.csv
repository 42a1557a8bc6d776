name,figure,value
rmc_bank,bench_cycles,4834
rmc_bank,bench_fill_latency_cycles,3
rmc_bank,bench_fills_per_cycle,1
rmc_bank,bench_hit_latency_cycles,9
rmc_bank,bench_hits_per_cycle,2
rmc_bank,bench_hits_per_cycle_peers_disabled,2
rmc_bank,bench_reg_ack_after_core_reset_edges,4
rmc_bank,bench_reg_ack_rise_across_reset_cycles,10
rmc_bank,cell_area_um2,3078.99
rmc_bank,core_area_um2,15430.6
rmc_bank,die_area_um2,15971.9
rmc_bank,excepted_endpoints,0
rmc_bank,exceptions,2
rmc_bank,hold_slack_ns,0.00774
rmc_bank,period_ns,1
rmc_bank,power_mw,52.392
rmc_bank,setup_slack_ns,0.055864
rmc_bank,synth_cells,16680
rmc_bank,timed_endpoints,20666
rmc_bank,wire_length_um,210669
rmc_top,bench_cycles,4834
rmc_top,bench_fill_latency_cycles,3
rmc_top,bench_fills_per_cycle,1
rmc_top,bench_hit_latency_cycles,9
rmc_top,bench_hits_per_cycle,2
rmc_top,bench_hits_per_cycle_peers_disabled,2
rmc_top,bench_reg_ack_after_core_reset_edges,4
rmc_top,bench_reg_ack_rise_across_reset_cycles,10
rmc_top,cell_area_um2,7985.98
rmc_top,core_area_um2,195571
rmc_top,die_area_um2,199652
rmc_top,excepted_endpoints,3727
rmc_top,exceptions,14
rmc_top,hold_slack_ns,0.010885
rmc_top,max_delays_ns,16
rmc_top,period_ns,1
rmc_top,power_mw,437.733
rmc_top,setup_slack_ns,0.012248
rmc_top,synth_cells,23010
rmc_top,timed_endpoints,48467
rmc_top,wire_length_um,1.45046e+06
