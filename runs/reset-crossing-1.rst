reset-crossing-1
================

A cfg reset asserted ``u_regs.u_handshake_reset`` at once, and its output
cleared the core side's request synchronizer (``u_regs.u_request_sync``)
and ``u_regs.acknowledge`` asynchronously. Both feed the sequencer's load
condition in ``IDLE`` and the enable of ``u_access_gate``, and neither the
sequencer nor the gate takes the cfg reset; they clear only on the core
reset's registered clear ``clear_n``. A cfg reset within a few tenths of a
nanosecond of the ``core_clk`` edge that loads an access could leave
``state`` in ``ACCESS`` with ``command_addr`` and ``command_wdata`` mixing
the previous command's bits with the master's, and the next edge wrote
that mix to a configuration register or, with address bit 11 set, to a
coefficient of all four partitions. A zero-delay simulation cannot show
this, so the test is a structural check of the netlists.

Fix
---

Commit f21c0de. The request synchronizer and the acknowledge take no
reset. The cfg reset clears the port's ``request``, and its fall reaches
the core through the synchronizer's two flops, after which the sequencer
sees the access abandoned as before. ``reply_data`` keeps the cfg reset,
since only the port's ``reg_rdata``, which the same reset clears, reads it.

The check
---------

``make reset-crossings`` (``scripts/reset_crossings.py``) reads the top's
and the partition's synthesized netlists with the cell and SRAM Liberty,
flattens them, traces every register's clear or preset back to the reset
ports (through the reset synchronizers' own clears, with ``test_mode`` and
``scan_en`` at 0), and follows each register that a reset clears through
logic to every capture pin. The destination must be held by the same reset:

- cleared or set by it;
- cleared by it synchronously, that is, its logic reads the reset or a
  register that samples the reset (``clear_n``, ``read_clear``,
  ``coef_clear``);
- for a clock gate, every register on its gated clock is held by it, and
  for a register without a reset, every register that takes its value is;
- or it is an entry of ``constraints/reset_first_stages.csv`` (the request
  synchronizer's first flop) or ``constraints/reset_held.csv`` (the read
  side's ``rate_step_reg`` and the interpolator's ``offset_reg``, whose
  value on the core reset's assertion can reach a FIFO read or a
  coefficient read address, which change no memory, before the stream's
  restart).

An SRAM macro or an output port is held by no reset. The check passes
only when nothing crosses, every entry matches a register, and every line
of the netlists and Liberty is read; its tests show each failure.

Results
-------

Netlists from this session's synthesis of each revision, the partition's
unchanged.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Result
   * - release 1.7's RTL (f349d1b)
     - FAILED: 64 paths in 12 groups, all from ``{cfg_rst_n}``:
       ``u_regs.u_request_sync.data_out`` and ``u_regs.acknowledge`` into
       ``state[0]``, ``command_addr``, ``command_wdata``,
       ``command_write``, ``abandoned`` and the latch of
       ``u_access_gate``
   * - f21c0de
     - passed: 8,691 storage elements, no crossing

Lines of the first run::

   crossing {cfg_rst_n} u_regs.acknowledge -> u_regs.command_addr[0:11] held by {core_rst_n} pin D (12 paths)
   crossing {cfg_rst_n} u_regs.u_request_sync.data_out -> u_regs.state[0] held by {core_rst_n} pin D (1 paths)
   crossing {cfg_rst_n} u_regs.u_request_sync.data_out -> u_regs.u_access_gate.u_cell held by {core_rst_n} pin GATE (1 paths)

A first version of the check counted only asynchronous clears. It reported
269 groups after the fix, nearly all of them core-reset registers read by
registers that take the core reset synchronously or by clock gates, which
the rules above now hold; the two entries of ``reset_held.csv`` are what
remained. No register cleared by a converter reset reaches an SRAM pin,
and no reset reaches a clock pin.

Not covered
-----------

The check judges one step, from a register that a reset clears to the
registers that read it. A value caught at the assertion by a register that
takes the reset synchronously lives for the cycle before its clear, and can
pass on in that cycle. One such path is known: a register read whose
``read_value`` is loaded in the capture window of a core reset's assertion
can reach ``reply_data`` in the next edge, so the master can read a mix of
a register's old and reset values. No configuration register or
coefficient changes on that path. The design review lists it (Findings on
release 1.7, R2).
