clean-build-9
=============

``make signoff`` ran once, in one go, from a fresh clone of commit 45763a7
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of the standard grade from ``rtl/``
(release 1.6's RTL), signed off the partition and the top, ran every
project check, the sweep's sign-off set included, and then signed both
levels off again at the release bars. ``eco/`` is empty, so the ECO stage
did not run. It took 85 min 49 s of wall time and ended with exit code 0.
The ordinary runs wrote ``runs/signoff.csv`` (unchanged).

.. code-block:: text

   git clone REPOSITORY clean9 && cd clean9
   ln -s /var/cache/coelacanth/clean9-build build
   make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=yes
   make handoff handoff-check

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   fault model: 144 cases, worst relock 12828 cycles, 0 beyond the bound of 20000 or the others' figures
   grade runs passed: 28 runs at +period_ns=6.611 +sample_period_ns=7.2727
   scaled runs passed: 28 runs identical on the output ports, cycle by cycle
   model-bench lock check passed: 2 runs within 1 cycles, 2 slip runs within 0
   ppm sweep passed: 613 cases
   SIGNOFF PASS asrc_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults                   (--release)

The ordinary runs include the kit's extra DRC rules; the release runs
leave them out, as sign-off does at a release of over 10,000 cells
(``note: the kit's extra rules were not run``), and count the design's
own bench alone for mutants. Nothing is pending at either level.

Layouts and figures
-------------------

RTL, constraints and layout scripts are release 1.6's, and so are the
layouts: every figure of both ordinary runs equals runs/signoff.csv
(partition setup 0.5063 ns, hold 0.085166 ns, 35.086 mW; top setup
1.0591 ns, hold 0.10383 ns, 179.95 mW, wire length 2.0945e+06 um), and
the hand-off's layout files equal release 1.6's (below).

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage, lines and branches
     - Mutants, both benches
     - Mutants, own bench (release bars 85%, 70%)
   * - ``asrc_stream``
     - 100%, 98.4%
     - 96.7%, 90%
     - 96.7%, 90% (survivors 14; 97, 99)
   * - ``asrc_top``
     - 100%, 97.8% (own bench 97.5%)
     - 90% (27 of 30), 90% (18 of 20)
     - 90% (27 of 30), 85% (17 of 20); survivors 1, 3, 12; 95, 99, 101

Release 1.6's bench gave the top 83.3% and 70% by its own bench (run
bench-checks-1). Every project check passed: clock and schedule checks,
clock report, flat timing, hold-buffer area, scan shift (8 and 47
chains), four-state reset, loop checks, fault runs, fault model, gating
checks with their five mutants, mutant kills (15 cases), mutant
equivalence and its control, grade runs, scaled runs, model-bench lock
and the sweep's sign-off set.

Hand-off
--------

``make handoff handoff-check`` then passed from the same build in 1 min
28 s. Against release 1.6's hand-off (run release-1.6-rebuild) the
partition differs in 3 of 16 files and the top in 3 of 19, in each case
the three SPEF files' ``*DATE`` lines, each with its reason in
``changes.csv``; both GDS files, netlists, LEFs and timing views are
release 1.6's byte for byte (top GDS 384bf422..., partition GDS
035a9bc8...), and the LEF check holds both LEFs to release 1.6's outline
and pin shapes (233 and 490).

Not part of this build: ``make bit-exact`` (run on the working tree,
bench-checks-1), ``make stream-check`` and the full ``make ppm-sweep``,
whose run kinds did not change.
