# Rotation tile: timing and area of a stage

source flow/common/stage.tcl

set stage $::env(REPORT_STAGE)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Stages from the clock tree on are timed with propagated clocks and port
# budgets against the tree, the routed ones on extracted wires.
set number [scan $stage %d]
if {$number >= 8} {
    set ::clock_tree_built 1
}
load_stage $stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$number >= 10} {
    source flow/common/parasitics.tcl
    use_lef_cut_resistances $::env(TECH_LEF)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    read_extracted_wires $reports/$stage.slow.spef slow -corner slow
    read_extracted_wires $reports/$stage.fast.spef fast -corner fast
} elseif {$number >= 9} {
    source flow/rot_tile/routing_layers.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# setup at the slow corner, hold at both
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/$stage.setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 3 > $reports/$stage.setup_ends.txt
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -digits 3 > $reports/$stage.setup_internal.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.txt
report_checks -corner fast -path_delay min -group_path_count 200 -format end -digits 3 > $reports/$stage.hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
if {$number >= 8} {
    report_clock_skew -corner slow -digits 3 > $reports/$stage.clock.txt
    report_clock_skew -corner fast -hold -digits 3 >> $reports/$stage.clock.txt
}

set summary [open $reports/$stage.summary.txt w]
puts $summary "setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "setup_wns_fast_ns [format %.3f [sta::worst_slack -max -corner fast]]"
puts $summary "hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
puts $summary "hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "hold_tns_fast_ns [format %.3f [sta::total_negative_slack -min -corner fast]]"
close $summary
report_design_area >> $reports/$stage.summary.txt
report_cell_usage >> $reports/$stage.summary.txt
