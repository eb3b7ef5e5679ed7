source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/repair.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] skew.tcl]
set block [ord::get_db_block]

# input diodes
# The top's wire to an input is not seen here, so every input net gets a
# diode beside its first load to protect the gates behind the port.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  # a name that ends in an index reads as a bus in SPEF, so the brackets go
  set diode [odb::dbInst_create $block $diode_master input_diode_[string map {[ _ ] {}} [$bterm getName]]]
  set load [[lindex $loads 0] getInst]
  $diode setLocation {*}[$load getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}
puts "input diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
set stage global_route
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
