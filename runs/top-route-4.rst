top-route-4
===========

The partition and the top's RTL changed (the symbol correction of the
alignment, then its delay in use as a register), and the top was built
again on the new partition views. The sign-off timing of the first of these
layouts missed setup again, by 0.304 ns and then, after the estimates took
sign-off's wire capacitance, by 0.137 ns, each time on a configuration bit
from the register block in the north-east corner to a stream 3.3 mm away:

.. code-block:: text

   5  158.0865    0.9992    1.0165    3.8970 ^ u_regs.coef_phase[3]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   1  120.8980    0.7678    0.9136    4.8106 ^ load_slew1094/X (sg13g2_buf_1)
   3  167.3892    1.0621    1.0515    5.8621 ^ load_slew1095/X (sg13g2_buf_1)
                                       -0.3043   slack (VIOLATED)

Both paths ran through strings of size-1 buffers, each driving 100 to
180 fF with a slew near 1 ns. The global routes timed the second path with
0.53 ns to spare and the layout's extraction with 0.33 ns. Two changes now
keep such wires honest. The estimates of the slow corner take 12% more
wire capacitance and those of the fast corner 12% less, as sign-off's
extraction does, and the layout holds every net to a slew of 0.75 ns (0.6 ns
with the repair's 20% margin), which the Liberty limit of 2.5 ns never did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal estimates
     - Corner wires
     - Corner wires and slew limit
   * - Sign-off setup, func, slow (ns)
     - -0.304
     - -0.137
     - 1.212
   * - Sign-off hold (ns)
     - 0.123
     - not kept
     - 0.110
   * - Layout's own setup, extracted (ns)
     - 0.231
     - 0.331
     - 1.169

The rebuilt top, with the alignment's registered delay, gives these
figures by stage (slow corner for setup, fast for hold, every path group):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Standard-cell area (um2)
     - Overflow or markers
   * - Detailed placement (ideal clocks, slow only)
     - 0.589
     - 0.198
     - 506,895
     -
   * - Clock tree and repair
     - 0.555
     - 0.120
     - 543,379
     -
   * - Global route, before repair
     - -0.139
     - 0.055
     - 547,146
     - 68 tracks on 61 gcells
   * - Global route, after repair
     - 0.594
     - 0.109
     - 557,606
     - 60 tracks on 54 gcells
   * - Detailed route, extracted
     - 0.979
     - 0.115
     - 557,628
     - 0 markers, 0 antenna faults

Flat over both levels, setup is 0.426 ns at the slow corner (inside the
partitions) and hold 0.074 ns at the fast corner (the equalizer outputs).
``core_clk`` reaches its registers 3.004 ns from the pin at the latest,
with 0.242 ns of skew among the unscheduled ones, and the ``adc_clk``
trees 0.603 ns with 0.124 ns at the worst stream. Hold buffers take 1.23%
of the cell area (656 cells).
