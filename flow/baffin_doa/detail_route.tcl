# baffin_doa detailed route and antenna repair

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_global_route "" 1
source $flow_dir/route.tcl
set_propagated_clock [all_clocks]

set reports $results/reports
file mkdir $reports
lassign [split $route_layers -] bottom top
routing_layers

# The clock cells were kept out of the repairs. Their nets are freed here, so that the router may cure antennas
# on them too.
unset_dont_touch [get_cells clock_*]

global_route_clean -congestion_report_file $reports/5_route_congestion.rpt
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1

# Antennas
check_antennas -report_file $reports/5_route_antenna_before.txt
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
detailed_route -output_drc $reports/5_route_drc_final.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
check_antennas -report_file $reports/5_route_antenna.txt

# Repair on extracted wires
# The global route's estimate had left the collector's long paths up to 1.1 ns short once extracted. The clock cells
# are held again, so that the repair leaves the balanced tree alone.
set_dont_touch [get_cells clock_*]
set_case_analysis 0 [get_ports test_mode]
# The repair itself, with the extraction and the routing of its changes, is the layout tool's hook. It extracts with
# the technology LEF's via resistances, as sign-off does.
source $flow_dir/../common/parasitics.tcl
use_lef_cut_resistances $::env(TECH_LEF)
source $::env(ROUTED_REPAIR_HOOK)
routed_repair $setup_margin $hold_margin $::env(RCX_RULES) $bottom $top $slew_margin $cap_margin

# Antennas at the SRAMs
# The SRAMs' abstracts state no gate area, so the router's check cannot see what a long net into one collects, and
# sign-off found the readout buffer's A_ADDR[3] at a ratio of 200.56 against 200 on a 554 um route. A diode goes
# beside each SRAM input whose routed net is longer than sram_antenna_length, and the repair runs once more.
unset_dont_touch [get_cells clock_*]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] <= $sram_antenna_length * $dbu} {
      continue
    }
    set cell [odb::dbInst_create $block $diode antenna_sram_$diodes]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$cell findITerm A] connect $net
    $net setDoNotTouch $kept
    set box [$iterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * [$diode getHeight]}]
    $cell setPlacementStatus PLACED
    incr diodes
  }
}
puts "antenna: $diodes diodes beside the SRAMs"
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
detailed_route -output_drc $reports/5_route_drc_last.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
check_antennas -report_file $reports/5_route_antenna.txt

save_stage 5_route
