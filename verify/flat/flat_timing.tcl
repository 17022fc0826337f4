# Flat timing of the top with each tile's netlist and parasitics linked in, at one corner

# Design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design baffin_doa

# Parasitics
set tiles [get_cells -quiet -filter "ref_name == rot_tile" *]
if {[llength $tiles] != 4} {
  puts "ERROR: [llength $tiles] rot_tile instances in the top's netlist, 4 expected"
  exit 1
}
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics

# Constraints
# The port budgets count from the registers' mean clock arrival, which needs the wires, and the loads that the SDC
# sets are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

source [file join [file dirname [info script]] .. annotation.tcl]
check_parasitic_annotation

set out $::env(FLAT_OUT)
set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
}

# Slack
figure setup_wns [format %.4f [worst_slack -max]]
figure setup_tns [format %.4f [total_negative_slack -max]]
figure hold_wns [format %.4f [worst_slack -min]]
figure hold_tns [format %.4f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_clock_skew -digits 3 > $out/clock_skew.rpt

# Clock arrival at every flop and at every memory's clock pin, derates included
set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
figure memories [llength $memories]
# An unused spare group's flops sit behind its gate, whose clock is tied off until an ECO connects it, so no clock
# reaches them. They are counted apart, and any other register without a clock still fails.
set sinks {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {[regexp {(^|/)spare_\d+_flop_[a-z]+/CLK$} [get_full_name $pin]] && ($late eq "" || $late < -1e10)} {
    incr spare_flops
  } else {
    lappend sinks $pin
  }
}
figure unclocked_spare_flops $spare_flops
foreach memory $memories {
  lappend sinks [get_pins [get_full_name $memory]/A_CLK]
}
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tearly_ns\tlate_ns"
set earliest {}
set latest {}
set late_first {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late < -1e10 || $early > 1e10} {
    puts "ERROR: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $arrivals "[get_full_name $pin]\t$early\t$late"
  if {$earliest eq "" || $early < $earliest} { set earliest $early; set earliest_pin [get_full_name $pin] }
  if {$latest eq "" || $late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
  if {$late_first eq "" || $late < $late_first} { set late_first $late }
  dict set late_of [get_full_name $pin] $late
}
close $arrivals
figure sinks [llength $sinks]
figure insertion_earliest $earliest
figure insertion_earliest_pin $earliest_pin
figure insertion_latest $latest
figure insertion_latest_pin $latest_pin
figure skew [format %.4f [expr {$latest - $late_first}]]

# Tiles' clock pins
foreach tile $tiles {
  figure tile_clk [list [get_full_name $tile] [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]]
}

# Crossings
# A crossing bit is a tile input that flops of another tile launch. Its skew is the capture flop's late arrival less
# the launch flop's, and its hold slack is the worst through the input pin.
proc owner_tile {instance} {
  foreach tile $::tile_names {
    if {[string first "$tile/" $instance] == 0} {
      return $tile
    }
  }
  return ""
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
set crossings [open $out/crossings.tsv w]
puts $crossings "input\tlaunch_tile\tlaunch\tcapture\tskew_ns\thold_ns"
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach input [get_pins -quiet -of_objects $tile -filter "direction == input"] {
    set launches {}
    foreach start [get_fanin -to $input -flat -startpoints_only] {
      set instance [get_full_name [$start instance]]
      set other [owner_tile $instance]
      if {$other ne "" && $other ne $name} {
        lappend launches $instance
      }
    }
    if {![llength $launches]} continue
    set launches [lsort -unique $launches]
    set captures [lsort -unique [lmap end [get_fanout -from $input -flat -endpoints_only] {
      get_full_name [$end instance]
    }]]
    set path [find_timing_paths -through $input -path_delay min -group_path_count 1]
    set hold [expr {[llength $path] ? [format %.4f [get_property [lindex $path 0] slack]] : "none"}]
    set written 0
    foreach launch $launches {
      foreach capture $captures {
        if {![dict exists $late_of $launch/CLK] || ![dict exists $late_of $capture/CLK]} continue
        set skew [format %.4f [expr {[dict get $late_of $capture/CLK] - [dict get $late_of $launch/CLK]}]]
        puts $crossings [join [list [get_full_name $input] [owner_tile $launch] $launch $capture $skew $hold] \t]
        incr written
      }
    }
    if {!$written} {
      puts $crossings [join [list [get_full_name $input] [owner_tile [lindex $launches 0]] - - - $hold] \t]
    }
  }
}
close $crossings

# Feed paths into the memories
set feeds [open $out/memory_feeds.tsv w]
puts $feeds "pin\thold_ns"
foreach memory $memories {
  foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {![llength $path]} continue
    puts $feeds "[get_full_name $pin]\t[format %.4f [get_property [lindex $path 0] slack]]"
  }
}
close $feeds
close $figures
