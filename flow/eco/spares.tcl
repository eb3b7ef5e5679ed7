source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
read_db $build/final.odb
set ::clock_tree_built 1
read_modes
layout_settings
read_spef $build/final.spef

# worst setup at the slow corner and hold at the fast one, through each rewired spare's output
set file [open $env(ECO_SPARES)]
set spares [split [string trim [read $file]] \n]
close $file
set out [open $build/reports/eco_spares.tsv w]
puts $out "spare\tsetup_ns\thold_ns"
foreach name $spares {
  set pin [get_pins $name/*]
  set output [lindex [lmap each $pin { expr {[get_property $each direction] eq "output" ? $each : [continue]} }] 0]
  set setup [find_timing_paths -through $output -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set hold [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
  set row [list $name]
  foreach path [list $setup $hold] {
    lappend row [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  }
  puts $out [join $row \t]
  puts "eco spare [join $row { }]"
}
close $out
