# Rotation tile: LEF and timing view of a stage for the top

set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set views $::env(STAGE_DIR)/views

# Each corner is written in a session of its own, with only its own library
# loaded, since a session with both gives the fast view slow clock-to-output
# times.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set library [dict get {slow SLOW_LIB typical TYP_LIB fast FAST_LIB} $corner]
read_liberty $::env($library)
read_db $::env(STAGE_DIR)/$stage.odb

# Behind the tree the port budgets count from its registers' mean arrival.
set number [scan $stage %d]
if {$number >= 8} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(RC_FILE)
if {$number >= 8} {
    set_propagated_clock [all_clocks]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $views
if {$number >= 10} {
    source flow/common/parasitics.tcl
    use_lef_cut_resistances $::env(TECH_LEF)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    read_extracted_wires $views/rot_tile_$corner.spef $corner
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name rot_tile_$corner $views/rot_tile_$corner.lib
if {$corner eq "slow"} {
    # Each layer in use is covered whole; the view build then opens the lanes to
    # the pins (abstract_lanes.py).
    write_abstract_lef -bloat_occupied_layers $views/rot_tile_written.lef
}
