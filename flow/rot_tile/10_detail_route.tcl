# Rotation tile: detailed route

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 9_global_route
source flow/rot_tile/routing_layers.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The global routes are made again from the saved placement, so that this
# stage does not depend on guides kept in the database.
global_route -congestion_report_file $reports/10_congestion.rpt

detailed_route -output_drc $reports/10_detail_route.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

save_stage 10_detail_route
