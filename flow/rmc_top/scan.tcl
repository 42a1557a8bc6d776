source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/rmc_top/setup.tcl

open_stage macro
top_layers

# The reset synchronizers are DFFASRHQN, which has no scan twin, so the swap
# leaves them as they are.
swap_scan_flops scan_en

report_floorplan
save_stage scan
