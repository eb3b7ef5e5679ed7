top-route-5
===========

The top's global route now ends with no gcell edge over its capacity, in
its first route and again after repair. top-route-4 left 60 tracks over on
54 gcells, and the same flow on the partition views of stream-grid-2 left
29 on 29.

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 3/50
   Total           813216        250742           30.83%             0 /  0 /  0
   global_route overflow: no congestion report written
   global_route overflow after repair: no congestion report written

Causes
------

The strip started at 56% and ended near 72% of its rows after the tree and
repair. Every vertical cut through it crossed 300 to 560 nets against about
640 horizontal tracks that the layer adjustments left, so the demand was
horizontal throughout. Three places stood out on the congestion map
(``runs/images/top-route-5-congestion.png``, upper half, red marks on the
placement density):

- The west edge of the register fence. The fence was exclusive, and the
  port buffers of the register port and every repair buffer that the tree
  and the repairs add join no group, so the legalizer pushed each of them
  out to the fence's west edge. Each of the port's 78 nets therefore crossed
  the register block twice, and the column beside the fence overflowed at
  every height.
- The timing detector of stream 2, near the middle of the strip and below
  the joint estimator, where the placement ran at 97% to 110% of a bin. The
  four detectors' multipliers are the densest logic of the top.
- The partitions' pin rows. Every top signal of a partition leaves its
  north edge within 280 um, and the strip's lowest rows above those pins
  carry them sideways.

Every TopMetal1 strap of the top's grid also stacks vias down to each rail
of its net, every 7.56 um down the strip, and each stack takes horizontal
tracks on Metal3 and Metal5 where it stands.

The top's global placement was also found to run without its timing and
routability aims. With ``-skip_io`` the placer drops both, and the top's
ports are fixed, so the option did nothing else.

Attempts
--------

Each attempt below was judged at global route, from the same netlist.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow after repair
     - Global route setup, slow (ns)
   * - top-route-4 flow, stream-grid-2 views
     - 29 tracks on 29 gcell edges
     - 0.323
   * - placement with its timing and routability aims (no ``-skip_io``)
     - 40 on 32
     - 0.604
   * - the same, the fence made a suggestion after placement
     - 40 on 32, unchanged: the legalizer still kept non-members out
     - 0.604
   * - the same, the fence lifted after placement
     - 40 on 37, none at the register block
     - 0.625
   * - placement aims, fence kept, Metal3 and Metal5 adjustments 0.35 and 0.1
     - 10 on 10
     - 0.585
   * - placement aims, fence lifted, adjustments 0.35 and 0.1
     - 3 on 3
     - 0.541
   * - the same, placement density 0.62
     - 2,123 on 943: cells spilled into the band under the partitions
     - 0.517
   * - the same, detector cells padded by a site on each side
     - 1,656 on 647, the same spill
     - -1.565
   * - the same, partial blockages of 50% over the pin rows
     - 2 on 2
     - 0.550
   * - the same, 100 rounds of congestion repair
     - 2 on 2: the router stops after six rounds either way
     - 0.550
   * - the same, TopMetal1 straps every 151.2 um for each net
     - 1 on 1
     - 0.392
   * - channels 20.16 um, strip 57 rows, without the partial blockages
     - strip clear; 7 on 2 in the band at the middle channel
     - 0.598
   * - channels 30.24 um, strip 55 rows
     - 2 on 2, at the detector
     - 0.358
   * - channels 20.16 um, channel blockages down to the die's edge
     - 14 on 5
     - 0.455
   * - channels 20.16 um, halo 1.26 um above and below the partitions
     - 2 on 4, in the strip
     - not kept
   * - the same, adjustments 0.3 and 0.05
     - none, but the band's top rail had no via up (see below)
     - 0.640
   * - halo 2.52 um, band of three rows, strip 58 rows
     - 3 on 2
     - 0.631
   * - halo 2.52 um, band of four rows (inset 24 um), strip 56 rows (this run)
     - none
     - 0.424

The band at the middle channel held the hold delay cells of converter 2's
inputs. With channels of 20.16 um they had only the channel's narrow rows
beside the band's three, and the wires down to the band overflowed. A halo
of 1.26 um above and below the partitions gave the band a fourth row and
the strip a 58th, but the grid generator then left the band's top rail,
1.26 um below the partitions, without a via stack (PDN-0257), and that rail
read 21 mV of drop. The partitions now stand 24 um above the die's south
edge, with a halo of 2.52 um, so the band has four rows whose top rail is
5.46 um from the partitions, and the strip keeps 56 rows.

Fix
---

- The global placement keeps its timing and routability aims.
- The register fence gathers the register block during global placement
  and is lifted before the port buffers and repairs, which then sit beside
  the ports and their loads.
- The channels are 20.16 um, the partitions stand 24 um inside the south
  and side edges, and the halo above and below them is 2.52 um. Within the
  same outline goal the strip has 56 rows (211.68 um) instead of 53, at
  53.3% at the start, and the band under the partitions four rows. The die
  is 3,781.44 um by 1,130.22 um, 4,273,823 um2, within the 4,274,000 um2
  goal.
- The global route holds back 30% of Metal3 and 5% of Metal5 at the top
  instead of 50% and 15%. The reserve served the detailed router's run
  time, which is 13 s at the top. Metal5 has no pins and no straps in the
  strip.
- The top's TopMetal1 straps stand 151.2 um apart for each net instead of
  75.6 um, so half as many columns of via stacks cross the strip.
- The TopMetal2 straps of each net stand 20 um apart instead of 60 um.
  No layer lies above them, so the chip can feed them only at their ends,
  and sign-off now feeds them there (``power.sources``). With straps every
  60 um the drop reached 1.76%, over the top's 1.5%. With straps every
  20 um it is 0.48% (5.78 mV) at 204 mW, the partitions' 40.6 mW each
  included, in a run of the power and IR checks alone.
- ``report_markers`` took a missing congestion report for a failure of the
  run. The router writes none when no edge is over capacity, so the report
  is deleted before each global route, and make fails if the log shows
  edges over capacity without a report.

The congestion map is drawn by ``scripts/congestion_map.py`` (``make
top-congestion-map``). The upper half of the picture is the run with the
top-route-4 flow on the stream-grid-2 views, the lower half this run:

.. code-block:: text

   python3 scripts/congestion_map.py --def GLOBAL_ROUTE_DEF --lef TECH_LEF CELL_LEF PARTITION_LEF \
     [--report CONGESTION_REPORT] --area 0 STRIP_BOTTOM DIE_WIDTH DIE_HEIGHT --out MAP.png
   convert before.png -size 1916x8 xc:white after.png -background white -append top-route-5-congestion.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - Die (um)
     - 3,832.8 x 1,115.1
     - 3,781.44 x 1,130.22
   * - Strip (um, rows)
     - 200.34, 53
     - 211.68, 56
   * - Global route overflow after repair
     - 60 tracks on 54 gcells
     - none
   * - Global route setup, slow (ns)
     - 0.594
     - 0.424
   * - Detailed route violations
     - 0
     - 0
   * - Layout setup, slow, extracted (ns)
     - 0.979
     - 0.914
   * - Layout hold, fast, extracted (ns)
     - 0.115
     - 0.109
   * - Flat timing, setup and hold (ns)
     - 0.426, 0.074 (top-signoff-1)
     - 0.621, 0.046

Broadcast to the partitions
---------------------------

``make top-broadcast-report`` traces every coefficient and loop input of
each partition back through its buffers to the register that drives it, on
the extracted layout at the slow corner (``reports/broadcast.csv``). The
worst of each group:

.. list-table::
   :header-rows: 1

   * - Partition
     - Coefficient access from ``u_regs`` (distance, buffers, slack)
     - Strobe and offset from the strobe generator
     - Rate step from its loop
   * - ``u_stream0``
     - 3,275 um, 7, 2.201 ns
     - 2,671 um, 7, 2.610 ns
     - 75 um, 1, 5.097 ns
   * - ``u_stream1``
     - 2,337 um, 5, 2.667 ns
     - 1,732 um, 5, 3.022 ns
     - 300 um, 1, 4.716 ns
   * - ``u_stream2``
     - 1,398 um, 3, 2.977 ns
     - 794 um, 3, 3.910 ns
     - 286 um, 1, 4.672 ns
   * - ``u_stream3``
     - 460 um, 2, 3.540 ns
     - 371 um, 1, 4.702 ns
     - 511 um, 2, 4.301 ns

The coefficient broadcast to stream 0 is the longest wire of the top, 3.3
mm from the north-east corner, and it keeps 2.2 ns of setup slack with
seven buffers. A register block in the middle of the strip would halve the
distance to stream 0, but the register port's capture registers must stay
at the east edge, so the crossing from ``cfg_clk`` to ``core_clk`` would
then span 1.9 mm under its 4 ns bound, and every register port net would
cross half the strip. A registered stage near each partition would add a
cycle to every coefficient access, which the access sequencer's free-cycle
bound allows, but it would cost an RTL change after the freeze and gains
slack that is not needed. Neither change is made: with 2.2 ns of slack on
the worst broadcast path and no overflow, the report gives no reason for
an RTL change.

Not checked here
----------------

The layout was signed off in the clean build that follows (see the
README). The picture's density counts cell area over bins of 14.4 um and
leaves fillers out.
