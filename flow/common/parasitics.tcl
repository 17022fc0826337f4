# Extracted wires for timing

# Timing sees the extracted wires only once they are read back from SPEF, and
# sign-off times each corner on the extracted capacitance scaled through the
# SPEF's capacitance unit (1.12 at slow, 1 at typical, 0.88 at fast). This
# writes the extraction to SPEF with that corner's scale and reads it back.
set ::capacitance_scale [dict create slow 1.12 typical 1.0 fast 0.88]

proc read_extracted_wires {spef corner args} {
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set scale [dict get $::capacitance_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no '*C_UNIT 1 PF' line in $spef"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef {*}$args $spef
}
