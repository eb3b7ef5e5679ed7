source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $build/cts.odb
set ::clock_tree_built 1
read_modes
layout_settings
source $build/floorplan_plan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
lassign $strip_area strip_left strip_bottom strip_right strip_top

# antenna cells at the partitions
# The partition's abstract hides the gates behind its pins from the antenna
# check, so every net into a partition gets a diode beside the pin, and
# every gate that a partition drives gets one beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      set y [expr {[$box yMin] > $middle ? $strip_bottom : $core_bottom}]
      lappend diodes [list $net [expr {[$box xMin] / double($units)}] $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          lappend diodes [list $net [expr {$x / double($units)}] [expr {$y / double($units)}]]
        }
      }
    }
  }
}
foreach diode $diodes {
  lassign $diode net x y
  set inst [odb::dbInst_create $block $diode_master partition_diode_[llength [$block getInsts]]]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "partition diodes: [llength $diodes]"
global_connect
detailed_placement
check_placement -verbose

# route and repair on the global routes
file delete -force $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
report_markers $build/reports/congestion.rpt "global_route overflow"
estimate_parasitics -global_routing
set stage global_route_first
source [file join [file dirname [info script]] report_stage.tcl]

file delete -force $build/reports/congestion.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
report_markers $build/reports/congestion.rpt "global_route overflow after repair"
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
set stage global_route
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
