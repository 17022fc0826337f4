# Shared tie cells

# Pins in order along the longer side of their spread
proc ties_by_position {iterms} {
  if {![llength $iterms]} {
    return {}
  }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap iterm $iterms x $xs y $ys { list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] $iterm }]
  lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Synthesis leaves one tie cell for each constant, and repair then buffers its
# net like any other: a tile's tie-high net to the reset pins of its
# registers without a reset became a tree of some 600 buffers. Each tie net is
# cut instead into groups of at most max_loads pins, the kit's fanout limit,
# each on a tie cell of its own. Placed pins, such as an SRAM's, are grouped by
# position within max_span microns, so that a tie net does not run along the
# SRAM's pin row, and the new tie starts at the middle of its group. Unplaced
# pins are grouped by instance name, which keeps the bits of one register
# together, and placement puts the tie beside them.
proc share_ties {max_loads max_span prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $max_loads} {
      continue
    }

    set placed {}
    set unplaced {}
    foreach iterm $loads {
      if {[[$iterm getInst] isPlaced]} {
        lappend placed $iterm
      } else {
        lappend unplaced [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set groups {}
    set group {}
    foreach iterm [ties_by_position $placed] {
      if {[llength $group]} {
        lassign [$iterm getAvgXY] - x y
        lassign [[lindex $group 0] getAvgXY] - x0 y0
        if {[llength $group] == $max_loads || abs($x - $x0) + abs($y - $y0) > $max_span * $dbu} {
          lappend groups [list $group 1]
          set group {}
        }
      }
      lappend group $iterm
    }
    if {[llength $group]} {
      lappend groups [list $group 1]
    }
    set ordered [lmap entry [lsort -dictionary -index 0 $unplaced] { lindex $entry 1 }]
    for {set first 0} {$first < [llength $ordered]} {incr first $max_loads} {
      lappend groups [list [lrange $ordered $first [expr {$first + $max_loads - 1}]] 0]
    }

    # The first group stays on the synthesized tie cell, unless ports hang on
    # it too, which the scan stitch later takes off it.
    if {[llength [$net getBTerms]]} {
      set kept {}
      set first 0
    } else {
      set kept [list [$net getName]]
      set first 1
    }
    foreach entry [lrange $groups $first end] {
      lassign $entry group located
      set name ${prefix}_$added
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
      }
      lappend kept ${name}_net
      if {$located} {
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / [llength $group])}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
      }
      incr added
    }

    # Repair leaves the shared nets alone. At the top it gave each SRAM pin a
    # tie cell of its own.
    foreach name $kept {
      set_dont_touch [get_nets $name]
    }
  }
  puts "ties: $added tie cells added, at most $max_loads pins within $max_span um each"
  return $added
}
