# baffin_doa placement repair and legalization

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan
set_thread_count $place_threads

# Reset synchronizer
# rst_n reaches the synchronizer and its scan bypass within a one-period bound from the port, which counts from the
# registers' mean clock arrival. Placement left the synchronizer 650 um from the port and the bypass 950 um, and flat
# timing then missed the bound by 0.013 ns. Both move next to the port. Their release into the rest of the design
# keeps over 2 ns of recovery slack.
set block [ord::get_db_block]
source $flow_dir/query.tcl
set reset [reset_cells]
set port_box [[lindex [[$block findBTerm $reset_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$core xMin] + round(20.0 * [$block getDefUnits])}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach inst [concat [dict get $reset flops] [dict get $reset others]] {
  puts "reset: [$inst getName] moved next to $reset_port"
  $inst setLocation $x $y
}

# Memory capture registers
# Placement left the buffer memories' read registers up to 250 um from the output pins they capture, and one such
# net broke the memory pin's 64 fF limit at sign-off. Each register that alone loads a memory output, directly or
# through a chain of buffers that placement put in, is moved under its pin with the chain, for the legalizer to settle.
proc capture_chain {net memory} {
  set chain {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getInst }] $memory]
    set loads [lmap inst $loads { expr {[lsearch -exact $chain $inst] < 0 ? $inst : [continue]} }]
    if {[llength [$net getITerms]] != 2 || [llength $loads] != 1} {
      return {}
    }
    set inst [lindex $loads 0]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      return $chain
    }
    if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[lindex [lsearch -all -inline -index 0 [lmap iterm [$inst getITerms] {
      list [$iterm isOutputSignal] $iterm }] 1] 0 1] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

foreach memory [$block getInsts] {
  if {![string match RM_* [[$memory getMaster] getName]]} {
    continue
  }
  set moved 0
  set bottom [[$memory getBBox] yMin]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set chain [capture_chain $net $memory]
    if {![llength $chain]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set row 4
    foreach inst $chain {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$bottom - $row * [[$inst getMaster] getHeight]}]
      incr row
    }
    incr moved
  }
  puts "place: [$memory getName], $moved capture registers under their pins"
}

# Repair
# Global placement's repair can leave a buffer tree on the scan enable's port net, and buffer_ports then gives the
# port no buffer of its own for the tree below. The tree comes out level by level first.
set removed 0
while 1 {
  set split_buffers {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend split_buffers [$inst getName]
    }
  }
  if {![llength $split_buffers]} {
    break
  }
  remove_buffers {*}$split_buffers
  incr removed [llength $split_buffers]
}
puts "place: $removed buffers on scan_en taken out"
# Every switching port gets a buffer of its own. The clock port is left to the trunk.
buffer_ports
source flow/common/fanout_tree.tcl
fanout_tree [port_buffer_net scan_en] {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 8 fanout_scan_enable
# Repair may hang a late load straight on a port net. These nets are kept as they are, so that the buffer stays.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port} {
    set_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
# The reset reaches the tiles through its bypass only in scan test, at the slow shift clock. Once test_mode has its
# buffer tree, timing repair therefore holds it in functional mode, and leaves scan_en free for the shift paths.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1

# Reset synchronizer's removal
# In scan shift rst_n is an ordinary input at the synchronizer, and its removal check at the fast corner rests on
# the few tens of picoseconds from the port to the reset pins: 11 ps in the first layouts of release 1.2. A delay cell
# straight from the port net, beside the synchronizer and the port, drives its two reset pins, so that no repair
# buffer sets that delay. It adds about 0.05 ns there and about 0.1 ns to the functional recovery bound, which has
# some 0.35 ns.
set port_net [[$block findBTerm $reset_port] getNet]
set sync_pins [lmap inst [dict get $reset flops] { $inst findITerm RESET_B }]
set delayed [odb::dbNet_create $block reset_synchronizer_delayed]
foreach iterm $sync_pins {
  $iterm disconnect
  $iterm connect $delayed
}
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $reset_delay_cell] reset_synchronizer_delay]
set kept [$port_net isDoNotTouch]
$port_net setDoNotTouch 0
[$delay findITerm A] connect $port_net
$port_net setDoNotTouch $kept
[$delay findITerm X] connect $delayed
lassign [[lindex $sync_pins 0] getAvgXY] - x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
set_dont_touch [get_cells reset_synchronizer_delay]
set_dont_touch [get_nets reset_synchronizer_delayed]
puts "reset: $reset_delay_cell from $reset_port to [llength $sync_pins] synchronizer reset pins"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
