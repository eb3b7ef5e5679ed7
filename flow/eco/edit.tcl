source [file join [file dirname [info script]] .. top load_corners.tcl]
source [file join [file dirname [info script]] .. top procs.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $env(ECO_START)
set ::clock_tree_built 1
read_modes
layout_settings

set block [ord::get_db_block]
set db [ord::get_db]
set before [net_state]

remove_fillers
global_route -start_incremental

# netlist edits
set file [open $env(ECO_EDITS)]
set edits [split [string trim [read $file]] \n]
close $file

set chains [read_chains $env(ECO_CHAINS)]
set created [dict create]
set new_registers {}
set rewired {}
set removed {}
set candidates [dict create]
set leaves [dict create]
set clocks {}
set copies [dict create]
foreach edit $edits {
  switch [lindex $edit 0] {
    net {
      odb::dbNet_create $block [lindex $edit 1]
    }
    cell {
      lassign $edit - name master
      dict set created $name [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    register {
      lassign $edit - name master port
      set twin [dict get $scan_twins $master]
      dict set created $name [odb::dbInst_create $block [$db findMaster $twin] $name]
      lappend new_registers [list $name $port]
    }
    connect {
      lassign $edit - name pin net
      [[existing Inst $name] findITerm $pin] connect [existing Net $net]
    }
    rewire {
      lassign $edit - name pin net
      set iterm [[existing Inst $name] findITerm $pin]
      lappend rewired [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect [existing Net $net]
    }
    rename {
      lassign $edit - old new
      [existing Inst $old] rename $new
      set chains [rename_in_chains $chains $old $new]
    }
    remove {
      lappend removed [lindex $edit 1]
    }
    sweep {
      dict set candidates [lindex $edit 1] 1
    }
    leaves {
      lassign $edit - kind source nets
      dict set leaves "$kind $source" $nets
    }
    clock {
      lassign $edit - name pin kind source
      lappend clocks [list $name $pin "$kind $source"]
    }
    copies {
      lassign $edit - net choices
      dict set copies $net $choices
    }
    default {
      error "unknown edit: $edit"
    }
  }
}

# A partition's input keeps the diode beside its pin, which moves to the new net.
foreach entry $rewired {
  lassign $entry iterm old_net
  if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" || $old_net eq "NULL"} {
    continue
  }
  set here [centre $iterm]
  set diode ""
  foreach other [$old_net getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      set gap [distance $here [centre [$other getInst]]]
      if {$diode eq "" || $gap < $diode_gap} {
        lassign [list $other $gap] diode diode_gap
      }
    }
  }
  if {$diode ne ""} {
    $diode disconnect
    $diode connect [$iterm getNet]
  }
}

# registers gone from the patch, taken off their chains
foreach name $removed {
  set inst [existing Inst $name]
  set found 0
  dict for {chain record} $chains {
    set position [lsearch -exact [dict get $record flops] $name]
    if {$position < 0} {
      continue
    }
    set flops [dict get $record flops]
    if {$position < [llength $flops] - 1} {
      set next [[existing Inst [lindex $flops [expr {$position + 1}]]] findITerm SCD]
    } else {
      set out_net [[existing BTerm "$scan_out_port\[$chain\]"] getNet]
      foreach next [[[net_driver $out_net] getInst] getITerms] {
        if {[$next isInputSignal]} {
          break
        }
      }
    }
    set previous [[$inst findITerm SCD] getNet]
    $next disconnect
    $next connect $previous
    dict set chains $chain flops [lreplace $flops $position $position]
    set found 1
  }
  if {!$found} {
    error "register $name is on no scan chain"
  }
  odb::dbInst_destroy $inst
}

set swept [sweep_dead $candidates]
set file [open $build/reports/eco_edit_swept.txt w]
puts $file [join [lsort [string map {\\ {}} $swept]] \n]
close $file
global_connect

# first places
set places [dict create]
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  dict for {name inst} $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $eco_place_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $created $other_name]} {
          if {![dict exists $places $other_name]} {
            continue
          }
          lassign [dict get $places $other_name] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [centre $bterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set places $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
dict for {name inst} $created {
  if {![dict exists $places $name]} {
    error "new cell $name shares no net with a placed cell"
  }
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# The routability-driven placer spreads the new cells among the held ones,
# and the legalizer then gives each a site.
set held [hold_others $created]
global_placement -incremental -routability_driven -density $place_density
detailed_placement
release $held

# clock pins
# A new register takes the nearest net of its clock's leaf level that has
# room for one more sink, within reach. The others are taken in groups of
# the cluster size along a serpentine, and each group gets a new leaf: a twin
# of the nearest leaf's buffer, on a net of the level above that has room
# (made the same way where none has), so that the registers sit at the depth
# of their neighbours and no clock net goes over the fanout limit.
set clock_buffers [dict create]
set levels [dict create]
set waiting [dict create]
foreach entry [lsort -command by_place $clocks] {
  lassign $entry name pin source
  set inst [existing Inst $name]
  if {![dict exists $levels $source]} {
    dict set levels $source [tree_levels [dict get $leaves $source] $clock_cluster_size]
  }
  set net [tree_open $source 0 [centre $inst] $eco_clock_reach $clock_cluster_size]
  if {$net ne ""} {
    [$inst findITerm $pin] connect $net
  } else {
    dict lappend waiting $source [$inst findITerm $pin]
  }
}
dict for {source pins} $waiting {
  for {set first 0} {$first < [llength $pins]} {incr first $clock_cluster_size} {
    set group [lrange $pins $first [expr {$first + $clock_cluster_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [tree_twin $source 0 $place $eco_clock_reach $clock_cluster_size]
    foreach iterm $group {
      $iterm connect $net
    }
  }
}
if {[dict size $clock_buffers]} {
  puts "eco clock: [dict size $clock_buffers] new clock buffers"
  global_connect
  legalize_only $clock_buffers
}

# scan
# A new flop goes on the chain of its clock just ahead of the nearest flop
# already there, so that it never ends a chain.
set enable_net [[existing BTerm $scan_enable_port] getNet]
foreach entry $new_registers {
  lassign $entry name port
  set inst [existing Inst $name]
  set here [centre $inst]
  set best ""
  dict for {chain record} $chains {
    if {[dict get $record port] ne $port || [llength [dict get $record flops]] >= $scan_chain_limit} {
      continue
    }
    foreach flop [dict get $record flops] {
      set gap [distance $here [centre [existing Inst $flop]]]
      if {$best eq "" || $gap < $best_gap} {
        lassign [list $chain $flop $gap] best best_flop best_gap
      }
    }
  }
  if {$best eq ""} {
    error "no chain of $port has room for $name"
  }
  set after [[existing Inst $best_flop] findITerm SCD]
  set previous [$after getNet]
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  $after disconnect
  $after connect [$output getNet]
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $enable_net
  set flops [dict get $chains $best flops]
  set position [lsearch -exact $flops $best_flop]
  dict set chains $best flops [linsert $flops $position $name]
  puts "eco scan: $name on chain $best ahead of $best_flop"
}
write_chains $chains $build/scan_chains.txt
set file [open $build/edit_cells.txt w]
puts $file [join [lsort [dict keys $created]] \n]
close $file

# nearest copies of shared signals
set edited [lmap entry $rewired {lindex $entry 0}]
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend edited $iterm
    }
  }
}
foreach iterm $edited {
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $copies [$net getName]]} {
    nearest_copy $iterm [dict get $copies [$net getName]]
  }
}

check_placement -verbose
set touched [unroute_touched $before $build/reports/eco_edit_nets.txt]
file delete -force $build/reports/eco_edit_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/eco_edit_congestion.rpt
report_markers $build/reports/eco_edit_congestion.rpt "eco edit global_route overflow"
puts "eco edit: [dict size $created] cells new, [llength $new_registers] of them registers, [llength $rewired] pins rewired,\
  [llength $removed] registers and [llength $swept] cells removed, $touched nets touched"

estimate_parasitics -global_routing
set stage eco_edit
source [file join [file dirname [info script]] .. top report_stage.tcl]

write_db $build/edit.odb
write_def $build/edit.def
write_verilog $build/edit.v
