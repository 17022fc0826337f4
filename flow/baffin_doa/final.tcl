# baffin_doa filler cells and the final layout

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_clock_slew "" 1

# Plain fillers only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells

# Rows left free for fill
set bin [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu $fill_zone_clearance]
set fillers {}
array set occupied {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    lappend fillers $inst
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      lappend occupied($i,$j) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set candidates {}
foreach inst $fillers {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $clearance}]
  set y1 [expr {[$box yMin] - $clearance}]
  set x2 [expr {[$box xMax] + $clearance}]
  set y2 [expr {[$box yMax] + $clearance}]
  set near 0
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$near} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$near} {incr j} {
      if {![info exists occupied($i,$j)]} {
        continue
      }
      foreach other $occupied($i,$j) {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
          set near 1
          break
        }
      }
    }
  }
  if {!$near} {
    lappend candidates $inst
  }
}

# A free stretch of a row narrower than fill_zone_min_width keeps its fillers: between two cells it would leave
# their NWells closer than NW.b allows, and it holds no Activ fill anyway.
set min_width [ord::microns_to_dbu $fill_zone_min_width]
array set by_row {}
foreach inst $fillers {
  set box [$inst getBBox]
  lappend by_row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
array set candidate {}
foreach inst $candidates {
  set candidate($inst) 1
}
set removed 0
foreach y [array names by_row] {
  set run {}
  set run_end ""
  foreach entry [concat [lsort -integer -index 0 $by_row($y)] [list {{} {} {}}]] {
    lassign $entry left right inst
    if {$inst ne "" && [info exists candidate($inst)] && ($run eq "" || $left == $run_end)} {
      if {$run eq ""} {
        set run_start $left
      }
      lappend run $inst
      set run_end $right
      continue
    }
    if {$run ne "" && $run_end - $run_start >= $min_width} {
      foreach filler $run {
        odb::dbInst_destroy $filler
        incr removed
      }
    }
    set run {}
    if {$inst ne "" && [info exists candidate($inst)]} {
      set run [list $inst]
      set run_start $left
      set run_end $right
    }
  }
}
utl::report "Fill zones: $removed of [llength $fillers] filler cells left out"

global_connect
check_placement -verbose
check_antennas -report_file $results/reports/6_final_antenna.txt

save_stage 6_final
write_verilog $results/6_final.v
