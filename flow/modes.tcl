# The first mode's SDC times the corners slow and fast, and every other mode
# gets scenes of its own at both corners, so that repairs see every mode.
set timing_modes {}
proc read_modes {sdc_files} {
  global slow_libraries fast_libraries timing_modes
  foreach sdc $sdc_files {
    set mode [lindex [split [file rootname [file tail $sdc]] .] end]
    if {![llength $timing_modes]} {
      set_mode $mode
      read_sdc $sdc
    } elseif {$mode in $timing_modes} {
      read_sdc -mode $mode $sdc
    } else {
      read_sdc -mode $mode $sdc
      define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
      define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
    }
    if {$mode ni $timing_modes} {
      lappend timing_modes $mode
    }
  }
  set_mode [lindex $timing_modes 0]
}

read_modes $env(MODE_SDC_FILES)
source $layer_rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
