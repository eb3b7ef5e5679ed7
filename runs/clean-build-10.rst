clean-build-10
==============

``make signoff`` ran once, in one go, from a fresh clone of commit 58c27c8
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of the standard grade from ``rtl/``
(release 1.8's RTL), signed off the partition and the top, ran every
project check, the sweep's sign-off set and the new reset-crossing check
included, and then signed both levels off again at the release bars.
``eco/`` is empty, so the ECO stage did not run. It took 103 min 26 s of
wall time, beside a CI rehearsal for its first 23 minutes, and ended with
exit code 0. The ordinary runs wrote ``runs/signoff.csv``.

.. code-block:: text

   git clone REPOSITORY clean10 && cd clean10
   ln -s /var/cache/coelacanth/clean10-build build
   make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=yes
   make handoff handoff-check

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: met in both modes at both corners
   reset crossings: 8691 storage elements, 0 crossing paths in 0 groups, 0 clock pins reached, 0 entries unmatched: passed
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

The partition's GDS is release 1.7's byte for byte (035a9bc8...), and so
are its figures: setup 0.5063 ns, hold 0.085166 ns, 35.086 mW. The top
is laid out again from the same floorplan scripts, outline, pins and
layers (GDS 2ceefd06..., the same as a layout of the same commit's RTL in
the working build).

.. list-table::
   :header-rows: 1

   * - ``asrc_top``
     - Release 1.7 (clean-build-9)
     - clean-build-10
   * - Setup slack, slow corner
     - 1.0591 ns
     - 0.7874 ns
   * - Hold slack, fast corner
     - 0.10383 ns
     - 0.10879 ns
   * - Flat timing, setup and hold
     - met
     - met, 0.563 ns and 0.089 ns
   * - Power, typical corner, workload
     - 179.95 mW
     - 180.33 mW
   * - Static IR drop
     - 0.49%
     - 0.475% (5.70 mV)
   * - ``core_clk`` insertion and skew, flat
     - 2.912 ns, 0.295 ns
     - 2.917 ns, 0.282 ns
   * - ``adc_clkN`` insertion and skew, worst stream
     - 0.720 ns, 0.138 ns
     - 0.658 ns, 0.079 ns
   * - Hold buffers of the cell area
     - 1.10%
     - 0.96%
   * - Synthesized cells; placed logic cells
     - 33,646; 40,630
     - 33,562; 40,880
   * - Wire length
     - 2,094,490 um
     - 2,132,272 um

The worst setup paths of the top run from ``u_regs.coef_req`` to the
partition's ``coef_req`` pin and from ``u_stream_use.steer_down[3]`` to
``others_in_use[1]``, both at 0.787 ns (``scripts/worst_paths.py``); the
worst hold is 0.109 ns into a scan data pin of stream 2's timing
detector.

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
     - 100%, 97.8% (own bench 99.5%, 97.5%)
     - 90% (27 of 30), 85% (17 of 20)
     - 86.7% (26 of 30), 80% (16 of 20); survivors 1, 2, 3, 12; 95, 99,
       101, 115

The draw of the top's mutants changed with its RTL. Mutants 2 and 95 are
caught by the extra bench's fault runs, 99 by the loop checks (wake), 101
by the gating checks and 115 by the loop checks' strobe path check (``make
mutant-kills``, run fault-start-1); 1 is outcome free, 3 has no test and
12 is proved equal (verification document). The own bench leaves lines
92 to 94 of ``asrc_output_align.sv`` unreached: the window cleared while
every enabled stream is held but one is faulted before a decision.

The bench took 40 s of simulator time in this build, with other jobs on
the machine. Measured again on the same machine alone at four jobs
(``signoff run ... --only bench -j 4``), release 1.8's bench took 46.1 s
and release 1.7's (commit 45763a7) 48.7 s.

Every project check passed: clock and schedule checks, clock report,
flat timing, hold-buffer area, reset crossings, scan shift (8 and 47
chains), four-state reset, loop checks, fault runs, fault model, gating
checks with their five mutants, mutant equivalence and its control, grade
runs, scaled runs, model-bench lock and the sweep's sign-off set.

Hand-off
--------

``make handoff handoff-check`` then passed from the same build in 1 min
22 s, with the hand-off's reasons of the working tree. Against release
1.6's hand-off, which release 1.7 kept, the partition differs in 3 of 16
files (the SPEF ``*DATE`` lines) and the top in 14 of 19 (GDS, netlist,
LEF, three timing views, three SPEF, three arrival tables, the clock
arrivals and the view check), each with its reason in ``changes.csv``; the
top's SDCs and scan chain list are unchanged. The LEF check holds both
LEFs to release 1.6's outline and pin shapes (233 and 490), and both
levels' views read within -0.024 and +0.004 ns of sign-off's slack at
every port group and corner. A first run of the hand-off failed on a
reason given for the scan chain list, which had not changed.

CI rehearsal
------------

``.ci/run`` with an empty ``HOME`` in another fresh clone of 58c27c8
passed in 23 min 13 s (``continuous integration passed``), beside this
build.

Not part of this build: ``make mutant-kills`` (17 cases, one a listed
miss, run on the working tree and in the CI rehearsal), ``make
bit-exact`` and the full ``make ppm-sweep`` (run fault-start-1).
