source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $env(BLOCK_LEF)
read_verilog $env(NETLIST)
link_design $design

source $build/floorplan_plan.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# partitions west to east by instance name, so u_stream0 is westmost
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_cell} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != [llength $block_origins]} {
  error "[llength $partitions] partitions for [llength $block_origins] places"
}
foreach name $partitions origin $block_origins {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# The channels and the band under the partitions are left to routes, but for
# the band beneath each partition's converter pins, which holds their input
# registers and hold cells. With the strip at its outline's 56 rows, logic
# and buffers that spilled into them crowded the channels beyond repair.
foreach box [concat $channels $band_blockages] {
  create_blockage -region $box
}

source [file join [file dirname [info script]] .. scan_swap.tcl]

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] pins.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] regions.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/floorplan_grid_$net.rpt
}
report_design_area

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
