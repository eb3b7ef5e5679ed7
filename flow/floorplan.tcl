source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $env(NETLIST)
link_design $design

source $build/outline.tcl
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

source $build/macros.tcl

# macros fixed, with a keep-out of the halo for the placers
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] scan_swap.tcl]

source [file join [file dirname [info script]] pdn.tcl]

source $build/pins.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/floorplan_grid_$net.rpt
}
report_design_area

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
