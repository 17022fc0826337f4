# Rotation tile: clock tree and repair behind it

source flow/common/stage.tcl

load_stage 7_detail_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The kit's fanout limit of 8 holds on the clock nets too, so the sink
# clusters are cut to that size. Clock nets keep the default rule, which
# leaves the three signal layers their full room.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
set_propagated_clock [all_clocks]
source flow/common/clock_ahead.tcl
downsize_clock_ahead clk $::env(CLOCK_SLEW_AIM) $::env(CLOCK_AHEAD_SPREAD) $::env(CLOCK_AHEAD_LATER)

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

save_stage 8_cts
