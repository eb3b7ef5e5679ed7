outline-1
=========

The runs that decided release 1.3's outlines. Each laid out both levels
from release 1.2's synthesized netlists (13,513 cells and 410,937 um2 of
cells and macros in the partition) to GDS in the working build, and was
judged at global placement and global route by the floorplan check, the
global route's congestion report, the layout picture and the flow's
worst paths. The figures are the flow's own, at the slow corner for setup
and the fast corner for hold, before sign-off.

Partition
---------

At 56% the partition's core needs 733,816 um2. The macro stack (FIFO,
halo, turned coefficient macro, halo) needs 773.45 um of height, and the
north band only a few rows for the output registers, so the core was
first drawn 29 TopMetal1 pitches wide and as tall as the area then asks.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: 876.96 x 835.38 um
     - B: 907.2 x 808.92 um (kept)
   * - Rows; TopMetal1 pitches across
     - 221; 29
     - 214; 30
   * - Starting utilization
     - 56.1%
     - 56.0%
   * - Die (um2)
     - 884.64 x 842.94 = 745,698
     - 914.88 x 816.48 = 746,981
   * - Floorplan check
     - failed: top rails of VDD and VSS without a Metal5 strap within
       half a pitch
     - passed
   * - Worst setup at detailed placement, before the tree (ns)
     - -0.646
     - -0.684
   * - Global route: overflow at the end, tightest area
     - none; 96% at (302.4, 374.4)
     - none; 97% at (345.6, 360.0)
   * - Global route wirelength (um)
     - 798,377
     - 790,443
   * - Detailed route violations
     - 0
     - 0
   * - Final setup, slow; hold, fast (ns)
     - 0.448; 0.096
     - 0.563; 0.091

Outline A passed global route but failed the floorplan check:

.. code-block:: text

   FAULT 2 rail segments of VDD have no Metal5 strap within half a pitch, the longest at y 839.16 from x 3.84 to 880.80
   FAULT 1 rail segments of VSS have no Metal5 strap within half a pitch, the longest at y 835.38 from x 3.84 to 880.80

A Metal5 strap of each net lies on every sixteenth rail of its net from
the core's second rail, so with 221 rows the top rails stand ten and
twelve rows from the last straps. Outline B keeps the rows to 214, which
end four rows from a strap of each net, and takes the width to 30
TopMetal1 pitches, which the area then asks for. Its global route's
busiest layer is Metal2 at 32.5% of its tracks, and its tightest spot
lies in the accumulator between the coefficient macros, as in release
1.2. The worst paths at global route are the FIFO read enable
(``u_fifo.u_ram/B_MEN``) and the interpolator's pair sums from
``borrow_pipe[4]``, the same families as release 1.2's.

.. image:: images/outline-1-stream-place.png

The floorplan check was then seen to fail on release 1.2's outline with
the same netlist (910.56 x 876.96 um):

.. code-block:: text

   starting utilization 51.5% (target 56%)
   FAULT starting utilization 51.5% is not 56%

Top
---

With outline B the top's row of partitions is 4 x 914.88 + 3 x 20.16 +
2 x 24.0 = 3,768.0 um wide. The strip takes 57 rows for the top's
470,303 um2 at 59%, and the die is 3,768.0 x 1,065.96 um (4,016,537 um2).
Three runs differed only in the windows of the band under the
partitions, which were then derived from the converter pins and their
registers:

.. list-table::
   :header-rows: 1

   * - Run
     - Window derivation
     - Window (um)
     - Final setup; hold (ns)
   * - T1
     - registers at their synthesized size, hold cells as much again,
       spare cluster, at 50%
     - 412.32
     - 0.790; 0.114
   * - T2
     - T1 with hold cells at half, and the diodes beside the partition's
       27 converter pins
     - 350.88
     - 0.998; 0.112
   * - T3 (kept)
     - T2 with the registers at the size of their scan twins
     - 422.88
     - 0.965; 0.115

In T1 each window held the stream's 25 input registers (1,589 um2), the
27 diodes (147 um2) and the spare cluster (134 um2), and no hold cell
and no other cell. T3's global route has no overflow at the end; its
busiest layer is Metal5 at 42.2% and its tightest spot 100% at (1944.0,
849.6), just above partition 2 at the strip's bottom edge. Detailed
routing left no violations. The setup figures move by 0.2 ns between
runs that differ only in the band, since the strip's placement changes
with them.

.. image:: images/outline-1-top-place.png

What was not run here: sign-off of these runs. A sign-off of outline B
in the working build passed the partition but for its record check,
whose figures were release 1.2's; it was stopped before the top. The
kept outlines were signed off by the clean build that gives the release
figures (``runs/clean-build-5.rst``).
