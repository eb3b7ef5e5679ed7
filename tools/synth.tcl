set option ""
array set given {-sdc {} -rtl {}}
foreach word $argv {
  if {[string match -* $word]} {
    set option $word
  } elseif {$option in {-sdc -rtl}} {
    lappend given($option) $word
  } else {
    set given($option) $word
  }
}

source [file join [file dirname [info script]] .. flow kit.tcl]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# slow corner, memories last
read_liberty $slow_cell_lib
foreach lib $slow_sram_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef

set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $given(-top) {*}$given(-rtl)
link_design $given(-top)

# clock gates stay as instantiated, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

foreach sdc $given(-sdc) {
  read_sdc -read_dir /opt/signoff $sdc
}

file mkdir $given(-stages)
synthesize -stages $given(-stages)

write_netlist $given(-netlist)

file mkdir $given(-reports)
report_cell_usage -flat > $given(-reports)/synth_cells.rpt
report_design_area > $given(-reports)/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $given(-reports)/synth_timing.rpt
report_wns > $given(-reports)/synth_wns.rpt
report_tns >> $given(-reports)/synth_wns.rpt
report_results
