include = ["signoff/asrc_top.limits.toml", "signoff/asrc_top.common.toml"]
design = "designs/asrc_top.json"

[vars]
stream_views = "build/asrc_stream/views"
stream_gds = "build/asrc_stream/final.gds"

[files]
synth = "build/asrc_top/synth.v"
def = "build/asrc_top/final.def"
gds = "build/asrc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_top.shift.sdc"]
