# baffin_doa antenna cells at the tiles, global route and repair at both corners

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 4_cts "" 1
source $flow_dir/query.tcl
source $flow_dir/route.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set tiles [tiles_by_index]

# Antenna cells at the tiles
# The tile's abstract states no gate area on its inputs, so the router cannot see what the nets into it collect.
# A diode goes beside each tile input and beside each gate that a tile drives, on the nets long enough to need one.
set diode [$db findMaster $diode_cell]

# Half the perimeter of a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
set diodes 0
proc add_diode {net box} {
  if {[net_span $net] <= $::antenna_span} {
    return
  }
  set inst [odb::dbInst_create $::block $::diode antenna_tile_$::diodes]
  # The shared tie nets are kept from repair, and take their diodes all the same.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr ::diodes
}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      add_diode $net [$iterm getBBox]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] eq "INPUT" && ![[$inst getMaster] isBlock]} {
        add_diode $net [$inst getBBox]
      }
    }
  }
}
puts "antenna: $diodes diodes beside the tiles"
global_connect
detailed_placement
check_placement -verbose

# First route
set reports $results/reports
file mkdir $reports
routing_layers
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routes
global_route -start_incremental
# test_mode's own nets keep their slew limits, as behind the tree
unset_case_analysis [get_ports test_mode]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Fresh route
# The incremental route only patches the nets that the repair touched, so the stage routes once more from scratch,
# as the detailed route stage will, and stops on any overflow.
global_route_clean -congestion_report_file $reports/5_congestion_final.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
save_stage 5_global_route
