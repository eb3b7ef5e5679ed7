# gatesyn tools/synth_top.tcl -top T -netlist N -reports DIR -stages DIR -block B -block_lib L -block_lef F -keep M.. -sdc F.. -rtl F..
set option ""
array set given {-sdc {} -rtl {} -keep {}}
foreach word $argv {
  if {[string match -* $word]} {
    set option $word
  } elseif {$option in {-sdc -rtl -keep}} {
    lappend given($option) $word
  } else {
    set given($option) $word
  }
}

source [file join [file dirname [info script]] .. flow kit.tcl]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# slow corner, the partition's view last
read_liberty $slow_cell_lib
read_liberty $given(-block_lib)
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_lef -library $given(-block_lef)

set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the partition is hardened apart and enters as its timing view
read_rtl -top $given(-top) -blackbox $given(-block) {*}$given(-rtl)
# Units keep their borders so that every cell carries its unit's path, by
# which the floorplan places it.
set_keep_hierarchy {*}$given(-keep)
set_flatten_separator .
link_design $given(-top)

set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

foreach sdc $given(-sdc) {
  read_sdc -read_dir /opt/signoff $sdc
}

file mkdir $given(-stages)
synthesize -stages $given(-stages)

write_netlist -flat -paths $given(-netlist)

file mkdir $given(-reports)
report_cell_usage -flat > $given(-reports)/synth_cells.rpt
report_design_area > $given(-reports)/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $given(-reports)/synth_timing.rpt
report_wns > $given(-reports)/synth_wns.rpt
report_tns >> $given(-reports)/synth_wns.rpt
report_results
