# Rotation tile: repair and legal placement

source flow/common/stage.tcl

load_stage 6_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# port buffers, the scan enable's tree, then slew, load and fanout
buffer_ports
source flow/common/fanout_tree.tcl
fanout_tree [port_buffer_net scan_en] {sg13g2_buf_2 sg13g2_buf_4} 8 fanout_scan_enable
repair_design

detailed_placement
check_placement -verbose
global_connect

save_stage 7_detail_place
