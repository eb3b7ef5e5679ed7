source [file join [file dirname [info script]] speed_grades.tcl]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup $adc_setup_uncertainty [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# test controls
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets go through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] asrc_stream.sdc]
