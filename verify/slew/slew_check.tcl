# Transition limits of one level, in one mode, at one corner
#
# Reads the level's final netlist and the parasitics that its sign-off run
# extracted, with the mode's SDC, and writes every pin over a transition limit,
# the cells' own and the SDC's, with the clock-path limit among them. The
# result is one line in SLEW_OUT:
#
#   LEVEL:electrical:slew/MODE/CORNER: N pins over; ...; M are over the SDC's limit on clock paths
#
# and a table of the pins over, in SLEW_OUT with .pins added.

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SLEW_NETLISTS) {
  read_verilog $netlist
}
set level $::env(SLEW_LEVEL)
link_design $level
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

source [file join [file dirname [info script]] .. annotation.tcl]
check_parasitic_annotation

# The violators' table, read back line by line: any line that is not a title, a
# header, a rule or a violator stops the check.
with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
set over {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
    puts "ERROR: unparsed line in the slew report: $line"
    exit 1
  }
  lappend over [list $pin $limit $slew $slack]
}

set clock_pins 0
set table [open $::env(SLEW_OUT).pins w]
foreach entry [lsort -real -index 3 $over] {
  lassign $entry pin limit slew slack
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  if {$object eq ""} {
    puts "ERROR: pin $pin of the slew report is not in the design"
    exit 1
  }
  set clock [expr {[llength [get_property $object clocks]] > 0}]
  incr clock_pins $clock
  puts $table [format "%s\t%s\t%s\t%s" $pin $slew $limit [expr {$clock ? "clock" : "data"}]]
}
close $table

set name "$level:electrical:slew/$::env(SLEW_MODE)/$::env(SLEW_CORNER)"
set result [open $::env(SLEW_OUT) w]
if {[llength $over]} {
  set worst [lrange [lsort -real -index 3 $over] 0 1]
  set named [join [lmap entry $worst { lassign $entry pin limit slew; format "%s %s ns (at most %s)" $pin $slew $limit }] ", "]
  puts $result "$name: [llength $over] pins over; worst $named; $clock_pins are over the SDC's limit on clock paths"
} else {
  # the least margin to a limit, for the record, from the report of the worst pin
  with_output_to_variable text { report_check_types -max_slew -digits 4 }
  if {![regexp -line {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(MET\)\s*$} $text -> pin limit slew slack]} {
    puts "ERROR: no worst pin in the slew report: $text"
    exit 1
  }
  puts $result "$name: 0 pins over; least slack $slack ns at $pin ($slew ns, at most $limit)"
}
close $result
