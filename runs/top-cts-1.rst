top-cts-1
=========

The first clock tree of ``asrc_top`` was built on the placed top, with the
partition views of the placed partition (no clock tree latency) and then
with those of the routed partition. Two structures were tried before the
one that the flow keeps.

The tree builder alone, with the four partition clock pins among the 3,641
sinks of ``core_clk``, gave a deep and uneven tree across the 3.8 mm strip:
paths of 5 to 34 cells, latencies of 1.91 to 4.18 ns, and a slew of
1.49 ns at the worst register.

The second try cut the strip into four quarters above the partitions, fed
each quarter's registers and its partition's pin from one leaf of an H-tree,
and built trees below the leaves by net (``-clk_nets``), the clock gates'
outputs listed too. The branches behind the 87 clock gates were not
balanced against the rest, and the registers of one quarter then lay over
1 ns apart:

.. code-block:: text

   2.941    2.941   clock network delay (propagated)    u_core_reset.released (launch)
   3.989    3.989   clock network delay (propagated)    g_rate[1].u_filter.proportional_shifted[48] (capture)

The kept structure takes the partition pins off ``core_clk`` while the
tree builder balances the top's own registers, gated ones included, from
the pin. The partitions then get an H-tree of ``sg13g2_buf_16`` at most
480 um apart along the middle of the strip, whose four branches have the
same length, and a drop to each partition's clock pin. The pin arrival plus
the latency of the partition's view (its latest registers, less the 0.3 ns
by which its schedule delays them) is balanced against the mean of the
top's registers by buffers ahead of the root of the top's tree.

.. code-block:: text

   balance core_clk clkbuf_0_core_clk/A   3637 sinks: mean 2.658, latency 0.000, 2.605 to 2.683 ns
   balance core_clk core_clk_drop6907/A      1 sinks: mean 1.017, latency 1.586, 2.602 to 2.602 ns

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement estimates)
     - Tree builder, partitions as sinks
     - Quarter trees
     - Own tree and trunk
   * - core_clk latency of the top's registers (ns)
     - 1.91 to 4.18
     - 2.94 to 3.99
     - 2.61 to 2.68
   * - Trunk, pin to partition clock pin (ns)
     -
     - 1.39
     - 1.02
   * - Worst hold before repair (ns)
     - -2.10
     - -0.80
     - -0.10

The ``adc_clkN`` trees are left to the tree builder, which takes the
partition's ``adc_clk`` latency from its view and reaches the pin first
(44 ps) and its own 25 capture registers at about 0.5 ns. ``cfg_clk`` feeds
74 registers at 0.45 ns. The first balance put a whole ``sg13g2_buf_1``
on each partition branch where 40 ps was missing, which left the partitions
0.15 ns late. A cell that leaves a branch further from its aim is now taken
out again.
