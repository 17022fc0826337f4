# Power of one testbench run on the final netlists, at the typical corner

# Design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design baffin_doa

# Constraints
# The constraints are read before the parasitics, because a load that the SDC sets after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set tiles [get_cells -quiet -filter "ref_name == rot_tile" *]
if {[llength $tiles] != 4} {
  puts "ERROR: [llength $tiles] rot_tile instances in the top's netlist, 4 expected"
  exit 1
}
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

source [file join [file dirname [info script]] .. annotation.tcl]
check_parasitic_annotation

# Activity
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Every signal pin of a cell counts, clock pins included.
set pins 0
set annotated 0
set missing [open $::env(POWER_OUT)/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user saif vcd}} {
      incr annotated
    } else {
      puts $missing [get_full_name $pin]
    }
  }
}
close $missing

# Power
set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
report_power -digits 6 > $::env(POWER_OUT)/power.rpt
report_power -instances $memories -digits 6 > $::env(POWER_OUT)/memories.rpt
# Every cell on its own, for the split of the power by kind (power_split.py)
report_power -instances [sta::network_leaf_instances] -digits 9 > $::env(POWER_OUT)/instances.rpt
set figures [open $::env(POWER_OUT)/figures.txt w]
puts $figures "pins $pins"
puts $figures "annotated $annotated"
puts $figures "memories [llength $memories]"
puts $figures "netlists $::env(POWER_NETLISTS)"
puts $figures "parasitics $::env(POWER_TOP_SPEF) $::env(POWER_TILE_SPEF)"
close $figures
