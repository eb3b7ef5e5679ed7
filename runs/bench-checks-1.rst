bench-checks-1
==============

Release 1.6's own bench caught 25 of 30 of the top's mutants and 14 of
20 in control logic at the release bars, where only the design's twelve
runs count (release run on release 1.6's layouts, run
release-1.6-rebuild: ``fail all: 83.333 % (at least 85), 25 of 30
caught``). The partition passed at the release bars already (29 of 30,
18 of 20). Every other check of both release runs passed.

The own-bench survivors at the top were 1, 2, 3, 12 and 27 over all
modules and 95, 99, 101, 110, 112 and 114 in control logic. Mutants 2,
27, 95 and 114 were caught only by extra-bench fault runs.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Caught
     - Seen to fail on
   * - ``datapath``, at its end
     - 16 ``STATUS`` reads show no lock; the lock average rebuilt from
       the outputs never stays below the threshold for 256 symbols
       (longest 11)
     - 110
     - ``tests/mutants/lock_below_stream0.patch`` (``STATUS 00001e1f``
       in every read); the rebuilt-average guard on a scratch copy with
       the threshold raised 1,000 times (1,331 symbols in a row)
   * - ``short_resets``, a phase from its own power-up
     - the fault run's +2% case on stream 3 from 4,000 cycles, with that
       run's checks
     - 2, 27
     - ``home_window_stream3.patch`` (out of use 4,048 cycles after the
       start, bound 512), ``lock_gained_stream3.patch``
   * - ``short_resets``, the same phase
     - stream 1 disabled and enabled again once every stream has been
       locked for 4,096 cycles: out of use from the enable on, others
       locked and in use
     - 112, 114
     - ``acquire_count_held.patch`` (stream 1 in use on the first read
       after the enable); the disabled check on a scratch RTL that used
       ``running`` alone for the in-use set

Results
-------

Own bench alone (a scratch configuration without the extra benches,
``--only mutants``): top 27 of 30 and 17 of 20; partition 29 of 30 and 18
of 20. Remaining survivors at the top: 1 (outcome free), 3 (no bound
found, verification document), 12 (proved equal), 95 (extra bench only),
99 (loop check wake), 101 (gating checks).

``make bit-exact BITEXACT_REF_BENCH=yes`` against 744ba18: ten runs
identical; ``datapath`` identical to cycle 73,954 and ``short_resets`` to
cycle 2,919, where release 1.6's runs end. The sixteen extra-bench runs
identical (``BITEXACT_EXTRA=yes``).

Passed on the new bench: ``signoff run ... --only bench`` at both grades
(29.4 s and 27.3 s of Verilator time, release 1.6's 21.8 s) and for the
partition, ``make mutant-kills`` (15 cases), ``fault-runs``,
``loop-checks``, ``xprop-sim``, ``grade-runs`` (28), ``scaled-runs``
(28), ``model-bench-lock``, ``ppm-sweep-signoff`` (613) and the script
tests. ``make scaled-runs`` first failed on ``short_resets``: the
phase's second signal origin lay a fraction of a picosecond off the
scaled grid, so some samples rounded the other way; the bench now places
it a whole number of standard picoseconds after the first.

Not run: the full ``make ppm-sweep``. No swept run kind changed: the
datapath and short_resets runs are not swept, and the fault runs whose
code was split into tasks are bit-exact with release 1.6's.

Found on the way: a stream enabled again while locked near its home
stays faulted (design review R3). No level bound separates survivor 3
from the RTL (verification document, Release 1.7).
