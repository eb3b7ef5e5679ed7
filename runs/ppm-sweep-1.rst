ppm-sweep-1
===========

The converters' and the symbols' offsets were swept over every bench and
fault run whose checks rest on them, at the clocks of both grades. The
RTL is that of commit 93bc00b (release 1.5's), unchanged. Each case is one
run with ``+adc_ppm`` and ``+symbol_ppm``, which replace the run's own
offsets. The runs were made in a fresh clone, single-threaded, eight at a
time:

.. code-block:: text

   python3 scripts/ppm_sweep_cases.py write tests/cases/ppm_sweep.csv
   make ppm-sweep PPM_SWEEP_JOBS=8
   make ppm-sweep-signoff PPM_SWEEP_JOBS=8

Cases
-----

``tests/cases/ppm_sweep.csv`` lists 1,568 cases: 16 kinds of run, two
grades and 49 sets of offsets for each kind and grade. The script writes
the list, and a test holds the committed file to the script's output.

.. list-table::
   :header-rows: 1

   * - Grade
     - Clocks
   * - ``standard``
     - ``+period_ns=7.272``, converters at 8.0 ns
   * - ``fast``
     - ``+period_ns=6.611 +sample_period_ns=7.2727``, converters at
       exactly 137.5 MHz

.. list-table::
   :header-rows: 1

   * - Group
     - Sets for each kind and grade
     - Offsets
   * - ``corner``
     - 8
     - converters all +200, all -200, +200 -200 +200 -200 and -200 +200
       -200 +200 ppm, each with symbols at +100 and at -100 ppm
   * - ``failed``
     - 1
     - release 1.5's listed miss: at grade F the run's own offsets, at the
       standard grade the run's own with 17.5 ppm added to every
       converter and the symbols unchanged
   * - ``draw``
     - 40
     - every converter drawn uniformly within +/-200 ppm and the symbols
       within +/-100 ppm, in steps of 0.1 ppm, by Python's generator from
       the seed in the list (the CRC-32 of the case name)

The converters' range is the specification's (section Clocks), and the
symbols' is that of the loop design's corners. Only the failed group
goes beyond 200 ppm, to 217.5 ppm at the standard grade.

.. list-table::
   :header-rows: 1

   * - Kind
     - Run
     - Own offsets, converters / symbols (ppm)
   * - ``workload``
     - ``+test=workload``
     - +40, -25, +10, -60 / 0
   * - ``ppm``
     - ``+test=ppm``
     - +200, -200, +120, -80 / +35
   * - ``reset_stream``
     - ``+test=reset_stream``
     - +60, -40, +100, -150 / -15
   * - ``reset_core``
     - ``+test=reset_core``
     - -120, +150, -30, +70 / +20
   * - ``slips``
     - ``+test=slips``
     - +30, -50, +80, -20 / 0
   * - ``align``, ``align_gap4``
     - ``+test=align``, with ``+gap=4``
     - +15, -10, +25, 0 / 0
   * - ``steps_s0_fast``, ``steps_s2_stop``, ``steps_s1_slow``
     - the three fault runs with steps (``+test=faults +stream=N``)
     - +200, -200, +200, -200 / +35
   * - ``fault_slips``
     - ``+test=faults +case=slips``
     - +30, -50, +80, -20 / 0
   * - ``relock_s2_fast``, ``relock_s2_slow``, ``relock_s0_fast``,
       ``relock_s0_slow``
     - the four relock cases
     - -200 each / -100
   * - ``allstop``
     - ``+test=faults +case=allstop``
     - +200 each / -100

Five of the 21 runs have no case, because none of their checks rests on
the offsets:

.. list-table::
   :header-rows: 1

   * - Run
     - Reason
   * - ``handshake``
     - register port and resets only, with no lock, alignment or timing
       check
   * - ``coefficients``
     - coefficient accesses and their latency only
   * - ``datapath``
     - every gain zero and alignment off, judged bit for bit against the
       read-side reference
   * - ``short_resets``
     - resets and register accesses only
   * - ``clamps``
     - sets its converter periods itself from the loop rates

A case passes as a grade run does, with exit 0, ``BENCH PASS`` as its
last line and no ``BENCH FAIL``. A run with ``BENCH FAIL`` fails, and any
other is broken: a time-out, a crash, or a log without a verdict. The
bench's ``OFFSETS`` line must also show the case's offsets. With either
option given, the bench now prints the run's own offsets as well, and in
the failed group they must be the list's. Runs without the options print
nothing new, and no output port changes.

``make ppm-sweep-signoff`` runs the corner and failed groups and every
case named in ``tests/cases/ppm_sweep_failed.txt``, 467 cases after this
run, and is a prerequisite of ``make signoff``.

Run time
--------

The whole sweep took 22 min 37 s at eight jobs, 10,757 seconds of runs,
while other work ran on the machine. A case took 3.1 s (``align``) to
11.3 s (``steps_s0_fast``) on average, and 24.5 s at most. The sign-off
set of 467 cases took 6 min 22 s at eight jobs, and gave every case the
verdict of the whole sweep. At the default of ``THREADS`` (4) jobs it
takes about twice that.

Results
-------

245 of the 1,568 cases fail, and none is broken. By group, 58 of 256
corner cases fail, 8 of 32 failed-group cases and 179 of 1,280 draws.

.. list-table::
   :header-rows: 1

   * - Kind
     - Standard, failed of 49
     - Grade F, failed of 49
     - Release 1.5's offsets, standard / F
   * - ``workload``
     - 0
     - 0
     - pass / pass
   * - ``ppm``
     - 2
     - 2
     - pass / pass
   * - ``reset_stream``
     - 10
     - 13
     - pass / pass
   * - ``reset_core``
     - 10
     - 9
     - pass / pass
   * - ``slips``
     - 40
     - 43
     - pass / fail
   * - ``align``
     - 0
     - 0
     - pass / pass
   * - ``align_gap4``
     - 0
     - 0
     - pass / pass
   * - ``steps_s0_fast``
     - 5
     - 3
     - pass / pass
   * - ``steps_s2_stop``
     - 1
     - 4
     - pass / fail
   * - ``steps_s1_slow``
     - 4
     - 2
     - pass / pass
   * - ``fault_slips``
     - 33
     - 21
     - fail / fail
   * - ``relock_s2_fast``
     - 3
     - 7
     - fail / fail
   * - ``relock_s2_slow``
     - 2
     - 4
     - fail / fail
   * - ``relock_s0_fast``
     - 5
     - 5
     - pass / pass
   * - ``relock_s0_slow``
     - 4
     - 4
     - pass / pass
   * - ``allstop``
     - 4
     - 5
     - pass / pass

The failed group gives release 1.5's listed miss exactly: five runs fail
at grade F and three at the standard grade. Among the corners, all -200 ppm
fails in 36 of 64 cases, -200 +200 -200 +200 in 13, and each of the
other two in 4 or 5.

The failures fall into these groups, by the first error of each case.

.. list-table::
   :header-rows: 1

   * - Cases
     - First error
     - Kinds
   * - 107
     - a stream leaves lock 19 to 3,315 cycles after all four first
       locked, before acquired can be set, and a run's held-lock check
       fails (``streams N must stay locked`` or ``stream N is out of lock
       with no fault on it``)
     - every kind that fails: fault runs, relock cases and all-stop 54, ``fault_slips`` 19, ``reset_stream`` 12 and
       ``reset_core`` 13 before their resets, ``ppm`` 4, ``slips`` 5
   * - 65
     - ``after the full FIFO``: streams 0 to 2 leave lock while
       converter 3 runs fast (51), or not all four lock again within
       20,000 cycles (14)
     - ``slips``
   * - 33
     - after stream 2's missing samples the others no longer match the
       sent symbols (27), slip by whole symbols (4) or are sampled off
       (2)
     - ``fault_slips``
   * - 11
     - around the converter reset of stream 1: the others leave lock
       (7), or lose their alignment during the reset (4)
     - ``reset_stream``
   * - 10
     - the faulted stream leaves lock after its relock (8), or does not
       relock within 20,000 cycles of its converter's return (2)
     - relock cases 6, ``fault_slips`` 2, ``steps_s0_fast`` and
       ``steps_s2_stop`` 1 each
   * - 8
     - ``after the empty slip``: the others leave lock
     - ``slips``
   * - 6
     - ``after the core reset``: a stream leaves lock after the relock
     - ``reset_core``
   * - 5
     - stream 3 ends 0 symbols behind after the full slip, the run's
       one-symbol margin
     - ``slips``, grade F only

The largest group is the one that release 1.5 found in the relock runs:
the specification lets lock be lost before acquired is set, and the runs
do not. It now shows in almost every kind at both grades. A few first
errors:

.. code-block:: text

   ppm case ppm.fast.corner-mmmm-sp: FAILED (403 errors), converters -200,-200,-200,-200 ppm, symbols 100 ppm
     ppm: STATUS 00001edf, streams 1111 must stay locked
   ppm case slips.standard.draw-3: FAILED (415 errors), converters 147.3,157.4,171.3,-100.3 ppm, symbols 72 ppm
     after the full FIFO: STATUS 00001e0f, streams 0111 must stay locked
   ppm case fault_slips.standard.release-1.5: FAILED (34 errors), converters 47.5,-32.5,97.5,-2.5 ppm, symbols 0 ppm
     missing samples on stream 2, the others: stream 0 output at 525583.8 ns does not match the sent symbols (correlation 0.62)
   ppm case relock_s2_fast.fast.release-1.5: FAILED (2 errors), converters -200,-200,-200,-200 ppm, symbols -100 ppm
     faults +case=relock +stream=2 +start=26000 +first=fast: stream 1 is out of lock with no fault on it (STATUS 00001edf)

``tests/cases/ppm_sweep_failed.txt`` names all 245 cases, so that
``make ppm-sweep-signoff`` runs them until they pass. It fails on this
RTL.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Input
     - Target
     - Outcome
   * - a row with three converter offsets
     - ``ppm-sweep``
     - ``4 offsets expected``, before any run
   * - a row of kind ``all_stop``
     - ``ppm-sweep-signoff``
     - ``unknown kind 'all_stop'``, before any run
   * - a list of 37 passing cases and one failing draw named in the
       failed list
     - ``ppm-sweep-signoff``
     - fails on that case alone, and passes without it
   * - runs cut off by a 2 s time-out, and a log without its verdict
     - ``ppm-sweep``
     - broken, ``exit 124, no verdict`` and ``exit 0, no verdict``

The tests of the script also cover malformed rows, offsets out of range
or unlike their set, a case listed twice and an unknown case in the
failed list.

Not covered
-----------

The five runs above have no case. Path delays, converter phases and
releases, symbol tables, ``cfg_clk`` and the simulator's seed are each
run's own, and offsets hold for the whole run, with no drift. The
converters run only at each grade's nominal period, so grade F's run at
the standard ratio (7.27283 ns) is not swept. With 40 draws for each kind
and grade, a failure of a few percent of the offsets can go unseen. The
runs are RTL only, in the project's simulator, and not in sign-off's.
Nothing was changed in the RTL or in the checks, and the causes above
are not analysed further.
