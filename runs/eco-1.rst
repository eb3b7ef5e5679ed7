eco-1
=====

The first runs of the release 1.1 ECO on the routed top of release 1.0,
in the working build, with the RTL patch of commit f8b9bb3 and the flow of
commit 428ed27. They decided how the ECO finds what changed, how it places
and clocks the new cells, and how it repairs them. The release figures
come from the clean build clean-build-3.

Finding what changed
--------------------

The routed 1.0 top no longer matches its synthesized netlist gate for
gate: the layout's repairs restructured it (``remap*`` and ``rebuffer*``
cells). Cones are therefore compared by function, with the equivalence
checker, between the routed 1.0 netlist and the patched RTL's synthesized
netlist. The checker stops when a register of one netlist has no partner,
so new registers, and registers that the patch removes, are first copied
into the other netlist with their inputs held low. Its diagnosis list ends
after a few hundred points, and only its reason lists them all.

.. code-block:: text

   points that differ: 1,251 (263 new registers, 725 changed register and pin inputs,
                        192 accumulators that keep their place under a new $_DFFE_ name)
   cells in the patched netlist's cones: 6,576; in the routed netlist's cones: 3,772
   edit list: 4,626 new gates; a multiplexer ahead of the old logic serves 384 points

The edit list alone is proved equal to the patched netlist before the
layout takes it. One net that random simulation had matched (the lock
detector's ``locked``) failed that proof, and its cone was rebuilt gate by
gate. The goals of the ECO's sign-off configuration were set from these
counts before the first layout run: cells added at most twice the 6,839
new cells and registers, since repair about doubles a cone synthesized for
ideal wires (13,678); cells removed at most the routed cones (3,772); nets
rerouted at most three for each new cell (20,517).

Placement, clocks and repair
----------------------------

- Placing new cells at the centre of the pins they share overflowed the
  global route. The routability-driven placer on the new cells alone,
  with every other cell locked, fixed it, and no unchanged cell moved.
- Every leaf of the ``core_clk`` tree already drove 8 sinks, the fanout
  limit. New registers go in groups of 8 onto new leaf buffers hung one
  level up the tree. The first attempt picked far-away leaves: a 1.4 mm
  clock wire and 0.15 ns more skew.
- Repair on global routes alone stayed 1.1 ns short on the joint
  estimator's new inputs. Repair on placement estimates first, as the
  placement stage does, then on global routes, closed it.
- The repair moved 30 held cells although they were marked do-not-touch.
  Holding them ``LOCKED`` as well stopped that.
- A hold margin of zero or more also padded unchanged endpoints far from
  the edit, whose wires would then change. A margin just below zero
  repairs only what fails.
- Inside each session the router reports no gcell edge over capacity, and
  the detailed route ends with no violation. The same global routes read
  back in a new session show 16 tracks over the adjusted capacity, on
  edges that still have free tracks (tool notes in ``tools/README.rst``).

Figures
-------

``make eco`` takes about 4.5 minutes from the patched RTL to the GDS, and
a second run gives the same DEF and netlist byte for byte. The sign-off of
the working build's ECO (``make eco-signoff``) passed every check that it
finished; its ``lvs`` check stopped on the partition, whose own sign-off
had not been run in that build, and it was stopped during ``drc`` once the
clean build clean-build-3 started, which then passed both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - ECO top
     - Goal or limit
   * - Cells added, removed, moved, resized
     -
     - 6,947, 1,442, 0, 0
     - 13,678, 3,772
   * - Nets rerouted
     -
     - 11,085
     - 20,517
   * - Setup slack, slow corner
     - 0.931 ns
     - 0.295 ns
     - 0 ns
   * - Hold slack, fast corner
     - 0.122 ns
     - 0.078 ns
     - 0 ns
   * - Flat timing, setup slow / hold fast
     - 0.621 / 0.046 ns
     - 0.386 / 0.077 ns
     - 0 ns
   * - ``core_clk`` insertion / skew, flat
     - 3.024 / 0.171 ns
     - 3.039 / 0.332 ns
     - 5.1 / 0.7 ns
   * - Hold-buffer area
     - 1.06%
     - 0.95%
     - under 8%
   * - Detailed-route violations
     - 0
     - 0
     - 0

The worst setup paths now run through the new logic, from the captured
``running`` flags through the in-use set's count, and from a stream's
averaged level into its home level:

.. code-block:: text

   0.2946  running[3] -> u_stream_use.others_in_use[1]
   0.3063  u_stream_use.g_stream[3].level_average[1] -> u_stream_use.g_stream[3].home[21]
   0.3193  running[3] -> u_stream_use.fault[0]

At the fast corner the worst hold is 0.078 ns, from a differential
filter's proportional term into the fill term, both unchanged cells whose
wires the ECO's routes moved.

Scan
----

The 263 new registers are scan flops spliced into the top's ``core_clk``
chains 33 to 41, which now hold 371 to 400 flops. The scan shift
simulation passes all 47 chains, and fails with the 1.0 chain record.
