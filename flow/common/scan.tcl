# Scan insertion by database edits: flop swap and chain stitching

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which now has no other use: the tie cell
# and buffer that held a scan output low before stitching.
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                remove_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Swaps each flop for its scan twin, given as plain:scan pairs, keeping its
# name and nets. The scan enable goes to every flop; the scan data inputs stay
# open until the chains are stitched.
proc swap_scan_flops {pairs enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins [dict create]
    foreach pair $pairs {
        lassign [split $pair :] plain scan
        dict set twins $plain [$db findMaster $scan]
    }
    set enable_net [port_net $block $enable]

    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} {
            continue
        }
        set name [$inst getName]
        set twin [odb::dbInst_create $block [dict get $twins $master] "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$twin findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $twin rename $name
        incr count
    }

    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm SCD] eq "NULL" && ![string match *gcp* [$master getName]]} {
            puts "swap_scan_flops: [$inst getName] ([$master getName]) has no scan twin"
            incr plain
        }
    }
    puts "swap_scan_flops: $count flops swapped, $plain left plain"
    if {$plain} {
        error "flops without a scan twin"
    }
}

# Stitches the scan flops into chains by place. The die is cut into as many
# columns of equal flop count as there are chains. Each chain runs up the left
# half of its column and down the right half, row band by row band, so that
# both of its ends lie at the south edge.
proc stitch_scan_chains {count in_port out_port report} {
    set block [ord::get_db_block]
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set stream [open $report w]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column [lrange $flops $first $last]
        set half [expr {[llength $column] / 2}]

        set order {}
        foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                lassign $flop x y inst
                set row [expr {$y / $band}]
                set across [expr {($row % 2) ? -$x : $x}]
                lappend keyed [list [expr {$direction * $row}] $across $inst]
            }
            foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                lappend order [lindex $flop 2]
            }
        }

        # scan_in, through the flops, to scan_out
        set net [port_net $block "$in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [output_net $block $inst Q]
        }
        set out_net [port_net $block "$out_port\[$chain\]"]
        remove_driver $out_net
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${out_port}_driver_$chain"]
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $out_net
        set tail [lindex $order end]
        $driver setLocation {*}[$tail getLocation]
        $driver setPlacementStatus PLACED

        puts $stream "chain $chain: [llength $order] flops"
        foreach inst $order {
            puts $stream "  [$inst getName]"
        }
        puts "stitch_scan_chains: chain $chain has [llength $order] flops"
    }
    close $stream
    global_connect
}
