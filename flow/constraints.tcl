foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}
source $layer_rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
