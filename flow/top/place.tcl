source [file join [file dirname [info script]] load.tcl]
read_db $build/global_place.odb
source [file join [file dirname [info script]] .. constraints.tcl]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The first setup repair can be taken back whole (RSZ-9930) when full timing
# disagrees with its estimate, and it can leave long broadcast nets over their
# slew limit. A second round of both repairs settles it.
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
