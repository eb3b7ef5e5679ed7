stream-signoff-1
================

The first routed ``asrc_stream`` (``stream-route-1`` with the SPEF read
back) went through the whole sign-off in about 11 minutes with 8 jobs. It
ended SIGNOFF FAIL, but every layout and timing check passed on its own
items. The checks marked FAIL failed only on rows of the pending list that
no longer cover a failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow, extracted
   * - Setup slack, func slow (ns)
     - 0.802
     - 0.549
   * - Hold slack, func slow / fast (ns)
     - 0.190 / 0.071
     - 0.165 / 0.075
   * - Hold slack, shift slow / fast (ns)
     - 0.318 / 0.087
     - 0.276 / 0.082
   * - core_clk mean arrival, slow (ns)
     - 1.724
     - 1.671
   * - Router and DRC violations
     - 0 and 0
     - 0
   * - Cell area (um2)
     - 249,865
     - 249,865

Sign-off reads the slow corner with 1.12 times the nominal capacitance,
so its clocks come about 50 ps later than the flow's, which uses the
nominal extraction rules. Its setup slack is 0.25 ns better, and hold at
the fast corner agrees within 5 ps.

Two checks failed on the layout:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 103 of 17270 loaded nets have no or partial parasitics
         (unrouted or open?): adc_i[0], adc_i[10], adc_i[11], adc_i[1], adc_i[2] and 98 more
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 38 ports meet logic with no buffer or pad between: adc_valid,
         coef_phase[0], coef_phase[1], coef_phase[2], coef_phase[3] and 33 more

The 103 nets were input ports with a bus index. The diode that protects
each input had been named after its port, as ``input_diode_adc_i[0]``, and
the timer reads an instance name that ends in an index as a bus bit, so
it found no SPEF node for the diode's pin. The diodes are now named without
the brackets (``input_diode_adc_i_0``).

The 38 ports led straight into logic or a register: the coefficient
command inputs, ``adc_valid``, ``strobe``, the raw resets, ``scan_in[7]``
and the ``fifo_level``, ``running`` and output-register outputs. The other
ports already met a buffer, mostly a hold buffer. The repair stage now
puts a buffer on every input and output port before it repairs the limits.
That took 169 ``sg13g2_buf_1``, and the hold repair then needed 97 hold
buffers in place of 219.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Before
     - With port buffers
   * - core_clk worst setup slack, slow (ns)
     - 0.549
     - 0.610
   * - Worst hold slack, fast (ns)
     - 0.075
     - 0.071
   * - Hold buffers
     - 219 (1.15% of cell area)
     - 97 (0.47%)

The testbench failures (bench, coverage, mutants, gatesim, and through the
workload power and ir) and the shift-mode crossing entry are outside the
layout and are reported with the second run.
