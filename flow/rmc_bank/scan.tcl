source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage floorplan
swap_scan_flops scan_en
report_floorplan
save_stage scan
