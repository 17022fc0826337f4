# baffin_doa timing of the final layout on extracted wires, at both corners, as sign-off reads the constraints

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 6_final $::env(SIGNOFF_SDC) 1
source $flow_dir/query.tcl
source $flow_dir/clock.tcl
set_propagated_clock [all_clocks]
source $flow_dir/../common/parasitics.tcl
set reports $results/reports
use_lef_cut_resistances $::env(TECH_LEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extracted_wires $reports/6_final_slow.spef slow -corner slow
read_extracted_wires $reports/6_final_fast.spef fast -corner fast

set block [ord::get_db_block]
set summary [open $reports/6_final_timing.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s: worst setup slack %.3f ns, total %.3f ns; worst hold slack %.3f ns, total %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/6_final_hold_$corner.txt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

set branches [dict create]
set channel [open $reports/4_cts_branches.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set branches {*}$line
}
close $channel
report_clock_structure $reports/6_final_clock.txt $branches [tiles_by_index]
report_design_area
