include = "signoff/asrc_top.limits.toml"
design = "designs/asrc_top_eco.json"

[vars]
stream_views = "build/asrc_stream/views"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from the routed top of release 1.0 and keeps its ports, pin
# shapes, outline and every cell in place, but for the cells of the changed
# cones that the edit sweeps, and the registers that keep their place under
# the patched netlist's name. A module that lost ten cells or more is named
# by a pattern, the others cell by cell (make eco-frozen-except lists them).
[frozen]
start = "build/asrc_top/final.def"
keep = ["ports", "pins", "outline", "placement"]
except = ["g_detect[0].u_lock.*", "g_detect[1].u_lock.*", "g_detect[2].u_lock.*", "g_detect[3].u_lock.*",
  "u_align.*", "u_estimator.*", "u_regs.*", "g_rate[0].u_filter.accumulator*$_DFF_PN0_",
  "g_rate[1].u_filter.accumulator*$_DFF_PN0_", "g_rate[2].u_filter.accumulator*$_DFF_PN0_",
  "g_rate[3].u_filter.accumulator*$_DFF_PN0_", "_1880_", "_1884_", "_1885_", "_1886_", "_1887_", "_1888_",
  "_1889_", "_1890_", "_1891_", "_1893_", "_1894_", "_1895_", "_1896_", "_1897_", "_1898_", "_1899_", "_1900_",
  "_1901_", "_1902_", "_1903_", "fanout11778", "fanout11786", "fanout11899", "fanout11954", "fanout11974",
  "fanout11981", "fanout11982", "fanout12013", "fanout3814", "fanout6297", "fanout6298", "fanout9239",
  "fanout9264", "fanout9274", "fanout9287", "g_detect[3].u_detector._3289_", "rebuffer1025", "rebuffer1026",
  "rebuffer1028", "rebuffer1029", "rebuffer1030", "rebuffer1031", "rebuffer1033", "rebuffer1034",
  "rebuffer1035", "rebuffer1037", "rebuffer1157", "rebuffer1273", "rebuffer1274", "rebuffer1275",
  "rebuffer1276", "rebuffer2552", "rebuffer2589", "rebuffer2590", "rebuffer2612", "rebuffer2613",
  "rebuffer2626", "rebuffer2627", "rebuffer2629", "rebuffer2631", "rebuffer2632", "rebuffer2633",
  "rebuffer2661", "rebuffer2676", "rebuffer3540", "rebuffer3588", "rebuffer3589", "rebuffer3768",
  "rebuffer3771", "rebuffer3776", "rebuffer5341", "rebuffer6540", "rebuffer6564", "rebuffer6583",
  "rebuffer6584", "rebuffer6589", "rebuffer6590", "rebuffer6591", "rebuffer6592", "rebuffer6656",
  "rebuffer6657", "rebuffer6658", "rebuffer6659", "rebuffer6839", "rebuffer6842", "rebuffer6843",
  "rebuffer6844", "rebuffer6845", "rebuffer7005", "rebuffer7006", "rebuffer7007", "rebuffer7008",
  "rebuffer7009", "rebuffer7053", "rebuffer7054", "rebuffer7089", "rebuffer7090", "rebuffer7114",
  "rebuffer7138", "rebuffer7149", "rebuffer7159", "rebuffer7165", "rebuffer7166", "rebuffer7182",
  "rebuffer7190", "rebuffer7194", "rebuffer7195", "rebuffer7196", "rebuffer7198", "rebuffer7203",
  "rebuffer7204", "rebuffer7213", "rebuffer8480", "rebuffer8485", "rebuffer8538", "rebuffer8549",
  "rebuffer8578", "rebuffer8582", "rebuffer8583", "rebuffer8612", "rebuffer8649", "rebuffer8650",
  "rebuffer8660", "rebuffer8661", "rebuffer8668", "rebuffer8681", "rebuffer8682", "rebuffer8785",
  "rebuffer8812", "rebuffer8859", "rebuffer8866", "rebuffer8877", "rebuffer8909", "rebuffer8911",
  "rebuffer8918", "rebuffer9352", "rebuffer944", "rebuffer9459", "rebuffer947", "rebuffer9474", "rebuffer949",
  "rebuffer951", "rebuffer954", "rebuffer956", "rebuffer959", "rebuffer961", "rebuffer963", "rebuffer964",
  "rebuffer965", "rebuffer968", "rebuffer969", "rebuffer970", "rebuffer971", "rebuffer9727", "rebuffer973",
  "rebuffer975", "rebuffer979", "rebuffer980", "rebuffer981", "rebuffer982", "rebuffer983", "rebuffer985",
  "rebuffer9907", "rebuffer9949", "rebuffer9970", "remap4254", "remap4255", "remap4256", "remap4257",
  "remap4258", "remap4259", "remap4264", "remap4265", "remap4266", "remap4267", "remap4344", "remap4345",
  "remap4346", "remap4463", "remap4464", "remap4465", "remap4551", "remap4552", "remap4553", "remap4554",
  "remap4570", "remap4603", "remap4604", "remap4605", "remap4606", "remap4607", "remap4608", "remap4680",
  "remap4681", "remap4722", "remap4723", "remap4724", "remap4725", "remap4726", "remap4746", "remap4747",
  "remap4748", "remap4780", "remap4781", "remap4782", "remap4783", "remap4784", "remap4785", "remap4786",
  "remap4787", "remap4790", "remap4791", "remap4792", "remap4816", "remap4817", "remap4818", "remap4837",
  "remap4838", "remap4839", "remap4840", "remap4841", "remap4842", "remap4843", "remap4871", "remap4872",
  "remap4934", "remap5003", "remap5004", "remap5005", "remap5006", "remap5047", "remap5048", "remap5049",
  "remap5050", "remap5066", "remap5067", "remap5068", "remap5069", "remap5070", "remap5071", "remap5072",
  "remap5073", "remap5074", "remap5075", "remap5109", "remap5110", "remap5111", "remap5112", "remap5113",
  "remap5114", "remap5115", "remap5116", "remap5117", "remap5118", "remap5119", "remap5120", "remap5143",
  "remap5144", "remap5146", "remap5182", "remap5183"]
reason = "the cells of the changed registers' cones, the start's repair buffers among them, are swept once nothing reads them; registers whose cell now has an enable take the patched netlist's name in place"

[[mode]]
name = "func"
sdc = ["constraints/asrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_top.shift.sdc"]

# drive and load of every port, and the scan ports' budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

# the locked budgets again in shift mode, where the tester drives every port
[[timing.port]]
name = "adc0_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "adc1_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "adc2_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "adc3_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "eq_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "asrc_stream"
lef = "$stream_views/asrc_stream.lef"
gds = "build/asrc_stream/final.gds"
lib = { slow = "$stream_views/asrc_stream_slow.lib", typical = "$stream_views/asrc_stream_typ.lib", fast = "$stream_views/asrc_stream_fast.lib" }

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_regs.u_request_sync.stage"]
reason = "four-phase request on cfg_clk, read on core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_reg_port.u_acknowledge_sync.stage"]
reason = "four-phase acknowledge on core_clk, read on cfg_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
to = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_wdata"]
reason = "held from before the request rises until the acknowledge falls, and loaded on core_clk once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reply_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held while the acknowledge is high, and loaded on cfg_clk once the synchronized acknowledge is high"

# raw resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst0_n", "adc_rst1_n", "adc_rst2_n", "adc_rst3_n"]
to = ["u_stream*.core_rst_n", "u_stream*.adc_rst_n"]
modes = ["func"]
reason = "passed raw to the partitions, which synchronize them and whose own sign-off checks that"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw reset ports, asserted asynchronously and released through a reset synchronizer on each clock"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[power]
workload = "test=workload"
# the steady window, after the coefficients are loaded at a faster cfg_clk
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The chip can reach the TopMetal2 straps only at their ends, 19.2 um inside
# the west and east edges, because no layer lies above them. The list is
# written by scripts/power_sources.py from the top's DEF, and compared with
# the layout before each sign-off of the top.
sources.VDD = [
  ["TopMetal2", 21, 14.38], ["TopMetal2", 3747, 14.38],
  ["TopMetal2", 21, 34.38], ["TopMetal2", 3747, 34.38],
  ["TopMetal2", 21, 54.38], ["TopMetal2", 3747, 54.38],
  ["TopMetal2", 21, 74.38], ["TopMetal2", 3747, 74.38],
  ["TopMetal2", 21, 94.38], ["TopMetal2", 3747, 94.38],
  ["TopMetal2", 21, 114.38], ["TopMetal2", 3747, 114.38],
  ["TopMetal2", 21, 134.38], ["TopMetal2", 3747, 134.38],
  ["TopMetal2", 21, 154.38], ["TopMetal2", 3747, 154.38],
  ["TopMetal2", 21, 174.38], ["TopMetal2", 3747, 174.38],
  ["TopMetal2", 21, 194.38], ["TopMetal2", 3747, 194.38],
  ["TopMetal2", 21, 214.38], ["TopMetal2", 3747, 214.38],
  ["TopMetal2", 21, 234.38], ["TopMetal2", 3747, 234.38],
  ["TopMetal2", 21, 254.38], ["TopMetal2", 3747, 254.38],
  ["TopMetal2", 21, 274.38], ["TopMetal2", 3747, 274.38],
  ["TopMetal2", 21, 294.38], ["TopMetal2", 3747, 294.38],
  ["TopMetal2", 21, 314.38], ["TopMetal2", 3747, 314.38],
  ["TopMetal2", 21, 334.38], ["TopMetal2", 3747, 334.38],
  ["TopMetal2", 21, 354.38], ["TopMetal2", 3747, 354.38],
  ["TopMetal2", 21, 374.38], ["TopMetal2", 3747, 374.38],
  ["TopMetal2", 21, 394.38], ["TopMetal2", 3747, 394.38],
  ["TopMetal2", 21, 414.38], ["TopMetal2", 3747, 414.38],
  ["TopMetal2", 21, 434.38], ["TopMetal2", 3747, 434.38],
  ["TopMetal2", 21, 454.38], ["TopMetal2", 3747, 454.38],
  ["TopMetal2", 21, 474.38], ["TopMetal2", 3747, 474.38],
  ["TopMetal2", 21, 494.38], ["TopMetal2", 3747, 494.38],
  ["TopMetal2", 21, 514.38], ["TopMetal2", 3747, 514.38],
  ["TopMetal2", 21, 534.38], ["TopMetal2", 3747, 534.38],
  ["TopMetal2", 21, 554.38], ["TopMetal2", 3747, 554.38],
  ["TopMetal2", 21, 574.38], ["TopMetal2", 3747, 574.38],
  ["TopMetal2", 21, 594.38], ["TopMetal2", 3747, 594.38],
  ["TopMetal2", 21, 614.38], ["TopMetal2", 3747, 614.38],
  ["TopMetal2", 21, 634.38], ["TopMetal2", 3747, 634.38],
  ["TopMetal2", 21, 654.38], ["TopMetal2", 3747, 654.38],
  ["TopMetal2", 21, 674.38], ["TopMetal2", 3747, 674.38],
  ["TopMetal2", 21, 694.38], ["TopMetal2", 3747, 694.38],
  ["TopMetal2", 21, 714.38], ["TopMetal2", 3747, 714.38],
  ["TopMetal2", 21, 734.38], ["TopMetal2", 3747, 734.38],
  ["TopMetal2", 21, 754.38], ["TopMetal2", 3747, 754.38],
  ["TopMetal2", 21, 774.38], ["TopMetal2", 3747, 774.38],
  ["TopMetal2", 21, 794.38], ["TopMetal2", 3747, 794.38],
  ["TopMetal2", 21, 814.38], ["TopMetal2", 3747, 814.38],
  ["TopMetal2", 21, 834.38], ["TopMetal2", 3747, 834.38],
  ["TopMetal2", 21, 854.38], ["TopMetal2", 3747, 854.38],
  ["TopMetal2", 21, 874.38], ["TopMetal2", 3747, 874.38],
  ["TopMetal2", 21, 894.38], ["TopMetal2", 3747, 894.38],
  ["TopMetal2", 21, 914.38], ["TopMetal2", 3747, 914.38],
  ["TopMetal2", 21, 934.38], ["TopMetal2", 3747, 934.38],
  ["TopMetal2", 21, 954.38], ["TopMetal2", 3747, 954.38],
  ["TopMetal2", 21, 974.38], ["TopMetal2", 3747, 974.38],
  ["TopMetal2", 21, 994.38], ["TopMetal2", 3747, 994.38],
  ["TopMetal2", 21, 1014.38], ["TopMetal2", 3747, 1014.38],
  ["TopMetal2", 21, 1034.38], ["TopMetal2", 3747, 1034.38],
  ["TopMetal2", 21, 1054.38], ["TopMetal2", 3747, 1054.38],
]
sources.VSS = [
  ["TopMetal2", 21, 4.38], ["TopMetal2", 3747, 4.38],
  ["TopMetal2", 21, 24.38], ["TopMetal2", 3747, 24.38],
  ["TopMetal2", 21, 44.38], ["TopMetal2", 3747, 44.38],
  ["TopMetal2", 21, 64.38], ["TopMetal2", 3747, 64.38],
  ["TopMetal2", 21, 84.38], ["TopMetal2", 3747, 84.38],
  ["TopMetal2", 21, 104.38], ["TopMetal2", 3747, 104.38],
  ["TopMetal2", 21, 124.38], ["TopMetal2", 3747, 124.38],
  ["TopMetal2", 21, 144.38], ["TopMetal2", 3747, 144.38],
  ["TopMetal2", 21, 164.38], ["TopMetal2", 3747, 164.38],
  ["TopMetal2", 21, 184.38], ["TopMetal2", 3747, 184.38],
  ["TopMetal2", 21, 204.38], ["TopMetal2", 3747, 204.38],
  ["TopMetal2", 21, 224.38], ["TopMetal2", 3747, 224.38],
  ["TopMetal2", 21, 244.38], ["TopMetal2", 3747, 244.38],
  ["TopMetal2", 21, 264.38], ["TopMetal2", 3747, 264.38],
  ["TopMetal2", 21, 284.38], ["TopMetal2", 3747, 284.38],
  ["TopMetal2", 21, 304.38], ["TopMetal2", 3747, 304.38],
  ["TopMetal2", 21, 324.38], ["TopMetal2", 3747, 324.38],
  ["TopMetal2", 21, 344.38], ["TopMetal2", 3747, 344.38],
  ["TopMetal2", 21, 364.38], ["TopMetal2", 3747, 364.38],
  ["TopMetal2", 21, 384.38], ["TopMetal2", 3747, 384.38],
  ["TopMetal2", 21, 404.38], ["TopMetal2", 3747, 404.38],
  ["TopMetal2", 21, 424.38], ["TopMetal2", 3747, 424.38],
  ["TopMetal2", 21, 444.38], ["TopMetal2", 3747, 444.38],
  ["TopMetal2", 21, 464.38], ["TopMetal2", 3747, 464.38],
  ["TopMetal2", 21, 484.38], ["TopMetal2", 3747, 484.38],
  ["TopMetal2", 21, 504.38], ["TopMetal2", 3747, 504.38],
  ["TopMetal2", 21, 524.38], ["TopMetal2", 3747, 524.38],
  ["TopMetal2", 21, 544.38], ["TopMetal2", 3747, 544.38],
  ["TopMetal2", 21, 564.38], ["TopMetal2", 3747, 564.38],
  ["TopMetal2", 21, 584.38], ["TopMetal2", 3747, 584.38],
  ["TopMetal2", 21, 604.38], ["TopMetal2", 3747, 604.38],
  ["TopMetal2", 21, 624.38], ["TopMetal2", 3747, 624.38],
  ["TopMetal2", 21, 644.38], ["TopMetal2", 3747, 644.38],
  ["TopMetal2", 21, 664.38], ["TopMetal2", 3747, 664.38],
  ["TopMetal2", 21, 684.38], ["TopMetal2", 3747, 684.38],
  ["TopMetal2", 21, 704.38], ["TopMetal2", 3747, 704.38],
  ["TopMetal2", 21, 724.38], ["TopMetal2", 3747, 724.38],
  ["TopMetal2", 21, 744.38], ["TopMetal2", 3747, 744.38],
  ["TopMetal2", 21, 764.38], ["TopMetal2", 3747, 764.38],
  ["TopMetal2", 21, 784.38], ["TopMetal2", 3747, 784.38],
  ["TopMetal2", 21, 804.38], ["TopMetal2", 3747, 804.38],
  ["TopMetal2", 21, 824.38], ["TopMetal2", 3747, 824.38],
  ["TopMetal2", 21, 844.38], ["TopMetal2", 3747, 844.38],
  ["TopMetal2", 21, 864.38], ["TopMetal2", 3747, 864.38],
  ["TopMetal2", 21, 884.38], ["TopMetal2", 3747, 884.38],
  ["TopMetal2", 21, 904.38], ["TopMetal2", 3747, 904.38],
  ["TopMetal2", 21, 924.38], ["TopMetal2", 3747, 924.38],
  ["TopMetal2", 21, 944.38], ["TopMetal2", 3747, 944.38],
  ["TopMetal2", 21, 964.38], ["TopMetal2", 3747, 964.38],
  ["TopMetal2", 21, 984.38], ["TopMetal2", 3747, 984.38],
  ["TopMetal2", 21, 1004.38], ["TopMetal2", 3747, 1004.38],
  ["TopMetal2", 21, 1024.38], ["TopMetal2", 3747, 1024.38],
  ["TopMetal2", 21, 1044.38], ["TopMetal2", 3747, 1044.38],
]

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 15, so the port's capture registers for these bits are removed"

# Set from the patch's synthesized size before the first ECO run, as make
# eco-goals prints them from build/eco/edits.json: the patched netlist holds
# 6,576 cells in the cones of the points that differ, and 263 new registers,
# and the routed netlist 3,772 cells in the cones of the same points. Repair
# about doubles a cone that synthesis built for ideal wires, so at most twice
# 6,839 cells are added. The sweep removes no cell outside the routed cones.
# A net is rerouted for each new cell, for each of its repair buffers and for
# each rewired input, so at most three times 6,839.
[[goal]]
figure = "cells_added"
max = 13678

[[goal]]
figure = "cells_removed"
max = 3772

[[goal]]
figure = "nets_rerouted"
max = 20517

# The converter fault runs of the release 1.1 bench, beside its twelve runs.
[[extra_bench]]
top = "asrc_tb"
files = ["build/eco/src/tb/asrc_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=faults +stream=0 +start=22000 +first=fast", "+test=faults +stream=2 +start=23311 +first=stop",
  "+test=faults +stream=1 +start=24777 +first=slow", "+test=faults +case=slips"]
