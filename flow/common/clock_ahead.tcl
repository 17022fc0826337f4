# Clock buffers ahead of the clock gates

# Latest rising clock arrival at a pin at the slow corner, in ns
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return $late
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Buffers between the clock port and the first gates and registers, and the clock pins where they end
proc clock_ahead {port} {
  set buffers {}
  set ends {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend ends [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  list $buffers $ends
}

# The tree builder sizes the buffers ahead of the gates for the whole tree's
# latency, and most of them come out as buf_8 and buf_16. These switch in
# every cycle, gates shut or not, and their own switching was half of the
# tiles' idle power. Each is made as small as it can be while every gate and
# ungated register still moves by the same time within the spread allowed,
# so that the tree stays balanced, and its edge stays within the slew aim.
# Where later is given, no gate or register may end more than that later
# than before, since a later block clocks every neighbour later too.
proc downsize_clock_ahead {port slew_aim spread {later ""}} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  lassign [clock_ahead $port] buffers ends
  estimate_parasitics -placement
  set before [lmap pin $ends { slow_arrival $pin }]
  set changed 0
  foreach inst [lreverse $buffers] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    set original $index
    while {$index > 0} {
      replace_cell [get_cells $name] [lindex $sizes [expr {$index - 1}]]
      estimate_parasitics -placement
      set shifts [lmap pin $ends time $before { expr {[slow_arrival $pin] - $time} }]
      set wide [expr {[tcl::mathfunc::max {*}$shifts] - [tcl::mathfunc::min {*}$shifts]}]
      if {$wide > $spread || [get_property [get_pins $name/X] slew_max] > $slew_aim
          || ($later ne "" && [tcl::mathfunc::max {*}$shifts] > $later)} {
        replace_cell [get_cells $name] [lindex $sizes $index]
        break
      }
      incr index -1
    }
    if {$index != $original} {
      incr changed
    }
  }
  estimate_parasitics -placement
  set shifts [lmap pin $ends time $before { expr {[slow_arrival $pin] - $time} }]
  puts [format "clock: %d of %d buffers ahead of the gates made smaller; %d gates and registers later by %.3f to %.3f ns" \
    $changed [llength $buffers] [llength $ends] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
