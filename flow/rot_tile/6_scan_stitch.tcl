# Rotation tile: scan chains by location, and the spare cells

source flow/common/stage.tcl
source flow/common/scan.tcl

load_stage 5_global_place

stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(STAGE_DIR)/reports/scan_chains.txt

# spare cell groups, after the chains, which they do not join
source flow/common/spares.tcl
place_spare_groups $::env(SPARE_SPEC) rot_tile

save_stage 6_scan_stitch
