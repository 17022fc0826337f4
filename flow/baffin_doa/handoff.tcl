# baffin_doa views for integration: abstract, timing model, netlist, parasitics

source [file join [file dirname [info script]] load.tcl]
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views

# One corner a session, since a session with both gives the fast view the
# slow clock-to-output times.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/6_final.odb

# The views' SDC leaves the drivers out, so that no arc counts the port's
# driving cell.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $flow_dir/../common/parasitics.tcl
use_lef_cut_resistances $::env(TECH_LEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)

read_extracted_wires $views/baffin_doa_$corner.spef $corner
write_timing_model -library_name baffin_doa_$corner $views/baffin_doa_$corner.lib
if {$corner eq "slow"} {
  # Each layer in use is covered whole; the view build then opens the lanes to
  # the pins (abstract_lanes.py), as for the tile.
  write_abstract_lef -bloat_occupied_layers $views/baffin_doa_written.lef
  write_verilog $views/baffin_doa.v
}
