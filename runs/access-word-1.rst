access-word-1
=============

Release 1.8 let a cfg reset leave the core side's request synchronizer
running, so the sequencer can still start an access up to two
``core_clk`` edges after the reset asserts. The port's access word
(``access_write``, ``access_addr``, ``access_wdata``) followed the
master's lines at every ``cfg_clk`` edge, and a master whose access the
reset abandons may drive other lines once ``reg_req`` is low. When the
sequencer's load edge came after the next ``cfg_clk`` edge, it loaded
those lines and performed a write that no request carried.

Test
----

The handshake run now asserts a cfg reset behind a request at 40 points
of one ``cfg_clk`` cycle, with the request placed in each quarter of a
``core_clk`` cycle (160 trials). The master's own command is a read of
``ID`` or a write of the value that the target already holds. During the
three-cycle reset it lowers ``reg_req`` and drives a write of 0x1339 to
``LOCK_THRESHOLD``, or of inverted data to a coefficient with address bit
11 set, and afterwards the target must read unchanged in every partition.

.. list-table::
   :header-rows: 1

   * - RTL
     - Handshake run at the standard grade's clocks
   * - release 1.8 (334ac5e)
     - BENCH FAIL, 27 of 160 trials, each with the request 0.78 to 1.0
       of a core cycle before ``core_clk`` and the reset from 0.338 of a
       ``cfg_clk`` cycle after it, for example ``009 reads 00001339,
       expected 00000030``
   * - 1847359, word loaded as the port raises the request
     - BENCH PASS, no trial writes
   * - bfcdeb0, word loaded at the first edge that sees ``reg_req`` high
     - BENCH PASS, no trial writes

Grade F's clocks cannot show the fault, since the sequencer's load edge
comes at most 19.83 ns after the request rises, before the next
``cfg_clk`` edge. The first mend read the port's own registers in the
load enable, which the cfg reset clears at once, and the reset-crossing
check reported 116 paths from them into the word (run reset-crossing-2);
the word therefore loads from an edge detect of ``reg_req`` without a
reset, one edge before the request rises, and holds until the master
raises ``reg_req`` again.

The mutant ``access_word_unheld`` restores the capture at every edge on
the current RTL, and ``make mutant-kills`` holds it to the handshake run,
which catches it (``009 reads 00001339``). The handshake run grew from
88 to 215 us of simulated time.
