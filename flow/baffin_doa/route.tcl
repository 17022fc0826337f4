# Routing layers and global routing capacity

# Metal1 and Metal2 are cut hardest, because crowding them slows the detailed router most.
proc routing_layers {} {
  set_routing_layers -signal $::route_layers -clock $::clock_layers
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Global route that stops on any gcell edge without a free track, and on more than a few edges over the reduced
# capacity even where free tracks are left: the reduction keeps Metal1 and Metal2 light for the detailed router, and
# a few edges a track over it cost the router nothing measurable.
proc global_route_clean {args} {
  with_output_to_variable text [list global_route {*}$args]
  puts $text
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed[^;]*; ([^.\n]*)} $text -> edges free]} {
    if {$free ne "all have free tracks" || $edges > $::reduced_capacity_edges} {
      error "global route: $edges gcell edges over the reduced capacity ($free; at most $::reduced_capacity_edges with free tracks allowed)"
    }
    puts "global_route_clean: $edges gcell edges over the reduced capacity, all with free tracks (at most $::reduced_capacity_edges allowed)"
  }
}
