# Tile timing at one mode and corner, with the parasitics named by the caller

# Design
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FILL_NETLIST)
link_design rot_tile

# Parasitics and constraints
# The port budgets count from the registers' mean clock arrival, which needs the wires, and the loads that the SDC
# sets are timed wrongly until the parasitics are read again.
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FILL_SPEF)

source [file join [file dirname [info script]] .. annotation.tcl]
check_parasitic_annotation

# Slack
set out $::env(FILL_OUT)
set figures [open $out/figures.txt w]
puts $figures "setup_wns [format %.4f [worst_slack -max]]"
puts $figures "setup_tns [format %.4f [total_negative_slack -max]]"
puts $figures "hold_wns [format %.4f [worst_slack -min]]"
puts $figures "hold_tns [format %.4f [total_negative_slack -min]]"
close $figures
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/hold.rpt
