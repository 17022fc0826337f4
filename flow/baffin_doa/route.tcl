# Routing layers and global routing capacity

# Metal1 and Metal2 are cut hardest, because crowding them slows the detailed router most.
proc routing_layers {} {
  set_routing_layers -signal $::route_layers -clock $::clock_layers
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
