# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 runs over the partitions too, which leave that layer free.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $mesh_layer -width $mesh_width \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core_grid -layer $top_layer -width $top_width \
  -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $mesh_layer]
add_pdn_connect -grid core_grid -layers [list $mesh_layer $top_layer]

# partitions
# Their supply pins are TopMetal1 straps, so the top only drops vias onto
# them from its TopMetal2 straps.
define_pdn_grid -name partition_grid -macro -cells $block_cell -voltage_domains CORE \
  -halo [list $block_halo_x $block_halo_y]
add_pdn_connect -grid partition_grid -layers [list $mesh_layer $top_layer]

pdngen
