source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
read_db $env(READBACK_ODB)
set ::clock_tree_built 1
read_modes
layout_settings

# The routed wires are set aside in this session, so that the global router routes every
# net of the database afresh, with the layout's own adjustments, and counts its overflow.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr routed
}
puts "readback $env(READBACK_NAME): $routed routed nets read"

set report $build/reports/readback_$env(READBACK_NAME)_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -verbose
report_markers $report "readback $env(READBACK_NAME) global_route overflow"
