set reports $build/reports
file mkdir $reports

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $reports/place_setup_$name.rpt
  report_checks -path_delay min -path_group $name -group_path_count 5 -digits 3 \
    > $reports/place_hold_$name.rpt
}
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
source [file join [file dirname [info script]] spares.tcl]
set summary [open $reports/place_summary.rpt a]
puts $summary [spare_summary]
close $summary
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths]} {
    puts "worst setup slack $name [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}
