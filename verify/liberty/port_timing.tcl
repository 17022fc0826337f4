# Port timing of the flat top at one corner, in the conditions that the timing model is written in

# Design
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PORT_NETLISTS) {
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
  read_spef $::env(PORT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
  }
}
read_parasitics

# Constraints
# The model is written from the functional mode with ideal port edges (no driving cell) and no uncertainty, and its
# arcs count from the clock port. The port budgets do not enter it. Any period serves, since a setup margin is taken
# as the period less the slack.
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load $::env(PORT_LOAD) [all_outputs]
read_parasitics

source [file join [file dirname [info script]] .. annotation.tcl]
check_parasitic_annotation

set figures [open $::env(PORT_OUT) w]
puts $figures "figure\tport\tedge\tvalue_ns\tcell\tlibrary"
proc figure {name port edge value far} {
  puts $::figures [join [list $name $port $edge [format %.5f $value] {*}$far] \t]
}

# Cell and library at the far end of a figure, so that one that rests on a memory's or a typical-only model can be
# told apart
proc cell_of {instance} {
  set cell [get_property $instance liberty_cell]
  list [get_property $cell name] [get_name [get_property $cell library]]
}
proc far_cell {path side} {
  set pin [get_property $path $side]
  if {[get_property $pin is_port]} {
    return {port -}
  }
  cell_of [$pin instance]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

# Clock insertion
# The earliest early and the latest late arrival over every register clock pin, the memories' and the flops inside
# the tiles included, as the model's clock tree paths give them from the clock port.
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late < -1e10 || $early > 1e10} continue
  if {$earliest eq "" || $early < $earliest} { set earliest $early; set earliest_cell [cell_of [$pin instance]] }
  if {$latest eq "" || $late > $latest} { set latest $late; set latest_cell [cell_of [$pin instance]] }
}
if {$earliest eq ""} {
  puts "ERROR: no clock arrival at any register"
  exit 1
}
figure insertion_min clk rise $earliest $earliest_cell
figure insertion_max clk rise $latest $latest_cell

# Clock to output
# Measured before any input delay is set, so that every path to an output starts at a register. Delay arcs carry
# no derates, as the model's do not, since the timer that reads the model derates them as cell delays.
set outputs [get_ports -quiet $::env(PORT_OUTPUTS) -filter "direction == output"]
if {![llength $outputs]} {
  puts "ERROR: no output matches $::env(PORT_OUTPUTS)"
  exit 1
}
set_output_delay 0.0 -clock clk $outputs
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {figure_name side} {clock_to_output_max max clock_to_output_min min} {
      set path [worst_path -${edge}_to $port -path_delay $side]
      if {$path eq ""} {
        puts "ERROR: no $side path to $name ($edge)"
        exit 1
      }
      figure $figure_name $name $edge [get_property $path arrival] [far_cell $path startpoint]
    }
  }
}

# Setup and hold of the inputs
# A check arc is not derated where the model is read, so the model carries the mode's own derates in its setup and
# hold, and so do these figures. With the input at the clock edge, the setup margin is the period less the worst
# late slack and the hold margin the worst early slack negated.
set derates {}
set sdc [open $::env(PORT_SDC)]
foreach line [split [read $sdc] \n] {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
}
close $sdc
if {![llength $derates]} {
  puts "ERROR: no set_timing_derate in $::env(PORT_SDC)"
  exit 1
}
foreach line $derates {
  eval $line
}

set inputs [get_ports -quiet $::env(PORT_INPUTS) -filter "direction == input"]
if {![llength $inputs]} {
  puts "ERROR: no input matches $::env(PORT_INPUTS)"
  exit 1
}
set_input_delay 0.0 -clock clk $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set path [worst_path -${edge}_from $port -path_delay max]
    if {$path eq ""} {
      puts "ERROR: no late path from $name ($edge)"
      exit 1
    }
    figure setup $name $edge [expr {$period - [get_property $path slack]}] [far_cell $path endpoint]
    set path [worst_path -${edge}_from $port -path_delay min]
    if {$path eq ""} {
      puts "ERROR: no early path from $name ($edge)"
      exit 1
    }
    figure hold $name $edge [expr {-[get_property $path slack]}] [far_cell $path endpoint]
  }
}
close $figures
