set block [ord::get_db_block]
set scan_cells [dict values $scan_twins]

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  global clock_gate_cell
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set domain_of [dict create]
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  dict set domain_of [$inst getName] $port
  dict lappend flops_of $port $inst
}

# synchronizer first stages, fed by another domain's flop or, in a reset synchronizer, by a constant
set first_stages [dict create]
foreach port [dict keys $flops_of] {
  foreach inst [dict get $flops_of $port] {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    # Placement's repair may buffer a constant, so the source is found behind buffers.
    set source [$driver getInst]
    while {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
      set input [[$source findITerm A] getNet]
      if {$input eq "NULL" || [net_driver $input] eq ""} {
        break
      }
      set source [[net_driver $input] getInst]
    }
    set source_name [$source getName]
    if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $port} {
      dict set first_stages [$inst getName] 1
    } elseif {[[$source getMaster] getName] eq [lindex $tie_high 0]} {
      dict set first_stages [$inst getName] 1
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  return [expr {[centre_x $a] - [centre_x $b]}]
}

proc by_y {a b} {
  return [expr {[centre_y $a] - [centre_y $b]}]
}

set report [open $build/scan_chains.txt w]
set stitched 0
foreach domain $scan_domains {
  lassign $domain port first last
  if {![dict exists $flops_of $port]} {
    error "no scan flops on $port"
  }
  set flops [lsort -command by_x [dict get $flops_of $port]]
  set count [expr {$last - $first + 1}]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$size > $scan_chain_limit} {
    error "[llength $flops] flops on $port need chains of $size, over $scan_chain_limit"
  }

  # each chain takes a column, runs south on its west half and back north on its east half
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $size}]
    set column [lrange $flops $start [expr {$start + $size - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat \
      [lsort -decreasing -command by_y [lrange $column 0 [expr {$half - 1}]]] \
      [lsort -command by_y [lrange $column $half end]]]

    # a chain never ends on a synchronizer's first stage
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [dict exists $first_stages [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $block $inst]
    }

    # the port buffer, or the port itself, takes the last flop
    set out_net [port_net $block "$scan_out_port\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      set buffer_input [input_pins [$driver getInst]]
      set tie_net [[lindex $buffer_input 0] getNet]
      [lindex $buffer_input 0] disconnect
      [lindex $buffer_input 0] connect $previous
    } else {
      set tie_net $out_net
      [$block findBTerm "$scan_out_port\[$chain\]"] disconnect
      [$block findBTerm "$scan_out_port\[$chain\]"] connect $previous
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    puts $report "chain $chain $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $chain: $port, [llength $order] flops"
    incr stitched [llength $order]
  }
  dict unset flops_of $port
}
close $report

foreach port [dict keys $flops_of] {
  puts "scan: [llength [dict get $flops_of $port]] flops on '$port' are in no chain"
}
puts "scan stitch: $stitched flops, [dict size $first_stages] synchronizer first stages kept off chain ends"
