# entries of one speed grade's schedule: {pattern clock offset reason}
# The grade defaults to the constraints' own (ASRC_GRADE). A row that does not
# parse stops the run, so that no entry is dropped unseen.
proc read_schedule {path {grade ""}} {
  if {$grade eq ""} {
    set grade standard
    if {[info exists ::env(ASRC_GRADE)] && $::env(ASRC_GRADE) ne ""} {
      set grade $::env(ASRC_GRADE)
    }
  }
  set stream [open $path]
  set header [gets $stream]
  set columns grade,sinks,clock,offset_ns,reason
  if {$header ne $columns} {
    close $stream
    error "$path: header \"$header\", not $columns"
  }
  set entries {}
  set seen {}
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    if {![regexp {^([^,]+),([^,]+),([^,]+),([^,]+),(.+)$} $line -> row_grade pattern clock offset reason]
        || ![string is double -strict $offset]} {
      close $stream
      error "$path line $number: \"$line\" is not $columns"
    }
    if {[list $row_grade $pattern $clock] in $seen} {
      close $stream
      error "$path line $number: $pattern on $clock is scheduled twice for grade $row_grade"
    }
    lappend seen [list $row_grade $pattern $clock]
    if {$row_grade eq $grade} {
      lappend entries [list $pattern $clock $offset $reason]
    }
  }
  close $stream
  if {![llength $entries]} {
    error "$path: no entry for speed grade $grade"
  }
  return $entries
}

# a pattern with a slash names macro pins, any other names registers by instance
proc schedule_pins {pattern clock} {
  if {[string first / $pattern] >= 0} {
    return [get_pins -quiet $pattern]
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match $pattern [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# midway between early and late arrival of the rising clock edge at the slow corner
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# register clock pins of a clock that no entry schedules, macros left out
proc unscheduled_pins {clock entries} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      continue
    }
    set scheduled 0
    foreach entry $entries {
      lassign $entry pattern entry_clock
      if {$entry_clock eq $clock && [string first / $pattern] < 0 && [string match $pattern $name]} {
        set scheduled 1
      }
    }
    if {!$scheduled} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# every clock pin of every register and macro, for the schedule check
proc write_clock_arrivals {path} {
  set stream [open $path w]
  puts $stream "pin,clock,kind,arrival_ns"
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      set arrival [clock_arrival $pin $clock_name]
      if {$arrival ne ""} {
        puts $stream [format "%s,%s,%s,%.4f" $name $clock_name $kind $arrival]
      }
    }
  }
  close $stream
}
