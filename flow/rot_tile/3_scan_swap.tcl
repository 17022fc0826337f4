# Rotation tile: flops to scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/ties.tcl

load_stage 2_floorplan

swap_scan_flops $::env(SCAN_FLOPS) scan_en

share_ties 8 6.0 tie

save_stage 3_scan_swap
