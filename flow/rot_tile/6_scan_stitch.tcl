# Rotation tile: scan chains by location

source flow/common/stage.tcl
source flow/common/scan.tcl

load_stage 5_global_place

stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(STAGE_DIR)/reports/scan_chains.txt

save_stage 6_scan_stitch
