source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $env(BUILD_DIR)
set_thread_count $threads

# slow and fast corners, each with the partition's view of its own corner
define_corners slow fast
set slow_libraries [list $slow_cell_lib $env(BLOCK_LIB)]
set fast_libraries [list $fast_cell_lib $env(BLOCK_LIB_FAST)]
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}

# The functional mode times the corners slow and fast, and the shift mode
# gets scenes of its own at both, so that every repair sees both modes. Its
# scenes come before its constraints, whose port budgets count from the
# clock arrivals of a scene.
proc read_modes {} {
  global env slow_libraries fast_libraries
  set_mode func
  read_sdc $env(FUNC_SDC)
  if {![info exists ::shift_scenes]} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    set ::shift_scenes {shift_slow shift_fast}
  }
  read_sdc -mode shift $env(SHIFT_SDC)
  set_mode func
}

proc layout_settings {} {
  global layer_rc_script layout_dont_use signal_layers clock_layers layer_adjustments corner_capacitance \
    layout_max_slew
  source $layer_rc_script
  set file [open $layer_rc_script]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    foreach {corner scale} $corner_capacitance {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
  set_dont_use $layout_dont_use
  set_max_transition $layout_max_slew [current_design]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
