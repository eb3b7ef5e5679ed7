access-time-2
=============

The reply now leaves the sequencer one ``core_clk`` edge later, behind
``reply_value``, and a coefficient access takes the partitions' answers
through ``coef_ack_in``. The probe of run access-time-1
(``tests/probes/access_time.sv``, ``asrc_reg_port`` and ``asrc_regs``
alone, 800 back-to-back reads of ``ID``, a master on the rising
``cfg_clk`` edge) ran again on commit 3197e83 with the same file list and
options, at three ``core_clk`` start phases per grade.

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Start phase
     - 13 cycles
     - 14 cycles
     - 15 cycles
   * - 7.272 ns
     - 1.3, 4.1, 6.5 ns
     - 12, 12, 12
     - 786, 788, 787
     - 2, 0, 1
   * - 6.611 ns
     - 1.3, 3.9, 6.0 ns
     - 800, 800, 800
     - 0, 0, 0
     - 0, 0, 0

Every run printed ``EDGES acknowledge rises after core_clk edge 6 of the
request``, one edge later than in access-time-1. The fall is unchanged.
At grade F a read still takes 13 ``cfg_clk`` cycles. At the standard
grade it now takes 14 in nearly every read.

The coefficient loading of the bench's workload (20 ns ``cfg_clk``) and
ppm run (8 ns), whose master runs on the falling edge, was measured from
the ``LOCK`` lines of the same commit's bench, single-threaded:

.. list-table::
   :header-rows: 1

   * - End of programming
     - Standard grade
     - Grade F
   * - workload, 20 ns
     - 655,381 ns, 90,124 core cycles
     - 615,121 ns, 93,045 core cycles
   * - ppm, 8 ns
     - 409,463 ns, 56,307 core cycles
     - 390,231 ns, 59,028 core cycles

Loading ends 2,921 core cycles later at grade F at the chip's
``cfg_clk`` and 2,721 later at 8 ns. In run bench-clocks-1 it had ended
3,076 cycles earlier and 1,856 later. The lock bound counts from the end
of programming: the workload locked 5,655 cycles after it at the standard
grade and 5,654 at grade F.

Not measured again: the ``core_clk`` edge at which the acknowledge of
the bench's first coefficient write rises.
