top-flat-1
==========

Flat timing reads both levels' routed netlists and SPEF, the partition's
under each of its four instances, with the top's constraints in both modes
at both corners. On ``top-route-1`` it failed in two places.

The raw reset ``core_rst_n`` reached the partitions' reset synchronizers
past the 4.0 ns bound:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_stream0/u_reset.u_write_reset.released$_DFF_PN0_ (recovery check against rising-edge clock adc_clk0)
      0.007    2.805 ^ u_stream0/core_rst_n (asrc_stream)
      0.238    3.958 ^ u_stream0/_14119_/X (sg13g2_and2_2)
     -0.195   slack (VIOLATED)

The top timed the same path with 0.203 ns to spare, because the
partition's view folds its own clock latency into the setup time at
``core_rst_n`` and the bound ignores clock latency. The net was a string
of 19 small slew buffers from the north pin. It now gets a trunk of its own
of the same shape as the clock trunk, 10 um below it.

The shift mode missed hold by 0.186 ns at the scan inputs. The shift
scenes had been made after the shift constraints were read, so the port
budgets counted from the ideal clock and not from the mean arrival. The
scenes now come first, and the final stage and the flat script read the
constraints again once the parasitics are in, since a later load is not
seen by the reference pins otherwise.

.. list-table::
   :header-rows: 1

   * - Flat figure (ns)
     - top-route-1
     - top-route-3
   * - Setup, func, slow
     - -0.195
     - 0.476
   * - Hold, func, fast
     - 0.051
     - 0.038
   * - Hold, shift, slow
     - -0.186
     - 0.256
   * - Hold, shift, fast
     - -0.134
     - 0.038
   * - core_clk insertion and skew
     - 3.006, 0.137
     - 3.077, 0.237
   * - adc_clk insertion and skew, worst stream
     - 0.598, 0.085
     - 0.604, 0.115

The clock report was shown to fail once on a copy of the arrivals in which
one register of ``u_stream2`` was moved 0.8 ns late:

.. code-block:: text

   core_clk: ... skew 0.825 ns (limit 0.70) from u_stream0/u_interpolator.offset_hold[2]$_DFF_P_/CLK at 2.607
     to u_stream2/u_interpolator.offset_hold[2]$_DFF_P_/CLK at 3.433: skew over 0.70
   clock trees: a limit is exceeded

The flat hold at the fast corner keeps only 38 ps on the equalizer outputs,
because the flat mean arrival includes the partitions' registers, which the
trunk's long wires keep about 0.1 ns behind the top's at that corner. The
top's hold margin was raised from 0.05 ns to 0.12 ns for it.
