# baffin_doa placement repair and legalization

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan
set_thread_count $place_threads

# Reset bypass
# The scan bypass of the reset synchronizer is timed from rst_n within the same 8.5 ns bound as the synchronizer
# itself, though it selects the pin only in scan test. Placement pulled it towards the middle of the reset tree,
# 950 um from the port, so it is moved beside the synchronizer.
set block [ord::get_db_block]
source $flow_dir/query.tcl
set reset [reset_cells]
set flops [dict get $reset flops]
set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { [$flop getBBox] xMin }]] / [llength $flops]}]
set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { [$flop getBBox] yMin }]] / [llength $flops]}]
foreach inst [dict get $reset others] {
  puts "reset: [$inst getName] moved beside the synchronizer"
  $inst setLocation $x $y
}

# Repair
# Every switching port gets a buffer of its own. The clock port is left to the trunk.
buffer_ports
# Repair may hang a late load straight on a port net. These nets are kept as they are, so that the buffer stays.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port} {
    set_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
repair_design
# The reset reaches the tiles through its bypass only in scan test, at the slow shift clock. Once test_mode has its
# buffer tree, timing repair therefore holds it in functional mode, and leaves scan_en free for the shift paths.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
