# baffin_doa detailed route and antenna repair

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_global_route "" 1
source $flow_dir/route.tcl
set_propagated_clock [all_clocks]

set reports $results/reports
file mkdir $reports
lassign [split $route_layers -] bottom top
routing_layers

# The clock cells were kept out of the repairs. Their nets are freed here, so that the router may cure antennas
# on them too.
unset_dont_touch [get_cells clock_*]

# The channels between the factor memories stay a few tracks over the global router's reduced capacity, though
# every edge has free tracks, so the route is let through and the detailed router settles those edges.
global_route -allow_congestion -congestion_report_file $reports/5_route_congestion.rpt
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1

# Antennas
check_antennas -report_file $reports/5_route_antenna_before.txt
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
detailed_route -output_drc $reports/5_route_drc_final.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
check_antennas -report_file $reports/5_route_antenna.txt

save_stage 5_route
