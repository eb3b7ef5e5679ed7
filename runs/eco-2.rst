eco-2
=====

The runs that decided release 1.4's ECO on the routed release 1.3 top, in
the working build, with the recovery patch of run fault-model-2. The
release figures come from the clean build clean-build-6, whose search
chose the other input of one gate in stream 3 (``runs/clean-build-6.rst``).

Finding the edits
-----------------

The equivalence checker compares the routed 1.3 netlist with the patched
RTL's synthesized netlist register by register: 112 points differ, the 8
steering flags and the 104 bits of the four home levels. The edits may
only move pins, of routed cells and of the spare cells that releases 1.2
and 1.3 placed, so ``scripts/eco_rewire.py`` simulates both netlists on
262,144 random vectors and, for each differing register, looks for pin
moves that give its next state the patched one. It tries, in order, up to
two pin moves on one gate, a net of the cone (or those of its loads that
lead to the register) that forced to the required values fixes the
register, realized by a spare gate fed from nets already there, and last
an OR of a net already there with an AND of up to four, built from
spares. The other registers of the block, and the other steering and home
registers, are held to their own logic while it searches. The edits are
then proved by the equivalence checker before the layout takes them.

.. code-block:: text

   compare points that differ: 112 (home levels 104, steering flags 8)
   eco rewire: home[0] of streams 0, 1, 2, 3: 6, 7, 6, 18 edits; steer_down[0..3]: 2 edits each
   eco rewire: 38 pin moves for 112 registers
   proof: EQUIVALENT, 0 compare points differ

Decisions on the way:

- The steering window needs two pin moves a stream: the comparator's
  low-bit terms (distance within -4..4) are replaced by the distance's
  bit 4, so that the window becomes the distances whose bits from bit 4
  up are all equal. No spare cell is needed.
- The first search for the home levels found nothing: the comparator's
  ``near`` also feeds the steering and fault logic, and changing it broke
  them. The search now moves only the loads of a shared net that lead to
  the register, and gives them a spare's output. In stream 1 ``near``
  enters the home enable through two gates, whose two pins move together.
- Stream 3's netlist has no net for bits 8 to 5 of the distance being all
  zero, so no single spare gives the follow window there. Two NAND gates
  and a NOR gate build it from the distance bits, and a multiplexer joins
  it to the all-ones group. Each of the other streams needs one spare
  multiplexer, as an OR with its other input tied high.

Routes and masks
----------------

``flow/eco/rewire.tcl`` reads the routed 1.3 database, moves the pins,
destroys the wires of every net that a move touches (47) and routes them
again, incrementally, on the start's placement with every cell fixed in
place. The detailed route ended with 0 violations and 0 antenna
violations.

- A first route moved pins of do-not-touch spare cells and stopped with
  ODB-0370. The move now clears do-not-touch around the change.
- Holding the new routes to Metal2 and Metal3 at the detailed route
  stopped with DRT-0073: the partitions' pins lie on Metal4 and need the
  router to reach that layer. Restricting only the global route to Metal2
  and Metal3 left the detailed router free to use Metal4, and the nets'
  own old wires on Metal4 and Metal5 go with them when they are routed
  again, so those masks change in any case. The route keeps the
  layout's signal layers.
- The router moved one neighbour's wire on Metal2 (``net3406``, a reset
  fan-out net beside spare cluster 25).

.. code-block:: text

   eco: 47 nets to route again
   detailed_route: 0 markers, 0 tracks over capacity
   detailed_route: 0 antenna violations
   eco layers: 48 nets rerouted (903 um of wire before, 2285 um after), on Metal1, Metal2, Metal3,
     Metal4, Metal5, Via1, Via2, Via3, Via4; special wiring differs on no layer

.. list-table::
   :header-rows: 1

   * - Mask
     - Nets whose wiring changes
   * - Metal1, Via1
     - 47 (the vias' lower enclosures at the moved pins)
   * - Metal2
     - 48
   * - Metal3, Via2
     - 45
   * - Metal4, Via3
     - 20
   * - Metal5, Via4
     - 5
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - none

The flow's own timing after the route is release 1.3's at every scene
(slow setup 0.965 ns, fast hold 0.115 ns, shift 2.983 and 0.117 ns), since
no path through the edits comes near the worst.

Spares
------

Each spare was taken from the cluster nearest the cells that it drives.
Distances run from the spare to the nearest cell that its output reaches;
slack is the worst path through its output at the slow corner (setup) and
the fast corner (hold), from ``make eco-spares`` on the routed ECO.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Cell
     - Distance (um)
     - Setup (ns)
     - Hold (ns)
   * - ``spare_11_mux2``, stream 0's follow window
     - 11
     - mux2
     - 74.0
     - 2.241
     - 0.679
   * - ``spare_51_mux2``, stream 1
     - 51
     - mux2
     - 71.0
     - 2.296
     - 0.719
   * - ``spare_50_mux2``, stream 2
     - 50
     - mux2
     - 59.5
     - 2.088
     - 0.725
   * - ``spare_25_nand2``, stream 3, bits 5 and 6
     - 25
     - nand2
     - 3.8
     - 2.550
     - 0.878
   * - ``spare_55_nand2``, stream 3, bits 7 and 8
     - 55
     - nand2
     - 129.0
     - 2.315
     - 0.891
   * - ``spare_25_nor2``, stream 3, bits 8 to 5 zero
     - 25
     - nor2
     - 4.3
     - 2.315
     - 0.878
   * - ``spare_25_mux2``, stream 3's follow window
     - 25
     - mux2
     - 35.6
     - 2.050
     - 0.878

Every cluster but five keeps its six spares (nand2, nor2, inv_2, mux2,
a21oi and a scan flop). Clusters 11, 50 and 51 have given their
multiplexer, cluster 55 its NAND gate, and cluster 25 its NAND, NOR and
multiplexer; 377 of 384 spares are left. No spare flop was used.

Read-back
---------

``make eco-readback`` reads the start and the ECO in new sessions, sets
their routed wires aside and routes every net afresh with the layout's
adjustments.

.. code-block:: text

   readback start: 39638 routed nets read
   readback start global_route overflow: 1 markers, 1 tracks over capacity
   readback eco: 39637 routed nets read
   readback eco global_route overflow: no congestion report written

The fresh route of the start shows one track over capacity that the
flow's own global route, made before the tree and the repairs, did not;
the ECO's shows none (the router writes no report without overflow). A
fresh route in a new session is a reading of the placement and the
netlist, not of the routes that were made, and the two differ by this
much without any edit. Release 1.1's 16 tracks over capacity came
from reading back routes that its incremental rounds had made around
congestion, which a new session does not repeat (tool notes); this ECO
routes only its touched nets, with no repair rounds, and adds no cell, so
that figure does not recur.

What failed or went unchecked
-----------------------------

- Masks Metal4, Metal5, Via3 and Via4 change with the touched nets' old
  wires; holding them would need routes that keep each net's unchanged
  wires, which the flow does not do.
- No spare flop is used, so no scan chain changes.
