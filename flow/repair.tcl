source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] skew.tcl]
estimate_parasitics -placement

# port buffers, limits, and a buffer tree on the scan enable, which both modes hold constant
buffer_ports -inputs -outputs
repair_design

# inputs whose every load is a buffer
proc buffered_inputs {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] && [llength [lsearch -all -inline -not -glob \
        [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] sg13g2_buf_*]] == 0} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# setup, then hold in every mode at both corners
# Setup repair can take out the only buffer behind an input (core_rst_n at
# grade F), and sign-off wants one at every port, so such an input gets a
# buffer back before the hold repair.
set inputs_before [buffered_inputs]
repair_timing -setup -setup_margin $setup_margin
set inputs_after [buffered_inputs]
foreach name $inputs_before {
  if {$name ni $inputs_after} {
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell sg13g2_buf_1 \
      -buffer_name input_buffer -net_name input_buffer
    puts "input buffer again on $name"
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_modes $env(MODE_SDC_FILES)
estimate_parasitics -placement
set stage repair
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/repair.odb
write_def $build/repair.def
write_verilog $build/repair.v
