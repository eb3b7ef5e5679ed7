source [file join [file dirname [info script]] load.tcl]
read_db $build/global_place.odb
source [file join [file dirname [info script]] .. constraints.tcl]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Setup repair sizes down buffers on long broadcast nets, which can then
# break a slew limit, and their repair slows the reset tree. One more round
# of both settles it.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] .. report_timing.tcl]
report_failing_paths -format tsv -max_count 200 -file $build/reports/place_failing.tsv

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
