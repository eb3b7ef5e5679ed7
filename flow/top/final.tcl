source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $build/route.odb
set ::clock_tree_built 1
read_modes
layout_settings

# checks of the routed layout
check_placement -verbose
check_antennas -report_file $build/reports/final_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/final_grid_$net.rpt
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
# the port budgets take the mean clock arrival with the extracted wires
read_modes
set stage final
source [file join [file dirname [info script]] report_stage.tcl]
