stream-signoff-4
================

The partition was built again after the full-slip threshold moved to 240
(``rtl/asrc_fifo_read.sv``), and the bench had gained its exact datapath
run and the check that ``eq_data`` holds between samples. The first whole
run passed 28 checks and left ``record`` open, since no figures were
recorded. A run with ``--record`` wrote them, and its only failure was the
pending row that no longer covered anything. With the row removed, the
next whole run gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 878 s
   PASS  drc          3 of 3 items passed, 883 s
   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - stream-signoff-3
     - stream-signoff-4
   * - Setup slack (ns)
     - 0.920
     - 0.724
   * - Hold slack (ns)
     - 0.101
     - 0.085
   * - Power on the workload (mW)
     - 18.5
     - 40.7
   * - Mutants caught, all and control logic
     - not run to a verdict
     - 90%, 85%

Since this run the power is taken over the workload's steady window,
after lock, rather than over the whole run with its coefficient load, so
the two power figures are not comparable. Density was not checked, as the
configuration does not ask for it.
