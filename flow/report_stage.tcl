set reports $build/reports
file mkdir $reports
set summary $reports/${stage}_summary.rpt
set stream [open $summary w]

# slack by clock and scene
foreach scene [get_scenes] {
  set scene_name [get_name $scene]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $scene_name -path_group $clock_name \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      set worst [find_timing_paths -path_delay $side -scenes $scene_name -path_group $clock_name -group_path_count 1]
      set slack none
      if {[llength $worst]} {
        set slack [format %.3f [get_property [lindex $worst 0] slack]]
      }
      set line [format "%s %-10s %-8s %s worst %s tns %.3f failing %d" $stage $scene_name $clock_name \
        [expr {$side eq "max" ? "setup" : "hold "}] $slack $total [llength $ends]]
      puts $line
      puts $stream $line
    }
  }
}

# clock arrivals at the slow corner, scheduled sinks left out
set schedule_entries [read_schedule $skew_schedule]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [lmap pin [unscheduled_pins $clock_name $schedule_entries] {clock_arrival $pin $clock_name}]
  set arrivals [lsearch -all -inline -not $arrivals {}]
  if {[llength $arrivals]} {
    set line [format "%s clock %-8s registers %d arrival %.3f to %.3f ns" $stage $clock_name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $line
    puts $stream $line
  }
}
close $stream

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_setup_$name.rpt
  report_checks -path_delay min -path_group $name -group_path_count 10 -digits 3 > $reports/${stage}_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_design_area
report_design_area >> $summary
source [file join [file dirname [info script]] spares.tcl]
set stream [open $summary a]
puts $stream [spare_summary]
close $stream
