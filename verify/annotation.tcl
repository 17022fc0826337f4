# Parasitic annotation of a linked design

# A driver without parasitics means a SPEF of another layout or a lost one, which must not pass unseen. The only
# exception is an output that drives nothing, such as an unused spare cell's, whose dangling net the layout never
# routed. Exits on a miss.
proc check_parasitic_annotation {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set missing {}
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {[regexp {Found (\d+) unannotated drivers} $line]} {
      set section none
    } elseif {$section eq "none" && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
      if {[llength $pin] && (![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net]]))} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  puts "parasitics: [llength $missing] drivers with loads and no parasitics, $partial partly annotated,\
    $unloaded drivers of no load left unannotated"
  if {[llength $missing] || $partial} {
    puts "ERROR: some drivers have no parasitics: [lrange $missing 0 9]"
    exit 1
  }
}
