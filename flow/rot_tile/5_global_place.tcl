# Rotation tile: first global placement

source flow/common/stage.tcl

load_stage 4_power_grid

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 5_global_place
