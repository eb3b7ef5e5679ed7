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

[power]
workload = "test=workload"
# the steady window, after the coefficients are loaded at a faster cfg_clk
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 15, so the port's capture registers for these bits are removed"
