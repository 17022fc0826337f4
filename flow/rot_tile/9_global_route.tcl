# Rotation tile: global route and repair at both corners

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 8_cts
source flow/rot_tile/routing_layers.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

# Clock gates enabled from a port
# With both corners loaded, the fast corner's input delays count from a mean clock arrival that reads 0.1 ns late, and
# sign-off found the hold of u_east_data's gate enable, which eastward_in_data_valid drives through its port buffer
# alone, at -0.02 ns where the flow read +0.10 ns. Every gate whose enable starts only at ports gets a delay cell.
set padded 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set enable [get_pins [get_full_name $gate]/GATE]
  set starts [get_fanin -to $enable -startpoints_only -flat]
  if {![llength $starts] || [llength [lsearch -all -inline -not [lmap start $starts {
      llength [get_ports -quiet [get_full_name $start]] }] 1]]} {
    continue
  }
  insert_buffer -load_pins $enable -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name gate_hold_$padded \
    -net_name gate_hold_net_$padded
  incr padded
}
puts "clock gates enabled from ports: $padded delay cells"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 9_global_route
