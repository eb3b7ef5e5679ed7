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

# The raw resets are bounded with -ignore_clock_latency, which a model cannot
# carry, because its checks count from the clock pins and take the tree's
# delay off the data path. Their pins are copied from a second model with
# ideal clocks, so that a chip that ignores the latency reads what sign-off
# reads.
set raw_resets {core_rst_n cfg_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n}

# An ideal clock reaches every pin with one slew, and the reset checks grow
# as the clock's slew falls. Each clock takes the least slew that the tree
# gives the clock pins of the reset checks, so that the copied checks can
# only err on the pessimistic side.
set reset_slews {}
foreach path [find_timing_paths -from [get_ports $raw_resets] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100] {
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne ""} {
    dict lappend reset_slews [get_name [get_property $path endpoint_clock]] [get_property $clock_pin slew_min_rise]
  }
}
unset_propagated_clock [all_clocks]
dict for {clock slews} $reset_slews {
  set slews [lsort -real $slews]
  set_clock_transition [lindex $slews 0] [get_clocks $clock]
  puts [format "reset checks of %s at clock slews of %.4f to %.4f ns, modelled at the least" \
          $clock [lindex $slews 0] [lindex $slews end]]
}
set ideal_model $views/${design}_${corner}_ideal.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $ideal_model
unset_clock_transition [all_clocks]
set_propagated_clock [all_clocks]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# first and last index of the group whose header starts at the given index
proc group_range {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "unclosed group at $start"
}

proc find_group {text header} {
  set start [string first "$header \{" $text]
  if {$start < 0} {
    error "no $header in the model"
  }
  return [group_range $text $start]
}

# reset pins from the ideal model
set model [read_text $views/${design}_$corner.lib]
set ideal [read_text $ideal_model]
set templates {}
foreach port $raw_resets {
  set pin [string range $ideal {*}[find_group $ideal "pin(\"$port\")"]]
  if {![regexp {timing_type : (setup|recovery)_rising} $pin]} {
    error "no setup or recovery arc on $port in the ideal model"
  }
  foreach name [regexp -all -inline {template_\d+} $pin] {
    dict set templates $name [string range $ideal {*}[find_group $ideal "lu_table_template($name)"]]
  }
  set pin [regsub -all {\m(template_\d+)\M} $pin {reset_\1}]
  set model [string replace $model {*}[find_group $model "pin(\"$port\")"] $pin]
}
file delete $ideal_model

# their table templates, renamed, ahead of the cell
set definitions ""
dict for {name template} $templates {
  append definitions "  [regsub "\\m$name\\M" $template reset_$name]\n"
}
set cell [lindex [find_group $model "cell (\"$design\")"] 0]
set cell [expr {[string last "\n" $model $cell] + 1}]
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file "[string range $model 0 [expr {$cell - 1}]]$definitions[string range $model $cell end]"
close $file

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
