source [file join [file dirname [info script]] speed_grades.tcl]

# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach stream {0 1 2 3} {
    create_clock -name adc_clk$stream -period 50.0 [get_ports adc_clk$stream]
    set_clock_uncertainty -setup 1.5 [get_clocks adc_clk$stream]
    set_clock_uncertainty -hold 0.05 [get_clocks adc_clk$stream]
}

create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# test controls
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the raw resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds every reset inactive, so the bypassed resets carry no timed path
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n adc_rst0_n adc_rst1_n adc_rst2_n adc_rst3_n}]

source [file join [file dirname [info script]] asrc_top.sdc]

# converter inputs
# The tester drives these in shift mode, so they count from the mean arrival like the other ports.
foreach stream {0 1 2 3} {
    set converter_inputs [get_ports "adc${stream}_i* adc${stream}_q* adc${stream}_valid"]
    set adc_arrival [at_mean_arrival adc_clk$stream]
    set_input_delay {*}$adc_arrival -max 4.0 $converter_inputs
    set_input_delay {*}$adc_arrival -min 0.0 $converter_inputs
}
