stream-ci-1
===========

The CI flow of ``asrc_stream`` runs synthesis, the floorplan, global
placement and the scan stitch, then checks the stitched database in both
modes, holds it to the floorplan and scan targets, proves the stitched
netlist equal to the RTL, and runs the early sign-off.

The early sign-off first failed to read the DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The layout had used the kit's technology LEF, whose via rules the flow
platform's LEF, which sign-off reads, names differently. The layout now
reads the flow platform's technology, cell and SRAM LEF files, and the early
sign-off passes (SIGNOFF PARTIAL, with lock, sdc, constrained and
exceptions passed).

The check of the constraints fails in the shift mode:

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     u_reset.coef_clear$_DFF_P_/D
     u_reset.read_clear$_DFF_P_/D
     u_reset.write_clear$_DFF_P_/D

With ``test_mode`` at 1 the reset synchronizers are bypassed, so these D
pins are fed from the raw reset ports, which have a maximum delay but no
input delay. The fix belongs to the shift-mode SDC: an input delay on
``core_rst_n`` and ``adc_rst_n``, or an exception on these three pins with
its reason. Both modes also report the two raw reset ports without an input
delay, which the CI does not count as a fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_setup, func mode
     - clean
   * - check_setup, shift mode
     - 3 unconstrained endpoints
   * - SDC lines that match nothing
     - none
   * - macros, grid and supply pins
     - clean
   * - floorplan and scan targets
     - passed (8 chains, 211 to 214 flops on core_clk, 89 on adc_clk)
   * - equivalence of the stitched netlist, scan_en at 0
     - equivalent
   * - early sign-off
     - SIGNOFF PARTIAL, nothing failed

The floorplan check was also run on a copy of the placed DEF in which
``u_coef_lo`` was turned back to R0, and failed as it should:

.. code-block:: text

   FAULT u_coef_lo.u_ram is N, so its pins do not face east (W)
   FAULT a row at y 162.54 reaches into the halo of u_coef_lo.u_ram
   FAULT no placement blockage covers the halo of u_coef_lo.u_ram
   FAULT 1603 cells lie in the halo of u_coef_lo.u_ram
