fault-model-5
=============

The reference model brought to the acquisition and fault rules of the
specification (sections Lock, Streams in use and Output alignment), checked
cycle for cycle against the RTL that carries them, and the model's fault
sets rerun on it. The RTL and bench are those of the rule change. Release
1.5's rules stay in the model behind ``--release-1.5``, which gives the
before figures below.

.. code-block:: text

   make model-bench-lock
   make model-bench-lock MODEL_BENCH_BUILD=build/mb_more MODEL_BENCH_RUNS= \
     MODEL_BENCH_SLIP_RUNS="+test=faults,+stream=0,+start=22000,+first=fast \
     +test=faults,+stream=1,+start=24777,+first=slow +test=faults,+case=relock,+stream=0,+start=26000,+first=fast \
     +test=faults,+case=relock,+stream=0,+start=26000,+first=slow +test=faults,+case=allstop"
   make model-bench-lock MODEL_BENCH_BUILD=build/mb_new MODEL_BENCH_RUNS= MODEL_BENCH_SLIP_RUNS="NEW_RUNS"
   make model-bench-lock MODEL_BENCH_BUILD=build/mb_slips2 MODEL_BENCH_RUNS= MODEL_BENCH_SLIP_RUNS=+test=slips
   python3 model/bench_lock.py build/mb_slips2/_test_slips.trace --log build/mb_slips2/_test_slips.log \
     --every-flag --stimulus trace --tolerance 0 --cycles 75100
   make fault-model-sets
   make fault-model-sets FAULT_BUILD=build/fault_runs_1_5 FAULT_MODEL_ARGS=--release-1.5=lock,home,fault

In the third command, ``NEW_RUNS`` stands for the five fault runs that
``FAULT_RUNS`` gained with the rule change. These are the early lock at
-182.5 ppm, the two slip cases at the sweep's offsets, and the fast and
stopped converters from cycle 4,000.

The rules in the model
----------------------

Every rule change is in ``model/asrc_model.py``. ``--release-1.5`` takes
a list of ``lock``, ``home`` and ``fault`` (``fault_runs.py``,
``fault_trace.py`` and ``bench_lock.py``), and each one sets its rows
back to release 1.5.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.5
     - This model
   * - locked flag (``lock``)
     - the detector's register, cleared at the edge after the stream
       stops running
     - the detector's register AND its running input, so lock is left in
       the cycle in which the stream stops (``Top.locked``)
   * - lock exit (``lock``)
     - ``|a| >> 4`` at twice the threshold
     - five times the threshold while acquired is clear
       (``LOCK_ACQUIRE_EXIT_FACTOR``), three times once it is set
       (``LOCK_EXIT_FACTOR``)
   * - restart (``lock``)
     - leaves the detectors running
     - drives every detector's running input low for its cycle
   * - home level (``home``)
     - equal to the averaged level while the stream runs unlocked before
       acquired, followed at ``>>> 13`` while it is locked and unfaulted
       within a window that repeats every 512, held while faulted
     - equal to the averaged level while the stream runs unfaulted and has
       not locked since the core reset or the last restart, in the cycle
       of an alignment decision and in the first cycle with acquired set;
       otherwise followed while it is locked, running and unfaulted within
       -32..31, by ``(v - h) >>> 4`` limited to 64 before acquired and
       ``(v - h) >>> 13`` after, in 8-bit moves (``home_move``); a faulted
       home takes the move of the lowest-numbered stream whose home follows
   * - fault (``fault``)
     - set by a slip, and once acquired is set by a lost lock or an enable;
       the faulted output adds a lock lost after acquired
     - set in every cycle of ``fault_now``: once the stream has locked
       (``has_locked``), a slip or an enabled stream unlocked; an enabled
       locked stream outside -32..31; once acquired is set, a lost lock or
       an enable. The faulted output is ``fault OR (fault_now AND NOT
       MANUAL_RECOVERY)``

``has_locked`` sets with the locked flag and clears at a restart. The
detectors' running input of the next cycle also carries the next cycle's
restart, because the locked flag that the next cycle reads depends on it.

The output alignment was modelled once a symbol, from the last 64 levels.
It now follows the RTL's registers cycle by cycle (window count, window
done, settle, decided, the level sums, the lowest sum and the deviations,
with the measurement clock's enable), because the decision loads the homes.
The decision falls in cycle 67 of a measurement, as the specification
gives. Its lateness rule is unchanged.

The copy of the bench's stimulus in ``model/simulate.py`` now sums every
converter edge from the bench's start of the signal at 374,760.704 ns
(``BENCH_ORIGIN_NS``), as the bench does, and not from 0. The two sums
round differently. In the slow relock case this put 9 of about 212,000
samples 1 LSB away from the bench's words, and the relock 3 cycles away.
``bench_lock.py`` takes the origin from the trace's release.

Model and bench
---------------

The probe's state line now also carries ``has_locked`` and the alignment's
``decision``, and both are compared with the model's, at ages of 1 and 0
cycles. ``make model-bench-lock`` passed. On the probe's words every
probed flag agrees at 0 cycles in all four runs, and every timing error
and level line is equal. On ``simulate.py``'s copy the two relock runs
give the bench's relock exactly.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Timing errors
     - Level lines
     - Faulted stream's last entry into lock, from the release
   * - ``+case=relock +stream=2``, fast / slow
     - 23,892 / 23,892
     - 230 / 230
     - 44,250 / 40,750
   * - ``+case=slips``
     - 29,791
     - 286
     - 18,387 (stream 2), 44,178 (stream 3)
   * - ``+stream=2 +start=23311 +first=stop``
     - 46,966
     - 451
     - 97,444
   * - ``+stream=0 +start=22000 +first=fast``
     - 46,427
     - 446
     - 96,315
   * - ``+stream=1 +start=24777 +first=slow``
     - 47,557
     - 457
     - 104,799
   * - ``+case=relock +stream=0``, fast / slow
     - 23,892 / 23,892
     - 230 / 230
     - 45,507 / 40,755
   * - ``+case=allstop``
     - 18,996
     - 183
     - 32,706 (last of the four)
   * - ``+case=relock +stream=2`` fast, converters at -182.5 ppm
     - 23,892
     - 230
     - 41,256
   * - ``+case=slips``, converters at -200 ppm, symbols at +100 ppm
     - 29,795
     - 286
     - 18,771 (stream 2), 44,169 (stream 3)
   * - ``+case=slips`` at the sweep's draining offsets
     - 29,790
     - 286
     - 19,507 (stream 2), 44,177 (stream 3)
   * - ``+stream=0 +start=4000 +first=fast``
     - 40,798
     - 392
     - 82,495
   * - ``+stream=2 +start=4000 +first=stop``
     - 40,605
     - 390
     - 81,785
   * - ``+test=slips``, to cycle 75,100
     - 41,393
     - 398
     - 23,089 (stream 2), 72,963 (stream 3)

Every run is exact, and the rows below the first three ran as slip runs,
at a tolerance of 0. The two runs
from cycle 4,000 fault a stream before acquired is set, through
``has_locked``. ``+test=slips`` parts at 75,163 as before, where software
resets converter 3, because the model has no converter reset.

.. code-block:: text

   model on the trace stimulus: locked first [780, 6495, 777, 7549], all four 7549, last entry [780, 6495, 97444, 7549]; largest difference 0 cycles, within the tolerance of 0
   model on the trace stimulus: every flag's changes within the tolerance of 0 (largest difference 0 cycles)
   model on the trace stimulus: 0 of 46966 timing errors and 0 of 451 level lines differ
   model-bench lock check passed: 2 runs within 1 cycles, 2 slip runs within 0

The first version of these rules in the model had no lock exit before
acquired and no new judgement of lock at a restart. It followed every home
while acquired was clear, moved a faulted home by the mean of the
following homes' steps, and added only the fall of an enabled stream's
running flag to the faults. With it the check fails on all four runs on
the same RTL and probe.

.. code-block:: text

   model on the trace stimulus: ... last entry [4733, 4568, 41052, 5204]; largest difference 3198 cycles, BEYOND the tolerance of 1
     first parting: faulted of stream 2, bench (26159, 1), model (26407, 1) (cycle, value)
   model on the trace stimulus: 12776 of 23892 timing errors and 201 of 230 level lines differ
     first level line apart: probe cycle 256, bench [129, 129, 130, 130, 2069, 2064, 2074, 2070, 2069, 2064, 2074, 2070, ...]
   model-bench lock check FAILED

With ``--release-1.5=lock,home,fault`` the model prints exactly what
fault-model-4's model prints on the fast relock trace. On the stop trace
it prints the same lock instants, timing errors and level lines, and
its first parting is the new ``decision`` flag (7,616 against 12,202),
which fault-model-4's model does not compare.

Results
-------

``make fault-model-sets`` passed in 8 min 22 s on 4 cores. It runs
``make fault-model`` (144 single faults) on both stimuli, and then the
two sets with several converters. Relock counts from the converters'
return to the last entry into lock of the last faulted stream, in
cycles, and the margin is to the bound of 20,000. Release 1.5 is the same
command with ``FAULT_MODEL_ARGS=--release-1.5=lock,home,fault`` on this
model. The first version's figures are those of its own run, on its own
RTL and on the uncorrected copy of the bench's stimulus.

One converter at +2%, -2% or stopped for 10,000 cycles, on each stream at
the six corners and two start times (144 cases, against the bound).

.. list-table::
   :header-rows: 1

   * - Stimulus, rules
     - Worst relock
     - Margin
     - Median
     - Faulted stream locked twice
     - Others: left lock, slips, delay moves, worst spread
   * - bench, release 1.5
     - 15,194 (+2% on stream 1, converters at -200 ppm, symbols at +100 ppm)
     - 4,806
     - 5,248
     - 2
     - 0, 0, 0, 0.0029 sample
   * - bench, first version
     - 12,692 (+2% on stream 0, converters at -200 ppm, symbols at +100 ppm)
     - 7,308
     - 4,990
     - 0
     - 0, 0, 0, 0.0030 sample
   * - bench, final
     - 12,828 (+2% on stream 3, converters at -200 ppm, symbols at +100 ppm, later start)
     - 7,172
     - 5,003
     - 0
     - 0, 0, 0, 0.0029 sample
   * - model, release 1.5
     - 16,789 (+2% on stream 0, converters at -200 ppm, symbols at +100 ppm, later start)
     - 3,211
     - 7,738
     - 0
     - 0, 0, 0, 0.0209 sample
   * - model, first version
     - 15,845 (-2% on stream 2, converters at +200 and -200 ppm, symbols at -100 ppm, later start)
     - 4,155
     - 5,426
     - 0
     - 0, 0, 0, 0.0213 sample
   * - model, final
     - 14,688 (+2% on stream 0, converters at -200 ppm, symbols at -100 ppm)
     - 5,312
     - 5,093
     - 0
     - 0, 0, 0, 0.0210 sample

Converters 1 and 2 at +2% together for 10,000 cycles, at the six corners.
Streams 0 and 3 are the others.

.. list-table::
   :header-rows: 1

   * - Stimulus, rules
     - Worst relock
     - Margin
     - Median
     - Faulted stream locked twice
     - Others: left lock, slips, delay moves, worst spread
   * - bench, release 1.5
     - 14,550 (converters at +200 and -200 ppm, symbols at +100 ppm)
     - 5,450
     - 11,069
     - 1
     - 0, 0, 0, 0.0028 sample
   * - bench, first version
     - 15,208 (converters at +200 ppm, symbols at -100 ppm)
     - 4,792
     - 11,727
     - 0
     - 0, 0, 0, 0.0028 sample
   * - bench, final
     - 13,666 (converters at +200 ppm, symbols at +100 ppm)
     - 6,334
     - 11,067
     - 0
     - 0, 0, 0, 0.0027 sample
   * - model, release 1.5
     - 19,132 (converters at +200 ppm, symbols at +100 ppm)
     - 868
     - 16,069
     - 0
     - 0, 0, 0, 0.0025 sample
   * - model, first version
     - 15,374 (converters at +200 and -200 ppm, symbols at +100 ppm)
     - 4,626
     - 11,724
     - 0
     - 0, 0, 0, 0.0023 sample
   * - model, final
     - 14,688 (converters at -200 ppm, symbols at -100 ppm)
     - 5,312
     - 10,140
     - 0
     - 0, 0, 0, 0.0025 sample

Every converter stopped for 2,000 cycles, at the six corners. The relock is
the instant at which the last of the four enters lock for the last time,
and there are no other streams.

.. list-table::
   :header-rows: 1

   * - Stimulus, rules
     - Worst relock
     - Margin
     - Median
     - Runs with a stream locked twice
   * - bench, release 1.5
     - 12,202 (converters at +200 and -200 ppm, symbols at -100 ppm)
     - 7,798
     - 6,702
     - 1 of 6
   * - bench, first version
     - 12,202 (converters at +200 and -200 ppm, symbols at -100 ppm)
     - 7,798
     - 6,702
     - 0 of 6
   * - bench, final
     - 12,202 (converters at +200 and -200 ppm, symbols at -100 ppm)
     - 7,798
     - 6,702
     - 0 of 6
   * - model, release 1.5
     - 15,235 (converters at -200 ppm, symbols at -100 ppm)
     - 4,765
     - 13,730
     - 6 of 6
   * - model, first version
     - 14,923 (converters at -200 ppm, symbols at +100 ppm)
     - 5,077
     - 10,569
     - 0 of 6
   * - model, final
     - 14,923 (converters at -200 ppm, symbols at +100 ppm)
     - 5,077
     - 10,596
     - 0 of 6

In the first version's rows the bench stimulus is the uncorrected copy.
With the corrected copy, release 1.5's single faults on the bench stimulus
give a worst relock of 15,194 and not fault-model-4's 14,244, because 13
of the 144 relocks moved by -2,404 to +6,784 cycles, and two cases lock
twice after the return (fault-model-4: one). On the model stimulus
``--release-1.5=lock,home,fault`` gives every relock, spread and count of
fault-model-4 again. The one
change is the last misaligned output in 3 of the 6 all-stop runs, which
now comes from the alignment's own decision cycle (12,021 to 12,087, for
example).

By kind, the worst single-fault relock on the bench stimulus is 12,828 at
+2% (release 1.5: 15,194), 12,147 at -2% (11,085) and 5,549 for a stopped
converter (9,826). On the model stimulus it is 14,688 at +2% (16,789),
13,443 at -2% (12,336) and 7,107 stopped (12,311). Against release 1.5, the
final rules move 121 of the 144 bench-stimulus relocks (-9,334 to +7,411
cycles) and 118 of the model-stimulus relocks (-9,992 to +9,844). The
others' spread moves by at most 0.0005 sample per case on the bench
stimulus and 0.0034 on the model's. Release 1.5's worst bench case now
relocks at 8,577. The final worst bench case, +2% on stream 3 at the later
start, took 13,267 under release 1.5. Against the first version, the -2%
faults relock sooner (15,845 to 13,443 on the model stimulus) and stopped
converters somewhat later (5,026 to 5,549 and 5,592 to 7,107).

Every case of every set relocks within 20,000 cycles on both stimuli, and
no stream locks twice after its return. The others never leave lock, and
have no slip and no delay move. The specification's bound is for one
faulted stream, so the two sets with several converters lie outside it and
are reported only. The closest case of all is the +2% fault on stream 0 on
the model stimulus at -200 ppm converters and -100 ppm symbols, 5,312
cycles inside. Two converters at +2% on the model stimulus, release 1.5's
closest case at 868 cycles, now take at most 14,688.

What ran and what did not
-------------------------

``make model-bench-lock`` passed, and failed with the first version's
model. The eleven further bench runs are exact on the probe's words.
``make fault-model`` passed on both stimuli within ``make
fault-model-sets``. ``python3 -m pytest tests/test_model.py`` passed (41
tests). Its tests of the lock exit before acquired, the home's moves,
the faulted home's move, the home's load before a first lock, the faults
once a stream has locked and outside the window, the restart's new
judgement of lock, and the alignment's decision cycle fail on the first
version's model.

Not run: the 48 cases at +6%, ``make fault-runs``, the loop and gating
checks and ``make bit-exact``. ``+test=slips`` is compared only up to
the converter reset. The specification's relock figures (section Streams
in use) still come from run fault-model-3.
