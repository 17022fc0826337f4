# baffin_doa clock tree: a placed trunk to a tap at each tile, and delayed branches for the top's own sinks

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place "" 1
source $flow_dir/query.tcl
source $flow_dir/clock.tcl
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set tiles [tiles_by_index]
set factors [factor_memories $tiles]
set memories [instances_of $buffer_master]
# Each tile's gate is the one that drives its clk pin.
set tile_gates [lmap tile $tiles {
  set gate [lindex [lmap iterm [[[$tile findITerm clk] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$gate eq "" || [[$gate getMaster] getName] ne $clock_gate_cell} {
    error "no clock gate drives [$tile getName]/clk"
  }
  set gate
}]
# The spare groups' gates are tied off until an ECO connects them, and stay out of the tree.
set clock_gates [lmap inst [instances_of $clock_gate_cell] {
  expr {[string match spare_* [$inst getName]] || $inst in $tile_gates ? [continue] : $inst}
}]
set clock_cells {}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# One buffer behind a net, placed with its centre at the location; returns its output net
proc add_buffer {input master name location} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu - [$cell getWidth] / 2)}] [expr {round($y * $::dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $output
}

# Buffers spaced evenly from one point to another, the last one at the end
proc buffer_chain {net from to count master prefix} {
  lassign $from x0 y0
  lassign $to x1 y1
  for {set step 1} {$step <= $count} {incr step} {
    set location [list [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]]
    set net [add_buffer $net $master ${prefix}_$step $location]
  }
  return $net
}

proc stages {length} {
  expr {max(1, int(ceil($length / $::trunk_spacing)))}
}

set feed_top [expr {[[[lindex $factors 0] getBBox] yMin] / double($dbu)}]

# Clock gates beside their registers
# Placement leaves a gate near the logic of its enable, which can be far from the registers it clocks, and the
# tree behind it then spans both. One collector entry gate sat 0.4 ns later than any other group for that. Each
# gate is moved to the middle of its own clock pins before the tree is built. Where those lie on both sides of the
# memory row, the side with more of them counts. Placed between the two, another entry gate got a tree of six
# levels through a channel, 0.45 ns after the target.
foreach inst $clock_gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points [lmap iterm [$gated getITerms] { expr {[$iterm getIoType] eq "INPUT" ? [centre [$iterm getBBox]] : [continue]} }]
  if {![llength $points]} {
    continue
  }
  set below [lmap point $points { expr {[lindex $point 1] < $feed_top ? $point : [continue]} }]
  set above [lmap point $points { expr {[lindex $point 1] >= $feed_top ? $point : [continue]} }]
  if {[llength $below] && [llength $above]} {
    set points [expr {[llength $below] > [llength $above] ? $below : $above}]
  }
  set master [$inst getMaster]
  set x [mean [lmap point $points { lindex $point 0 }]]
  set y [mean [lmap point $points { lindex $point 1 }]]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
}

proc place_centre {inst location} {
  set master [$inst getMaster]
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Just outside the tile's edge nearest its clk pin, offset along that edge
proc beside_clock_pin {tile along} {
  lassign [centre [[$tile findITerm clk] getBBox]] x y
  set box [$tile getBBox]
  set gaps [list [expr {$x - [$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu) - $x}] \
    [expr {$y - [$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu) - $y}]]
  set out $::tile_gate_gap
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { list [expr {[$box xMin] / double($::dbu) - $out}] [expr {$y + $along}] }
    1 { list [expr {[$box xMax] / double($::dbu) + $out}] [expr {$y + $along}] }
    2 { list [expr {$x + $along}] [expr {[$box yMin] / double($::dbu) - $out}] }
    3 { list [expr {$x + $along}] [expr {[$box yMax] / double($::dbu) + $out}] }
  }
}

# Tile gates beside the clk pins
# Each gate goes just outside its tile at the clk pin, and the register that drives its enable, with the inverter
# that synthesis puts behind a register set by the reset, goes beside it. The buffer that drives the pin follows
# with the trunk.
foreach tile $tiles gate $tile_gates {
  place_centre $gate [beside_clock_pin $tile 0.0]
  set along [expr {-$tile_gate_spacing}]
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq ""} {
      error "the enable of [$gate getName] has no driver"
    }
    place_centre $driver [beside_clock_pin $tile $along]
    set along [expr {$along - $tile_gate_spacing}]
    if {[[$driver getMaster] isSequential]} {
      break
    }
    if {![regexp {_(inv|buf)_\d+$} [[$driver getMaster] getName]]} {
      error "the enable of [$gate getName] comes through [$driver getName], not from a register"
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  puts "clock: [$gate getName] and its enable beside [$tile getName]/clk"
}
detailed_placement

# Sinks off the clock net
set port [$block findBTerm $clock_port]
set clock_net [$port getNet]
set sinks [$clock_net getITerms]
foreach sink $sinks {
  $sink disconnect
}
puts "clock: [llength $sinks] sinks taken off [$clock_net getName]"

# Trunk
# It runs along the feed band at the port's height to the die's centre, splits there to the middle of each tile
# pair and again to each tile's clk pin. Both halves get the same number of buffers, so the four taps see the
# same delay.
set die [$block getDieArea]
set port_location [centre [$port getBBox]]
set height [lindex $port_location 1]
set root_location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] $height]
set tap_locations {}
foreach tile $tiles {
  lappend tap_locations [list [lindex [centre [[$tile findITerm clk] getBBox]] 0] $height]
}
set half_locations {}
foreach {first second} $tap_locations {
  lappend half_locations [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] $height]
}
set root_stages [expr {$trunk_root_stages ne "" ? $trunk_root_stages : [stages [distance $port_location $root_location]]}]
set half_stages [expr {$trunk_half_stages ne "" ? $trunk_half_stages
  : [stages [tcl::mathfunc::max {*}[lmap half $half_locations { distance $root_location $half }]]]}]
set tap_gaps {}
foreach tap $tap_locations index {0 1 2 3} {
  lappend tap_gaps [distance [lindex $half_locations [expr {$index / 2}]] $tap]
}
set tap_stages [expr {$trunk_tap_stages ne "" ? $trunk_tap_stages : [stages [tcl::mathfunc::max {*}$tap_gaps]]}]

set root_net [buffer_chain $clock_net $port_location $root_location $root_stages $trunk_buffer clock_trunk_root]

# The reset synchronizer sits beside the clock port on the west edge. Its branch starts at a buffer of its own
# where release 2.1's first trunk buffer stood, a trunk spacing from the port. From the shorter trunk's first
# buffer, 650 um out, the branch ran back along the trunk and its routed arrival came 0.08 ns late (run 051).
set full_stages [stages [distance $port_location $root_location]]
set port_tap_location [list [expr {[lindex $port_location 0] + ([lindex $root_location 0] - [lindex $port_location 0]) /
  $full_stages}] $height]
set port_tap [buffer_chain $clock_net $port_location $port_tap_location 1 $trunk_buffer clock_trunk_reset]
set tap_nets {}
foreach half $half_locations side {west east} pair {{0 1} {2 3}} {
  set half_net [buffer_chain $root_net $root_location $half $half_stages $trunk_buffer clock_trunk_$side]
  foreach index $pair {
    lappend tap_nets [buffer_chain $half_net $half [lindex $tap_locations $index] $tap_stages $trunk_buffer \
      clock_trunk_tap_$index]
  }
}
puts "clock: trunk of $root_stages, $half_stages and $tap_stages buffers to each tap"

# Sinks by branch
# A tile's clk pin hangs straight on its tap. A sink below the factor memories is in the feed band and hangs on
# the branch of the nearest tap, every other one on a branch from the root. Each memory has a branch of its own,
# and so has each clock gate in the logic band that drives further gates. Behind the logic branch's leaf tree such
# a gate put its inner gates' registers about 1 ns later than the rest. The reset synchronizer has a branch of its
# own too, since it is clocked ahead of the rest, and so have the ungated registers of the logic band, whose tree
# spans the band: under the logic branch they were its latest group, which left no room for a delay that the
# branch's gates could share.
proc outer_gate {inst} {
  if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
      return 1
    }
  }
  return 0
}

set synchronizer [dict get [reset_cells] flops]

set branch_sinks [dict create]
foreach sink $sinks {
  set inst [$sink getInst]
  if {$inst in $tile_gates} {
    [$inst findITerm CLK] connect [lindex $tap_nets [lsearch $tile_gates $inst]]
    continue
  }
  if {$inst in $synchronizer} {
    dict lappend branch_sinks reset $sink
    continue
  }
  if {$inst in $factors} {
    dict lappend branch_sinks memory_[lsearch $factors $inst] $sink
    continue
  }
  if {$inst in $memories} {
    dict lappend branch_sinks buffer_[lsearch $memories $inst] $sink
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$y < $feed_top} {
    set gaps [lmap tap $tap_locations { expr {abs([lindex $tap 0] - $x)} }]
    dict lappend branch_sinks feed_[lsearch $gaps [tcl::mathfunc::min {*}$gaps]] $sink
  } elseif {[outer_gate $inst]} {
    dict lappend branch_sinks outer_[llength [dict keys $branch_sinks outer_*]] $sink
  } elseif {[[$inst getMaster] getName] ne $clock_gate_cell} {
    dict lappend branch_sinks ungated $sink
  } else {
    dict lappend branch_sinks logic $sink
  }
}

# A buffer beside each tile's clk pin drives it from the gate, as strong as the driver of the tile's own sign-off.
foreach tile $tiles gate $tile_gates index {0 1 2 3} {
  set pin [$tile findITerm clk]
  set gated [$pin getNet]
  $gated setSigType CLOCK
  $pin disconnect
  $pin connect [add_buffer $gated $tile_clock_buffer clock_tile_$index [beside_clock_pin $tile $tile_gate_spacing]]
  lappend clock_cells $gate
}

# Branches
# Each runs from its tap or the root towards the middle of its sinks, where its delay buffers are added later.
set branches [dict create]
set anchors [dict create]
foreach branch [lsort [dict keys $branch_sinks]] {
  set members [dict get $branch_sinks $branch]
  if {[regexp {^(feed|memory)_(\d)$} $branch -> kind index]} {
    set start [lindex $tap_nets $index]
    set from [lindex $tap_locations $index]
  } elseif {$branch eq "reset"} {
    set start $port_tap
    set from $port_tap_location
  } else {
    set start $root_net
    set from $root_location
  }
  set points [lmap sink $members { centre [$sink getBBox] }]
  set to [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
  set head [buffer_chain $start $from $to [stages [distance $from $to]] $trunk_buffer clock_branch_$branch]
  foreach sink $members {
    $sink connect $head
  }
  dict set branches $branch [$head getName]
  dict set anchors $branch $to
  puts "clock: branch $branch with [llength $members] sinks from [lindex $from 0],[lindex $from 1] to [format %.1f,%.1f {*}$to]"
}
global_connect

# Register groups
# A clock net that drives clock gates and registers both is split: the gates stay on it and the registers move
# behind a buffer of their own. The gates then see no leaf tree in front of them, and each register group can be
# delayed on its own without moving the gates and groups behind it.
proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}

proc is_gate {iterm} {
  expr {[[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell}
}

proc split_registers {net name} {
  set gate_pins {}
  set register_pins {}
  foreach iterm [loads_of $net] {
    if {[is_gate $iterm]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  if {![llength $register_pins]} {
    return ""
  }
  if {![llength $gate_pins]} {
    return $net
  }
  set points [lmap iterm $register_pins { centre [$iterm getBBox] }]
  set location [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
  foreach iterm $register_pins {
    $iterm disconnect
  }
  set output [add_buffer $net $::group_buffer $name $location]
  foreach iterm $register_pins {
    $iterm connect $output
  }
  return $output
}

set groups [dict create]
set group_count 0
dict for {branch net} $branches {
  if {[regexp {^(memory_|buffer_|reset)} $branch]} {
    continue
  }
  set head [split_registers [$block findNet $net] clock_group_$group_count]
  incr group_count
  if {$head ne ""} {
    dict set groups $branch [$head getName]
  }
}
foreach inst $clock_gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set head [split_registers $gated clock_group_$group_count]
  incr group_count
  if {$head ne ""} {
    dict set groups [$inst getName] [$head getName]
  }
}
puts "clock: [dict size $groups] register groups"

# Leaf trees
# The trunk, the branch heads and the memories' chains are ours, so the tree is built on every other net of the
# clock: the gate nets and the register groups.
set tree_nets {}
dict for {branch net} $branches {
  if {![regexp {^(memory|buffer)_} $branch]} {
    lappend tree_nets $net
  }
}
foreach inst $clock_gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
dict for {group net} $groups {
  lappend tree_nets $net
}
set tree_nets [lsort -unique $tree_nets]
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -apply_ndr none
set_propagated_clock [all_clocks]
source flow/common/clock_ahead.tcl
downsize_clock_ahead $clock_port $clock_slew_aim $clock_ahead_spread
estimate_parasitics -placement

# Delays
# Buffers go in front of a group of clock pins until the registers behind them reach their target at the slow
# corner. The tiles' pins are delayed until the tiles' registers, as their views give them, meet the same target.
# Each memory then leads the registers beside it by memory_lead. Groups later than the target keep their time.
# One cell of the delay chain between a net and the pins it drives; returns the cell
proc insert_delay {pins master name location} {
  set input [[lindex $pins 0] getNet]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $pins {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain that ends on a buffer, which drives the pins, until the registers behind them reach the target at the
# slow corner. Delay cells, where given, take the coarse steps and buffers trim the rest. A delay cell costs about
# a fifth of the power of the buffers that it replaces, so the chains ahead of every gate (memories, reset) use
# them. The register groups keep buffers alone: a delay cell slows less than a buffer from the slow to the fast
# corner, and on the groups they cost some 480 hold buffers in a trial (run 030). A delay cell never drives the
# pins, whose load would slow its edge past the clock's transition limit.
proc pad_pins {loads names target location prefix {delay_cells {}}} {
  set added 0
  set now [lindex [arrival_spread $names slow] 0]
  if {$target - $now <= $::delay_trim / 2} {
    return [list 0 $now]
  }
  set last [insert_delay $loads $::delay_buffer ${prefix}_$added $location]
  incr added
  set ahead [list [$last findITerm A]]
  estimate_parasitics -placement
  set now [lindex [arrival_spread $names slow] 0]

  foreach {master step} [concat $delay_cells [list $::delay_buffer $::delay_trim]] {
    while {$target - $now > ($master eq $::delay_buffer ? $step / 2 : $step) && $added < 60} {
      set count [expr {max(1, int(($target - $now) / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_delay $ahead $master ${prefix}_$added $location
        incr added
      }
      estimate_parasitics -placement
      set before $now
      set now [lindex [arrival_spread $names slow] 0]
      if {$now > $before} {
        set step [expr {($now - $before) / $count}]
      }
    }
  }
  for {set index 0} {$index < $added} {incr index} {
    set_dont_touch [get_cells ${prefix}_$index]
  }
  return [list $added $now]
}

# The target is the time by which group_share of the top's registers have their clock, so that a few late
# collector groups do not set it. The reset's budget counts from the mean, which must stay low.
set group_means [dict create]
set by_time {}
set total 0
dict for {group net} $groups {
  lassign [clock_sinks [$block findNet $net] 0] registers
  set now [lindex [arrival_spread $registers slow] 0]
  dict set group_means $group $now
  lappend by_time [list $now [llength $registers]]
  incr total [llength $registers]
}
set covered 0
foreach entry [lsort -real -index 0 $by_time] {
  lassign $entry latest count
  incr covered $count
  if {$covered >= $group_share * $total} {
    break
  }
}
# The gate and its buffer took the place of trunk buffers. Each tile's clk pin is brought back to release 2.1's
# arrival by a delay in front of its gate, so that the tiles' registers, the common target and every port budget
# stay where they were.
foreach tile $tiles gate $tile_gates index {0 1 2 3} {
  set pin [$gate findITerm CLK]
  lassign [pad_pins [list $pin] [list [$tile getName]/clk] $tile_clock_arrival [centre [$pin getBBox]] \
    clock_delay_gate_$index] added now
  puts [format "clock: %s/clk at %.3f ns with the gate and %d cells ahead of it" [$tile getName] $now $added]
}
set tile_inside [tile_latency slow]
set trunk_end [tcl::mathfunc::max {*}[lmap tile $tiles { clock_arrival [get_pins "[$tile getName]/clk"] slow }]]
set target [expr {max($latest, $clock_target)}]
puts [format "clock: register groups from %.3f to %.3f ns, target %.3f ns" \
  [tcl::mathfunc::min {*}[dict values $group_means]] [tcl::mathfunc::max {*}[dict values $group_means]] $target]

foreach tile $tiles gate $tile_gates {
  set pin [$gate findITerm CLK]
  lassign [pad_pins [list $pin] [list [$tile getName]/clk] [expr {$target - $tile_inside}] [centre [$pin getBBox]] \
    clock_delay_tap_[lsearch $tiles $tile]] added now
  puts [format "clock: %s/clk delayed by %d buffers to %.3f ns" [$tile getName] $added $now]
}

# Shared delays
# A group's own chain would repeat the delay that every group behind the same branch or gate needs, and a chain for
# each of the 140 groups took 660 buffers. So each branch from the root or a tap, and then each gate below it, first
# gets the delay that its latest group still lacks, and the groups keep only what is left. Branches and gates go
# from the root down, each measured anew after the delays above it.
proc clock_nodes_below {net} {
  set gates {}
  set groups {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[dict exists $::group_of_net [$current getName]]} {
        lappend groups [dict get $::group_of_net [$current getName]]
      }
      foreach iterm [loads_of $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend gates $gated
          }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  list $gates $groups
}

proc group_time {group} {
  lindex [arrival_spread [dict get $::group_registers $group] slow] 0
}

set group_of_net [dict create]
set group_registers [dict create]
dict for {group net} $groups {
  dict set group_of_net $net $group
  dict set group_registers $group [lindex [clock_sinks [$block findNet $net] 0] 0]
}
set shared 0
set nodes [lmap branch [dict keys $branches] { expr {[regexp {^(feed_\d|logic|outer_\d+|ungated)$} $branch] ?
  [$block findNet [dict get $branches $branch]] : [continue]} }]
while {[llength $nodes]} {
  set next {}
  foreach node $nodes {
    set groups_below {}
    set front [list $node]
    while {[llength $front]} {
      set deeper {}
      foreach net $front {
        lassign [clock_nodes_below $net] gates found
        lappend groups_below {*}$found
        lappend deeper {*}$gates
      }
      set front $deeper
    }
    lassign [clock_nodes_below $node] gates
    lappend next {*}$gates
    if {![llength $groups_below]} {
      continue
    }
    set times [lmap group $groups_below { group_time $group }]
    set latest [lindex $groups_below [lsearch -real $times [tcl::mathfunc::max {*}$times]]]
    set loads [loads_of $node]
    set location [centre [[lindex $loads 0] getBBox]]
    # A chain for a branch goes ahead of the branch's last buffer, which keeps driving the tree behind it. Hung
    # straight on the tree, a buffer in front of the logic branch's six root buffers took its groups 0.58 ns past
    # the target.
    set driver [lindex [lmap iterm [$node getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver ne "" && [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
      set loads [list [$driver findITerm A]]
      set location [centre [$driver getBBox]]
    }
    lassign [pad_pins $loads [dict get $group_registers $latest] $target $location clock_delay_shared_$shared] added now
    if {[llength $groups_below] > 1} {
      set order [lsort -real -decreasing $times]
      puts [format "clock: %s, %d groups from %.3f to %.3f ns, the latest %s; %d cells, to %.3f ns" [$node getName] \
        [llength $groups_below] [lindex $order end] [lindex $order 0] $latest $added $now]
      puts "clock: [$node getName] group times [lmap time [lrange $order 0 5] { format %.3f $time }]"
    }
    incr shared
  }
  set nodes $next
}

set padded 0
dict for {group net} $groups {
  set head [$block findNet $net]
  set loads [loads_of $head]
  lassign [clock_sinks $head 0] registers
  set location [centre [[lindex $loads 0] getBBox]]
  lassign [pad_pins $loads $registers $target $location clock_delay_group_$padded] added now
  incr padded
}

# In scan shift the reset reaches the synchronizer as an ordinary input, which changes right at the registers'
# mean arrival, and the removal check there failed by up to 84 ps. The synchronizer is therefore clocked reset_lead
# ahead. Its functional recovery bound ignores the clock, and its release into the other flops gains from the lead.
# A delay on rst_n in front of its reset pins met removal too, but took the recovery bound 46 ps below zero.
set head [$block findNet [dict get $branches reset]]
lassign [clock_sinks $head] registers
lassign [pad_pins [loads_of $head] $registers [expr {$target - $reset_lead}] [dict get $anchors reset] \
  clock_delay_reset $delay_cells] added now
puts [format "clock: reset synchronizer, %d cells, %.3f ns" $added $now]

set branch_means [dict create]
dict for {branch net} $branches {
  lassign [clock_sinks [$block findNet $net]] registers
  if {[llength $registers]} {
    dict set branch_means $branch [lindex [arrival_spread $registers slow] 0]
  }
}
# A memory's inputs need 0.3 to 0.4 ns of hold at the fast corner. Led only against the registers beside it, the
# readout buffer ended 0.13 ns after the registers that write it, so each memory also leads the earliest register or
# tile that drives its inputs by memory_input_lead. A longer lead would spare most of the memories' hold cells (1.2 ns
# left none at the factor memories), but every memory clock pin must stay within the 0.7 ns of flat skew.
proc input_launch {memory_pins corner} {
  set inputs {}
  foreach name $memory_pins {
    set memory [get_cells -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
      if {[get_full_name $pin] ne $name} {
        lappend inputs $pin
      }
    }
  }
  # Tied inputs are start points too, and only the tiles' and the registers' clock pins count.
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    if {[get_property $cell ref_name] eq "rot_tile"} {
      lappend times [expr {[clock_arrival $start $corner] + [tile_latency $corner]}]
    } elseif {[get_property $start name] eq "CLK" && ![string match RM_* [get_property $cell ref_name]]} {
      lappend times [clock_arrival $start $corner]
    }
  }
  if {![llength $times]} {
    error "no register drives the inputs of $memory_pins"
  }
  tcl::mathfunc::min {*}$times
}

dict for {branch net} $branches {
  if {[regexp {^memory_(\d)$} $branch -> index]} {
    set beside [dict get $branch_means feed_$index]
  } elseif {[string match buffer_* $branch]} {
    set beside [dict get $branch_means logic]
  } else {
    continue
  }
  set head [$block findNet $net]
  lassign [clock_sinks $head] registers pins
  set launch [input_launch $pins slow]
  set target [expr {min($beside - $memory_lead, $launch - $memory_input_lead)}]
  lassign [pad_pins [loads_of $head] $pins $target [dict get $anchors $branch] clock_delay_$branch $delay_cells] added now
  puts [format "clock: memory branch %s, %d cells, %.3f ns against %.3f ns beside and %.3f ns at its inputs" \
    $branch $added $now $beside $launch]
}
global_connect
detailed_placement

# Repair behind the tree
# The port budgets count from the registers' mean arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# test_mode is held for timing repair alone. Held during repair_design, its net was left out of the slew repair, and a
# size-1 buffer that placement had put on it drove a clock gate that the tree stage moved 1.2 mm away (1.18 ns of
# transition at sign-off, first complete 8.0 ns layout).
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_structure $reports/4_cts_clock.txt $branches $tiles
set channel [open $reports/4_cts_branches.txt w]
dict for {branch net} $branches {
  puts $channel "$branch $net"
}
close $channel
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 4_cts
