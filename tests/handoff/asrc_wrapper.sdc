# clocks
create_clock -name core_clk -period 7.272 [get_ports core_clk]
set_clock_uncertainty -setup 0.218 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach stream {0 1 2 3} {
    create_clock -name adc_clk$stream -period 7.998 [get_ports adc_clk$stream]
    set_clock_uncertainty -setup 0.24 [get_clocks adc_clk$stream]
    set_clock_uncertainty -hold 0.05 [get_clocks adc_clk$stream]
}

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

set_propagated_clock [all_clocks]

# test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation, as sign-off applies it
# The views hold it in their port checks but give clock-to-output arcs and
# clock tree delays at nominal, so the chip derates their cell delays, as
# the top's sign-off derates the partitions' views.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# chip-side drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# clock arrivals inside the block
# The block's budgets count from a reference register near the mean clock
# arrival, which the wrapper cannot see through the view. Sign-off counts
# every budget from that register's late arrival for setup and its early
# arrival for hold, with no credit for a shared clock path, and the views
# measure both at their corner.
set early {}
set late {}
set table [open $::view_arrivals]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] clock arrival reference reference_early reference_late
    dict set early $clock $reference_early
    dict set late $clock $reference_late
}
close $table

proc budget_inputs {ports clock budget} {
    set_input_delay -clock $clock -max [expr {$budget + [dict get $::late $clock]}] $ports
    set_input_delay -clock $clock -min [dict get $::early $clock] $ports
}

proc budget_outputs {ports clock budget} {
    set_output_delay -clock $clock -max [expr {$budget - [dict get $::late $clock]}] $ports
    set_output_delay -clock $clock -min [expr {-[dict get $::early $clock]}] $ports
}

# converter inputs, from the clock at the pin
foreach stream {0 1 2 3} {
    set converter_inputs [get_ports "adc${stream}_i* adc${stream}_q* adc${stream}_valid"]
    set_input_delay -clock adc_clk$stream -max 4.0 $converter_inputs
    set_input_delay -clock adc_clk$stream -min 0.0 $converter_inputs
}

# equalizer outputs
budget_outputs [get_ports {eq_data* eq_valid}] core_clk 3.3

# register port
budget_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}] cfg_clk 8.0
budget_outputs [get_ports {reg_ack reg_rdata*}] cfg_clk 8.0

# raw resets
set raw_resets [get_ports {core_rst_n cfg_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n}]
set_max_delay 4.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# scan ports
# chain 8N+7 on adc_clkN, 42 on cfg_clk, 43 to 46 on adc_clk0 to adc_clk3, the rest on core_clk
set chain_clocks {}
for {set chain 0} {$chain < 47} {incr chain} {
    dict set chain_clocks $chain core_clk
}
foreach stream {0 1 2 3} {
    dict set chain_clocks [expr {8 * $stream + 7}] adc_clk$stream
    dict set chain_clocks [expr {43 + $stream}] adc_clk$stream
}
dict set chain_clocks 42 cfg_clk

dict for {chain clock} $chain_clocks {
    budget_inputs [get_ports "scan_in\[$chain\]"] $clock 2.0
    budget_outputs [get_ports "scan_out\[$chain\]"] $clock 2.0
}
