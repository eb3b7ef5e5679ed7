include = ["signoff/asrc_stream_fast.limits.toml", "signoff/asrc_stream.common.toml"]
design = "designs/asrc_stream_fast.json"

[files]
synth = "build/asrc_stream_fast/synth.v"
def = "build/asrc_stream_fast/final.def"
gds = "build/asrc_stream_fast/final.gds"

# Grade F is a drop-in for the standard grade's partition, so its ports,
# pins and outline are held to the standard grade's routed layout.
[frozen]
start = "build/asrc_stream/final.def"
keep = ["ports", "pins", "outline"]
reason = "speed grade F replaces the standard grade's partition in the same chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/asrc_stream.func.sdc"]
vars = { ASRC_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc_stream.shift.sdc"]
vars = { ASRC_GRADE = "fast" }

# port budgets, from the top's register-to-register boundary: half a cycle
# less setup uncertainty (the constraints' speed grades)
[[timing.port]]
name = "adc_i*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "adc_q*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "adc_valid"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rate_step*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "strobe*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "fifo_level*"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "running"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "slip_*"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.2]
