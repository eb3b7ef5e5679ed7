source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb
source [file join [file dirname [info script]] .. constraints.tcl]

global_placement -timing_driven -skip_io -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] .. scan_stitch.tcl]

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
