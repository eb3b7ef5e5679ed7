stream-grid-1
=============

The floorplan, pin and grid scripts of ``asrc_stream`` were first run on a
netlist that held only the three SRAMs, with the standard cells taken at
300,000 um2, so the grid could be checked before the RTL was there.

The first grid had horizontal Metal5 straps over the whole core, with the
Metal1 rails joined to vertical TopMetal1 straps. The grid generator then
stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (3.8400, 26.2400) - (132.4800, 41.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every Metal5 strap runs along the rails, and the rails within two rows of
a strap got no via stack to TopMetal1, whichever offset, spacing or net
order was given. Metal5 straps are therefore laid over the FIFO only, where
they cross its upright Metal4 supply stripes, and the core is fed by
TopMetal1 straps alone.

The second grid gave the turned coefficient memories TopMetal1 straps of
their own. Those were cut off from the core grid, and so were the core
straps in the corners below them:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 3 part(s) with 0 cell and 4 block pins.

The core TopMetal1 straps now run on over the turned memories, whose grid
only adds stacked vias from TopMetal1 to their Metal4 stripes. The strap
pitch was cut from 75.6 um to 30.24 um, so that a strap of each net lies
over each supply region of a turned memory (the VDD! region is 38.8 um
wide).

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal5 straps over the core
     - PDN-0179, grid not built
   * - TopMetal1 straps in the turned memories' own grid
     - 3 parts of VDD and 4 of VSS cut off
   * - core TopMetal1 straps at 30.24 um over all, Metal5 over the FIFO
     - all shapes of VDD and VSS connected

The same grid on the synthesized partition reaches every supply stripe of
the three SRAMs (``make stream-check``):

.. code-block:: text

   u_coef_lo.u_ram VDD!: 52 of 52 stripes reached
   u_coef_lo.u_ram VDDARRAY!: 48 of 48 stripes reached
   u_fifo.u_ram VDD!: 40 of 40 stripes reached
   u_fifo.u_ram VDDARRAY!: 32 of 32 stripes reached

Static IR drop was not analysed. The architecture's horizontal Metal5 mesh
over the core is missing, and the denser TopMetal1 straps cost via stacks
on every rail at 15.12 um, whose effect on routing is not yet known.
