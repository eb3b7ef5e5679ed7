source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
set build $env(BUILD_DIR)
set corner $env(VIEW_CORNER)
set views $env(VIEW_DIR)
file mkdir $views
set_thread_count $threads

# one corner a session, the partition's view of the same corner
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
read_liberty $env(BLOCK_LIB)

read_lef $tech_lef
read_lef $cell_lef
read_lef $env(BLOCK_LEF)
read_def $build/final.def

# Sign-off's extraction of the corner is read, whose wire capacitance is
# scaled for it, where the flow's own is nominal.
read_spef $env(VIEW_SPEF)

set ::views_without_drivers 1
set ::clock_tree_built 1
foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}

# The SDC's derates reach only the view's port checks. Its clock-to-output
# arcs and clock tree delays are written nominal, so whoever times the view
# derates its cell delays, as the top's SDC does for the partitions.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The port budgets count from the mean clock arrival at the top's own
# registers, which is measured as sign-off measures it, with the ports' drivers.
set ::views_without_drivers 0
foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}
set arrivals [open $views/${design}_${corner}_arrivals.csv w]
puts $arrivals "clock,mean_arrival_ns,reference_pin,reference_early_ns,reference_late_ns"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  with_output_to_variable text {report_arrival -digits 6 $reference}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $reference]"
  }
  puts $arrivals [format "%s,%.4f,%s,%.4f,%.4f" $clock [mean_clock_arrival $clock] [get_full_name $reference] $early $late]
}
close $arrivals

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # TopMetal2 holds nothing but the supply straps, which are pins, and the
  # chip joins them on that layer at their ends, so its obstruction is taken
  # out of the abstract.
  set file [open $views/$design.lef]
  set abstract [read $file]
  close $file
  set first [string first "\n  OBS\n" $abstract]
  set last [string first "\n  END\n" $abstract $first]
  set obstructions [string range $abstract $first $last]
  if {$first < 0 || ![regsub {\n\s*LAYER TopMetal2 ;(\n\s*(RECT|POLYGON)[^\n]*)+} $obstructions {} obstructions]} {
    error "no TopMetal2 obstruction in the abstract"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [string replace $abstract $first $last $obstructions]
  close $file
}
