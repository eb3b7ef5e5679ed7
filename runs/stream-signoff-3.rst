stream-signoff-3
================

The third sign-off of ``asrc_stream`` ran on the layout with a hold margin
of 0.14 ns. Every check of the layout, the timing and the netlist passed on
its own items, and the run ended SIGNOFF FAIL only on rows of the pending
list that cover nothing now, with the testbench, one crossing entry and the
record left open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func
     - shift
   * - Setup slack, slow / typical / fast (ns)
     - 0.920 / 2.038 / 2.577
     - 3.237 / 3.525 / 3.697
   * - Hold slack, slow / typical / fast (ns)
     - 0.288 / 0.226 / 0.101
     - 0.406 / 0.226 / 0.119
   * - core_clk / adc_clk mean arrival, slow (ns)
     - 1.728 / 0.476
     -
   * - Clock skew, port skew (ns)
     - 0.362, 0.038
     -
   * - Clock slew at typical (ps)
     - 87
     -
   * - Power (mW), static IR drop
     - 18.5, 0.41 mV (0.03%)
     -
   * - Router, DRC violations
     - 0, 0
     -

The clock skew of 0.362 ns that sign-off reports includes the scheduled
sinks. Among the unscheduled core_clk registers the routed spread is
0.057 ns, and the schedule check finds every scheduled sink within 45 ps of
its entry.

.. code-block:: text

   u_fifo.u_ram/B_CLK               core_clk  -1.00 ns:   1 sinks, worst error +0.015 ns
   u_coef_lo.u_ram/A_CLK            core_clk  -1.00 ns:   1 sinks, worst error +0.016 ns
   u_coef_hi.u_ram/A_CLK            core_clk  -1.00 ns:   1 sinks, worst error +0.015 ns
   u_phase.phase*                   core_clk  +0.30 ns:  32 sinks, worst error -0.038 ns
   u_fifo_read.read_pointer*        core_clk  +0.30 ns:   9 sinks, worst error -0.045 ns
   u_coef_access.low_address*       core_clk  +0.30 ns:   8 sinks, worst error +0.024 ns
   u_coef_access.high_address*      core_clk  +0.30 ns:   8 sinks, worst error -0.041 ns
   core_clk: 1498 sinks, insertion 2.012 ns (limit 2.50), skew of 1438 unscheduled sinks 0.057 ns (limit 0.70)
   adc_clk: 90 sinks, insertion 0.461 ns (limit 4.60), skew of 90 unscheduled sinks 0.042 ns (limit 0.50)
   hold buffers: 153, 1700.1 um2 of 250098.7 um2 of standard cells, 0.68% (limit under 8%)

The arrivals of these checks come from the flow's own extraction with the
nominal rules, whose core_clk mean is 1.676 ns against sign-off's 1.728 ns
at 1.12 times the capacitance.

What remains open is outside the layout:

.. code-block:: text

   OPEN  bench        9 of 12 items passed
         fail run/test=ppm: ppm: stream 2 is 1 symbols and 0 samples from stream 0 near 523293.1 ns
         fail run/test=slips: SLIP 00000000 with converter 3 fast, expected 00000080
         fail run/test=align: align: stream 2 is 0 symbols and 0 samples from stream 0 near 523293.1 ns
   OPEN  crossings    5 of 6 items passed
         fail other/core_rst_n: core_rst_n, adc_rst_n: matches no crossing that an earlier entry has not taken
         note: mode shift only shifts scan chains, and was not searched

The coverage, mutants and gatesim checks fail on the same testbench runs.
The shift-mode crossing entry for the raw resets matches nothing, because
sign-off does not search mode ``shift``, while the func-mode reset entry
covers all of the raw resets' crossings. The run was not recorded.
