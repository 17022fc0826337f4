# Worst setup and hold slack at every port of the final top, under one SDC

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set figures [open $::env(PORT_OUT) w]
puts $figures "port\tcheck\tslack_ns"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "-"}]
    puts $figures [join [list [get_full_name $port] $check $slack] \t]
  }
}
close $figures
