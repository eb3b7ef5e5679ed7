source [file join [file dirname [info script]] load.tcl]
read_db $build/scan.odb
source [file join [file dirname [info script]] constraints.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
