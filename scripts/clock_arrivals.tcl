source [file join [file dirname [info script]] flat_load.tcl]

# The clock pin of every edge-triggered register of each clock, the SRAMs'
# among them, with its early and late rising arrival at the slow corner.
set csv [open $env(ARRIVALS) w]
puts $csv "clock,pin,early_ns,late_ns"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    puts $csv "$name,[get_full_name $pin],$early,$late"
  }
}
close $csv
puts "wrote $env(ARRIVALS)"
