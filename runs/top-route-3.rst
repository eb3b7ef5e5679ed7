top-route-3
===========

The sign-off run of timing and limits on the second route (reset trunk,
shift scenes first, hold margin 0.12 ns) failed two items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.001995 ns (at least 0), u_regs.base_delay[7]$_DFFE_PN1P_/Q to u_regs.read_value[2]$_SDFFE_PP0P_/D
   fail port_buffers: 114 ports meet logic with no buffer or pad between: adc_rst0_n, adc_rst1_n, adc_rst2_n, adc_rst3_n, eq_data0[0] and 109 more

The layout's own extraction had timed that path with 0.45 ns to spare.
Sign-off extracts the slow corner with 12% more wire capacitance, and the path
crosses the strip from the register block to the alignment through three
``load_slew`` buffers of size 1 and 2, each driving about 150 fF:

.. code-block:: text

   1  148.7238    0.9414    0.8210    6.9739 ^ load_slew1886/X (sg13g2_buf_1)
   1  149.0204    0.9442    1.0281    8.0019 ^ load_slew1887/X (sg13g2_buf_1)

The repairs after the tree and on the global routes now keep 0.3 ns of
setup in hand and 20% of each slew and capacitance limit. Every input and
output port gets a buffer before the tree is built, which also gives the
four ``adc_rstN_n`` ports a cell ahead of the partition pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Sign-off setup, func, slow (ns)
     - -0.002
     - 0.315
   * - Sign-off hold (ns)
     - 0.121
     - 0.113
   * - Ports without a buffer
     - 114
     - 0
   * - Global route overflow, first route (edges, tracks)
     - 60, 61
     - 98, 106
   * - Standard-cell area (um2)
     - 527,213
     - 536,425
   * - Hold buffers
     - 619 (1.44%)
     - 666 (1.25%)

The overflow stays on edges with free tracks, no area lies above its
capacity (the tightest at 95%), and detailed routing again ended with no
violation, so the strip was not made taller.
