# Clock slew repair on a routed database
#
# The clock trees are built and balanced on estimated wires, and the buffers
# ahead of the gates are made as small as a slew aim allows at their own
# outputs. Routed and extracted, with sign-off's capacitance scale at the slow
# corner, a clock net can end over the SDC's transition limit on clock paths at
# its farthest loads. This repair times the extracted wires at the slow corner,
# makes the driver of every clock net with a load over the target one size
# stronger, legalizes the changed cells with every other cell held in place,
# and routes their nets again. It repeats until no clock net is over the target.
#
# The caller has loaded the routed database with both corners, its constraints
# and propagated clocks, and sourced flow/common/parasitics.tcl.

# Sizes that a clock driver may take, smallest first
set ::clock_slew_sizes {
  sg13g2_buf_ {1 2 4 8 16}
  sg13g2_inv_ {1 2 4 8 16}
}

# Nets of the clock network from a port: through buffers, inverters, delay cells
# and clock gates, up to the registers, memories and blocks that they clock
proc clock_slew_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock slew: no port $port"
  }
  set nets {}
  set seen [dict create]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set gate [regexp {^sg13g2_s?lgcp_} [$master getName]]
        if {!$gate && [$master isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# The driving instance of a net, or "" for a port
proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst slew at the slow corner over a net's input pins, with the pin
proc clock_slew_worst {net} {
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [string map {\\ {}} $name]
    }
  }
  list $worst $where
}

# The next stronger master of the same kind, or "" where there is none
proc clock_slew_stronger {master} {
  foreach {prefix sizes} $::clock_slew_sizes {
    if {[regexp "^${prefix}(\\d+)\$" $master -> size]} {
      set index [lsearch $sizes $size]
      if {$index >= 0 && $index + 1 < [llength $sizes]} {
        return $prefix[lindex $sizes [expr {$index + 1}]]
      }
      return ""
    }
  }
  return ""
}

# Clock nets over the target: a list of {slew pin net driver}
proc clock_slew_over {port target} {
  set over {}
  foreach net [clock_slew_nets $port] {
    lassign [clock_slew_worst $net] slew pin
    if {$slew > $target} {
      lappend over [list $slew $pin $net [clock_slew_driver $net]]
    }
  }
  lsort -real -decreasing -index 0 $over
}

# Extraction of the routed wires at the slow corner, with sign-off's scale
proc clock_slew_extract {rcx_rules spef} {
  extract_parasitics -ext_model_file $rcx_rules
  read_extracted_wires $spef slow -corner slow
}

# The repair. Returns the number of drivers made stronger. Arguments: clock
# port, target slew (ns), extraction rules, routing layers, diode cell and
# antenna margin, the report file and a folder for the SPEF.
proc repair_clock_slew {port target rcx_rules bottom top diode antenna_margin report work} {
  set block [ord::get_db_block]
  set channel [open $report w]
  puts $channel "clock slew repair from port $port, target $target ns at the slow corner, extracted wires"
  set resized 0
  for {set round 1} {1} {incr round} {
    clock_slew_extract $rcx_rules $work/clock_slew_$round.slow.spef
    set over [clock_slew_over $port $target]
    set nets [llength [clock_slew_nets $port]]
    puts $channel "round $round: [llength $over] of $nets clock nets over the target"
    foreach entry $over {
      lassign $entry slew pin net driver
      puts $channel [format "  %.4f ns at %s, net %s" $slew $pin [$net getName]]
    }
    if {![llength $over]} {
      break
    }
    if {$round > 3} {
      close $channel
      error "clock slew: [llength $over] clock nets still over $target ns after [expr {$round - 1}] rounds"
    }

    # Stronger drivers
    global_route -start_incremental
    set changed {}
    foreach entry $over {
      lassign $entry slew pin net driver
      if {$driver eq ""} {
        close $channel
        error "clock slew: [$net getName] is driven by a port, which this repair cannot strengthen"
      }
      if {[lsearch -exact $changed $driver] >= 0} {
        continue
      }
      set from [[$driver getMaster] getName]
      set to [clock_slew_stronger $from]
      if {$to eq ""} {
        close $channel
        error "clock slew: [$driver getName] ($from) drives [$net getName] and has no stronger size"
      }
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [get_cells [$driver getName]] $to
      $driver setDoNotTouch $kept
      lappend changed $driver
      puts $channel "  [$driver getName]: $from -> $to"
      incr resized
    }

    # Only the changed cells move: every other placed cell is held while the placement is legalized.
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Their nets are routed again.
    set rerouted [dict create]
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
          continue
        }
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $work/clock_slew_$round.drc.rpt -bottom_routing_layer $bottom \
      -top_routing_layer $top -verbose 1
    if {[file exists $work/clock_slew_$round.drc.rpt] && [file size $work/clock_slew_$round.drc.rpt] > 0} {
      close $channel
      error "clock slew: the router left violations, see $work/clock_slew_$round.drc.rpt"
    }
    puts $channel "  [llength $changed] cells legalized, [dict size $rerouted] nets routed again"

    # Antennas on the rerouted nets
    check_antennas -report_file $work/clock_slew_$round.antenna.txt
    if {[ant::antenna_violation_count] > 0} {
      repair_antennas $diode -ratio_margin $antenna_margin
      detailed_placement
      check_placement -verbose
      global_connect
      detailed_route -output_drc $work/clock_slew_$round.drc_antenna.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1
      check_antennas -report_file $work/clock_slew_$round.antenna.txt
      if {[ant::antenna_violation_count] > 0} {
        close $channel
        error "clock slew: antenna violations left after round $round"
      }
    }
  }

  # The worst clock slew left, at the slow corner
  set worst 0.0
  set where ""
  foreach net [clock_slew_nets $port] {
    lassign [clock_slew_worst $net] slew pin
    if {$slew > $worst} {
      set worst $slew
      set where $pin
    }
  }
  puts $channel [format "result: %d drivers made stronger; worst clock slew %.4f ns at %s" $resized $worst $where]
  close $channel
  puts [format "clock slew: %d drivers made stronger; worst clock slew %.4f ns at %s" $resized $worst $where]
  return $resized
}
