kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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
name = "adc_clk"
modes = ["func"]
period_ns = 7.271
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 752000

[[goal]]
figure = "power_mw"
max = 40.7
