# Rotation tile: CI gate on the placed database, legalized so that the rails join

source flow/common/stage.tcl

load_stage 7_detail_place
set failures 0

# every endpoint constrained, in both modes
foreach mode {func shift} {
    read_sdc constraints/rot_tile/$mode.sdc
    set report $::env(STAGE_DIR)/reports/gate_unconstrained_$mode.txt
    check_setup -unconstrained_endpoints -verbose > $report
    set lines [llength [split [string trim [read [open $report]]] \n]]
    if {$lines > 0 && [file size $report] > 0} {
        puts "FAIL: unconstrained endpoints in mode $mode, see $report"
        incr failures
    }
}

# every instance placed legally, macros included
if {[catch {check_placement -verbose} message]} {
    puts "FAIL: placement: $message"
    incr failures
}

# every supply pin on a net, and each supply net in one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: supply $net: $message"
        incr failures
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set master_term [$term getMTerm]
        if {[$master_term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "FAIL: unconnected supply pin [$inst getName]/[$master_term getName]"
            incr failures
            break
        }
    }
}

if {$failures} {
    puts "gate check: $failures failures"
    exit 1
}
puts "gate check: PASS"
