kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.611
uncertainty_ns = [0.05, 0.199]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 7.271
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "adc0_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "adc1_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "adc2_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "adc3_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_output_msps"
min = 123.1
max = 123.3

[[goal]]
figure = "die_area_um2"
max = 4050000

[[goal]]
figure = "power_mw"
max = 209.0
