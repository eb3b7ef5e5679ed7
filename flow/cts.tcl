source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/place.odb
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] skew.tcl]

set block [ord::get_db_block]
set entries [read_schedule $skew_schedule]

proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# early macro pins
# They leave the tree while it is built and get a branch of their own from
# the clock pin afterwards, because no level of a balanced tree is early enough.
set early_pins {}
foreach entry $entries {
  lassign $entry pattern clock offset
  if {$offset >= 0} {
    continue
  }
  foreach pin [schedule_pins $pattern $clock] {
    set name [get_full_name $pin]
    lappend early_pins [list $name $clock $offset]
    [pin_iterm $name] disconnect
  }
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_sink_buffer \
  -max_skew $cts_max_skew
file mkdir $build/reports
report_cts -out_file $build/reports/cts_tree.rpt

# early branches, vertical from the clock pin and then across to the macro pin
set units [$block getDbUnitsPerMicron]
set tree_loads [dict create]
foreach early $early_pins {
  lassign $early name clock offset
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set net [[$block findBTerm $port] getNet]
  if {![dict exists $tree_loads $clock]} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    dict set tree_loads $clock $loads
  }
  set iterm [pin_iterm $name]
  $iterm connect $net
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set vertical [expr {abs($port_y - $pin_y)}]
  set length [expr {$vertical + abs($port_x - $pin_x)}]
  set count [expr {max(1, int(ceil($length / $early_branch_spacing)))}]
  set load [get_pins $name]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$length * ($step - 0.5) / $count}]
    if {$along <= $vertical} {
      set location [list $port_x [expr {$port_y + ($pin_y > $port_y ? $along : -$along)}]]
    } else {
      set across [expr {$along - $vertical}]
      set location [list [expr {$port_x + ($pin_x > $port_x ? $across : -$across)}] $pin_y]
    }
    set buffer [insert_buffer -buffer_cell $early_branch_cell -load_pins $load -location $location \
      -buffer_name early_clock -net_name early_clock]
    set load [get_pins [get_full_name $buffer]/A]
  }
}
estimate_parasitics -placement

# root delay
# Cells go in between the clock pin and the root of the tree, the largest
# that fits first, until the unscheduled registers trail the earliest
# sinks by their offset.
set earliest [dict create]
foreach early $early_pins {
  lassign $early name clock offset
  if {![dict exists $earliest $clock] || $offset < [dict get $earliest $clock]} {
    dict set earliest $clock $offset
  }
}
foreach clock [dict keys $tree_loads] {
  set arrivals {}
  set offsets {}
  foreach early $early_pins {
    lassign $early name early_clock offset
    if {$early_clock eq $clock && $offset == [dict get $earliest $clock]} {
      lappend arrivals [clock_arrival [get_pins $name] $clock]
      lappend offsets $offset
    }
  }
  set target [expr {([tcl::mathop::+ {*}$arrivals] - [tcl::mathop::+ {*}$offsets]) / [llength $arrivals]}]
  set registers [unscheduled_pins $clock $entries]
  set loads [dict get $tree_loads $clock]
  for {set count 0} {$count < 12 && $target - [mean_arrival $registers $clock] >= $schedule_aim} {incr count} {
    set cell [insert_buffer -buffer_cell [lindex $root_delay_cells 0] -load_pins $loads \
      -buffer_name root_delay -net_name root_delay]
    foreach master $root_delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      if {[mean_arrival $registers $clock] < $target + $schedule_aim} {
        break
      }
    }
  }
  puts [format "root delay of %s: unscheduled mean %.3f ns, aim %.3f ns" $clock [mean_arrival $registers $clock] $target]
}

# early sinks after the earliest
# A branch whose offset lies after its clock's earliest gets delay cells next
# to its sink until it comes within the aim. Each time the slowest cell that
# passes the offset by no more than the aim is kept, or failing that the nearest,
# since one delay cell alone can miss by more than the tolerance.
foreach early $early_pins {
  lassign $early name clock offset
  if {$offset == [dict get $earliest $clock]} {
    continue
  }
  set pin [get_pins $name]
  set target [expr {[mean_arrival [unscheduled_pins $clock $entries] $clock] + $offset}]
  for {set count 0} {$count < 4 && $target - [clock_arrival $pin $clock] >= $schedule_aim} {incr count} {
    set cell [insert_buffer -buffer_cell [lindex $late_delay_cells 0] -load_pins $pin \
      -buffer_name early_delay -net_name early_delay]
    set best ""
    set best_arrival 0.0
    set nearest ""
    set nearest_error 0.0
    foreach master $late_delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set arrival [clock_arrival $pin $clock]
      if {$arrival <= $target + $schedule_aim && ($best eq "" || $arrival > $best_arrival)} {
        set best $master
        set best_arrival $arrival
      }
      set error [expr {abs($arrival - $target)}]
      if {$nearest eq "" || $error < $nearest_error} {
        set nearest $master
        set nearest_error $error
      }
    }
    replace_cell $cell [expr {$best ne "" ? $best : $nearest}]
    estimate_parasitics -placement
  }
}

# late registers
# Each leaf net's share of a late group gets one delay cell on a net of its
# own, and the cell whose arrival comes nearest the entry is kept.
foreach entry $entries {
  lassign $entry pattern clock offset
  if {$offset <= 0} {
    continue
  }
  set target [expr {[mean_arrival [unscheduled_pins $clock $entries] $clock] + $offset}]
  set groups [dict create]
  foreach pin [schedule_pins $pattern $clock] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $groups {
    set cell [insert_buffer -buffer_cell [lindex $late_delay_cells 0] -load_pins $pins \
      -buffer_name late_clock -net_name late_clock]
    set best ""
    set best_error 0.0
    foreach master $late_delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $pins $clock] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    replace_cell $cell $best
  }
}

set schedule_cells [get_cells -quiet {early_clock* early_delay* root_delay* late_clock*}]
detailed_placement
set_dont_touch $schedule_cells

# constraints on the built tree
set ::clock_tree_built 1
read_modes $env(MODE_SDC_FILES)
estimate_parasitics -placement

# schedule as built
set mean_of [dict create]
foreach clock [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
  dict set mean_of $clock [mean_arrival [unscheduled_pins $clock $entries] $clock]
}
foreach entry $entries {
  lassign $entry pattern clock offset
  set pins [schedule_pins $pattern $clock]
  set arrivals [lmap pin $pins {expr {[clock_arrival $pin $clock] - [dict get $mean_of $clock]}}]
  puts [format "schedule %-30s %s %5.2f ns: %d sinks at %.3f to %.3f ns" $pattern $clock $offset [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set stage cts
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
