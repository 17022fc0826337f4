# Extracted wires for timing

# The platform's RC file, which every stage sources for its estimates, also sets
# each via's resistance (2 ohm a cut on Via1 to Via4), and the database keeps
# that. The technology LEF gives 20 ohm, as sign-off's extraction takes. Every
# extraction for timing therefore first sets each cut layer back to the
# resistance of the technology LEF.
proc use_lef_cut_resistances {tech_lef} {
  set channel [open $tech_lef]
  set lines [split [read $channel] \n]
  close $channel
  set tech [ord::get_db_tech]
  set resistances [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      dict set resistances $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      if {$cut && ![dict exists $resistances $layer]} {
        error "cut layer $layer has no RESISTANCE in $tech_lef"
      }
      set layer ""
    }
  }
  if {![dict size $resistances]} {
    error "no cut layer with a resistance in $tech_lef"
  }
  dict for {name ohms} $resistances {
    set db_layer [$tech findLayer $name]
    if {$db_layer eq "NULL" || $db_layer eq ""} {
      error "cut layer $name of $tech_lef is not in the database"
    }
    $db_layer setResistance $ohms
  }
  puts "use_lef_cut_resistances: [dict size $resistances] cut layers from $tech_lef ([join [dict keys $resistances] {, }])"
}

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
