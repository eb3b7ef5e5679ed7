if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
# Timing views are written with views_without_drivers set, because a view
# would otherwise count the driver into every arc.
if {!([info exists ::views_without_drivers] && $::views_without_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set adc_arrival [at_mean_arrival adc_clk]

# The port budgets are half a cycle less setup uncertainty (speed_grades.tcl):
# 3.5 ns on core_clk and 3.8 ns on adc_clk at the standard grade.

# converter samples on adc_clk
set converter_inputs [get_ports {adc_i* adc_q* adc_valid}]
set_input_delay {*}$adc_arrival -max $adc_port_budget $converter_inputs
set_input_delay {*}$adc_arrival -min 0.0 $converter_inputs

# rate, strobe and coefficient commands on core_clk
set core_inputs [get_ports {rate_step* strobe strobe_symbol strobe_offset* coef_req coef_write coef_phase* coef_tap* coef_wdata*}]
set_input_delay {*}$core_arrival -max $core_port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs

# samples and status on core_clk
set core_outputs [get_ports {out_i* out_q* out_valid out_symbol coef_ack coef_rdata* fifo_level* running slip_empty slip_full}]
set_output_delay {*}$core_arrival -max $core_port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# raw resets
set raw_resets [get_ports {core_rst_n adc_rst_n}]
# The raw resets are asynchronous and only clear the reset synchronizers, or
# every flop in shift mode, so they get the crossing bound.
set_max_delay 4.0 -ignore_clock_latency -from $raw_resets
# a release that misses removal settles in the synchronizer, and the tester holds the resets still in shift
set_false_path -hold -from $raw_resets

# fifo pointers
# Synthesis may keep a unit as a module and name its registers with a slash,
# and the flat netlist joins the same names with a dot.
proc unit_objects {command unit pattern} {
    set found [$command -quiet $unit/$pattern]
    if {![llength $found]} {
        set found [$command -quiet $unit.$pattern]
    }
    return $found
}

set write_gray [unit_objects get_cells u_fifo_write write_gray*]
set write_gray_sync [unit_objects get_pins u_fifo_read u_write_pointer_sync.stage*/D]
# Gray write pointer into the read side's synchronizer, one bit changes at a time
set_max_delay 4.0 -ignore_clock_latency -from $write_gray -to $write_gray_sync
# no hold check between unrelated clocks
set_false_path -hold -from $write_gray -to $write_gray_sync

set read_gray [unit_objects get_cells u_fifo_read read_gray*]
set read_gray_sync [unit_objects get_pins u_fifo_write u_read_pointer_sync.stage*/D]
# Gray read pointer into the write side's synchronizer, one bit changes at a time
set_max_delay 4.0 -ignore_clock_latency -from $read_gray -to $read_gray_sync
# no hold check between unrelated clocks
set_false_path -hold -from $read_gray -to $read_gray_sync

# scan ports
# Chains 0 to 6 are on core_clk and chain 7 on adc_clk. They keep the data
# ports' budgets in both modes, so that they need no exception.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max $core_port_budget $core_chain_in
set_input_delay {*}$core_arrival -min 0.0 $core_chain_in
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max $core_port_budget $core_chain_out
set_output_delay {*}$core_arrival -min 0.0 $core_chain_out

set_input_delay {*}$adc_arrival -max $adc_port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$adc_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$adc_arrival -max $adc_port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$adc_arrival -min 0.0 [get_ports {scan_out[7]}]
