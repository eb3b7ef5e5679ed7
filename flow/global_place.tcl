source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb
source [file join [file dirname [info script]] constraints.tcl]

# With -skip_io the placer follows wire length alone, which the partition's slack allows, and a
# timing-driven placement left more overflow at global route.
global_placement -skip_io -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
