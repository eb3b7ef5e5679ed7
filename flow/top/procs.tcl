proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bterm_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Buffers go in from the loads back towards the driver, evenly along the
# way and at most the trunk spacing apart. The input of the last one is
# returned.
proc repeat_towards {loads from_x from_y to_x to_y cell name} {
  global trunk_spacing
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {($step - 0.5) / $count}]
    set x [expr {$to_x + ($from_x - $to_x) * $share}]
    set y [expr {$to_y + ($from_y - $to_y) * $share}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $name]
    set loads [get_pins [get_full_name $buffer]/A]
  }
  return $loads
}

# An H-tree runs from the port to a leaf above each pin, west to east, so
# that every branch has the same length, and drops from there to the pin.
# The pins must hang on the port's net. The cells that drive the pins are
# returned.
proc h_tree {port pins trunk_y drop_y cell name} {
  set block [ord::get_db_block]
  set drivers {}
  set leaf_inputs {}
  foreach pin $pins {
    set x [iterm_x $pin]
    set drop [repeat_towards [sta_pin $pin] $x $trunk_y $x $drop_y $cell ${name}_drop]
    lappend drivers [get_full_name [get_cells -of_objects $drop]]
    set leaf [insert_buffer -buffer_cell $cell -load_pins $drop -location [list $x $trunk_y] \
      -buffer_name ${name}_leaf -net_name ${name}_leaf]
    lappend leaf_inputs [list [get_pins [get_full_name $leaf]/A] $x]
  }
  set port_x [bterm_x [$block findBTerm $port]]
  set half_inputs {}
  foreach {west east} $leaf_inputs {
    lassign $west west_pin west_x
    lassign $east east_pin east_x
    set middle [expr {($west_x + $east_x) / 2}]
    set loads [list [repeat_towards $west_pin $middle $trunk_y $west_x $trunk_y $cell ${name}_trunk] \
      [repeat_towards $east_pin $middle $trunk_y $east_x $trunk_y $cell ${name}_trunk]]
    set half [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $middle $trunk_y] \
      -buffer_name ${name}_half -net_name ${name}_half]
    lappend half_inputs [list [get_pins [get_full_name $half]/A] $middle]
  }
  set loads {}
  foreach half $half_inputs {
    lassign $half pin x
    lappend loads [repeat_towards $pin $port_x $trunk_y $x $trunk_y $cell ${name}_trunk]
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $port_x $trunk_y] \
    -buffer_name ${name}_root -net_name ${name}_root
  return $drivers
}

# clock pins of the top's own edge-triggered registers
proc top_registers {clock} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

# rising arrival at the slow corner, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# latency of the partition's latest registers by its slow view, at the
# slew that reaches its clock pin
proc view_latency {pin slew} {
  global env
  set file [open $env(BLOCK_LIB)]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "    pin(" $text [expr {$start + 1}]]]
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  if {$start < 0 || ![regexp $pattern $body -> template values]} {
    error "no max_clock_tree_path at $pin in $env(BLOCK_LIB)"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Cells go in ahead of the input, the largest that does not overshoot
# first, until the pins' mean arrival reaches the target. A cell that
# would leave the mean further from the target than before is taken out.
proc hold_back {input pins clock target} {
  global balance_cells balance_aim
  for {set count 0} {$count < 32} {incr count} {
    set before [mean_arrival $pins $clock]
    if {$before >= $target - $balance_aim} {
      break
    }
    set cell ""
    foreach master $balance_cells {
      if {$cell eq ""} {
        set cell [insert_buffer -buffer_cell $master -load_pins $input -buffer_name balance -net_name balance]
      } else {
        replace_cell $cell $master
      }
      estimate_parasitics -placement
      set after [mean_arrival $pins $clock]
      if {$after <= $target + $balance_aim} {
        break
      }
    }
    if {abs($after - $target) >= abs($before - $target)} {
      remove_buffers [list [get_full_name $cell]]
      estimate_parasitics -placement
      break
    }
    set input [get_pins [get_full_name $cell]/A]
  }
}

proc report_balance {clock groups} {
  foreach group $groups {
    lassign $group input pins latency
    set arrivals [lmap pin $pins {clock_arrival $pin $clock}]
    puts [format "balance %s %-32s %4d sinks: mean %.3f, latency %.3f, %.3f to %.3f ns" $clock \
      [get_full_name [lindex $input 0]] [llength $pins] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latency \
      [expr {[tcl::mathfunc::min {*}$arrivals] + $latency}] [expr {[tcl::mathfunc::max {*}$arrivals] + $latency}]]
  }
}

proc report_buffer_tree {net} {
  set buffers 0
  set levels 0
  set widest 0
  set level [list $net]
  while {[llength $level]} {
    incr levels
    set next {}
    foreach each $level {
      set loads 0
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [output_net $inst]
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
  }
  puts "[$net getName] tree: $buffers buffers and inverters in $levels levels, at most $widest loads a net"
}

# top registers and partition pins of each clock, at the slow corner
proc report_clock_arrivals {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [lmap pin [get_pins [dict keys [top_registers $name]]] {clock_arrival $pin $name}]
    set line [format "clock %-8s top registers %4d at %.3f to %.3f ns" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set partitions {}
    foreach pin [get_pins -quiet u_stream*/[expr {$name eq "core_clk" ? "core_clk" : "adc_clk"}]] {
      if {$name in [lmap each [get_property $pin clocks] {get_name $each}]} {
        lappend partitions [expr {[clock_arrival $pin $name] + [view_latency [lindex [split [get_full_name $pin] /] end] \
          [get_property $pin slew_max_rise]]}]
      }
    }
    if {[llength $partitions]} {
      append line [format ", partitions' latest %.3f to %.3f ns" [tcl::mathfunc::min {*}$partitions] \
        [tcl::mathfunc::max {*}$partitions]]
    }
    puts $line
  }
}

# markers of a router's report: count, and the tracks over capacity where
# the report gives usage and capacity
proc report_markers {file label} {
  # the router writes no report when no gcell edge is over its capacity
  if {![file exists $file]} {
    puts "$label: no congestion report written"
    return
  }
  set markers 0
  set over 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr over [expr {$usage - $capacity}]
    }
  }
  close $stream
  puts "$label: $markers markers, $over tracks over capacity"
}
