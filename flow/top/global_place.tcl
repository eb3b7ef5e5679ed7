source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb
source [file join [file dirname [info script]] .. constraints.tcl]

global_placement -timing_driven -skip_io -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

# A domain with more flops than its chains can hold stops the stitch. The
# placement goes on, so that timing can be judged, and the miss is written
# where the make step prints it.
file delete $build/scan_stitch_failed.txt
if {[catch {source [file join [file dirname [info script]] .. scan_stitch.tcl]} message]} {
  set failure [open $build/scan_stitch_failed.txt w]
  puts $failure $message
  close $failure
  puts "scan stitch failed: $message"
}

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
