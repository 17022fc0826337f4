# Metal-only change: a patch of connections on a level's routed database

set patch_path $::env(ECO_PATCH)
set start $::env(ECO_START)
set out $::env(ECO_OUT)
set final $::env(ECO_FINAL)
set reports $out/reports
file mkdir $reports

# Patch
# One command a line: level LEVEL, base DIGEST, base_gds DIGEST, block NAME DIGEST, use INST MASTER, net NAME, connect INST PIN NET, disconnect INST PIN.
# make checks the layout digests before this script runs.
set words_of {level 2 base 2 base_gds 2 block 3 use 3 net 2 connect 4 disconnect 3}
set commands {}
set level ""
set channel [open $patch_path]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set command [lindex $words 0]
  if {![dict exists $words_of $command]} {
    error "eco: $patch_path:$number: unknown command '$command'"
  }
  if {[llength $words] != [dict get $words_of $command]} {
    error "eco: $patch_path:$number: '$command' takes [expr {[dict get $words_of $command] - 1}] names"
  }
  if {$command eq "level"} {
    if {$level ne ""} {
      error "eco: $patch_path:$number: a second level"
    }
    set level [lindex $words 1]
    continue
  }
  if {$command in {base base_gds block}} {
    continue
  }
  lappend commands [list $number {*}$words]
}
close $channel
if {$level ni {rot_tile baffin_doa}} {
  error "eco: $patch_path names no level rot_tile or baffin_doa"
}

# Level
# Each level is read as its own routing stages read it, with the same layers and capacity.
switch $level {
  rot_tile {
    source flow/common/stage.tcl
    set ::clock_tree_built 1
    read_kit
    read_db $start
    read_constraints
    source flow/rot_tile/routing_layers.tcl
    set bottom $::env(MIN_ROUTING_LAYER)
    set top $::env(MAX_ROUTING_LAYER)
  }
  baffin_doa {
    source flow/baffin_doa/load.tcl
    set ::clock_tree_built 1
    read_corners
    read_db $start
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_FILE)
    source $flow_dir/route.tcl
    routing_layers
    lassign [split $route_layers -] bottom top
  }
}
set_thread_count $::env(ECO_THREADS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "eco: the patch is for $level, the database holds [$block getName]"
}

# Names
# Every name is checked before anything changes, nets made by the patch included.
set made {}
foreach item $commands {
  lassign $item number command first second third
  set where "$patch_path:$number"
  if {$command eq "net"} {
    if {[$block findNet $first] ne "NULL" || $first in $made} {
      error "eco: $where: net $first exists already"
    }
    lappend made $first
    continue
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    error "eco: $where: no instance $first"
  }
  if {$command eq "use"} {
    if {[[$inst getMaster] getName] ne $second} {
      error "eco: $where: $first is [[$inst getMaster] getName], not $second"
    }
    continue
  }
  set iterm [$inst findITerm $second]
  if {$iterm eq "NULL"} {
    error "eco: $where: $first ([[$inst getMaster] getName]) has no pin $second"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco: $where: $first/$second is a supply pin"
  }
  if {$command eq "connect" && [$block findNet $third] eq "NULL" && $third ni $made} {
    error "eco: $where: no net $third"
  }
  if {$command eq "connect" && [$block findNet $third] ne "NULL" && \
      [[$block findNet $third] getSigType] in {POWER GROUND}} {
    error "eco: $where: $third is a supply net"
  }
}

# Connections
# The router updates the touched nets when the incremental session ends. Spare cells and their tie nets are
# dont_touch, which refuses any connection (ODB-0370), so the mark is lifted on what the patch touches and put back
# once the nets are routed.
global_route -start_incremental

set held_insts [dict create]
set held_nets [dict create]
proc release {kind object} {
  upvar #0 held_$kind held
  if {$object eq "NULL" || [dict exists $held [$object getName]]} {
    return
  }
  dict set held [$object getName] [list $object [$object isDoNotTouch]]
  $object setDoNotTouch 0
}

set changes {}
foreach item $commands {
  lassign $item number command first second third
  switch $command {
    net {
      odb::dbNet_create $block $first
    }
    connect - disconnect {
      set inst [$block findInst $first]
      set iterm [$inst findITerm $second]
      set old [$iterm getNet]
      release insts $inst
      release nets $old
      set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      set new_name -
      if {$command eq "connect"} {
        set net [$block findNet $third]
        release nets $net
        $iterm connect $net
        set new_name $third
      }
      lappend changes "$first/$second $old_name -> $new_name"
    }
  }
}

# A clock gate that the patch puts on a clock net drives a clock net, as the tree's own gates do, so that its
# output is routed on the clock layers.
dict for {name entry} $held_insts {
  set inst [lindex $entry 0]
  set input [$inst findITerm CLK]
  set output [$inst findITerm GCLK]
  if {$input ne "NULL" && $output ne "NULL" && [$input getNet] ne "NULL" && [$output getNet] ne "NULL" && \
      [[$input getNet] getSigType] eq "CLOCK"} {
    [$output getNet] setSigType CLOCK
  }
}

# Every touched net keeps one driver, or none where it has no loads left.
foreach name [dict keys $held_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    error "eco: net $name would have $drivers drivers and $loads loads"
  }
}

foreach name [dict keys $held_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

dict for {name entry} $held_insts {
  [lindex $entry 0] setDoNotTouch [lindex $entry 1]
}
dict for {name entry} $held_nets {
  [lindex $entry 0] setDoNotTouch [lindex $entry 1]
}

# Checks
# No diode may be added, so an antenna violation ends the change here.
check_antennas -report_file $reports/eco_antenna.txt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  error "eco: $antennas antenna violations on the rerouted nets"
}
if {[file size $reports/eco_drc.rpt] > 0} {
  error "eco: the router left violations, see $reports/eco_drc.rpt"
}

# Results
set report [open $reports/eco.txt w]
puts $report "patch $patch_path on $start"
puts $report "pins changed: [llength $changes]"
foreach change $changes {
  puts $report "  $change"
}
puts $report "nets rerouted: [dict size $held_nets]"
foreach name [lsort [dict keys $held_nets]] {
  puts $report "  $name"
}
close $report
puts "eco: [llength $changes] pins changed, [dict size $held_nets] nets rerouted, see $reports/eco.txt"

write_db $out/$final.odb
write_def $out/$final.def
write_verilog $out/$final.v
if {$final ne "6_final"} {
  file copy -force $out/$final.def $out/6_final.def
}
