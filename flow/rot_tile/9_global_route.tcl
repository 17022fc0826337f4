# Rotation tile: global route and repair at both corners

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 8_cts
source flow/rot_tile/routing_layers.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 9_global_route
