set reports $build/reports
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

# slack by scene and clock
# Every path group counts under "all", the bounds on crossings and resets too.
set scenes [concat {slow fast} $::shift_scenes]
foreach scene $scenes {
  set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
  foreach name [concat [lmap clock [all_clocks] {get_name $clock}] all] {
    set group [expr {$name eq "all" ? {} : [list -path_group $name]}]
    set line [format "%-10s %-9s" $scene $name]
    foreach {delay label} {max setup min hold} {
      set worst [find_timing_paths -path_delay $delay -scenes $scene {*}$group -group_path_count 1 -sort_by_slack]
      set failing [find_timing_paths -path_delay $delay -scenes $scene {*}$group -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      if {[llength $worst]} {
        append line [format "  %s %7.3f %9.3f" $label [get_property [lindex $worst 0] slack] $total]
      } else {
        append line [format "  %s %7s %9s" $label - -]
      }
    }
    puts $summary $line
    puts "$stage $line"
  }
}
set_mode func

# clocks and size
close $summary
report_clock_latency -digits 3 >> $reports/${stage}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow >> $reports/${stage}_summary.rpt
report_design_area >> $reports/${stage}_summary.rpt
source [file join [file dirname [info script]] .. spares.tcl]
set summary [open $reports/${stage}_summary.rpt a]
puts $summary [spare_summary]
close $summary
foreach scene $scenes {
  set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 > $reports/${stage}_hold_$scene.rpt
}
set_mode func
report_clock_arrivals
