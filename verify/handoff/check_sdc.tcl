# A hand-off SDC read alone, on the block's timing model behind a wrapper with the block's ports

set sdc $::env(SDC_CHECK_SDC)
if {![file isfile $sdc] || [file size $sdc] == 0} {
  puts "ERROR: $sdc is missing or empty"
  exit 1
}

# Every message of the reading is kept, so that a warning fails the check too. read_sdc stops at the first command
# that fails, and the rest of the file would go unread.
sta::redirect_string_begin
set failed [catch {
  read_liberty $::env(SDC_CHECK_LIB)
  read_verilog $::env(SDC_CHECK_NETLIST)
  link_design $::env(SDC_CHECK_TOP)
  read_sdc $sdc
} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  regsub {^Error: } $message "" message
  puts "ERROR: $message"
  exit 1
}
if {[regexp -line {^(Warning|Error).*$} $said line]} {
  puts "ERROR: reading $sdc gave '$line'"
  exit 1
}
if {![llength [all_clocks]]} {
  puts "ERROR: $sdc creates no clock"
  exit 1
}

# Every port but the clock's needs its delays, so a file that constrains nothing fails here.
with_output_to_variable setup { check_setup }
if {[string trim $setup] ne ""} {
  puts $setup
  puts "ERROR: check_setup is not clean on $sdc"
  exit 1
}

# Worst slack at the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side check} {max setup min hold} {
  foreach {option ports kind end} [list -from $inputs inputs startpoint -to $outputs outputs endpoint] {
    set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "ERROR: no $check check at the $kind"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "%-7s %-5s worst slack %+.3f ns at %s" $kind $check [get_property $path slack] \
      [get_full_name [get_property $path $end]]]
  }
}
puts "PASS [file tail $sdc] on [file tail $::env(SDC_CHECK_LIB)]:\
  [llength $inputs] inputs and [llength $outputs] outputs with delays"
