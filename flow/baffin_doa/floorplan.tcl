# baffin_doa floorplan: die, macros, keep-outs, capture regions, pins, scan flops and power grid

source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
source $::env(PLAN_TCL)

# Die and rows
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site_name
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macro roles
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $flow_dir/query.tcl
set tiles [tiles_by_index]
set factors [factor_memories $tiles]

set snapshot_starts {}
foreach bterm [$block getBTerms] {
  if {[string match snapshot_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend snapshot_starts [$iterm getInst]
    }
  }
}
set snapshot_buffer [nearest_of $snapshot_starts $buffer_master 8]
set buffers [instances_of $buffer_master]
if {$snapshot_buffer eq "NULL" || [llength $buffers] != 2} {
  error "floorplan: the snapshot buffer is not found"
}
set readout_buffer [lindex [lsearch -all -inline -not $buffers $snapshot_buffer] 0]

# Macros
proc place_at {inst location} {
  place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $location"
}
foreach tile $tiles location $plan_tiles {
  place_at $tile $location
}
foreach memory $factors location $plan_factors {
  place_at $memory $location
}
place_at $snapshot_buffer $plan_snapshot_buffer
place_at $readout_buffer $plan_readout_buffer

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat $tiles $factors $snapshot_buffer $readout_buffer] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Channels between the factor memories
# Every wire between the feed band and the logic band crosses the memory row in these gaps, since the memories
# block Metal1 to Metal4. The placer filled them with the collector's registers and their buffers, and the global
# route overflowed there, so no cell is placed in them.
set columns [lsort -real -index 0 [lmap memory $factors { list [[$memory getBBox] xMin] $memory }]]
for {set index 1} {$index < [llength $columns]} {incr index} {
  set west [[lindex $columns $index-1 1] getBBox]
  set east [[lindex $columns $index 1] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# Capture registers
# Each memory's read data is taken by registers just below its pins; a region holds them within reach.
foreach memory [concat $factors $snapshot_buffer $readout_buffer] {
  set box [$memory getBBox]
  set name [string map {\\ "" . _ \[ _ \] _} [$memory getName]]
  set region [odb::dbRegion_create $block capture_$name]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - round($capture_reach * $dbu)}] \
    [$box xMax] [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set group [odb::dbGroup_create $region capture_$name]
  set count 0
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && [[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "capture region of [$memory getName]: $count registers"
}

# Pins
foreach pin $plan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Scan flops and power grid
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

report_design_area
save_stage 2_floorplan
