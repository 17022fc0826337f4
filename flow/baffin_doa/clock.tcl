# Clock measurements shared by the clock tree stage and the reports

# Latest rising arrival of the clock at a pin, in ns, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return $late
  }
  error "no rising clock arrival at [get_full_name $pin] ($corner)"
}

# The tile's own insertion at a corner, as its sign-off measured it (mean arrival at its registers, derated)
# The middle of the view's clock tree paths reads about 0.4 ns less at the slow corner, and a tree balanced to it
# put the tiles' registers that much later than the top's in flat timing.
proc tile_latency {corner} {
  if {![info exists ::env(TILE_REPORT)] || ![file exists $::env(TILE_REPORT)]} {
    error "the tile's sign-off report is missing: run rot_tile-signoff first"
  }
  set report $::env(TILE_REPORT)
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp "\"clock_arrival_clk_func_${corner}_\[^\"\]*_ns\": (\[-0-9.eE+\]+)" $text -> latency]} {
    error "$report gives no clock arrival at the $corner corner"
  }
  return $latency
}

# Register clock pins and memory clock pins behind a clock net, through buffers, inverters and, unless told
# otherwise, clock gates
proc clock_sinks {net {through_gates 1}} {
  set registers {}
  set memories {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend memories $name
        } elseif {[$master getName] eq $::clock_gate_cell && !$through_gates} {
          continue
        } elseif {[$master getName] eq $::clock_gate_cell || ![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend registers $name
        }
      }
    }
    set front $next
  }
  return [list $registers $memories]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrivals of a list of pin names at a corner: mean, least and most
proc arrival_spread {names corner} {
  set times [lmap name $names { clock_arrival [get_pins $name] $corner }]
  list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock report: tile pins, the tiles' registers as their sign-off gives them, and each branch of the top
proc report_clock_structure {file branches tiles} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel "corner $corner"
    set tile_pins {}
    set tile_registers {}
    foreach tile $tiles {
      set pin [get_pins "[$tile getName]/clk"]
      set at [clock_arrival $pin $corner]
      set slew [get_property $pin slew_max_rise]
      set inside [tile_latency $corner]
      lappend tile_pins $at
      lappend tile_registers [expr {$at + $inside}]
      puts $channel [format "  tile %-22s clk pin %.3f ns, slew %.3f ns, registers at %.3f ns (tile %.3f)" \
        [$tile getName] $at $slew [expr {$at + $inside}] $inside]
    }
    set all_registers {}
    set memory_times {}
    dict for {branch net} $branches {
      lassign [clock_sinks [[ord::get_db_block] findNet $net]] registers memories
      if {[llength $registers]} {
        set times [lmap name $registers { clock_arrival [get_pins $name] $corner }]
        lappend all_registers {*}$times
        puts $channel [format "  branch %-10s %4d registers, mean %.3f, from %.3f to %.3f ns" $branch \
          [llength $registers] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
      foreach name $memories {
        set at [clock_arrival [get_pins $name] $corner]
        lappend memory_times $at
        puts $channel [format "  branch %-10s memory clock %s at %.3f ns" $branch $name $at]
      }
    }
    set tile_skew [expr {[tcl::mathfunc::max {*}$tile_pins] - [tcl::mathfunc::min {*}$tile_pins]}]
    set everything [concat $all_registers $tile_registers $memory_times]
    puts $channel [format "  tile-to-tile skew at the clk pins %.3f ns" $tile_skew]
    puts $channel [format "  top registers from %.3f to %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$all_registers] \
      [tcl::mathfunc::max {*}$all_registers] [expr {[tcl::mathfunc::max {*}$all_registers] - [tcl::mathfunc::min {*}$all_registers]}]]
    puts $channel [format "  flat, with the tiles' registers and the memories: latest %.3f ns, skew %.3f ns" [tcl::mathfunc::max {*}$everything] \
      [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]
  }
  close $channel
}
