source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $build/place.odb
read_modes
layout_settings
source $build/floorplan_plan.tcl

set block [ord::get_db_block]
lassign $strip_area strip_left strip_bottom strip_right strip_top
set trunk_y [expr {($strip_bottom + $strip_top) / 2}]
set drop_y [expr {$strip_bottom + 2.0}]

# partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_cell} {
    lappend partitions [list [$inst getName] [iterm_x [$inst findITerm core_clk]]]
  }
}
set partitions [lsort -real -index 1 $partitions]

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# trees of the top's own registers
# The partitions' clock pins leave core_clk while the tree is built, and get
# the trunk afterwards, so that the tree balances the top's registers and
# the registers behind its clock gates alone.
set core_net [[$block findBTerm core_clk] getNet]
foreach partition $partitions {
  [[$block findInst [lindex $partition 0]] findITerm core_clk] disconnect
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_buffer $clock_sink_buffer
set tree_roots {}
foreach iterm [$core_net getITerms] {
  lappend tree_roots [sta_pin $iterm]
}

# trunk
# The trunk's four branches have the same length, so the partitions' pins
# are reached together.
set partition_pins {}
foreach partition $partitions {
  set pin [[$block findInst [lindex $partition 0]] findITerm core_clk]
  $pin connect $core_net
  lappend partition_pins $pin
}
set stream_drivers [h_tree core_clk $partition_pins $trunk_y $drop_y $trunk_cell core_clk]

# raw reset trunk
# A partition's view folds its own clock latency into the setup time at
# core_rst_n, which the 4 ns bound on the raw resets does not count, so the
# top times that path 0.4 ns better than the flat layout shows. The
# partitions' reset pins therefore get a trunk of their own.
set reset_net [[$block findBTerm core_rst_n] getNet]
set reset_pins {}
foreach partition $partitions {
  set pin [[$block findInst [lindex $partition 0]] findITerm core_rst_n]
  $pin disconnect
  $pin connect $reset_net
  lappend reset_pins $pin
}
h_tree core_rst_n $reset_pins [expr {$trunk_y - $reset_trunk_offset}] $drop_y $trunk_cell core_rst_n

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# balance
# The partitions' flops see the arrival at their pin plus the latency of
# their view, and the top's own flops that of the tree. Every group is held
# back to the latest.
set registers [dict keys [top_registers core_clk]]
set groups [list [list $tree_roots [get_pins $registers] 0.0]]
foreach partition $partitions driver $stream_drivers {
  set pin [get_pins [lindex $partition 0]/core_clk]
  set latency [expr {[view_latency core_clk [get_property $pin slew_max_rise]] - $stream_late_offset}]
  lappend groups [list [get_pins $driver/A] [list $pin] $latency]
}
set target 0.0
foreach group $groups {
  lassign $group input pins latency
  set target [expr {max($target, [mean_arrival $pins core_clk] + $latency)}]
}
foreach group $groups {
  lassign $group input pins latency
  hold_back $input $pins core_clk [expr {$target - $latency}]
}
set_dont_touch [get_cells {core_clk_* core_rst_n_* balance*}]
report_balance core_clk $groups

detailed_placement
estimate_parasitics -placement
set stage cts_tree
source [file join [file dirname [info script]] report_stage.tcl]

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_buffer_tree [[$block findBTerm $scan_enable_port] getNet]

estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] report_stage.tcl]

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
