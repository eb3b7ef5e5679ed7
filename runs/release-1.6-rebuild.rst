release-1.6-rebuild
===================

Release 1.6's layouts were rebuilt in a new build folder from commit
e4bbc65, whose RTL, constraints and layout scripts are those of clean-build-8's
commit 744ba18, to give release 1.7 a hand-off manifest of release 1.6 to
compare with. Both levels were built with ``make``, signed off with ``make
stream-signoff top-signoff`` and handed off with ``make handoff
handoff-check``.

The first attempt stopped at the top's clock-tree stage, which read the
partition's fast timing view before any rule had written it: the stage's
content stamp named the view but did not depend on it, and ``make
signoff`` had only built it first because the partition's sign-off comes
ahead of the top's. The stamp now depends on the view.

Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-build-8
     - release-1.6-rebuild
   * - ``asrc_stream`` verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``asrc_stream`` setup, hold (ns), power (mW)
     - 0.5063, 0.085166, 35.086
     - 0.5063, 0.085166, 35.086
   * - ``asrc_top`` verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``asrc_top`` setup, hold (ns), power (mW)
     - 1.0591, 0.10383, 179.95
     - 1.0591, 0.10383, 179.95
   * - ``asrc_top`` wire length (um), cell area (um2)
     - 2.0945e+06, 6.2584e+05
     - 2.0945e+06, 6.2584e+05
   * - hand-off files differing from release 1.5
     - partition 3 of 16, top 15 of 19
     - partition 3 of 16, top 15 of 19

The partition's GDS has release 1.5's digest (035a9bc8...), as
clean-build-8 reported. Clean-build-8 kept no digest of the top's files,
so the top's equality with it rests on the sign-off figures above, which
agree in every recorded digit, and on the run's determinism at a fixed
thread count. The manifests and LEF pin tables of this hand-off are
committed as ``tests/handoff/release_1.6`` and are now the previous
release that ``make handoff`` compares with. The LEF pin tables equal
release 1.5's.
