stream-cts-1
============

The first clock tree of ``asrc_stream`` was built on the placed database
with the SRAM clock pins among the sinks, at most 8 sinks a leaf and a skew
bound of 0.15 ns, to see where the macros land in a balanced tree.

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 1498 sinks.
   [INFO CTS-0901]  Latency 971.4 - 1085.7 ps, skew 114.2 ps, largest slew at a register 93.4 ps
   [INFO CTS-0901]  Latency 452.7 - 496.5 ps, skew 43.7 ps, largest slew at a register 67.8 ps
   (core_clk ^) r 0.9224:1.0410     u_fifo.u_ram/B_CLK
   (core_clk ^) r 0.9059:1.0200     u_coef_lo.u_ram/A_CLK

The tree put the three SRAM clocks at the registers' own arrival, about
1.0 ns, so the schedule's -1.0 ns would have meant an arrival near 0 ns.
That is not possible, because a buffered wire from the ``core_clk`` pin to
the nearest macro clock pin is 330 um to 750 um long and takes about
0.65 ns. No level of a balanced tree is early enough either, since every
level lies on the way to the registers.

The macro clock pins now leave the net before the tree is built. After the
tree, each gets a branch of its own from the clock pin, a chain of
``sg13g2_buf_8`` about 180 um apart, and delay cells go in between the clock
pin and the root of the tree until the unscheduled registers trail the
macros by 1.0 ns. The loop registers get one delay cell for each leaf net
that they share, on a net of their own, and of the candidate cells the one
nearest +0.3 ns is kept. Routed and extracted, the schedule then holds
every sink within 46 ps of its entry.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement estimates)
     - Balanced tree with the SRAMs
     - Scheduled tree
   * - core_clk register arrival (ns)
     - 0.97 to 1.09
     - 1.70 to 1.75
   * - SRAM clocks against the register mean (ns)
     - about 0
     - -0.98 to -1.00
   * - Loop registers against the register mean (ns)
     - about 0
     - +0.26 to +0.35
   * - core_clk worst setup slack (ns)
     - -0.23
     - -0.247
   * - Worst hold slack, before repair (ns)
     - -0.48
     - -0.478

The root delay is one ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_2``,
and the loop registers took 22 delay cells. The partition's core_clk
insertion rises from about 1.0 ns to 2.0 ns at the late loop registers,
which leaves the top 3.1 ns of the 5.1 ns for its trunk.

The worst hold slack before repair is unchanged, because it lies on the
FIFO's write side (``u_fifo.u_ram/A_DIN``, about 1.0 ns of data hold at
the slow corner), whose ``A_CLK`` is not scheduled.
