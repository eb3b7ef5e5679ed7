stream-grid-2
=============

The partition's grid now has horizontal Metal5 straps over the whole core,
as the Specification's Power grid section asks, where stream-grid-1 left
them over the FIFO alone.

Cause of the unrepaired channel
-------------------------------

The grid generator was given the straps once more, at a pitch of 16 rows
(60.48 um), each 1.8 um wide and centred exactly on a rail of its own net,
with connections from Metal1 to TopMetal1 and from Metal5 to TopMetal1. It
stopped as before:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (143.0400, 181.2200) - (775.2000, 200.5600) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each reported channel is 19.34 um tall, five rows plus a rail, and is
centred on a strap pair wherever the offset puts it. With straps of one net
only it shrinks to four rows plus a rail. The generator therefore drops the
TopMetal1 via stack of every rail within two rows of a Metal5 strap, of
either net, and the straps' width, the net order and the offset make no
difference. A connection from Metal1 to Metal5 adds nothing, because the
generator places vias only where the two shapes cross, and the rails and
the straps run the same way. A second pass of the generator over the
finished grid kept no strap at all. The channel of stream-grid-1 beside
the FIFO was one instance of the same rule.

Fix
---

The grid generator builds the grid without the core straps, and
``flow/mesh_straps.tcl`` then draws them. Each strap lies exactly over a
rail of its own net and has that rail's length, so it stops where the
rows stop at a macro halo. It joins the rail and the TopMetal1 strap above
through the via stacks that already stand where the rail crosses a
TopMetal1 strap of its net, every 30.24 um. No stack passes through a strap
of the other net, and the script stops if a strap comes within 0.6 um of a
Metal5 shape of the other net.

.. code-block:: text

   mesh straps: 18 on VDD, 1.8 um wide every 60.48 um
   mesh straps: 18 on VSS, 1.8 um wide every 60.48 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Sizing
------

The partition draws 40.6 mW at the typical corner, 34 mA at 1.2 V. A strap
of 1.8 um carries 3.6 mA at the Metal5 limit of 2 mA/um, and the core has
15 strap positions of each net, so the straps could carry the whole current
without the TopMetal1 straps. Each strap, with its spacing of 0.24 um to a
wire, takes about six of the 144 Metal5 tracks of a pitch, so the pair
takes 8% of the Metal5 tracks over the core.

The TopMetal1 pitch stays at 30.24 um. It is set by the turned coefficient
memories, whose VDD! region is 38.8 um wide and needs a strap of each net
above it, and a TopMetal1 strap is the only way down to their Metal4
stripes. A wider pitch over the logic alone would cost a second strap
pattern for a drop that is already 0.04%.

Checks
------

``scripts/check_floorplan.py`` now reads the Metal5 straps from the DEF. Every
strap over the core must lie along a rail of its net and have its length,
and every rail must have a strap of its net within half a pitch. On the
same placement with the core straps taken out it fails:

.. code-block:: text

   Metal5 straps of VDD: 1 over 131 rail segments
   FAULT 125 rail segments of VDD have no Metal5 strap within half a pitch, the longest at y 876.96 from x 3.84 to 914.40
   FAULT 128 rail segments of VSS have no Metal5 strap within half a pitch, the longest at y 880.74 from x 3.84 to 914.40
   floorplan check failed: 2 faults

Every supply stripe of the three SRAMs is still reached (``make
stream-check``), 52, 52 and 48 on each coefficient memory and 40, 40 and 32
on the FIFO.

Results
-------

The partition was rebuilt to GDS and views and signed off again
(stream-signoff-5, whose figures runs/signoff.csv holds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without core straps (stream-signoff-4)
     - With core straps (stream-signoff-5)
   * - Global route, edges over capacity at the end
     - none
     - none
   * - Global route, tightest area
     - 83%
     - 84%
   * - Global route setup, slow (ns)
     - 0.370
     - 0.534
   * - Global route hold, fast (ns)
     - 0.068
     - 0.088
   * - Detailed route violations
     - 0
     - 0
   * - Sign-off setup (ns)
     - 0.724
     - 0.881
   * - Sign-off hold (ns)
     - 0.085
     - 0.086
   * - Sign-off IR drop
     - 0.05%
     - 0.038%
   * - Power, typical (mW)
     - 40.70
     - 40.61

stream-signoff-5 failed only the lock check, because the locked limits
with the outline goals had not yet been copied in. Its other 27 checks
passed. The change in setup slack comes from a placement that moved with
the new grid, not from the straps themselves.
