access-time-1
=============

The specification gave the register access as 16 ``cfg_clk`` cycles at
the standard grade and 14 at grade F, with the acknowledge on the twelfth
``core_clk`` edge after the port's request register. Those figures came
from the bench's first coefficient write (run bench-clocks-1), whose
master samples on the falling ``cfg_clk`` edge and whose access waits for
the partitions, and they do not describe a register access.

The probe ``tests/probes/access_time.sv`` holds ``asrc_reg_port`` and
``asrc_regs`` of commit 1e0138a alone, with ``cfg_clk`` at 20 ns and
``core_clk`` at either grade's period. Its master drives ``reg_req`` from
a ``cfg_clk`` register and takes ``reg_ack`` at the first rising edge
that shows it changed, and reads ``ID`` 800 times back to back; an access
counts the ``cfg_clk`` edges from the one that raises ``reg_req`` to the
one that sees ``reg_ack`` low again. It ran in the simulator with the
kit's cell models, from the project's make functions::

   printf '%s\n' $(KIT_MODELS) rtl/asrc_pkg.sv rtl/asrc_sync.sv rtl/asrc_reset_sync.sv \
     rtl/asrc_clock_gate.sv rtl/asrc_reg_port.sv rtl/asrc_regs.sv tests/probes/access_time.sv > files.f
   $(call simulate,files.f,access_time_probe,1,LOG,+period_ns=PERIOD +phase_ns=PHASE +accesses=800)

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Start phase of ``core_clk``
     - 13 cycles
     - 14 cycles
   * - 7.272 ns
     - 1.3, 4.1, 6.5 ns
     - 537, 537, 538
     - 263, 263, 262
   * - 6.611 ns
     - 1.3, 3.9, 6.0 ns
     - 800, 800, 800
     - 0, 0, 0

In every run the acknowledge rose after the fifth ``core_clk`` edge of
the request (``EDGES acknowledge rises after core_clk edge 5 of the
request``): two synchronizer flops, the sequencer's load, its access and
the acknowledge. It falls on the third edge after the request falls.
Counted on the rising ``cfg_clk`` edges, the request register rises at
edge 2 of the access, the acknowledge is taken at edge 4 and ``reg_ack``
rises after edge 6; the master lowers ``reg_req`` at edge 7 and the
request falls at edge 9. The acknowledge's fall then comes 2 to 3
``core_clk`` periods later. At grade F it always meets edge 10, and the
access ends at edge 13. At the standard grade it misses edge 10 whenever
the first ``core_clk`` edge after edge 9 comes later than about 5.4 ns,
and the access ends at edge 14: with back-to-back accesses the phase
steps through four values, one of which misses.

The probe runs without cell delays, so its edges are ideal. It is not
part of ``make ci`` or ``make signoff``.
