clean-build-3
=============

``make signoff`` ran once, in one go, from a fresh clone of commit
ee7926b (release 1.1) whose ``build/`` linked to a new, empty folder
under ``/var/cache``. It built the partition and the top of release 1.0
from ``rtl/``, ran the ECO of release 1.1 on the routed top, signed off
the partition and the ECO top, and ran the project's checks on the ECO's
database and sources and the fault runs on both RTLs. It ran with
``SIGNOFF_RECORD=--record``, as the earlier clean builds did.

.. code-block:: text

   git clone REPOSITORY clean3 && cd clean3
   ln -s /var/cache/coelacanth/clean3-build build
   make -k signoff SIGNOFF_RECORD=--record
   make handoff handoff-check

The whole run took 1 h 23 min of wall time (4,977 s) and ended with exit
code 0. The ECO top's sign-off took about 54 minutes, most of them in DRC. ``make
handoff handoff-check`` then built and checked the hand-off views of the
partition and of the ECO top in 1 min 55 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's figures in ``runs/signoff.csv`` are those of clean-build-1
and clean-build-2, so the partition and its views are the signed-off ones
of release 1.0. The ECO's rows are new.

The ECO against release 1.0
---------------------------

.. code-block:: text

   frozen   ports 0 changes; pins 0 changes; outline 0 changes; placement 0 changes
            (the 1,442 removed cells are named in frozen.except); 0 names that match no change
   goals    cells_added 6947 (at most 13678); cells_removed 1442 (at most 3772);
            nets_rerouted 11085 (at most 20517)
   equiv    4102 of 4102 registers' next states proved equal to the synthesised netlist
   rtl      3241 of 4102 registers proved equal to the RTL, the rest (multiplier pipelines)
            with 0 differences in 64 random runs of 20000 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_top``, release 1.0 (clean-build-2)
     - ``asrc_top_eco``, release 1.1
   * - Setup slack, slow corner, func
     - 0.931 ns
     - 0.295 ns, ``running[3]`` to ``u_stream_use.others_in_use[1]``
   * - Setup slack, fast corner, func
     -
     - 3.085 ns
   * - Hold slack, fast corner, func and shift
     - 0.122 ns
     - 0.078 ns, a differential filter's proportional term into the fill term
   * - Hold slack, slow corner
     -
     - 0.288 ns
   * - Flat timing across the levels, setup slow / hold fast
     - 0.621 / 0.046 ns
     - 0.386 / 0.077 ns
   * - ``core_clk`` insertion and skew, flat
     - 3.024 / 0.171 ns
     - 3.039 / 0.332 ns
   * - ``adc_clkN`` insertion and skew, flat, worst stream
     - 0.561 / 0.083 ns
     - 0.561 / 0.083 ns
   * - Hold-buffer area
     - 1.06%
     - 0.95% (505 buffers)
   * - Static IR drop
     - 0.48%
     - 0.54%
   * - Power, typical corner, workload
     - 204.4 mW
     - 208.2 mW
   * - Cells: synthesized; placed
     - 29,035; 35,515
     - 32,394; 41,020
   * - Standard-cell area
     - 539,035 um2
     - 610,859 um2
   * - Wire length
     - 1.790 m
     - 2.125 m
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Coverage, lines / branches
     - 100% / 99.2%
     - 100% / 99.3%
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Bench time in Verilator, all runs
     - 26 s
     - 36.5 s, the fault runs included

Project checks
--------------

.. code-block:: text

   ECO equivalence: no compare point differs
   scan shift: 47 chains passed                      (the ECO top with the partition)
   scan shift: 8 chains passed                       (the partition)
   xprop: 16384 checks, 167 register accesses, no unknown   (and two more seeds)
   flat timing: met in both modes at both corners
   core_clk: 9680 sinks, insertion 3.039 ns (limit 5.10), skew 0.332 ns (limit 0.70)
   hold buffers: 505, 5778.9 um2 of 610859.5 um2 of standard cells, 0.95% (limit under 8%)
   loop checks: all 12 runs passed, 5 checkers each, on the 1.1 sources
   mutant kills: all 10 caught, on the 1.1 sources
   fault runs: 4 of 4 passed on the 1.1 RTL; 4 of 4 failed as they must on the 1.0 RTL
   mutant equivalence: strobe_below_bit23 equivalent; control strobe_residue_bit2 different

Hand-off
--------

The views of the partition equal those of release 1.0 but for the date
line of each SPEF and those files' checksums in the manifest. The top's views come from the ECO's database. Its LEF
abstract has the pins, the outline and the obstructions of release 1.0;
the antenna figures of a few pins differ, since the ECO rerouted nets that
reach them. The views' timing agrees with sign-off's within 0.1 ns on
every port group at every corner (``view_check.csv``).

What was not run
----------------

The release 1.0 top was built as the ECO's start but not signed off again
in this build; clean-build-2 signed off that same layout. The router's
read-back overflow of 16 tracks (``runs/eco-1.rst``) was not cleared.

Continuous integration
----------------------

``bash .ci/run`` with an empty ``HOME`` passed on a fresh clone of commit
cde87f9, the records of this build, in 16 min 40 s (1,000 s), the ECO's
bench, fault runs, loop checks, four-state resets and mutant kills
included.
