proc existing {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "edit names [string tolower $kind] $name, which the database lacks"
  }
  return $object
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

# pins, cells, places and sizes of every signal net, to find those that an edit touched
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# The wires of a net whose pins changed or moved are destroyed, so that the
# incremental global route and the detailed router route it anew.
proc unroute_touched {before report} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set file [open $report w]
  puts $file [join [lsort $touched] \n]
  close $file
  return [llength $touched]
}

# Every other cell is held LOCKED while the legalizer runs, so that only the
# given cells move, and gets its own status back afterwards.
proc hold_others {movable} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $held
}

proc release {held} {
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
}

proc legalize_only {movable} {
  set held [hold_others $movable]
  detailed_placement
  release $held
}

# cells whose outputs reach no load are taken out, with the diodes on their nets
proc sweep_dead {candidates} {
  set block [ord::get_db_block]
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set outputs {}
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        lappend outputs $net
        if {[net_loads $net] || [llength [$net getBTerms]]} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      foreach net $outputs {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed $name
      dict unset candidates $name
      set changed 1
    }
  }
  return $removed
}

# the net of a new cell's pin takes the copy of its signal whose driver is nearest
proc nearest_copy {iterm copies} {
  set block [ord::get_db_block]
  set here [centre [$iterm getInst]]
  set best ""
  set best_distance ""
  foreach name $copies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set there [centre [expr {[string match *dbBTerm* $driver] ? $driver : [$driver getInst]}]]
    set gap [distance $here $there]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "" && $best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
}

proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain port]} {
      dict set chains $chain port $port
      dict set chains $chain flops {}
    } elseif {[string trim $line] ne ""} {
      dict with chains $chain {
        lappend flops [string trim $line]
      }
    }
  }
  close $file
  return $chains
}

proc rename_in_chains {chains old new} {
  dict for {chain record} $chains {
    set position [lsearch -exact [dict get $record flops] $old]
    if {$position >= 0} {
      dict set chains $chain flops [lreplace [dict get $record flops] $position $position $new]
    }
  }
  return $chains
}

proc write_chains {chains path} {
  set file [open $path w]
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain flops]
    puts $file "chain $chain [dict get $chains $chain port] [llength $flops] [lindex $flops 0] [lindex $flops end]"
    foreach flop $flops {
      puts $file "  $flop"
    }
  }
  close $file
}

# clock sinks in columns a leaf's reach wide, up one column and down the next
proc by_place {a b} {
  global eco_clock_reach
  set block [ord::get_db_block]
  set width [expr {$eco_clock_reach * [$block getDbUnitsPerMicron]}]
  lassign [centre [$block findInst [lindex $a 0]]] ax ay
  lassign [centre [$block findInst [lindex $b 0]]] bx by
  set column_a [expr {$ax / $width}]
  set column_b [expr {$bx / $width}]
  if {$column_a != $column_b} {
    return [expr {$column_a - $column_b}]
  }
  return [expr {$column_a % 2 ? $by - $ay : $ay - $by}]
}

# nets of a clock tree by level, from the leaves up, as far as the nets are
# driven by buffers that a new branch may copy
proc tree_levels {leaf_names limit} {
  set block [ord::get_db_block]
  set level [lmap name $leaf_names {$block findNet $name}]
  set levels [list $level]
  while {1} {
    set above [dict create]
    foreach net $level {
      set driver [net_driver $net]
      if {$driver eq "" || [string match *dbBTerm* $driver]} {
        return $levels
      }
      set buffer [$driver getInst]
      if {[$buffer isDoNotTouch] || [llength [$buffer getITerms]] > 4} {
        return $levels
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          dict set above [$iterm getNet] 1
        }
      }
    }
    set level [dict keys $above]
    lappend levels $level
  }
}

# the nearest net of a level of the tree with room for one more load, within reach
proc tree_open {source depth place reach limit} {
  global levels
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set open ""
  foreach net [lindex [dict get $levels $source] $depth] {
    set gap [distance $place [centre [[net_driver $net] getInst]]]
    if {[net_loads $net] < $limit && ($open eq "" || $gap < $open_gap)} {
      lassign [list $net $gap] open open_gap
    }
  }
  if {$open ne "" && $open_gap <= $reach * $units} {
    return $open
  }
  return ""
}

# a new net at a level of the tree, driven by a twin of the nearest driver
# of that level, whose input takes an open net of the level above, made the
# same way where none is within twice the reach
proc tree_twin {source depth place reach limit} {
  global levels clock_buffers created
  set block [ord::get_db_block]
  if {$depth + 1 >= [llength [dict get $levels $source]]} {
    error "no room in the clock tree of $source near $place"
  }
  set nearest ""
  foreach net [lindex [dict get $levels $source] $depth] {
    set gap [distance $place [centre [[net_driver $net] getInst]]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      lassign [list $net $gap] nearest nearest_gap
    }
  }
  set parent [tree_open $source [expr {$depth + 1}] $place [expr {2 * $reach}] $limit]
  if {$parent eq ""} {
    set parent [tree_twin $source [expr {$depth + 1}] $place [expr {2 * $reach}] $limit]
  }
  set model [[net_driver $nearest] getInst]
  set name "eco_clock_[dict size $clock_buffers]"
  set twin [odb::dbInst_create $block [$model getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType [$nearest getSigType]
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign $place x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  dict set clock_buffers $name $twin
  dict set created $name $twin
  set level [lindex [dict get $levels $source] $depth]
  dict set levels $source [lreplace [dict get $levels $source] $depth $depth [linsert $level end $net]]
  return $net
}
