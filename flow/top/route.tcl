source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $build/global_route.odb
set ::clock_tree_built 1
read_modes
layout_settings

# Fillers go in ahead of the route, so that the router sees their rails.
filler_placement $filler_cells
global_connect
check_placement -verbose

read_guides $build/global_route.guide
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
report_markers $build/reports/route_drc.rpt "detailed_route"
puts "detailed_route: [check_antennas -report_file $build/reports/route_antennas.rpt] antenna violations"

write_db $build/route.odb
write_def $build/route.def
