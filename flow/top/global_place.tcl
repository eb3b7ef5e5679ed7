source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb
source [file join [file dirname [info script]] .. constraints.tcl]

# The ports are fixed. With -skip_io the placer would drop its timing and routability aims.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# The register fence has gathered its block, and is lifted now. Port buffers and repair buffers
# join no group, so a standing fence pushes every one of them out to its west edge, and each
# register port net then crosses the block twice.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# spares, after the stitch so that they join no chain, and outside the lifted fence
# The converter input registers in the band are a partition's height from the strip, so each
# band window gets a cluster of its own.
source $build/floorplan_plan.tcl
source [file join [file dirname [info script]] .. spares.tcl]
insert_spares $spare_fraction $band_windows

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
