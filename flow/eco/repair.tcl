source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $build/edit.odb
set ::clock_tree_built 1
read_modes
layout_settings

set block [ord::get_db_block]
set before [net_state]

# The cells of the start database are held as they are, LOCKED and not to be
# touched, so that a repair neither moves, resizes nor removes one. Only the
# new cells and the buffers that the repairs add may change or move.
set file [open $build/edit_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set new_cells $name 1
}
close $file
set untouchable {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}
set held [hold_others $new_cells]

proc worst_slack {delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack]
}

# first repair on placement estimates
# The new cones come as synthesis built them, for ideal wires, and are rebuilt
# here as the placement stage rebuilt those of the start database. Repair on
# the global routes alone got stuck 1.1 ns short on the joint estimator.
global_route -start_incremental
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
set touched [unroute_touched $before $build/reports/eco_global_route_nets.txt]
global_route -end_incremental
puts [format "eco placement repair: setup %.3f ns on placement estimates" [worst_slack max]]

# repair rounds on the global routes
# A round that leaves a gcell edge over capacity has the next one spread the
# new cells again with the routability-driven placer before it repairs.
set crowded 0
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$crowded} {
    global_placement -incremental -routability_driven -density $place_density
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set touched [unroute_touched $before $build/reports/eco_global_route_nets.txt]
  file delete -force $build/reports/congestion.rpt
  global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
  report_markers $build/reports/congestion.rpt "eco round $round global_route overflow"
  set crowded [file exists $build/reports/congestion.rpt]
  estimate_parasitics -global_routing
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d nets touched since the edit" $round $setup $hold $touched]
  if {$setup >= $setup_margin && $hold >= 0 && !$crowded} {
    break
  }
}

repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt
release $held
foreach inst $untouchable {
  $inst setDoNotTouch 0
}
check_placement -verbose

set stage global_route
source [file join [file dirname [info script]] .. top report_stage.tcl]

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
