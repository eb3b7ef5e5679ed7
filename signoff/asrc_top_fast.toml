include = ["signoff/asrc_top_fast.limits.toml", "signoff/asrc_top.common.toml"]
design = "designs/asrc_top_fast.json"

# the partitions' views and layout at grade F; a trial before the partition
# is routed at grade F gives the standard grade's with -D
[vars]
stream_views = "build/asrc_stream_fast/views"
stream_gds = "build/asrc_stream_fast/final.gds"

[files]
synth = "build/asrc_top_fast/synth.v"
def = "build/asrc_top_fast/final.def"
gds = "build/asrc_top_fast/final.gds"

# Grade F is a drop-in for the standard grade's top, so its ports, pins and
# outline are held to the standard grade's routed layout.
[frozen]
start = "build/asrc_top/final.def"
keep = ["ports", "pins", "outline"]
reason = "speed grade F replaces the standard grade's top in the same chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/asrc_top.func.sdc"]
vars = { ASRC_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc_top.shift.sdc"]
vars = { ASRC_GRADE = "fast" }
