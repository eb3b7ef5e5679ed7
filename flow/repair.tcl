source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] skew.tcl]
estimate_parasitics -placement

# port buffers, limits, and a buffer tree on the scan enable, which both modes hold constant
buffer_ports -inputs -outputs
repair_design

# setup, then hold in every mode at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_modes $env(MODE_SDC_FILES)
estimate_parasitics -placement
set stage repair
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/repair.odb
write_def $build/repair.def
write_verilog $build/repair.v
