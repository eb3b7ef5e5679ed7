set design asrc_top
set block_cell asrc_stream
set threads 4

# synthesis
set keep_modules {
  asrc_timing_detector asrc_lock_detector asrc_loop_filter asrc_fill_control
  asrc_joint_estimator asrc_strobe_gen asrc_output_align asrc_regs asrc_reg_port
}

# floorplan
# Inset and channel are rounded to the 0.48 um site pitch, up and down
# respectively, so that the partitions' Metal4 pins stay on the top's tracks.
# The band under the partitions holds four rows, for the converter inputs'
# registers and hold cells.
set block_inset 24.0
# Narrow channels leave the outline's area to the strip. The strip has the 57
# rows of release 1.3's outline, which every speed grade keeps as a drop-in;
# they came from the utilization at which release 1.2's strip started and
# routed without overflow, which still sizes the register block's fence.
set block_channel 20.16
set strip_utilization 0.59
set strip_rows 57
# The band keeps rows beneath each partition's converter pins for the input
# registers, their hold cells, a diode at each converter pin and a spare
# cluster (135 um2 with its ties). Release 1.2 put hold cells of converter
# 2's inputs there, release 1.3's first layout none, so the hold cells are
# allowed half the registers' area.
set band_pin_pattern {adc_.*}
set band_register_pattern {adc(\d)_(?:i|q|valid)_reg}
set band_diode_cell sg13g2_antennanp
set band_hold_share 0.5
set band_spare_area 135.0
set band_utilization 0.5
set core_margin_y 3.78
set block_halo_x 4.8
# A rail closer to a partition than this gets no via stack to TopMetal1
# (PDN-0257).
set block_halo_y 2.52

# fenced in the north-east corner: name, instance name prefixes
set region_plan {
  {registers {u_regs. u_reg_port.}}
}

# pins
set pin_layer_north_south Metal4
set pin_layer_east_west Metal3
set pin_pitch 1.92
set east_pin_pitch_least 0.84
set centre_port core_clk
set centre_ports {core_clk core_rst_n scan_en test_mode eq_valid}
set top_chains {32 46}

# tracks and routing layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# The strip's demand is horizontal, so Metal3 and Metal5 hold back less than
# the partition's layers do, whose reserve served the detailed router's run
# time. Metal5 has no pins and no straps in the strip.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}

# power grid
set rail_width 0.44
set mesh_layer TopMetal1
set mesh_width 2.2
# Every TopMetal1 strap stacks vias down to each rail of its net, and the
# stacks take horizontal tracks from the strip. The drop, far under its
# limit, allows a strap of each net every 151.2 um.
set mesh_pitch 151.2
set mesh_offset 13.6
set top_layer TopMetal2
# No layer lies above TopMetal2, so the chip can feed these straps at their
# ends only. A pair every 20 um keeps the drop along them within the
# block's share.
set top_width 5.0
set top_spacing 5.0
set top_pitch 20.0
# The first pair of TopMetal2 straps lies in the band below the partitions,
# which has no other way up to the supplies.
set top_offset 0.6

# placement
set place_density 0.70
set place_seed 1

# scan
# clock port and chains, first to last
set scan_domains {
  {cfg_clk   42 42}
  {adc_clk0  43 43}
  {adc_clk1  44 44}
  {adc_clk2  45 45}
  {adc_clk3  46 46}
  {core_clk  32 41}
}
set scan_chain_limit 400
set scan_enable_port scan_en
# ports that both modes hold by case analysis, and the buffer that drives them into the partitions
set test_ports {scan_en test_mode}
set test_port_buffer sg13g2_buf_16
set scan_in_port scan_in
set scan_out_port scan_out

# spares
# a share of the top's own logic cells at global placement, in clusters of six: 336 cells in
# 56 clusters for 31,233 logic cells
set spare_fraction 0.01
