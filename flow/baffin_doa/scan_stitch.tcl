# Scan chains 16 to 19 of the top, stitched by location after global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set twins [lmap pair $scan_flops { lindex [split $pair :] 1 }]

# Order
# A hop between registers of different clock gates crosses two branches of the tree. At the fast corner such hops
# took nearly all the hold cells of the shift paths (1,062 of 2,934 hops, against 2 of 1,861 inside one gate's
# group), so the order stays inside a gate's group unless that costs over scan_group_penalty of wire.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set listing [open $results/scan_flops.txt w]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [clock_group $inst]]
    dict set by_name [$inst getName] $inst
  }
}
close $listing

# The chains start at the east edge, where their ports are.
set start_box [[lindex [[$block findBTerm "scan_in\[[lindex $scan_chains 0]\]"] getBPins] 0] getBBox]
puts [exec python3 $flow_dir/../common/scan_order.py $results/scan_flops.txt $results/scan_order.txt \
  --start [expr {double([$start_box xMin]) / $dbu}] [expr {double([$start_box yMin]) / $dbu}] \
  --penalty $scan_group_penalty]
set flops {}
set channel [open $results/scan_order.txt]
foreach name [split [string trim [read $channel]] \n] {
  lappend flops [list 0 0 [dict get $by_name $name]]
}
close $channel
set count [llength $flops]
if {$count < [llength $scan_chains]} {
  error "scan: only $count scan flops for [llength $scan_chains] chains"
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    odb::dbNet_create $::block [$inst getName]_scan_q
    $q connect [$::block findNet [$inst getName]_scan_q]
  }
  return [$q getNet]
}

set chains [llength $scan_chains]
file mkdir $results/reports
set listing [open $results/reports/scan_chains.txt w]
foreach chain $scan_chains {
  set index [lsearch $scan_chains $chain]
  set first [expr {$index * $count / $chains}]
  set last [expr {($index + 1) * $count / $chains - 1}]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }

  # Links
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $inst]
    puts $listing "$chain [$inst getName]"
  }

  # Chain output, off its tie cell and through a buffer of its own
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  set port_net [odb::dbNet_create $block scan_out_chain_$chain]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $flops $last 2] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}
close $listing

# Walk each chain from its input port to its output port
foreach chain $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        incr length
      } elseif {$pin eq "A" && [$master getName] eq "sg13g2_buf_2" && [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq "NULL" || $length > $count} {
      error "scan: chain $chain breaks after $length flops"
    }
    set net $next
  }
  puts "scan: chain $chain runs through $length flops to its port"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match *tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}

# Spare cell groups, after the chains, which they do not join
# They stay in the logic band. The collector's entries for the tiles' readout words also reach into the feed band
# under the memories, and two groups placed there sat at the mouth of the channel that the clock trunk and the tiles'
# nets share, which then ended 11 gcell edges over the reduced capacity.
source $::env(PLAN_TCL)
source flow/common/spares.tcl
lassign $plan_core core_x0 - core_x1
place_spare_groups $::env(SPARE_SPEC) baffin_doa [list $core_x0 {*}[lindex $plan_logic_band 0] $core_x1 [lindex $plan_logic_band 1]]

global_connect
save_stage 3_scan
