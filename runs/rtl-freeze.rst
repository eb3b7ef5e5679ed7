rtl-freeze
==========

The RTL is frozen at commit f1d8375, after the sign-off runs of both
levels had been read. The last changes that the reports and the bench
called for were these:

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
   * - Symbol correction of 0 to 3 symbols from the lowest enabled level
     - the bench's align run with four samples dropped after the reader starts
   * - Full slip reported from a level of 240
     - the bench's slips run, in which the level never reached 256
   * - Fill gain of mantissa 15, shift 31
     - a 300,000-cycle run of the reference model, in which the old gain
       drained every FIFO to 75
   * - The alignment's delay in use as a register
     - sign-off timing of the routed top, six setup misses of up to
       0.137 ns

Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and a record here.
