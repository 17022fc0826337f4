# Routing layers and global routing capacity

# Metal1 and Metal2 are cut hardest, because crowding them slows the detailed router most.
proc routing_layers {} {
  set_routing_layers -signal $::route_layers -clock $::clock_layers
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Global route that stops on any gcell edge over the reduced capacity, even one with free tracks left
proc global_route_clean {args} {
  with_output_to_variable text [list global_route {*}$args]
  puts $text
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $text -> edges]} {
    error "global route: $edges gcell edges over the reduced capacity"
  }
}
