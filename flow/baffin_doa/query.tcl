# Tiles and memories of baffin_doa, found by their connections

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The tile index is tied at the top, so the tie cells behind tile_index name each tile.
proc tile_index {tile} {
  set index 0
  foreach bit {0 1} {
    set net [[$tile findITerm "tile_index\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      error "[$tile getName] has tile_index\[$bit\] open"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
        incr index [expr {1 << $bit}]
      }
    }
  }
  return $index
}

# Nearest instance of a master over signal nets, through standard cells only
proc nearest_of {starts master {hops 3}} {
  set seen [dict create]
  set front $starts
  for {set hop 0} {$hop < $hops} {incr hop} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[[$neighbour getMaster] getName] eq $master} {
            return $neighbour
          }
          if {![dict exists $seen $neighbour] && ![[$neighbour getMaster] isBlock]} {
            dict set seen $neighbour 1
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

# Tiles in the order of their index
proc tiles_by_index {} {
  set tiles [lrepeat 4 NULL]
  foreach tile [instances_of $::tile_master] {
    lset tiles [tile_index $tile] $tile
  }
  if {"NULL" in $tiles} {
    error "a tile index is missing"
  }
  return $tiles
}

# The factor memory wired straight to each tile
proc factor_memories {tiles} {
  set factors {}
  foreach tile $tiles {
    set memory [nearest_of [list $tile] $::factor_master 1]
    if {$memory eq "NULL" || $memory in $factors} {
      error "no factor memory of its own beside [$tile getName]"
    }
    lappend factors $memory
  }
  return $factors
}

# Cells that hang on the reset port through buffers and inverters alone: the synchronizer's flops, and the other
# cells there (the scan bypass)
proc reset_cells {} {
  set flops {}
  set others {}
  set front [list [[$::block findBTerm $::reset_port] getNet]]
  for {set hop 0} {$hop < 16 && [llength $front]} {incr hop} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        } elseif {[regexp {_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend others $inst
        }
      }
    }
    set front $next
  }
  if {![llength $flops]} {
    error "no flop hangs on $::reset_port"
  }
  return [dict create flops [lsort -unique $flops] others [lsort -unique $others]]
}
