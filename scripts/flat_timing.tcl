source [file join [file dirname [info script]] flat_load.tcl]
set reports $env(REPORT_DIR)
file mkdir $reports

set failed 0
puts [format "%-11s %9s %9s %8s %9s %9s %8s" scene setup tns failing hold tns failing]
foreach scene {slow fast shift_slow shift_fast} {
  set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
  set line [format "%-11s" $scene]
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set slack [get_property [lindex $worst 0] slack]
    append line [format " %9.3f %9.3f %8d" $slack $total [llength $failing]]
    if {$slack < 0} {
      set failed 1
    }
    report_checks -path_delay $delay -scenes $scene -group_path_count 5 -sort_by_slack -digits 3 \
      > $reports/flat_${delay}_$scene.rpt
  }
  puts $line
}
set_mode func

if {$failed} {
  puts "flat timing: negative slack"
  exit 1
}
puts "flat timing: met in both modes at both corners"
