source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/final.odb
set ::clock_tree_built 1
read_modes
layout_settings
read_spef $build/final.spef

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $::units}]
}

# back from a partition pin through buffers and inverters to the register or port that drives it
proc trace_source {net} {
  set length 0.0
  set buffers 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set length [expr {$length + [wire_length $net]}]
    if {[llength [$net getBTerms]]} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $length $buffers]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven" $length $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || [llength $inputs] != 1} {
      return [list [$inst getName] $length $buffers]
    }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
  return [list "unresolved" $length $buffers]
}

set report [open $build/reports/broadcast.csv w]
puts $report "partition,pin,source,distance_um,wire_um,buffers,setup_slack_ns"
set groups {}
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}}]] {
  set partition [$block findInst $inst]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(coef_|rate_step|strobe)} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set distance 0.0
    if {[$iterm isInputSignal]} {
      lassign [trace_source $net] source length buffers
      set source_inst [$block findInst $source]
      if {$source_inst ne "NULL"} {
        set pin_box [$iterm getBBox]
        set source_box [$source_inst getBBox]
        set distance [expr {(abs([$pin_box xMin] - [$source_box xMin]) + abs([$pin_box yMin] - [$source_box yMin])) / $units}]
      }
    } else {
      set length [wire_length $net]
      set buffers 0
      set source "partition output"
    }
    set slack [get_property [get_pins $inst/$pin] slack_max]
    puts $report [format "%s,%s,%s,%.1f,%.1f,%d,%.3f" $inst $pin $source $distance $length $buffers $slack]
    regsub {\[.*} $pin {} group
    set key "$inst $group"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 0.0 0 1e9]
    }
    lassign [dict get $groups $key] count farthest longest most worst
    dict set groups $key [list [incr count] [expr {max($farthest, $distance)}] [expr {max($longest, $length)}] \
      [expr {max($most, $buffers)}] [expr {min($worst, $slack)}]]
  }
}
close $report

puts [format "broadcast %-10s %-14s %5s %12s %10s %8s %10s" partition pins count "distance um" "wire um" buffers "slack ns"]
dict for {key value} $groups {
  lassign $key inst group
  lassign $value count farthest longest most worst
  puts [format "broadcast %-10s %-14s %5d %12.1f %10.1f %8d %10.3f" $inst $group $count $farthest $longest $most $worst]
}
