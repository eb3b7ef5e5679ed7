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
gds = "$stream_gds"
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
reason = "loaded at the cfg_clk edge that first sees reg_req high, one edge before the request rises, and held until the master raises reg_req again, after the acknowledge falls or, after a cfg reset, two cfg_clk edges after reg_req fell; loaded on core_clk once the synchronized request is high"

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
reason = "raw reset ports, released through a reset synchronizer on each clock; asserted asynchronously, they clear only registers whose every reader is held by the same reset or is a listed synchronizer's first flop, which the project's reset-crossing check shows on the netlists"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# the fault runs of the specification's section Streams in use, one converter
# faulted at a time, the replay of the wake timing, and the relock case of the
# reference model's worst fault (stream 2 with every converter at -200 ppm and
# the symbols at -100 ppm, a +2% and a -2% fault, on stream 2 and on stream 0),
# and every converter stopped at once, as a bench of their own
[[extra_bench]]
top = "asrc_tb"
files = ["tb/asrc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=faults +stream=0 +start=22000 +first=fast", "+test=faults +stream=2 +start=23311 +first=stop",
  "+test=faults +stream=1 +start=24777 +first=slow", "+test=faults +case=slips",
  "+test=faults +case=relock +stream=2 +start=26000 +first=fast",
  "+test=faults +case=relock +stream=2 +start=26000 +first=slow",
  "+test=faults +case=relock +stream=0 +start=26000 +first=fast",
  "+test=faults +case=relock +stream=0 +start=26000 +first=slow", "+test=faults +case=allstop",
  # offsets of the ppm sweep, separated by underscores because the run lists split at commas
  # a stream that locked early left lock during acquisition
  "+test=faults +case=relock +stream=2 +start=26000 +first=fast +adc_ppm=-182.5_-182.5_-182.5_-182.5 +symbol_ppm=-100",
  # a faulted stream's home left behind by the fill term's drift
  "+test=faults +case=slips +adc_ppm=-200_-200_-200_-200 +symbol_ppm=100",
  # the home followed a draining level during acquisition
  "+test=faults +case=slips +adc_ppm=42.5_-13_-177_-87.4 +symbol_ppm=-53",
  # a converter reset during acquisition
  "+test=reset_stream +adc_ppm=77.8_-35.2_-3.3_88.1 +symbol_ppm=52.1",
  # faults that start as the streams lock, before acquired is set
  "+test=faults +stream=0 +start=4000 +first=fast", "+test=faults +stream=2 +start=4000 +first=stop",
  "+test=faults +stream=3 +start=4000 +first=fast"]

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
