Release notes, 1.0
==================

Release 1.0 of Coelacanth-ASRC is ``asrc_top`` as a hard block for chip
integration: four copies of the partition ``asrc_stream`` with their
twelve SRAMs, and the top's loop, alignment and register logic, in IHP
SG13G2 at 137.5 MHz. It is built from commit 309850f, whose clean build
(clean-build-1) is recorded in ``runs/clean-build-1.rst``. Later commits change documents,
comments and run records only.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, unchanged since the freeze at f1d8375
     - ``rtl/``
   * - Constraints of both modes at both levels
     - ``constraints/``
   * - Layout flow, floorplan and grid of both levels
     - ``flow/``, ``scripts/``
   * - Sign-off configuration with the locked limits
     - ``signoff/``
   * - Testbench, loop checks, reference model and the project's own
       checks
     - ``tb/``, ``model/``, ``tests/``, ``mk/``
   * - Hand-off views, built by ``make handoff`` from the clean build
     - ``build/handoff/``, described in the Integration document

Exit criteria
-------------

Every figure below comes from the clean build clean-build-1 at commit 309850f.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Result
   * - Sign-off of ``asrc_stream``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - Sign-off of ``asrc_top``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - Scheduled clock sinks against the skew schedule
     - within 150 ps
     - 60 scheduled sinks, worst 34 ps (``make stream-clock-checks``)
   * - Hold-buffer area of the standard-cell area
     - under 8% at each level
     - 0.67% in the partition, 1.06% at the top
   * - 40,000-cycle run at up to +/-200 ppm: slips
     - none
     - none (bench run ``ppm``, in every sign-off bench run)
   * - Lock of all four streams
     - within 20,000 cycles
     - 7,071 cycles (bench run ``ppm``)
   * - Alignment between streams after lock
     - within 1/32 sample
     - met in every bench run, absolute and between streams
   * - One clean build
     - ``make signoff`` in one go
     - both levels PASS in one run of 1 h 32 min, exit 0

The project's own checks ran in the same build: scan shift through all 47
chains, the four-state reset simulation with its loop invariants, the loop
checks on every bench run, flat timing in both modes at both corners
(setup 0.621 ns, hold 0.046 ns), the insertion and skew of every clock (``core_clk`` 3.024 ns and 0.171 ns, ``adc_clkN`` at most 0.561 ns and 0.083 ns), and the
mutant proofs.

Known misses and weaknesses
---------------------------

- The automatic symbol correction reaches three symbols. A stream that
  starts more than three symbols from the lowest enabled stream stays out
  of absolute alignment, though locked.
- After a full slip a stream stays whole symbols off until its converter
  is reset. ``SLIP`` tells software, which resets the converter's domain.
- The loop checks bind into the RTL and so cannot stand in the sign-off
  bench, which may not reach inside the design. They run on every bench
  run in the simulator instead (``make loop-checks``), and the sign-off
  bench in Verilator runs without them.
- No bench run drives a rate step to its clamp, so the clamp's two
  branches are the top's uncovered lines.
- Nine mutants survive without a killing test: the reset-time capture of
  ``fifo_level``, the FIFO write enable of an idle port (at both levels),
  the wake counter's bit 2, the residue's bit 2 in the low clamp sum, the
  phase's bit 8, two on the coefficient reset, and the coefficient reset
  synchronizer's first stage. Each has a written verdict in the
  Verification document. The compare bit of the strobe clamp is proved
  equal to the RTL. The mutation bars are met at both levels.
- The ``short_resets`` run drives ``cfg_clk`` at 2 ns, ten times its
  specified rate, because the register sequencer's abandon flag only
  matters at such a ratio.
- Sign-off times the top's cells with the layout platform's Liberty, while
  the flow and the views use the kit's. They differ by up to 59 ps on one
  port path (top-views-1).
- The top's own cells (29,035 at synthesis) are about twice the plan's
  estimate of 15,000, within the 30,000 limit.
- The per-level IR limits of 1.5% would together allow the block 3%, the
  whole rail budget. Measured, both levels take 0.52% (0.038% in a partition and 0.48% at the top), so the chip
  keeps at least 1.5%.
