source [file join [file dirname [info script]] load.tcl]
read_db $build/global_place.odb

source [file join [file dirname [info script]] scan_stitch.tcl]

# spares, after the stitch so that they join no chain
source [file join [file dirname [info script]] spares.tcl]
insert_spares $spare_fraction

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
