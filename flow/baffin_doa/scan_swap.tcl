# Scan flops for chains 16 to 19: swap every flop of the top but the reset synchronizer

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en drives nothing"
}

# Reset tree from rst_n, through buffers and inverters alone
set reset_nets [list [[$block findBTerm rst_n] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reset_nets [$output getNet]
        }
      }
    }
  }
}

# The synchronizer's flops take rst_n at their reset, and stay out of the chains so that no chain starts or ends on its first stage.
proc on_reset_tree {inst} {
  set reset [$inst findITerm RESET_B]
  expr {$reset ne "NULL" && [$reset getNet] in $::reset_nets}
}

set scan_twin [dict create]
foreach pair $scan_flops {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $scan_twin $from]} {
    continue
  }
  if {[on_reset_tree $inst]} {
    incr kept
    continue
  }
  set master [$db findMaster [dict get $scan_twin $from]]
  set name [$inst getName]
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block $master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept left in the reset synchronizer"
