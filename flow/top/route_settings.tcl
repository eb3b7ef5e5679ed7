# clocks
set clock_cluster_size 8
# leaves of eight flops take the smallest buffer that keeps their slew, as in the partition
set clock_sink_buffer sg13g2_buf_2
# The core_clk trunk is an H-tree along the middle of the strip, from the pin
# to a leaf above each partition's clock pin.
set trunk_cell sg13g2_buf_16
set trunk_spacing 480.0
set reset_trunk_offset 10.0
# Branches are held back by buffers, slowest first, which track the trunk across corners.
set balance_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set balance_aim 0.03
# The partition's view gives the latency of its latest registers, which its
# skew schedule puts this far behind its other registers.
set stream_late_offset 0.3

# wires
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# extraction rules give, and the fast corner with 12% less, which moves the
# strip's long wires by up to 0.5 ns, so the estimates of each corner do so too.
set corner_capacitance {slow 1.12 fast 0.88}

# repair
# the extracted routes read up to 0.2 ns slower than the global routes
set setup_margin 0.3
# A small buffer that drives a long wire of the strip reads up to 0.7 ns
# slower at sign-off than on the global routes, so no net may switch slower
# than this in layout.
set layout_max_slew 0.75
set slew_margin 20
set cap_margin 20
# flat timing takes the port budgets from the mean of both levels' registers,
# which lies up to 0.1 ns from the top's own at the fast corner
set hold_margin 0.12

# antennas
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30

# fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
