# Spare cell groups
#
# The groups come in after global placement, once the units that a late change
# is likely to touch have their places: flow/common/spares.spec gives the mix of
# a group, how many groups each level carries and the units' name prefixes. The
# units' cells are found by name, and the groups go to the centres of as many
# clusters of those cells, each beside the unit cell nearest its centre, for the
# legalizer to settle.
#
# Every input of a spare cell is tied: to one of the group's tie-low cells (at
# most 'ties' pins each, the kit's fanout limit), or, for the flops' resets, to
# its tie-high cell. The flops are clocked by the group's own clock gate, whose
# clock and enable are tied low, so that nothing in the group switches until an
# ECO connects the gate's clock to a leaf of the clock tree and its enable. The
# flops are on no scan chain. Cells and nets are kept from repair, buffer removal,
# resizing and hold buffering by dont_touch; an ECO clears it on what it uses.
# The cells are named spare_GG_NAME, the tie nets spare_GG_lowK and spare_GG_high
# and the gate's output spare_GG_gclk, with GG the group's number.

proc spare_spec {path level} {
  set cells {}
  set ties 8
  set found 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      cell {
        set pins [dict create low {} high {} gclk {}]
        set kind ""
        foreach word [lrange $words 3 end] {
          if {$word in {low high gclk}} {
            set kind $word
          } elseif {$kind eq ""} {
            error "spares: a pin without its kind in: $line"
          } else {
            dict lappend pins $kind $word
          }
        }
        lappend cells [list [lindex $words 1] [lindex $words 2] $pins]
      }
      ties {
        set ties [lindex $words 1]
      }
      level {
        if {[lindex $words 1] eq $level} {
          array set fields [lrange $words 2 5]
          set groups $fields(groups)
          set reach $fields(reach)
          if {[lindex $words 6] ne "units"} {
            error "spares: no units in: $line"
          }
          set units [lrange $words 7 end]
          set found 1
        }
      }
      default {
        error "spares: unread line: $line"
      }
    }
  }
  close $stream
  if {!$found} {
    error "spares: $path has no level $level"
  }
  return [dict create cells $cells ties $ties groups $groups reach $reach units $units]
}

# Deterministic k-means: the first centre is the point nearest the mean, each
# next one the point farthest from the centres so far; then Lloyd's rounds.
proc spare_clusters {points count} {
  set n [llength $points]
  if {$n < $count} {
    error "spares: $n unit cells for $count groups"
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double($n)}]
  set my [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double($n)}]
  set best {}
  foreach p $points {
    set d [expr {hypot([lindex $p 0] - $mx, [lindex $p 1] - $my)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $p]
    }
  }
  set centres [list [lindex $best 1]]
  while {[llength $centres] < $count} {
    set far {}
    foreach p $points {
      set near [tcl::mathfunc::min {*}[lmap c $centres {
        expr {hypot([lindex $p 0] - [lindex $c 0], [lindex $p 1] - [lindex $c 1])} }]]
      if {$far eq "" || $near > [lindex $far 0]} {
        set far [list $near $p]
      }
    }
    lappend centres [lindex $far 1]
  }
  for {set round 0} {$round < 50} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach p $points {
      set bestd {}
      set besti 0
      set i 0
      foreach c $centres {
        set d [expr {hypot([lindex $p 0] - [lindex $c 0], [lindex $p 1] - [lindex $c 1])}]
        if {$bestd eq "" || $d < $bestd} {
          set bestd $d
          set besti $i
        }
        incr i
      }
      lassign [lindex $sums $besti] sx sy sn
      lset sums $besti [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [expr {$sn + 1}]]
    }
    set moved {}
    foreach s $sums c $centres {
      lassign $s sx sy sn
      lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $c}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "spares: net $name exists already"
  }
  return $net
}

# Cell area in bins of spare_bin um, with the bins under macros marked full
set spare_bin 20.0
# A group's site lies within spare_search um of its cluster's centre. At 60 um the 2.0 tile's farthest control cell
# was 148 um from its group against the reach limit of 140, since the least crowded site may lie on the far side;
# at 40 it was 135 um.
set spare_search 40.0
proc spare_grid {block} {
  set size [expr {round($::spare_bin * [$block getDefUnits])}]
  set core [$block getCoreArea]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
        for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
          dict set used $x,$y 1e30
        }
      }
      continue
    }
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $size}],[expr {([$box yMin] + [$box yMax]) / 2 / $size}]"
    dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0) + [$box dx] * [$box dy]}]
  }
  list $size $core $used
}

# The least crowded place within reach of a cluster's centre: the bin whose 3 x 3 neighbourhood holds the least
# cell area, nearest the centre among equals. The legalizer then moves few logic cells to make room for the group.
proc spare_site {block grid centre reach {region {}}} {
  lassign $grid size core used
  lassign $centre cx cy
  set best {}
  for {set x [expr {int(($cx - $reach) / $size)}]} {$x <= ($cx + $reach) / $size} {incr x} {
    for {set y [expr {int(($cy - $reach) / $size)}]} {$y <= ($cy + $reach) / $size} {incr y} {
      set px [expr {($x + 0.5) * $size}]
      set py [expr {($y + 0.5) * $size}]
      if {$px < [$core xMin] + $size || $px > [$core xMax] - $size || $py < [$core yMin] + $size
          || $py > [$core yMax] - $size || hypot($px - $cx, $py - $cy) > $reach} {
        continue
      }
      set dbu [$block getDefUnits]
      if {[llength $region] && ($px < [lindex $region 0] * $dbu + $size || $py < [lindex $region 1] * $dbu + $size
          || $px > [lindex $region 2] * $dbu - $size || $py > [lindex $region 3] * $dbu - $size)} {
        continue
      }
      set area 0.0
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key [expr {$x + $i}],[expr {$y + $j}]
          if {[dict exists $used $key]} {
            set area [expr {$area + [dict get $used $key]}]
          }
        }
      }
      if {$area >= 1e30} {
        continue
      }
      set rank [list $area [expr {hypot($px - $cx, $py - $cy)}] [expr {round($px)}] [expr {round($py)}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best 0]
          || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
        set best $rank
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place within reach of ([expr {round($cx)}], [expr {round($cy)}])"
  }
  lrange $best 2 3
}

# Where region (x0 y0 x1 y1, um) is given, only the units' cells inside it are clustered, and the groups stay in it.
proc place_spare_groups {spec_path level {region {}}} {
  set block [ord::get_db_block]
  set spec [spare_spec $spec_path $level]
  set ties [dict get $spec ties]

  # the units' cells, by name
  set dbu [$block getDefUnits]
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit [dict get $spec units] {
      if {[string first "$unit." $name] == 0 && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        # A cell outside the region counts at the region's nearest point. Left out, the collector's entry registers
        # in the top's feed band, which set the reach, pulled no group toward them.
        if {[llength $region]} {
          set x [expr {min(max($x, [lindex $region 0] * $dbu), [lindex $region 2] * $dbu)}]
          set y [expr {min(max($y, [lindex $region 1] * $dbu), [lindex $region 3] * $dbu)}]
        }
        lappend points [list $x $y $inst]
        break
      }
    }
  }
  puts "spares: [llength $points] cells of [join [dict get $spec units] {, }][expr {[llength $region] ? " in $region" : ""}]"
  set centres [spare_clusters $points [dict get $spec groups]]

  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [spare_grid $block]
  set reach [expr {round($::spare_search * [$block getDefUnits])}]
  set group 0
  foreach centre $centres {
    set prefix [format spare_%02d $group]
    lassign [spare_site $block $grid $centre $reach $region] x0 y0

    # the cells, in two rows from the anchor
    set made {}
    set lows {}
    set highs {}
    set gclks {}
    set width 0
    foreach cell [dict get $spec cells] {
      lassign $cell name master pins
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
      if {$inst eq "NULL"} {
        error "spares: can't make ${prefix}_$name of $master"
      }
      dict set made $name $inst
      foreach pin [dict get $pins low] {
        lappend lows [$inst findITerm $pin]
      }
      foreach pin [dict get $pins high] {
        lappend highs [$inst findITerm $pin]
      }
      foreach pin [dict get $pins gclk] {
        lappend gclks [$inst findITerm $pin]
      }
      incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set x $x0
    set y $y0
    dict for {name inst} $made {
      $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] \
          [expr {min($y, [$core yMax] - $row_height)}]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {$x - $x0 >= $half && $y == $y0} {
        set x $x0
        set y [expr {$y0 + $row_height}]
      }
    }

    # ties: the low pins in spec order, at most $ties a cell
    set low_cells [expr {([llength $lows] + $ties - 1) / $ties}]
    set nets {}
    for {set k 0} {$k < $low_cells} {incr k} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_tie_low$k]
      set net [spare_net $block ${prefix}_low$k]
      [$tie findITerm L_LO] connect $net
      $tie setLocation [expr {min($x0 + $k * 2 * $row_height, [$core xMax] - [[$tie getMaster] getWidth])}] \
          [expr {max($y0 - $row_height, [$core yMin])}]
      $tie setPlacementStatus PLACED
      lappend nets $net
      dict set made tie_low$k $tie
    }
    set i 0
    foreach iterm $lows {
      $iterm connect [lindex $nets [expr {$i / $ties}]]
      incr i
    }
    if {[llength $highs]} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${prefix}_tie_high]
      set net [spare_net $block ${prefix}_high]
      [$tie findITerm L_HI] connect $net
      $tie setLocation [expr {min($x0 + $low_cells * 2 * $row_height, [$core xMax] - [[$tie getMaster] getWidth])}] \
          [expr {max($y0 - $row_height, [$core yMin])}]
      $tie setPlacementStatus PLACED
      foreach iterm $highs {
        $iterm connect $net
      }
      lappend nets $net
      dict set made tie_high $tie
    }
    if {[llength $gclks]} {
      set net [spare_net $block ${prefix}_gclk]
      [[dict get $made gate] findITerm GCLK] connect $net
      foreach iterm $gclks {
        $iterm connect $net
      }
      lappend nets $net
    }

    dict for {name inst} $made {
      set_dont_touch [get_cells [$inst getName]]
    }
    foreach net $nets {
      set_dont_touch [get_nets [$net getName]]
    }
    set dbu [$block getDefUnits]
    puts [format "spares: group %02d, %d cells at (%.1f, %.1f) um" $group [dict size $made] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    incr group
  }
  return $group
}
