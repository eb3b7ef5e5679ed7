source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $env(ECO_START)
set ::clock_tree_built 1
read_modes
layout_settings

set block [ord::get_db_block]
set touched [dict create]
set report [open $build/reports/eco_rewire.txt w]

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# A pin leaves the net that the edit list expects and joins the other; both nets lose their wires.
proc eco_move_pin {inst_name pin old new} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old} {
    error "eco: $inst_name/$pin is on '$current', the edit expects '$old'"
  }
  set target [$block findNet $new]
  if {$target eq "NULL"} {
    error "eco: no net $new"
  }
  if {$old ne ""} {
    dict set ::touched $old 1
  }
  dict set ::touched $new 1
  # spare cells are held do-not-touch from their placement on, and stay so once rewired
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch $held
  puts $::report "$inst_name $pin $old -> $new"
}

set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -start_incremental
source $env(ECO_EDITS)

# every touched net is routed again in full
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
close $report
puts "eco: [dict size $touched] nets to route again"

file delete -force $build/reports/congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
report_markers $build/reports/congestion.rpt "eco global_route overflow"

# The router needs the partitions' pins on Metal4 within reach; the new routes follow their guides.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
report_markers $build/reports/route_drc.rpt "detailed_route"
puts "detailed_route: [check_antennas -report_file $build/reports/route_antennas.rpt] antenna violations"

write_db $build/route.odb
write_def $build/route.def
