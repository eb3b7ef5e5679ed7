# drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray"]
to = ["u_fifo_read.u_write_pointer_sync.stage"]
reason = "Gray write pointer on adc_clk, read on core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.read_gray"]
to = ["u_fifo_write.u_read_pointer_sync.stage"]
reason = "Gray read pointer on core_clk, read on adc_clk through two flops"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "raw reset ports, asserted asynchronously and released through a reset synchronizer on each clock"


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
files = ["rtl/asrc_strobe_gen.sv", "rtl/asrc_timing_detector.sv", "rtl/asrc_joint_estimator.sv", "rtl/asrc_loop_filter.sv", "rtl/asrc_fill_control.sv", "rtl/asrc_lock_detector.sv", "rtl/asrc_output_align.sv", "rtl/asrc_reg_port.sv", "rtl/asrc_regs.sv", "rtl/asrc_stream_use.sv", "rtl/asrc_top.sv", "tb/asrc_tb.sv"]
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
