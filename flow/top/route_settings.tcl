# clock tree
set clock_cluster_size 8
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

# repair
# Sign-off extracts the slow corner with wires about 11% slower than the
# layout's extraction, which costs the long wires of the strip up to 0.45 ns.
set setup_margin 0.3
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
