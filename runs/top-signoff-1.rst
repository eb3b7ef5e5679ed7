top-signoff-1
=============

The routed top of ``top-route-4`` was signed off whole with the partition's
passing run on the same GDS, and its timing, limits and clocks once more on
their own. The verdict is ``SIGNOFF PASS``, with every check passed or not
applicable:

.. code-block:: text

   slack   setup/func/slow_1p08V_125C | 0.77152 ns (at least 0), u_regs.coef_phase[6]$_SDFFE_PP0P_/Q to u_stream0/coef_phase[6]
   ir      drop/VSS | 0.12567 % (at most 1.5), 1.51 mV at load_slew1529 (1666.68, 925.723)
   drc     deck | ran 862 KLayout rules; markers in .../build/signoff/asrc_top/drc
   lvs     top/asrc_top | compared 70809 instances, 36246 nets and 386 ports
   levels  asrc_stream | build/signoff/asrc_stream/report.json says PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, worst mode and corner (ns)
     - 0.772
     - 0
   * - Hold slack, worst mode and corner (ns)
     - 0.120
     - 0
   * - Port register skew, core_clk, slow (ns)
     - 0.063
     - 0.5
   * - Clock slew at registers, typical (ps)
     - 73.6
     - 150
   * - Static IR drop, VDD and VSS (%)
     - 0.118, 0.126
     - 1.5
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0
   * - Power on the workload, typical (mW)
     - 206.1
     -
   * - Cells over both levels
     - 86,423
     -

The worst setup path is still a configuration bit that runs from the
register block in the north-east corner to the westmost partition, 3.3 mm
across the strip. Flat over both levels the worst setup is 0.426 ns, inside
the partitions, and the worst hold 0.074 ns at the fast corner, on the
equalizer outputs. The insertion and skew script gives 3.004 ns and
0.242 ns for ``core_clk`` and at most 0.603 ns and 0.124 ns for the
``adc_clk`` trees.

The stricter copy of the kit's antenna deck, which counts no diode that only
a higher metal joins, found no marker on the top's GDS with the partitions
merged in (39 million polygons, 29 minutes). Metal density was not checked,
since the configuration does not ask for it. The drop figures rest on the
partition's power from its own run (40.7 mW each) and on ideal supplies at
the TopMetal2 pins.
