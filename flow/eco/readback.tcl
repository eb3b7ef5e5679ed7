source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
read_db $env(READBACK_ODB)
set ::clock_tree_built 1
read_modes
layout_settings

# a fresh global route over the routed database, with the layout's own adjustments
set report $build/reports/readback_$env(READBACK_NAME)_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -verbose
report_markers $report "readback $env(READBACK_NAME) global_route overflow"
