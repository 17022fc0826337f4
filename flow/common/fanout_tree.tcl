# Buffer tree of a net with thousands of loads

proc fanout_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# Loads in groups of at most size, by strips across the longer side and then
# along each strip, so that each group lies close together
proc fanout_groups {iterms size} {
  set count [expr {int(ceil([llength $iterms] / double($size)))}]
  set strips [expr {max(1, int(round(sqrt($count))))}]
  set keyed [lmap iterm $iterms { concat [lrange [$iterm getAvgXY] 1 2] [list $iterm] }]
  set by_x [lsort -integer -index 0 $keyed]
  set per_strip [expr {int(ceil([llength $by_x] / double($strips)))}]
  set per_strip [expr {int(ceil($per_strip / double($size))) * $size}]
  set groups {}
  for {set first 0} {$first < [llength $by_x]} {incr first $per_strip} {
    set strip [lsort -integer -index 1 [lrange $by_x $first [expr {$first + $per_strip - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      lappend groups [lmap entry [lrange $strip $start [expr {$start + $size - 1}]] { lindex $entry 2 }]
    }
  }
  return $groups
}

# The cells that repair put on a net before: buffers and inverters behind its
# driver, down to the pins they serve, which must all see the net upright
proc fanout_unbuffer {net} {
  set block [ord::get_db_block]
  set loads {}
  set removed 0
  set front [list $net 0]
  while {[llength $front]} {
    set next {}
    foreach {current inverted} $front {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
          set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
          lappend next [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
          continue
        }
        if {$inverted} {
          error "fanout tree of [$net getName]: [$inst getName] sees the net inverted"
        }
        lappend loads $iterm
      }
    }
    set front $next
  }

  # Everything found behind the driver goes; the loads move to the net itself.
  foreach iterm $loads {
    $iterm disconnect
  }
  set stale {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        lappend next [$output getNet]
        lappend stale $inst
      }
    }
    set front $next
  }
  foreach inst $stale {
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set old [$output getNet]
    odb::dbInst_destroy $inst
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
    incr removed
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  list $loads $removed
}

# Repair builds such a net's tree from strings of small buffers and pairs of
# inverters, twelve levels deep in a tile's scan enable. This tree takes
# groups of at most size pins by place, one buffer to each group at its
# middle, and the same again over the buffers, up to the driver. The first
# master drives the pins, the second the longer wires above them.
proc fanout_tree {net masters size prefix} {
  set block [ord::get_db_block]
  lassign [fanout_unbuffer $net] loads removed
  set level 0
  set added 0
  while {[llength $loads] > $size} {
    set inputs {}
    set cell [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    foreach group [fanout_groups $loads $size] {
      set name ${prefix}_${level}_$added
      set inst [odb::dbInst_create $block $cell $name]
      set output [odb::dbNet_create $block ${name}_out]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
      lassign [fanout_centre $group] x y
      $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend inputs [$inst findITerm A]
      incr added
    }
    set loads $inputs
    incr level
  }
  puts "fanout tree of [$net getName]: $removed cells removed, $added buffers in $level levels"
}

# The net behind a port's input buffer
proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set buffers [lmap iterm $loads { expr {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] ?
    [$iterm getInst] : [continue]} }]
  if {[llength $buffers] != 1} {
    error "$port drives [join [lmap iterm $loads { [$iterm getInst] getName }] {, }], not one input buffer"
  }
  set buffer [lindex $buffers 0]
  [lindex [lmap pin [$buffer getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet
}
