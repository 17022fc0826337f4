# baffin_doa timing at the slow corner after placement, in functional mode as sign-off reads it

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place $::env(SIGNOFF_SDC)
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

set summary [open $reports/3_place_timing.txt w]
puts $summary "worst setup slack [format %.3f [worst_slack -max]] ns"
puts $summary "worst hold slack [format %.3f [worst_slack -min]] ns"
puts $summary "total negative setup slack [format %.3f [total_negative_slack -max]] ns"
close $summary
# Supply connections
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.txt} message]} {
    puts "grid: $net: $message"
    incr grid_faults
  }
}
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open_pins
    }
  }
}
set summary [open $reports/3_place_timing.txt a]
puts $summary "supply nets with faults $grid_faults, supply pins on no net $open_pins"
close $summary

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
