fault-model-4
=============

The reference model run against the bench through the bench's slip cases,
the five places where the two parted, the corrections that make the model
follow the RTL cycle for cycle through every relock of those cases, and the
model's fault sets rerun on the corrected model. Run model-bench-1 left the
model exact only until the first steering after a refill. The model is that
of this run's commit, and the RTL and bench are unchanged.

.. code-block:: text

   make model-bench-lock
   make model-bench-lock MODEL_BENCH_BUILD=build/mb_more MODEL_BENCH_RUNS= \
     MODEL_BENCH_SLIP_RUNS="+test=faults,+stream=0,+start=22000,+first=fast \
     +test=faults,+stream=1,+start=24777,+first=slow +test=faults,+case=relock,+stream=0,+start=26000,+first=fast \
     +test=faults,+case=relock,+stream=0,+start=26000,+first=slow +test=faults,+case=allstop"
   make model-bench-lock MODEL_BENCH_BUILD=build/mb_slips2 MODEL_BENCH_RUNS= MODEL_BENCH_SLIP_RUNS=+test=slips
   python3 model/bench_lock.py build/mb_slips2/_test_slips.trace --log build/mb_slips2/_test_slips.log \
     --every-flag --stimulus trace --tolerance 0 --cycles 75100
   make fault-model-sets            # make fault-model and the two-converter sets, on both stimuli

Where model and RTL parted
--------------------------

The probe's traces of ``+test=faults +case=slips``, ``+test=slips`` and
``+test=faults +stream=2 +start=23311 +first=stop`` were compared with the
model, run on the same FIFO words, on every flag of the probe's state line,
every timing error and every level line. Cycles are model cycles from the
core release. Levels, averaged levels and homes agreed up to the partings
below, which are the first of each kind.

.. list-table::
   :header-rows: 1

   * - Signal, case
     - First cycle
     - Model / RTL
     - Cause
   * - ``running`` of stream 2, +case=slips
     - 13,333
     - low / high
     - the model lowered the flag in the empty slip's cycle, where the
       reader's register falls one cycle later
   * - timing error of stream 2, +case=slips
     - 13,338
     - -880 / 0
     - the detector's error register loads with ``running`` two cycles
       later than the model's detector read it
   * - ``in_use`` at the first start, every case
     - 151
     - a cycle late
     - the recovery rule read ``running`` two cycles old, as it reads the
       level, but ``running`` passes one register less
   * - steered down, stream 2, +case=slips
     - 13,555
     - a cycle late
     - the same, after the refill
   * - timing error of stream 2, +case=slips
     - 13,567
     - 0 / 1,488
     - the strobe of the cycle that reaches 128 interpolates the old delay
       line at phase zero (specification, section Reader start and slips),
       where the model gave zero
   * - differential integral of stream 2, stop run
     - 32,100
     - one symbol late
     - the loop filter adds with the integrate flag of its own cycle, where
       the model used the flag a cycle old, so the first symbol 512
       cycles after the last steering was not integrated

The last cause is not tied to slips. After any steered fault, one
integration was lost where a symbol update fell in the cycle in which the
integrate flag returned. It shows as timing errors a few LSB apart
(stream 2 at 32,579 in the stop run, 90 against 83, and at 36,718 in the
bench's +2% relock case, -582 against -580). In the stop run it grew into
a different relock in the third fault, 97,405 against the bench's
100,094. The phase-zero interpolation matters only after an empty slip,
because after a reset the delay line holds zeros. In ``+test=slips``,
which sets ``CONTROL.MANUAL_RECOVERY``, the model also needed the register
in the cycle that the bench wrote it, so the probe now shows it.

The fix
-------

Each correction is one constant or one condition in
``model/asrc_model.py``.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - running flag that the top captures
     - ``running`` after the cycle
     - ``running or slip_empty``, the reader's register
   * - running flag at the detectors
     - the top's flag, one cycle old (``DETECTOR_RUNNING_AGE``)
     - the reader's register after the cycle, ``running or start_next``
   * - strobe output
     - interpolated while ``running``
     - interpolated while ``running or start_next``
   * - ``USE_RUNNING_DELAY``
     - 2
     - 1
   * - ``FILTER_SET_AGE``
     - 1
     - 0
   * - streams in use after the release
     - computed from cycle 0
     - reset value for ``TOP_RESET_CYCLES`` = 2, the top's reset
       synchronizer

With these changes the model runs cycle for cycle with the RTL on the
probe's words in every case below, through every slip, refill, steering
and relock. Every flag of every stream (running, locked, faulted, steered
down and up, in use, acquired), every timing error and every level line
(levels, averaged levels, homes, the four differential integrals and the
common one) agree, with no exception.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Timing errors
     - Level lines
     - Faulted stream's last entry into lock, from the release
   * - ``+case=relock +stream=2``, fast / slow
     - 23,892 / 23,892
     - 230 / 230
     - 47,732 / 41,052
   * - ``+case=relock +stream=0``, fast / slow
     - 23,892 / 23,892
     - 230 / 230
     - 48,592 / 40,716
   * - ``+case=slips``
     - 29,791
     - 286
     - 19,924 (stream 2), 44,298 (stream 3)
   * - ``+stream=2 +start=23311 +first=stop``
     - 46,964
     - 451
     - 100,094
   * - ``+stream=0 +start=22000 +first=fast``
     - 46,428
     - 446
     - 96,315
   * - ``+stream=1 +start=24777 +first=slow``
     - 47,557
     - 457
     - 104,644
   * - ``+case=allstop``
     - 18,996
     - 183
     - 32,706 (last of the four)
   * - ``+test=slips``, to cycle 75,100
     - 39,853
     - 383
     - 23,089 (stream 2), 72,963 (stream 3)

``+test=slips`` is followed up to cycle 75,163, where software resets
converter 3 to recover from its full slip. The model has no converter
reset (Loop design document, section What the model leaves out).

Tolerance
---------

On the probe's words the model takes every word in the cycle in which the
RTL's level takes it, and a publication exactly on a core edge is taken
one cycle later by both. No source of difference is left, so the slip
runs are checked with a tolerance of 0. The one-cycle tolerance of the
relock runs does not carry over to slips. With 18 publications of stream 2
around its refill moved one cycle later in the +case=slips trace, the
model restarted a cycle late and relocked at 23,958 instead of 19,924. So
a refill one cycle apart can move a relock by thousands of cycles.

For the relock margin, the model's relock on the probe's words is the
RTL's relock. The fault sets below run on ``simulate.py``'s copy of the
bench's stimulus. The copy gives the bench's lock instants in both
stream-2 relock cases, and in the -2% case every flag. It times the fault
from the instants that the bench prints to the nanosecond, and in the +2%
case its steering drifts from the bench's, by 10 cycles at the first
steering and 51 by cycle 29,371. By the sensitivity above, a single
case's figure therefore stands for the RTL's population of relocks, not
for the RTL's relock in that case to the cycle.

``make model-bench-lock`` now runs the two slip cases
(``MODEL_BENCH_SLIP_RUNS``, +case=slips and the stop run) on the probe's
words beside the two relock cases, and compares every flag, timing error
and level line (``bench_lock.py --every-flag``). It passed in 65 s.

.. code-block:: text

   bench _test_faults__stream_2__start_23311__first_stop.trace: STATUS showed all four locked at 12162, the probe at 12135, STATUS later by 27
   model on the trace stimulus: ... last entry [780, 6495, 100094, 7549]; largest difference 0 cycles, within the tolerance of 0
   model on the trace stimulus: every flag's changes within the tolerance of 0 (largest difference 0 cycles)
   model on the trace stimulus: 0 of 46964 timing errors and 0 of 451 level lines differ
   model-bench lock check passed: 2 runs within 1 cycles, 2 slip runs within 0

With release 1.5's model the check fails as it must, on both slip runs.

.. code-block:: text

   model on the trace stimulus: every flag's changes BEYOND the tolerance of 0 (largest difference 2 cycles)
     first parting: in use of stream 0, bench (2, 0), model (0, 0) (cycle, value)
   model on the trace stimulus: 10308 of 29791 timing errors and 231 of 286 level lines differ
     first timing error apart: model cycle 13338, bench (45, 43, 0, 50), model (45, 43, -880, 50)
   model on the trace stimulus: ... last entry [780, 6495, 97405, 7549]; largest difference 2689 cycles, BEYOND the tolerance of 0

It fails also on the +case=slips trace with the 18 moved publications
(relock 4,034 cycles apart, 24,662 timing errors apart).

Results
-------

``make fault-model-sets`` runs ``make fault-model`` (144 single faults,
``FAULT_MODEL_JOBS=4``) and the two sets with several converters,

.. code-block:: text

   python3 model/fault_runs.py --jobs 4 --rules auto --corners --together --streams 1,2 --kinds ppm:20000 \
     --fault-cycles 10000 --stimulus {bench,model}
   python3 model/fault_runs.py --jobs 4 --rules auto --corners --together --streams 0,1,2,3 --kinds stop:0 \
     --fault-cycles 2000 --stimulus {bench,model}

on both stimuli, and tabulates them (``model/fault_summary.py``). It took
9 minutes on 4 cores. Relock counts from the converters' return to the
last entry into lock of the last faulted stream, in cycles, and the margin
is to the bound of 20,000. Before is the same command on release 1.5's
model.

One converter at +2%, -2% or stopped for 10,000 cycles, on each stream at
the six corners and two start times (144 cases, against the bound).

.. list-table::
   :header-rows: 1

   * - Stimulus, model
     - Worst relock
     - Margin
     - Median
     - Faulted stream locked twice
     - Others: left lock, slips, delay moves, worst spread
   * - bench, release 1.5
     - 14,711 (+2% on stream 0, converters at -200 ppm, symbols at +100 ppm)
     - 5,289
     - 5,006
     - 1
     - 0, 0, 0, 0.0028 sample
   * - bench, this run
     - 14,244 (+2% on stream 2, converters at -200 ppm, symbols at -100 ppm)
     - 5,756
     - 5,063
     - 1
     - 0, 0, 0, 0.0028 sample
   * - model, release 1.5
     - 16,789 (+2% on stream 0, converters at -200 ppm, symbols at +100 ppm,
       later start)
     - 3,211
     - 7,156
     - 0
     - 0, 0, 0, 0.0210 sample
   * - model, this run
     - 16,789 (the same case)
     - 3,211
     - 7,738
     - 0
     - 0, 0, 0, 0.0209 sample

Converters 1 and 2 at +2% together for 10,000 cycles, at the six corners.
Streams 0 and 3 are the others.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Worst relock, release 1.5 and this run
     - Margin
     - Median
     - Others: left lock, slips, delay moves, worst spread
   * - bench
     - 14,549 (converters at -200 ppm, symbols at +100 ppm)
     - 5,451
     - 11,605
     - 0, 0, 0, 0.0028 sample
   * - model
     - 19,132 (converters at +200 ppm, symbols at +100 ppm)
     - 868
     - 16,069
     - 0, 0, 0, 0.0025 sample

Every converter stopped for 2,000 cycles, at the six corners. The relock
is the instant at which the last of the four enters lock for the last
time, and there are no other streams.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Worst relock, release 1.5 and this run
     - Margin
     - Median
     - Runs in which a stream locked twice
   * - bench
     - 12,202 (converters at +200 and -200 ppm, symbols at -100 ppm)
     - 7,798
     - 6,702
     - 1 of 6
   * - model
     - 15,235 (converters at -200 ppm, symbols at -100 ppm)
     - 4,765
     - 13,730
     - 6 of 6

Of the 144 single faults, 21 relock at another cycle on the bench
stimulus and 20 on the model's, by -7,673 to +6,219 cycles. Release 1.5's
worst bench case (+2% on stream 0) now relocks at 7,038. Per case, the
others' spread moves by up to 0.0004 sample on the bench stimulus and
0.0020 on the model's. In the two sets with several converters every
relock is the cycle it was, spreads and final offsets move by up to
0.0002 sample, and the faulted streams are out of use for 3 or 4 cycles
less, at the first start. The corrections act mostly at a reader's start
and at an empty slip. A steered fault is touched only where a symbol
update falls in the cycle in which its integrate flag returns.

Every case of every set relocks within 20,000 cycles on both stimuli. The
specification's bound is for one faulted stream, so the two sets with
several converters lie outside it and are reported only. The closest of
them is two converters at +2% on the model stimulus, 868 cycles inside.

What ran and what did not
-------------------------

``make model-bench-lock`` passed, and failed on release 1.5's model and on
the moved trace. The five further bench runs above are exact on the
probe's words. ``make fault-model`` passed on both stimuli, and so did
``python3 -m pytest tests/test_model.py`` (31 tests). The probe's state
line now ends with ``manual_recovery``. With ``+lock_trace_from`` and
``+lock_trace_to`` it writes a level line in every cycle of that window,
which located the integrator's parting. The bench itself is unchanged.

Not run: the 48 cases at +6%, ``make fault-runs``, the loop and gating
checks and ``make bit-exact``, since the RTL and bench are unchanged.
The partition vectors of ``model/stream_vectors.py`` now show the
phase-zero interpolation at a reader's start, and no check reads them.
``simulate.py`` has no copy of the slip cases' stimulus, so those run on
the probe's words alone. The Loop design document (sections Latencies,
Model and testbench, What the model leaves out) and the specification's
relock figures (section Streams in use) still describe release 1.5's
model.
