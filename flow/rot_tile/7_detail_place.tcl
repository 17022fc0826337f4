# Rotation tile: repair and legal placement

source flow/common/stage.tcl

load_stage 6_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# port buffers, then slew, load and fanout, which gives scan_en its tree
buffer_ports
repair_design

detailed_placement
check_placement -verbose
global_connect

save_stage 7_detail_place
