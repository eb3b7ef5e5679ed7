include = ["signoff/asrc_stream.limits.toml", "signoff/asrc_stream.common.toml"]
design = "designs/asrc_stream.json"

[files]
synth = "build/asrc_stream/synth.v"
def = "build/asrc_stream/final.def"
gds = "build/asrc_stream/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asrc_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_stream.shift.sdc"]

# port budgets, from the top's register-to-register boundary: half a cycle
# less setup uncertainty (the constraints' speed grades)
[[timing.port]]
name = "adc_i*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "adc_q*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "adc_valid"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "rate_step*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "strobe*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "fifo_level*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "running"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "slip_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.5]
