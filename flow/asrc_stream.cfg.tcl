# design
set design asrc_stream

# floorplan
set start_utilization 0.56
set core_aspect 0.96
set core_margin 3.78
# core {width height}, fixed from release 1.2's synthesis (410,937 um2 of cells and macros at 56%):
# 30 TopMetal1 strap pitches wide, and 214 rows, which end within half a Metal5 pitch of a strap of each net
set core_outline {907.2 808.92}
set macro_halo 20.0
# instance pattern, edge, side that its pins face
set macro_plan {
  {*u_fifo*    south north}
  {*u_coef_lo* west  east}
  {*u_coef_hi* east  west}
}
set pin_layer_north_south Metal4
set pin_pitch 1.92
# port pattern, edge and stretch; the first match wins
set pin_plan {
  {adc_*   south west_of_macros}
  {*       north centre}
}
set pin_centre_port core_clk

# routing
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# power
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
# the pitch puts a strap of each net on every supply region of a turned memory
set top_strap_pitch 30.24
set top_strap_offset 7.2
set mesh_strap_layer Metal5
# a strap of each net over every sixteenth rail: 8% of the Metal5 tracks, 3.6 mA a strap at the layer's limit
set mesh_strap_width 1.8
set mesh_strap_pitch 60.48
# the fifo keeps its upright Metal4 supply stripes; Metal5 crosses them
set fifo_strap_width 1.8
set fifo_strap_pitch 18.0

# placement
set place_density 0.62
set place_seed 1

# scan
set scan_chain_limit 400
# clock port, first and last chain
set scan_domains {
  {core_clk 0 6}
  {adc_clk  7 7}
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# spares
# a share of the logic cells at global placement, in clusters of six: 174 cells in 29 clusters
# for 14,993 logic cells
set spare_fraction 0.01

# clocks
set cts_cluster_size 8
set cts_max_skew 0.15
# Leaves of eight flops are driven by the smallest buffer that keeps their
# slew, since the leaves take most of the tree's power.
set cts_sink_buffer sg13g2_buf_2
set skew_schedule flow/skew_schedule.csv
# early branches run from the clock pin to each early macro in repeaters this far apart
set early_branch_cell sg13g2_buf_8
set early_branch_spacing 180.0
# the main tree is held back behind cells at its root, so that the early branches can lead it
set root_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set late_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set schedule_aim 0.04

# repair
# placement estimates read fast-corner hold about 30 ps better than the extracted layout, and the
# SRAM inputs are to keep 0.1 ns routed
set hold_margin 0.14
set setup_margin 0.0

# antennas
set diode_cell sg13g2_antennanp
set antenna_margin 10

# routes
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
