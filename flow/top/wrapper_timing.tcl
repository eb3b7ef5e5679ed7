source [file join [file dirname [info script]] .. kit.tcl]
set corner $env(VIEW_CORNER)
set views $env(VIEW_DIR)

switch $corner {
  slow {
    set cell_library $slow_cell_lib
  }
  typ {
    set cell_library [string map {slow_1p08V_125C typ_1p20V_25C} $slow_cell_lib]
  }
  fast {
    set cell_library $fast_cell_lib
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $cell_library
read_liberty $views/asrc_top_$corner.lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/asrc_top.lef
read_verilog $env(WRAPPER_NETLIST)
link_design asrc_wrapper

set ::view_arrivals $views/asrc_top_${corner}_arrivals.csv
read_sdc $env(WRAPPER_SDC)

# worst setup and hold slack of each data port, through the view
proc worst_slack {direction port delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set table [open $env(WRAPPER_SLACKS) w]
puts $table "corner\tcheck\tport\tslack_ns"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [sta::is_clock [sta::get_port_pin $port]]} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack $direction $port $delay]
    if {$slack ne ""} {
      puts $table "$corner\t$check\t[get_full_name $port]\t$slack"
    }
  }
}
close $table
