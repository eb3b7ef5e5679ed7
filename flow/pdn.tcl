# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $top_strap_layer]

# memory grids
set upright_instances {}
set turned_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getOrient] in {R0 MX MY R180}} {
    lappend upright_instances [$inst getName]
  } else {
    lappend turned_instances [$inst getName]
  }
}

if {[llength $upright_instances]} {
  define_pdn_grid -name upright_memory_grid -macro -instances $upright_instances \
    -voltage_domains CORE
  add_pdn_stripe -grid upright_memory_grid -layer $mesh_strap_layer -width $fifo_strap_width \
    -pitch $fifo_strap_pitch -offset [expr {$fifo_strap_pitch / 4}]
  add_pdn_connect -grid upright_memory_grid -layers [list Metal4 $mesh_strap_layer]
  add_pdn_connect -grid upright_memory_grid -layers [list $mesh_strap_layer $top_strap_layer]
}

# core TopMetal1 straps run on over the turned memories, and their grid only adds the vias
if {[llength $turned_instances]} {
  define_pdn_grid -name turned_memory_grid -macro -instances $turned_instances \
    -voltage_domains CORE
  add_pdn_connect -grid turned_memory_grid -layers [list Metal4 $top_strap_layer]
}

pdngen
source [file join [file dirname [info script]] mesh_straps.tcl]
