# Sign-off's extraction of one level, plain and then with the level's metal fill as wires of a grounded net

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(FILL_OUT)

# Plain
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $out/plain.spef

# Fill boxes
# The fill is a special net, so the SPEF leaves it out and its coupling to every signal net is written as
# capacitance to ground. Fill is floating in silicon, so grounding it over-states what it adds.
set handle [open $::env(FILL_SHAPES)]
if {[gets $handle header] < 0 || ![regexp {^units (\d+)$} $header -> units]} {
  puts "ERROR: $::env(FILL_SHAPES) does not begin with its units"
  exit 1
}
set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set layers {}
set count 0
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
    puts "ERROR: $::env(FILL_SHAPES): unreadable line '$line'"
    exit 1
  }
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "ERROR: no layer $name in the technology"
      exit 1
    }
    dict set layers $name $layer
  }
  odb::dbSBox_create $wire [dict get $layers $name] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] STRIPE
  dict incr placed $name
  incr count
}
close $handle
dict for {name number} $placed {
  puts "fill: $number boxes on $name"
}
puts "fill: $count boxes in all"

# With fill
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $out/fill.spef
