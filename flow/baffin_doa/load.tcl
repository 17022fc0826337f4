# Libraries and stage hand-over for the baffin_doa layout scripts

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(STAGE_DIR)
file mkdir $results
set_thread_count $stage_threads

proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Both corners, for the stages from the clock tree on
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {sdc ""} {corners 0}} {
  if {$corners} {
    read_corners
  } else {
    read_libraries
  }
  read_db $::results/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
  source $::env(RC_FILE)
  # With the extraction rules loaded, the estimates at placement and global route foretell the extracted wires.
  # The clock tree is balanced on them, so it stays balanced once routed.
  set_extraction_rules_file $::env(RCX_RULES)
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
