reset-crossing-2
================

Run reset-crossing-1's check judged one step, from a register that a reset
clears at once to the registers that read it. A register that takes the
same reset on its registered clear was counted as held, yet it can catch a
mix of old and reset bits at the edge at which the reset asserts and pass
it on before the clear acts. The known case was a register read: a core
reset at the edge that loads ``read_value`` left the mix there, and the
next edge loaded it into ``reply_data``, which only the cfg reset clears,
so the master read a value that no register held.

The rule added
--------------

For each reset, every register that can hold a caught value gets the
first edge, counted from the assertion, at which it can:

- one that reads a register the reset clears at once, or reads the reset
  itself, catches at edge 0;
- one that reads a register holding a caught value catches at the next
  edge;
- a register holds a caught value until its clear has certainly acted: up
  to edge 1 if its logic reads the reset, up to edge 2 if it reads a
  register that samples the reset, for good if nothing clears it;
- a register that the reset clears at once never holds one, and a register
  whose logic reads nothing but the reset is the registered clear itself,
  one bit that settles whole.

A register that the reset does not hold, or an SRAM port that can write,
taking such a value is a late crossing. An SRAM port whose write enable is
tied low only reads and passes the value on to its data out. The entries
of ``constraints/reset_late.csv`` accept a destination with a written
reason or list it as open. An entry that matches nothing fails the check.

Results
-------

Netlists from this session's synthesis of each revision.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.8 (334ac5e)
     - FAILED: 1,391 late crossing paths in 79 groups, no one-step crossing
   * - 1847359 (reply one edge behind ``reply_value``; access word loaded
       as the request rises)
     - FAILED: 116 one-step crossings in 12 groups from the cfg reset,
       ``u_reg_port.ready``, ``request``, ``request_in`` and
       ``u_acknowledge_sync`` into the access word's load enable; late
       crossings through ``coef_ack`` and the FIFO pointers remained
   * - 3197e83
     - passed: 8,701 storage elements, no crossing, 992 late paths at the
       two accepted entries

The release 1.8 groups, per stream where they repeat:

.. list-table::
   :header-rows: 1

   * - Reset
     - Caught by
     - Passed on to
   * - ``core_rst_n``
     - ``u_regs.read_value``, ``state``, ``abandoned``, ``wake_count``
     - ``u_regs.reply_data`` and ``u_regs.acknowledge``
   * - ``core_rst_n``
     - ``u_regs.coef_req``, ``coef_phase``, ``coef_tap``, ``coef_wdata``
       (from the partitions' ``coef_ack`` through ``state``)
     - the partitions' coefficient command registers
   * - ``core_rst_n``, ``adc_rstN_n``
     - ``u_fifo_write.ram_write_enable``, ``write_pointer`` (from the
       read pointer's synchronizer)
     - the FIFO SRAM's write port
   * - ``adc_rstN_n``
     - ``u_fifo_read.fifo_level``, ``running``, ``slip_empty``,
       ``slip_full`` (from the write pointer's synchronizer)
     - the top's ``fifo_level``, ``level_moved``, ``running`` and slip
       registers, which a converter reset does not hold
   * - ``adc_rstN_n``
     - ``u_phase.phase``
     - the coefficient RAM addresses

The mends: the reply passes through ``reply_value`` and goes out one edge
later, only while ``clear_n`` is high; ``coef_ack`` enters the sequencer
through ``coef_ack_in``; the access word loads from a request-edge detect
without a reset; the FIFO's pointer synchronizers take no reset, so that
the registers behind them, cleared on the registered clear, never take a
caught pointer. The accepted entries are the coefficient RAM addresses and
the strobe offset ``offset_hold`` under a core reset: the RAM writes only
at the register command's address, in a cycle without an interpolator
read, and a caught read address or offset only moves words read for a
stream that the reset restarts.

Not covered
-----------

Edges are counted on each register's own clock. A register whose logic
reads the registered clear is taken as cleared or gated by it, as in the
one-step rule, without proof that the logic does so. A one-bit register
that catches a change is judged like a bus, so a clean decision that
settles to the old or the new value is reported too. Output ports are not
judged. The check does not prove the entries' reasons.
