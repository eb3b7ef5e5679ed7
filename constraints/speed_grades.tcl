# periods and setup uncertainties by speed grade, in ns
# The grade comes from the environment (ASRC_GRADE), which sign-off sets from a mode's vars
# and make from GRADE. cfg_clk, mode shift and the chip's external budgets do not change
# with the grade.
set speed_grade standard
if {[info exists ::env(ASRC_GRADE)] && $::env(ASRC_GRADE) ne ""} {
    set speed_grade $::env(ASRC_GRADE)
}

switch -- $speed_grade {
    standard {
        set core_period 7.272
        set core_setup_uncertainty 0.218
        set adc_period 7.998
        set adc_setup_uncertainty 0.24
    }
    fast {
        set core_period 6.611
        set core_setup_uncertainty 0.199
        set adc_period 7.271
        set adc_setup_uncertainty 0.219
    }
    default {
        error "unknown speed grade $speed_grade"
    }
}

# partition port budgets
# Every data port is registered on both sides of the boundary, so one cycle less setup
# uncertainty is split evenly between the top and the partition, rounded down to 0.1 ns.
set core_port_budget [expr {floor(($core_period - $core_setup_uncertainty) * 5.0) / 10.0}]
set adc_port_budget [expr {floor(($adc_period - $adc_setup_uncertainty) * 5.0) / 10.0}]
