fault-runs-1
============

The four fault runs of release 1.1 (``make fault-runs``) ran in the
event-driven simulator on the RTL and bench patches of commit f8b9bb3,
and the same runs on the release 1.0 RTL with the patched bench
(``make fault-runs-1.0``). The runs write no register after the bring-up
and reset no converter.

Each of the first three runs takes one stream through +2%, -2% and a
stopped clock, 8,000 cycles each, in a rotated order and from its own
start, with the converters at +200, -200, +200 and -200 ppm. The fourth
replays the slips run of release 1.0.1 at the instants that the
wake-count mutant had moved, which took all four streams out of lock
there: stream 2 misses 200 samples, and later converter 3 runs at a
7.0 ns period.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1
     - Others' spread, window / output
     - Relock after each return (cycles)
     - Within the timing bounds after each return (cycles)
     - 1.0
   * - ``+stream=0 +start=22000 +first=fast``
     - pass
     - 0.0048 / 0.0144
     - 6,063, 8,572, 8,552
     - 1,887, 7,230, 9,116
     - fail, 124 errors
   * - ``+stream=2 +start=23311 +first=stop``
     - pass
     - 0.0038 / 0.0132
     - 5,989, 11,518, 6,044
     - 6,914, 10,688, 11,629
     - fail, 125 errors
   * - ``+stream=1 +start=24777 +first=slow``
     - pass
     - 0.0048 / 0.0130
     - 11,337, 10,000, 6,758
     - 11,000, 8,487, 7,230
     - fail, 236 errors
   * - ``+case=slips``
     - pass
     - 0.0054 / 0.0156
     - 8,223, 7,344
     - 7,858, 4,715
     - fail, 308 errors

On 1.1 the other three streams never left lock, never slipped and kept
their alignment delays, and every faulted stream was out of use 128 to 296
cycles after its fault began and back in use once locked.

.. code-block:: text

   LOCK +2% on stream 2: stream 2 out of use 257 cycles after the start, locked 11518 cycles after its converter's return
   FAULT +2% on stream 2: from 770455 to 828631 ns, SLIP 00000004
   LOCK 7.0 ns period on stream 3: stream 3 out of use 296 cycles after the start, locked 7344 cycles after its converter's return

On 1.0 every run fails on the stated criteria, not only on the missing
``IN_USE`` bits: a +2% or -2% stream is not locked 20,000 cycles after its
converter's return and lies 10 to 11 samples from the others, and in the
replay streams 0 and 2 leave lock while stream 3 runs beyond its range.

.. code-block:: text

   +2% on stream 0: stream 0 not locked within 20000 cycles of its converter's return (STATUS 000000ef)
   -2% on stream 1, all streams after it: stream 1 shows symbol 21609 when stream 0 shows 21604 near 761705.6 ns, 11.41 input samples apart in absolute time
   7.0 ns period on stream 3: stream 0 is out of lock with no fault on it (STATUS 0000004f)
   7.0 ns period on stream 3: stream 2 is out of lock after its relock (STATUS 0000000f)

An earlier form of the 1.1 rule, with the lock detector of a faulted
stream judging lock as soon as its integrator ran again, failed the third
run: stream 1 locked 3,590 cycles after the return from -2%, was back in
use, left lock 1,650 cycles later and locked for good after 10,641. The
lock hold of 4,096 unsteered cycles in the final rule removed it. The drain
rule before that failed all three step runs, because every drained stream
came back a symbol late and the new alignment decision moved the others.

Not checked here: faults on two or more streams at once, which only the
reference model runs, and a second slip of a stream that had already
slipped earlier in the run, which ``SLIP`` cannot show without a write.
