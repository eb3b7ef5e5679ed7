stream-route-1
==============

The first routed ``asrc_stream`` took the scheduled tree through timing
repair at both corners and both modes (hold margin 0.1 ns), global route,
fillers and detailed route. The route itself was clean: no overflow after
the second extra iteration of global route, and no violation after the
fourth iteration of detailed route.

The timing of the final stage did not agree with the global route:

.. code-block:: text

   global_route slow       adc_clk  hold  worst 0.153 tns 0.000 failing 0
   final slow       adc_clk  hold  worst -0.123 tns -1.347 failing 22
   final clock core_clk registers 1438 arrival 1.426 to 1.509 ns
   u_coef_hi.u_ram/A_CLK,core_clk,macro,0.5694
   u_coef_lo.u_ram/A_CLK,core_clk,macro,0.5694
   u_fifo.u_ram/B_CLK,core_clk,macro,0.5694

The three SRAM clocks arrived at exactly the same time, although their
branches differ in length by 400 um. The extraction in that session had
been written to SPEF but never handed to the timer, so the final figures
were timed without any wire. Every clock then came about 0.2 ns early, and
the FIFO's write data, whose hold buffers had been sized on estimated
wires, missed its 1.0 ns hold.

The final stage now reads back the SPEF that it writes. With the wires
counted the same layout meets every check:

.. list-table::
   :header-rows: 1

   * - Figure (func mode)
     - Without wires
     - Extracted
   * - core_clk worst setup slack, slow (ns)
     - 1.388
     - 0.549
   * - adc_clk worst hold slack, slow (ns)
     - -0.123
     - 0.165
   * - Worst hold slack, fast (ns)
     - -0.037
     - 0.075
   * - core_clk register arrival, slow (ns)
     - 1.426 to 1.509
     - 1.648 to 1.704
   * - SRAM clocks against the register mean (ns)
     - -0.90
     - -0.98 to -0.99

Detailed routing took 7 s and global routing under 1 s on 8 threads, so no
route had to be stopped.
