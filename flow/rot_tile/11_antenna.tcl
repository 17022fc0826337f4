# Rotation tile: antenna check and repair

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 10_detail_route
source flow/rot_tile/routing_layers.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Diodes go in where the routed nets break the rule, and the router then
# mends the nets that they touch. Without a violation both steps leave the
# layout as it is.
check_antennas -report_file $reports/11_antenna_before.txt
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
detailed_route -output_drc $reports/11_antenna.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas -report_file $reports/11_antenna.txt

save_stage 11_antenna
