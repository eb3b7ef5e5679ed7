source [file join [file dirname [info script]] load.tcl]
read_db $build/global_place.odb
source [file join [file dirname [info script]] .. constraints.tcl]

# The test ports are constant under case analysis in both modes, so the
# repairs leave alone the nets that carry them into the partitions, although
# their slew is judged all the same. Each gets a strong buffer after its driver.
set test_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $block_cell} {
    continue
  }
  foreach port $test_ports {
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [$net getName] ni $test_nets} {
      lappend test_nets [$net getName]
    }
  }
}
foreach name $test_nets {
  insert_buffer -net [get_nets $name] -buffer_cell $test_port_buffer -buffer_name test_port_buffer
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The first setup repair can be taken back whole (RSZ-9930) when full timing
# disagrees with its estimate, and it can leave long broadcast nets over their
# slew limit. A second round of both repairs settles it.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] .. report_timing.tcl]
report_failing_paths -format tsv -max_count 200 -file $build/reports/place_failing.tsv

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
