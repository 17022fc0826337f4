# Synthesis of one level of Baffin-DOA
#
#   gatesyn tools/synth.tcl top NAME files LIST.f libs {LIB..} sdc FILE out NETLIST
#       [lefs {LEF..}] [blackboxes {MODULE..}] [dont_use {CELL..}] [threads N] [reports DIR]

set options [dict create lefs {} blackboxes {} dont_use {} threads 1 reports {}]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top files libs sdc out} {
    if {![dict exists $options $key]} {
        puts stderr "synth.tcl: $key is missing"
        exit 2
    }
}

set_thread_count [dict get $options threads]

# Liberty files go macros last, since the first one sets the units. A module
# that has no view yet, such as a hardened block before its abstract exists,
# is named under blackboxes and stays an instance.
foreach lib [dict get $options libs] {
    read_liberty $lib
}
if {[llength [dict get $options dont_use]]} {
    set_dont_use -quiet [dict get $options dont_use]
}
foreach lef [dict get $options lefs] {
    read_lef $lef
}

# Registers stay as the RTL writes them, so that the scan swap finds every one
# and the equivalence check pairs them by name without complements.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list [open [dict get $options files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $list

set read_options [list -top [dict get $options top]]
foreach module [dict get $options blackboxes] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the registers' mean clock arrival. gatesyn counts
# them from the clock's source unless a latency is given, and would take the
# depth of the estimated tree off every port path.
set_clock_latency 0 [all_clocks]

synthesize -effort max
report_results

set reports [dict get $options reports]
if {$reports ne ""} {
    file mkdir $reports
    report_cell_usage > $reports/synth_cells.txt
    report_design_area > $reports/synth_area.txt
    report_checks -path_count 5 > $reports/synth_paths.txt
    report_estimate > $reports/synth_estimate.txt
    write_register_record $reports/synth_registers.tsv
}

write_netlist [dict get $options out]
