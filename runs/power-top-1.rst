power-top-1
===========

Power recovery of the top's own cells, from the baseline power-base-1
(209.1 mW in all, 45.53 mW of the top's own cells) against the goal of
190.0 mW. The step was laid out to GDS with the full flow on the
partition of power-stream-1 and measured by sign-off's power check on
the workload's steady window at the typical corner. The RTL change kept
the output ports of all 16 bench runs bit-exact against commit de4356d
(``make bit-exact``), and the gating checks held every gated register to
what its ungated logic would load on every bench run.

Change
------

- Clock gates on about 1,600 registers that load only on their own
  enable: the register block, stream use, the alignment sums and outputs,
  the lock detectors, the estimator, the timing detectors, fill control,
  the rate steps and the captured read data (commit d3f6374).
- The fill and rate-step stages load only when an input moved in the
  previous cycle.
- ``sg13g2_buf_2`` as the tree's leaf buffer, as in the partition.
- The strip capped at 56 rows, so that the outline goal stands, and a
  strong buffer after the ``scan_en`` and ``test_mode`` drivers into the
  partitions, which the baseline's electrical check failed on (commit
  33cba5a).

Global route at 56 rows first overflowed by 15,439 tracks: the placer
filled the channels between the partitions and the band under the strip
with logic, and the nets into the partitions crossed them. Hard
blockages over the channels and the band, with a window of 240 um under
each partition's converter pins, took the overflow to none, the tightest
layer at 104% of its tracks in one tile and none over capacity after
repair.

.. list-table:: The top's own cells (mW), typical corner, workload
   :header-rows: 1

   * - Class
     - power-base-1
     - power-top-1 (clean-build-4)
   * - Clock network
     - 8.83
     - 6.01
   * - Flops
     - 25.79
     - 21.21
   * - Logic, repair and hold buffers, spare cells
     - 10.91
     - 11.22
   * - Own cells in all
     - 45.53
     - 38.44
   * - Level, with four partitions
     - 209.12
     - 178.38

The level's figure counts each partition at its own run's figure (40.90
mW at the baseline, 34.99 mW in the release build). The top's own cells
came to 38.44 mW against their budget of 42.0 mW (specification, Power).
Sign-off's groups in clean-build-4 are clock 6.014, sequential 21.206,
combinational 11.215 and macros 139.944 mW.

Setup slack
-----------

The flow's final setup slack at the slow corner went from 0.840 ns at
the baseline to 0.793 ns; sign-off read 0.831 ns at the baseline and
0.676 ns in clean-build-4. In clean-build-4 the worst path is not a
register path: it is the recovery check of the core reset synchronizer
(``u_core_reset.released``) from the ``core_rst_n`` port, whose input
budget fixes most of it, at 0.676 ns; the port's setup path into the
synchronizer's logic follows at 0.831 ns. The worst register path, from
the register block's proportional gain into rate loop 0's filter, has
0.900 ns. The baseline's own path list was not kept, so where its 0.831
ns lay is not recorded here, and the 0.155 ns given back is not
accounted path by path; the rebuild's register paths keep 0.900 ns. Release 1.1's top read
0.295 ns with the ECO's stream-use logic placed in the space left over;
synthesized with the rest, that logic no longer binds. Hold slack is
0.109 ns at the fast corner.

Route violations and area
-------------------------

The run did not record its detailed-route violations or standard-cell
area. Both were read on 2026-12-22 from a rebuild of commit 33cba5a to
GDS at both levels, in a fresh clone with an empty build folder and the
layout targets alone. The layout is deterministic at its fixed thread
counts, and the rebuild gave the run's flow figures again: 0.793 ns
setup at the slow corner, 0.119 ns hold at the fast corner, no global
route overflow after repair and the tightest tile at 104%. The detailed
route ended with no violation, and the standard-cell area, without the
partitions, fill and decap cells, equals that of clean-build-4.

.. code-block:: text

   detailed_route: 0 markers, 0 tracks over capacity
   hold buffers: 628, 6508.3 um2 of 607261.5 um2 of standard cells, 1.07% (limit under 8%)
