source [file join [file dirname [info script]] load.tcl]
read_db $env(CHECK_DB)
foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}
set block [ord::get_db_block]
set faults {}

# constraints
set report $build/check_setup_[file rootname [file tail [lindex $env(SDC_FILES) end]]].rpt
check_setup -verbose -unconstrained_endpoints -loops -multiple_clock -generated_clocks > $report
if {[file size $report] > 0} {
  lappend faults "check_setup: see $report"
}

# unclocked registers
# A register with its clock pin tied is a spare flop, and needs no clock.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    puts "unclocked register pin [get_full_name $pin]"
    incr unclocked
  }
}
if {$unclocked > 0} {
  lappend faults "$unclocked register clock pins have no clock"
}
check_setup -verbose -no_input_delay -no_output_delay

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# supplies
set legal [expr {[info exists env(CHECK_LEGAL)] && $env(CHECK_LEGAL)}]
# cells that are not yet legal touch no rail, so the grid alone is checked then
set grid_scope [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope -error_file $build/check_grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}
# every supply stripe of a memory takes a via from the grid
set landings {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      foreach box [$wire getViaBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
          lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach inst $macros {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set stripes 0
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set stripe [$geometry getBox]
        $transform apply $stripe
        incr stripes
        foreach landing $landings {
          lassign $landing x0 y0 x1 y1
          if {$x0 < [$stripe xMax] && [$stripe xMin] < $x1 && $y0 < [$stripe yMax] && [$stripe yMin] < $y1} {
            incr reached
            break
          }
        }
      }
    }
    puts "[$inst getName] [$mterm getName]: $reached of $stripes stripes reached"
    if {$reached < $stripes} {
      lappend faults "[$inst getName] [$mterm getName]: [expr {$stripes - $reached}] supply stripes without a via"
    }
  }
}

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$loose} {
  lappend faults "$loose supply pins have no net"
}

if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "check of [file tail $env(CHECK_DB)] with [file tail [lindex $env(SDC_FILES) end]]: clean"
