source [file join [file dirname [info script]] speed_grades.tcl]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach stream {0 1 2 3} {
    create_clock -name adc_clk$stream -period $adc_period [get_ports adc_clk$stream]
    set_clock_uncertainty -setup $adc_setup_uncertainty [get_clocks adc_clk$stream]
    set_clock_uncertainty -hold 0.05 [get_clocks adc_clk$stream]
}

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# test controls
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets go through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] asrc_top.sdc]

# converter inputs
# The converter clock travels with its data, so these count from the clock at the pin.
foreach stream {0 1 2 3} {
    set converter_inputs [get_ports "adc${stream}_i* adc${stream}_q* adc${stream}_valid"]
    set_input_delay -clock adc_clk$stream -max 4.0 $converter_inputs
    set_input_delay -clock adc_clk$stream -min 0.0 $converter_inputs
}
