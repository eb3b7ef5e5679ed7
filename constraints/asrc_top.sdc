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

# equalizer output
set core_arrival [at_mean_arrival core_clk]
set equalizer_outputs [get_ports {eq_data* eq_valid}]
set_output_delay {*}$core_arrival -max 3.3 $equalizer_outputs
set_output_delay {*}$core_arrival -min 0.0 $equalizer_outputs

# register port
set cfg_arrival [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_arrival -max 8.0 $register_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_arrival -max 8.0 $register_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $register_outputs

# raw resets
set raw_resets [get_ports {core_rst_n cfg_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n}]
# The raw resets are asynchronous and clear only reset synchronizers, here and
# in the partitions, or every flop in shift mode, so they get the crossing bound.
set_max_delay 4.0 -ignore_clock_latency -from $raw_resets
# a release that misses removal settles in the synchronizer, and the tester holds the resets still in shift
set_false_path -hold -from $raw_resets

# register handshake
# Synthesis keeps each unit as a module and names its registers with a
# slash, and the flat netlist joins the same names with a dot.
proc unit_objects {command unit pattern} {
    set found [$command -quiet $unit/$pattern]
    if {![llength $found]} {
        set found [$command -quiet $unit.$pattern]
    }
    return $found
}

set request [unit_objects get_cells u_reg_port {request$*}]
set request_sync [unit_objects get_pins u_regs u_request_sync.stage*/D]
# request from cfg_clk into its two-flop synchronizer on core_clk
set_max_delay 4.0 -ignore_clock_latency -from $request -to $request_sync
# no hold check between unrelated clocks
set_false_path -hold -from $request -to $request_sync

set acknowledge [unit_objects get_cells u_regs acknowledge*]
set acknowledge_sync [unit_objects get_pins u_reg_port u_acknowledge_sync.stage*/D]
# acknowledge from core_clk into its two-flop synchronizer on cfg_clk
set_max_delay 4.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# no hold check between unrelated clocks
set_false_path -hold -from $acknowledge -to $acknowledge_sync

set access [unit_objects get_cells u_reg_port access_*]
set command [unit_objects get_pins u_regs command_*/D]
# Address, write flag and data load at the cfg_clk edge that first sees reg_req
# high, one edge before the request rises, and hold until the master raises
# reg_req again; core_clk loads them only once the synchronized request is high.
set_max_delay 4.0 -ignore_clock_latency -from $access -to $command
# no hold check between unrelated clocks
set_false_path -hold -from $access -to $command

set reply [unit_objects get_cells u_regs reply_data*]
set read_data [unit_objects get_pins u_reg_port reg_rdata*/D]
# Read data is held while the acknowledge is high, and cfg_clk loads it only
# once the synchronized acknowledge is high.
set_max_delay 4.0 -ignore_clock_latency -from $reply -to $read_data
# no hold check between unrelated clocks
set_false_path -hold -from $reply -to $read_data

# scan ports
# Chain 8N+k runs through chain k of u_streamN, which is on adc_clkN for k = 7
# and on core_clk otherwise. Chains 32 to 41 are the top's own core_clk
# flops, 42 its cfg_clk flops and 43 to 46 its adc_clk0 to adc_clk3 flops.
# The tester's 2.0 ns leaves 1.5 ns of wiring to a partition's 3.5 ns, and
# holds in both modes, so that scan ports need no exception.
set chain_clocks {}
foreach stream {0 1 2 3} {
    foreach chain {0 1 2 3 4 5 6} {
        lappend chain_clocks [expr {8 * $stream + $chain}] core_clk
    }
    lappend chain_clocks [expr {8 * $stream + 7}] adc_clk$stream
}
foreach chain {32 33 34 35 36 37 38 39 40 41} {
    lappend chain_clocks $chain core_clk
}
lappend chain_clocks 42 cfg_clk 43 adc_clk0 44 adc_clk1 45 adc_clk2 46 adc_clk3

foreach clock [lsort -unique [dict values $chain_clocks]] {
    set chain_in {}
    set chain_out {}
    dict for {chain chain_clock} $chain_clocks {
        if {$chain_clock eq $clock} {
            lappend chain_in "scan_in\[$chain\]"
            lappend chain_out "scan_out\[$chain\]"
        }
    }
    set arrival [at_mean_arrival $clock]
    set_input_delay {*}$arrival -max 2.0 [get_ports $chain_in]
    set_input_delay {*}$arrival -min 0.0 [get_ports $chain_in]
    set_output_delay {*}$arrival -max 2.0 [get_ports $chain_out]
    set_output_delay {*}$arrival -min 0.0 [get_ports $chain_out]
}
