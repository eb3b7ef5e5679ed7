clean-build-11
==============

``make signoff`` ran once, in one go, from a fresh clone of commit bd74b3e
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of the standard grade from ``rtl/``
(release 1.9's RTL), signed off the partition and the top, ran every
project check, the sweep's sign-off set and the extended reset-crossing
check included, and then signed both levels off again at the release
bars. ``eco/`` is empty, so the ECO stage did not run. It took 95 min 46 s of
wall time and ended with exit code 0. The ordinary runs wrote
``runs/signoff.csv``. Two earlier starts of the same commit's build were
stopped by hand: one cloned where the lock of the limits could not be
found, so sign-off did not compare it, and one at a bench commit whose
scaled fault runs failed (fixed in bd74b3e).

.. code-block:: text

   git clone REPOSITORY clean11 && cd clean11
   ln -s /var/cache/coelacanth/clean11-build build
   make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=yes
   make handoff handoff-check

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: met in both modes at both corners
   reset crossings: 8701 storage elements, 0 crossing paths in 0 groups, 0 late crossing paths in 0 groups, 992 late paths at listed entries (0 groups open), 0 clock pins reached, 0 entries unmatched: passed
   fault model: 144 cases, worst relock 13883 cycles, 0 beyond the bound of 20000 or the others' figures
   grade runs passed: 28 runs at +period_ns=6.611 +sample_period_ns=7.2727
   scaled runs passed: 28 runs identical on the output ports, cycle by cycle
   model-bench lock check passed: 2 runs within 1 cycles, 2 slip runs within 0
   ppm sweep passed: 613 cases
   SIGNOFF PASS asrc_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults                   (--release)

The ordinary runs include the kit's extra DRC rules; the release runs
leave them out at this size and count the design's own bench alone for
mutants. Nothing is pending at either level.

Layouts and figures
-------------------

Both levels are laid out again from the same floorplan scripts, outlines,
pins and layers. The partition's GDS is dd9ec0b9... and the top's
7156f833...; both equal the layouts of the same RTL in the working build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (clean-build-10)
     - clean-build-11
   * - Partition setup, hold
     - 0.506 ns, 0.085 ns
     - 0.445 ns, 0.090 ns
   * - Partition power, IR drop
     - 35.09 mW, 0.037%
     - 34.93 mW, 0.034%
   * - Partition ``core_clk`` insertion, skew
     - 1.963 ns, 0.137 ns
     - 2.050 ns, 0.116 ns
   * - Top setup, slow corner
     - 0.787 ns
     - 0.933 ns
   * - Top hold, fast corner
     - 0.109 ns
     - 0.092 ns
   * - Flat timing, setup and hold
     - 0.563 ns, 0.089 ns
     - 0.513 ns, 0.095 ns
   * - Top power, typical corner, workload
     - 180.33 mW
     - 179.63 mW
   * - Top IR drop
     - 0.475%
     - 0.471% (5.66 mV)
   * - ``core_clk`` insertion and skew, flat
     - 2.917 ns, 0.282 ns
     - 3.002 ns, 0.222 ns
   * - ``adc_clkN`` insertion and skew, worst stream
     - 0.658 ns, 0.079 ns
     - 0.877 ns, 0.122 ns
   * - Hold buffers of the cell area, partition and top
     - 0.59%, 0.96%
     - 0.64%, 1.00%
   * - Synthesized cells, partition and top
     - 13,513; 33,562
     - 13,570; 33,690
   * - Placed logic cells, partition and top
     - 15,201; 40,880
     - 15,022; 40,895

The top's worst setup path runs from ``u_stream_use.g_stream[0].level_fine``
to stream 1's ``home`` at 0.933 ns, and its worst hold is 0.092 ns into a
scan data pin of stream 3's loop filter (``scripts/worst_paths.py``). The
top's ten ``core_clk`` chains hold 398 to 399 flops against the limit of
400. The worst scheduled sink of the partition is the FIFO's read clock,
0.126 ns early of its schedule.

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
     - 100%, 97.9% (own bench 99.5%, 97.6%)
     - 86.7% (26 of 30), 90% (18 of 20)
     - 86.7% (26 of 30), 85% (17 of 20); survivors 1, 3, 11, 13; 95,
       99, 102

The draw of the top's mutants changed with its RTL. Mutant 95 is caught
by the extra bench's fault run, 99 by the loop checks (wake) and 102 by
the gating checks (``make mutant-kills``, ``make gating-mutants``); 1 and
11 are outcome free, 3 has no test and 13 is proved equal (verification
document). The top's bench took 40.7 s of simulator time and the
partition's 32.1 s.

Every project check passed: clock and schedule checks, clock report,
flat timing, hold-buffer area, reset crossings, scan shift (8 and 47
chains), four-state reset, loop checks, fault runs, fault model, gating
checks with their five mutants, mutant equivalence and its control, grade
runs, scaled runs, model-bench lock and the sweep's sign-off set. The full
sweep (``make ppm-sweep``, 1,862 cases) ran apart in the working build on
the same commit and failed one case, ``acquiring_s0_fast.fast.draw-27``
(``+2% on stream 0, the others: only 3 outputs to analyse``): the settling
point fell a few cycles before the start of the joint judgment, and the
bench judged that span of the others alone. Commit 7438561 judges such a
span with all four streams and lists the case among those that ever
failed (run ppm-sweep-4).

Hand-off
--------

``make handoff handoff-check`` then passed from the same build in 1 min
40 s, with the hand-off's reasons and view check of commit a04a5d9.
Against release 1.8's hand-off the partition differs in 10 of 16 files
(GDS, netlist, LEF, three timing views, three SPEF and the measured skew
schedule) and the top in 16 of 19 (the same kinds, three arrival tables,
the clock arrivals, the view check, the scan chain list and the comment
of ``asrc_top.sdc``), each with its reason in ``changes.csv``. The LEF
check holds both LEFs to release 1.8's outline and pin shapes (233 and
490). Its first run failed: sign-off lists the access word's registers
under ``reg_req``, whose enable now dominates them, so ``reg_addr``,
``reg_wdata`` and ``reg_write`` had no sign-off line. The view check now
holds them to the entries of ``tests/handoff/view_dominated.csv``; their
views read 10.55 to 11.11 ns against sign-off's worst of 8.51 to 10.58 ns
at those registers.
