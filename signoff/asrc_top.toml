include = "signoff/asrc_top.limits.toml"
design = "designs/asrc_top.json"

[vars]
stream_views = "build/asrc_stream/views"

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

# the fault runs of the specification's section Streams in use, one converter
# faulted at a time, and the replay of the wake timing, as a bench of their own
[[extra_bench]]
top = "asrc_tb"
files = ["tb/asrc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=faults +stream=0 +start=22000 +first=fast", "+test=faults +stream=2 +start=23311 +first=stop",
  "+test=faults +stream=1 +start=24777 +first=slow", "+test=faults +case=slips"]

[power]
workload = "test=workload"
# the steady window, after the coefficients are loaded at a faster cfg_clk
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The chip can reach the TopMetal2 straps only at their ends, 19.2 um inside
# the west and east edges, because no layer lies above them.
sources.VDD = [
  ["TopMetal2", 21.0, 14.38], ["TopMetal2", 3760.0, 14.38],
  ["TopMetal2", 21.0, 34.38], ["TopMetal2", 3760.0, 34.38],
  ["TopMetal2", 21.0, 54.38], ["TopMetal2", 3760.0, 54.38],
  ["TopMetal2", 21.0, 74.38], ["TopMetal2", 3760.0, 74.38],
  ["TopMetal2", 21.0, 94.38], ["TopMetal2", 3760.0, 94.38],
  ["TopMetal2", 21.0, 114.38], ["TopMetal2", 3760.0, 114.38],
  ["TopMetal2", 21.0, 134.38], ["TopMetal2", 3760.0, 134.38],
  ["TopMetal2", 21.0, 154.38], ["TopMetal2", 3760.0, 154.38],
  ["TopMetal2", 21.0, 174.38], ["TopMetal2", 3760.0, 174.38],
  ["TopMetal2", 21.0, 194.38], ["TopMetal2", 3760.0, 194.38],
  ["TopMetal2", 21.0, 214.38], ["TopMetal2", 3760.0, 214.38],
  ["TopMetal2", 21.0, 234.38], ["TopMetal2", 3760.0, 234.38],
  ["TopMetal2", 21.0, 254.38], ["TopMetal2", 3760.0, 254.38],
  ["TopMetal2", 21.0, 274.38], ["TopMetal2", 3760.0, 274.38],
  ["TopMetal2", 21.0, 294.38], ["TopMetal2", 3760.0, 294.38],
  ["TopMetal2", 21.0, 314.38], ["TopMetal2", 3760.0, 314.38],
  ["TopMetal2", 21.0, 334.38], ["TopMetal2", 3760.0, 334.38],
  ["TopMetal2", 21.0, 354.38], ["TopMetal2", 3760.0, 354.38],
  ["TopMetal2", 21.0, 374.38], ["TopMetal2", 3760.0, 374.38],
  ["TopMetal2", 21.0, 394.38], ["TopMetal2", 3760.0, 394.38],
  ["TopMetal2", 21.0, 414.38], ["TopMetal2", 3760.0, 414.38],
  ["TopMetal2", 21.0, 434.38], ["TopMetal2", 3760.0, 434.38],
  ["TopMetal2", 21.0, 454.38], ["TopMetal2", 3760.0, 454.38],
  ["TopMetal2", 21.0, 474.38], ["TopMetal2", 3760.0, 474.38],
  ["TopMetal2", 21.0, 494.38], ["TopMetal2", 3760.0, 494.38],
  ["TopMetal2", 21.0, 514.38], ["TopMetal2", 3760.0, 514.38],
  ["TopMetal2", 21.0, 534.38], ["TopMetal2", 3760.0, 534.38],
  ["TopMetal2", 21.0, 554.38], ["TopMetal2", 3760.0, 554.38],
  ["TopMetal2", 21.0, 574.38], ["TopMetal2", 3760.0, 574.38],
  ["TopMetal2", 21.0, 594.38], ["TopMetal2", 3760.0, 594.38],
  ["TopMetal2", 21.0, 614.38], ["TopMetal2", 3760.0, 614.38],
  ["TopMetal2", 21.0, 634.38], ["TopMetal2", 3760.0, 634.38],
  ["TopMetal2", 21.0, 654.38], ["TopMetal2", 3760.0, 654.38],
  ["TopMetal2", 21.0, 674.38], ["TopMetal2", 3760.0, 674.38],
  ["TopMetal2", 21.0, 694.38], ["TopMetal2", 3760.0, 694.38],
  ["TopMetal2", 21.0, 714.38], ["TopMetal2", 3760.0, 714.38],
  ["TopMetal2", 21.0, 734.38], ["TopMetal2", 3760.0, 734.38],
  ["TopMetal2", 21.0, 754.38], ["TopMetal2", 3760.0, 754.38],
  ["TopMetal2", 21.0, 774.38], ["TopMetal2", 3760.0, 774.38],
  ["TopMetal2", 21.0, 794.38], ["TopMetal2", 3760.0, 794.38],
  ["TopMetal2", 21.0, 814.38], ["TopMetal2", 3760.0, 814.38],
  ["TopMetal2", 21.0, 834.38], ["TopMetal2", 3760.0, 834.38],
  ["TopMetal2", 21.0, 854.38], ["TopMetal2", 3760.0, 854.38],
  ["TopMetal2", 21.0, 874.38], ["TopMetal2", 3760.0, 874.38],
  ["TopMetal2", 21.0, 894.38], ["TopMetal2", 3760.0, 894.38],
  ["TopMetal2", 21.0, 914.38], ["TopMetal2", 3760.0, 914.38],
  ["TopMetal2", 21.0, 934.38], ["TopMetal2", 3760.0, 934.38],
  ["TopMetal2", 21.0, 954.38], ["TopMetal2", 3760.0, 954.38],
  ["TopMetal2", 21.0, 974.38], ["TopMetal2", 3760.0, 974.38],
  ["TopMetal2", 21.0, 994.38], ["TopMetal2", 3760.0, 994.38],
  ["TopMetal2", 21.0, 1014.38], ["TopMetal2", 3760.0, 1014.38],
  ["TopMetal2", 21.0, 1034.38], ["TopMetal2", 3760.0, 1034.38],
  ["TopMetal2", 21.0, 1054.38], ["TopMetal2", 3760.0, 1054.38],
  ["TopMetal2", 21.0, 1074.38], ["TopMetal2", 3760.0, 1074.38],
  ["TopMetal2", 21.0, 1094.38], ["TopMetal2", 3760.0, 1094.38],
  ["TopMetal2", 21.0, 1114.38], ["TopMetal2", 3760.0, 1114.38],
]
sources.VSS = [
  ["TopMetal2", 21.0, 4.38], ["TopMetal2", 3760.0, 4.38],
  ["TopMetal2", 21.0, 24.38], ["TopMetal2", 3760.0, 24.38],
  ["TopMetal2", 21.0, 44.38], ["TopMetal2", 3760.0, 44.38],
  ["TopMetal2", 21.0, 64.38], ["TopMetal2", 3760.0, 64.38],
  ["TopMetal2", 21.0, 84.38], ["TopMetal2", 3760.0, 84.38],
  ["TopMetal2", 21.0, 104.38], ["TopMetal2", 3760.0, 104.38],
  ["TopMetal2", 21.0, 124.38], ["TopMetal2", 3760.0, 124.38],
  ["TopMetal2", 21.0, 144.38], ["TopMetal2", 3760.0, 144.38],
  ["TopMetal2", 21.0, 164.38], ["TopMetal2", 3760.0, 164.38],
  ["TopMetal2", 21.0, 184.38], ["TopMetal2", 3760.0, 184.38],
  ["TopMetal2", 21.0, 204.38], ["TopMetal2", 3760.0, 204.38],
  ["TopMetal2", 21.0, 224.38], ["TopMetal2", 3760.0, 224.38],
  ["TopMetal2", 21.0, 244.38], ["TopMetal2", 3760.0, 244.38],
  ["TopMetal2", 21.0, 264.38], ["TopMetal2", 3760.0, 264.38],
  ["TopMetal2", 21.0, 284.38], ["TopMetal2", 3760.0, 284.38],
  ["TopMetal2", 21.0, 304.38], ["TopMetal2", 3760.0, 304.38],
  ["TopMetal2", 21.0, 324.38], ["TopMetal2", 3760.0, 324.38],
  ["TopMetal2", 21.0, 344.38], ["TopMetal2", 3760.0, 344.38],
  ["TopMetal2", 21.0, 364.38], ["TopMetal2", 3760.0, 364.38],
  ["TopMetal2", 21.0, 384.38], ["TopMetal2", 3760.0, 384.38],
  ["TopMetal2", 21.0, 404.38], ["TopMetal2", 3760.0, 404.38],
  ["TopMetal2", 21.0, 424.38], ["TopMetal2", 3760.0, 424.38],
  ["TopMetal2", 21.0, 444.38], ["TopMetal2", 3760.0, 444.38],
  ["TopMetal2", 21.0, 464.38], ["TopMetal2", 3760.0, 464.38],
  ["TopMetal2", 21.0, 484.38], ["TopMetal2", 3760.0, 484.38],
  ["TopMetal2", 21.0, 504.38], ["TopMetal2", 3760.0, 504.38],
  ["TopMetal2", 21.0, 524.38], ["TopMetal2", 3760.0, 524.38],
  ["TopMetal2", 21.0, 544.38], ["TopMetal2", 3760.0, 544.38],
  ["TopMetal2", 21.0, 564.38], ["TopMetal2", 3760.0, 564.38],
  ["TopMetal2", 21.0, 584.38], ["TopMetal2", 3760.0, 584.38],
  ["TopMetal2", 21.0, 604.38], ["TopMetal2", 3760.0, 604.38],
  ["TopMetal2", 21.0, 624.38], ["TopMetal2", 3760.0, 624.38],
  ["TopMetal2", 21.0, 644.38], ["TopMetal2", 3760.0, 644.38],
  ["TopMetal2", 21.0, 664.38], ["TopMetal2", 3760.0, 664.38],
  ["TopMetal2", 21.0, 684.38], ["TopMetal2", 3760.0, 684.38],
  ["TopMetal2", 21.0, 704.38], ["TopMetal2", 3760.0, 704.38],
  ["TopMetal2", 21.0, 724.38], ["TopMetal2", 3760.0, 724.38],
  ["TopMetal2", 21.0, 744.38], ["TopMetal2", 3760.0, 744.38],
  ["TopMetal2", 21.0, 764.38], ["TopMetal2", 3760.0, 764.38],
  ["TopMetal2", 21.0, 784.38], ["TopMetal2", 3760.0, 784.38],
  ["TopMetal2", 21.0, 804.38], ["TopMetal2", 3760.0, 804.38],
  ["TopMetal2", 21.0, 824.38], ["TopMetal2", 3760.0, 824.38],
  ["TopMetal2", 21.0, 844.38], ["TopMetal2", 3760.0, 844.38],
  ["TopMetal2", 21.0, 864.38], ["TopMetal2", 3760.0, 864.38],
  ["TopMetal2", 21.0, 884.38], ["TopMetal2", 3760.0, 884.38],
  ["TopMetal2", 21.0, 904.38], ["TopMetal2", 3760.0, 904.38],
  ["TopMetal2", 21.0, 924.38], ["TopMetal2", 3760.0, 924.38],
  ["TopMetal2", 21.0, 944.38], ["TopMetal2", 3760.0, 944.38],
  ["TopMetal2", 21.0, 964.38], ["TopMetal2", 3760.0, 964.38],
  ["TopMetal2", 21.0, 984.38], ["TopMetal2", 3760.0, 984.38],
  ["TopMetal2", 21.0, 1004.38], ["TopMetal2", 3760.0, 1004.38],
  ["TopMetal2", 21.0, 1024.38], ["TopMetal2", 3760.0, 1024.38],
  ["TopMetal2", 21.0, 1044.38], ["TopMetal2", 3760.0, 1044.38],
  ["TopMetal2", 21.0, 1064.38], ["TopMetal2", 3760.0, 1064.38],
  ["TopMetal2", 21.0, 1084.38], ["TopMetal2", 3760.0, 1084.38],
  ["TopMetal2", 21.0, 1104.38], ["TopMetal2", 3760.0, 1104.38],
  ["TopMetal2", 21.0, 1124.38], ["TopMetal2", 3760.0, 1124.38],
]

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 15, so the port's capture registers for these bits are removed"
