power-stream-1
==============

Power recovery of the partition, from the baseline power-base-1 (40.90 mW)
against the goal of 37.0 mW. Each step was laid out to GDS with the full
flow and measured by sign-off's power check alone (``--only power``, its
own ``--out``), on the workload's steady window at the typical corner.
Every RTL step kept the output ports of all 16 bench runs bit-exact
against commit de4356d (``make bit-exact``) before it was laid out.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - mW
     - Clock
     - Flops
     - Macros
     - Logic and buffers
     - Flow setup (ns)
   * - base
     - power-base-1
     - 40.90
     - 3.79
     - 13.23
     - 16.41
     - 7.47
     - 0.602
   * - 1
     - clock gates on products, pair sums and totals; FIFO port B read on
       a consuming cycle; coefficient read registers clocked after an
       access; strobe offset loaded with the strobe
     - 40.55
     - 4.73
     - 12.30
     - 16.08
     - 7.43
     - 0.454
   * - 2
     - step 1, and ``sg13g2_buf_2`` as the tree's leaf buffer
     - 38.91
     - not tabulated
     -
     -
     -
     - 0.371
   * - 3
     - step 2, and the full 24-bit product registered in place of two
       18-bit halves
     - 37.19
     - 2.89
     - 10.87
     - 16.08
     - 7.35
     - 0.379
   * - 4
     - step 3, with a leaf slew aim of 120 ps (150 ps)
     - 37.55 (37.21)
     - 3.19 (2.89)
     - 10.91 (10.87)
     - 16.08
     - 7.37
     - 0.466 (0.428)
   * - 5
     - step 3, borrow stages and coefficient addresses loaded only when
       used (with a cluster diameter of 80 um)
     - 37.28 (37.28)
     - 3.00
     - 10.84
     - 16.08
     - 7.37
     - 0.448 (0.357)
   * - 6
     - step 3, and the sums of two products registered in place of the
       products, so that the three stages hold sums of two, sums of four
       and the total
     - 34.98
     - 2.45
     - 8.67
     - 16.08
     - 7.78
     - 0.315

Step 1 saved 0.93 mW of flops and 0.33 mW of FIFO reads, as planned, but
the tree builder then chose ``buf_8`` and ``buf_16`` for 180 of its 220
leaves, and the clock network rose by 0.95 mW. Naming ``buf_2`` as the
leaf buffer (``-sink_clustering_buffer``) took that back and more. The
leaves of a gated branch hold five to six flops on average, since each
gate's registers are clustered apart, and neither a higher slew aim nor a
wider cluster filled them: at 120 ps the builder made more and smaller
leaves. Both were dropped.

The product registers were the largest group of flops after the stage
gates. Registering the full product took 192 of them out, and
registering the sums of two products in their place took another 192,
with the same three register stages, so the pipeline depth and the
strobe-to-output latency are unchanged. The sums of two products are
built in one adder tree with the multipliers, and the multiplier stage
stays the partition's worst path, at 0.315 ns in the flow.

Holding the borrow stages and the coefficient addresses on unused
cycles changed nothing measurable (within 0.1 mW of step 3), so both
were taken back out.

Step 6 is the release design. With its clock gates renamed and the spare
cells added, the clean build clean-build-4 measured 34.99 mW (clock
2.40, sequential 8.72, macros 16.08, combinational 7.79 mW) and a
sign-off setup slack of 0.281 ns (``runs/clean-build-4.rst``).

Figures not measured
--------------------

The hold slack and the detailed-route violations of step 6 were not
recorded, and a rebuild on 2026-12-22 could not supply them, because no
commit gives step 6's layout again. Commit 51c3427 holds step 6's RTL
but not the ``sg13g2_buf_2`` leaf setting, which came in with commit
33cba5a. Its rebuild lets the tree builder choose its own leaves (114
``buf_4``, 47 ``buf_8`` and 6 ``buf_16``) and ends at 0.519 ns setup in
the flow. The rebuild of 33cba5a, which adds the leaf setting and the
spare cells, ends at 0.331 ns, and 51c3427 with the leaf setting alone
applied ends at 0.326 ns. None of them reproduces the 0.315 ns of step
6, so the run table says that these two cells and the area were not
measured.
