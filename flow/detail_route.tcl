source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

# Fillers go in ahead of the route, so that the router sees their rails.
filler_placement $fill_cells
global_connect
check_placement -verbose

read_guides $build/global_route.guide
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/route.odb
write_def $build/route.def
