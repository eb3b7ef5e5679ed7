# kind and cell of each member of a spare cluster
set spare_mix {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_2
  mux2  sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  flop  sg13g2_sdfrbpq_1
}

# Loads of a tie cell, at most the library's default max_fanout. Repair buffers behind a tie cell
# with more, or warns (RSZ-9918) where the tie cell is dont_touch.
set spare_tie_loads 8

# signal inputs of a cell that are tied low: all but the reset
proc spare_low_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "RESET_B"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Clusters of spare cells, a share of the logic cells, on a regular grid over the rows, and one
# more at the centre of each box given in um, for logic that the grid leaves out of reach. Each
# cluster has tie cells of its own, and its flop takes neither clock nor scan. The gates and
# ties are dont_touch. The flop stays free, because the tree builder stops on a dont_touch flop
# (ODB-0370).
proc insert_spares {fraction {boxes {}}} {
  global spare_mix spare_tie_loads tie_low tie_high
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # logic cells at this stage
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller]} {
      incr logic
    }
  }
  set kinds [expr {[llength $spare_mix] / 2}]
  set clusters [expr {max(1, round($fraction * $logic / $kinds))}]

  # members of a cluster, with a tie-low cell wherever the last one is full
  set low_master [$db findMaster [lindex $tie_low 0]]
  set high_master [$db findMaster [lindex $tie_high 0]]
  set members [list tie_high $high_master]
  set width [$high_master getWidth]
  set room 0
  set lows 0
  foreach {kind name} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the library"
    }
    set loads [llength [spare_low_pins $master]]
    if {$loads > $room} {
      lappend members tie_low[incr lows] $low_master
      incr width [$low_master getWidth]
      set room $spare_tie_loads
    }
    incr room -$loads
    lappend members $kind $master
    incr width [$master getWidth]
  }

  set rows {}
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }

  # grid
  # The pitch starts from the row area a cluster would have, and shrinks until enough grid
  # points fall on a row with room for a whole cluster, since macros and their halos cut the rows.
  set core [$block getCoreArea]
  set pitch [expr {sqrt($row_area / $clusters)}]
  while {1} {
    set columns [expr {max(1, int([$core dx] / $pitch))}]
    set lines [expr {max(1, int([$core dy] / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]
    set spots {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
      for {set column 0} {$column < $columns} {incr column} {
        set left [expr {[$core xMin] + ($column + 0.5) * $step_x - $width / 2}]
        foreach row $rows {
          lassign $row x_min x_max y_min y_max orient site
          if {$y >= $y_min && $y < $y_max && $left >= $x_min && $left + $width <= $x_max} {
            lappend spots [list [expr {$x_min + int(($left - $x_min) / $site) * $site}] $y_min $orient]
            break
          }
        }
      }
    }
    if {[llength $spots] >= $clusters} {
      break
    }
    if {$pitch < $width} {
      error "no room for $clusters spare clusters"
    }
    set pitch [expr {$pitch * 0.97}]
  }

  # a cluster on the row with room nearest each box's centre
  set extra 0
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set centre_x [expr {round(($box_x0 + $box_x1) / 2.0 * $units)}]
    set centre_y [expr {round(($box_y0 + $box_y1) / 2.0 * $units)}]
    set best {}
    foreach row $rows {
      lassign $row x_min x_max y_min y_max orient site
      set left [expr {$x_min + int(($centre_x - $width / 2 - $x_min) / $site) * $site}]
      if {$left < $x_min || $left + $width > $x_max || $y_max <= $box_y0 * $units || $y_min >= $box_y1 * $units} {
        continue
      }
      set distance [expr {abs(($y_min + $y_max) / 2 - $centre_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $left $y_min $orient]
      }
    }
    if {$best eq {}} {
      error "no row with room for a spare cluster in {$box}"
    }
    lappend spots [lrange $best 1 end]
    incr extra
  }

  # cells and ties, side by side from the grid point
  set cluster 0
  set ties 0
  set held {}
  foreach spot $spots {
    lassign $spot x y orient
    set lows 0
    foreach {kind master} $members {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      if {$master eq $high_master} {
        set high [odb::dbNet_create $block spare_${cluster}_high]
        [$inst findITerm [lindex $tie_high 1]] connect $high
        incr ties
      } elseif {$master eq $low_master} {
        set low [odb::dbNet_create $block spare_${cluster}_low[incr lows]]
        [$inst findITerm [lindex $tie_low 1]] connect $low
        incr ties
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
          }
        }
      }
      if {![$master isSequential]} {
        lappend held [$inst getName]
      }
    }
    incr cluster
  }
  set_dont_touch [get_cells $held]
  global_connect

  puts [format "spares: %d cells in %d clusters of %s, %d tie cells, for %d logic cells, pitch %.1f by %.1f um, %d clusters placed by box" \
    [expr {$cluster * $kinds}] $cluster [join [dict keys $spare_mix] " "] $ties $logic \
    [expr {$step_x / $units}] [expr {$step_y / $units}] $extra]
}

# spare and tie cells by count and area, for the stage summaries
proc spare_summary {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spares 0
  set ties 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match *_tie_* [$inst getName]]} {
      incr ties
    } else {
      incr spares
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return [format "spare cells %d, their tie cells %d, area %.1f um2" $spares $ties $area]
}
