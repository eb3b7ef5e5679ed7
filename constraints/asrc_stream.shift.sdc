source [file join [file dirname [info script]] speed_grades.tcl]

# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name adc_clk -period 50.0 [get_ports adc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# test controls
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the raw resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds every reset inactive, so the bypassed resets carry no timed path
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n}]

source [file join [file dirname [info script]] asrc_stream.sdc]
