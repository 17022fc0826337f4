# Routing layers and global routing capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is cut hardest, because crowding it slows the detailed router most.
# Metal3 keeps most of its room, since there is no Metal5 to take the load.
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
