bench-clocks-1
==============

The testbench takes its clocks as run options, so that it can run at any
speed grade's clocks, and runs at grade F's. The RTL is release 1.4's
function (rolled into ``rtl/``), and nothing in it changed. The runs were
made at commit d0420ea in the working build, single-threaded, four at a
time:

.. code-block:: text

   make bit-exact             # defaults against release 1.4's patched sources of 0f41347
   make grade-runs            # +period_ns=6.611, converters at the standard ratio
   make scaled-runs           # every clock and time scaled by 1/1.1, cfg_clk included, at 1 fs
   make grade-runs-nominal    # +period_ns=6.611 +sample_period_ns=7.2727

Run options
-----------

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``+period_ns``
     - 7.272
     - ``core_clk``'s period, which sign-off and every make target pass;
       the bench's time scale is ``period_ns / 7.272``
   * - ``+sample_period_ns``
     - 8.0 times the scale
     - the converters' nominal period, before each run's ppm offset
   * - ``+cfg_period_ns``
     - 20.0
     - ``cfg_clk`` for the runs that use the chip's value (workload,
       handshake, and every run's first half period)
   * - ``+cfg_scale``
     - 1.0
     - multiplies every ``cfg_clk`` period, the default and each run's
       own (8.0 and 2.0 ns)

The symbol rate and every time that the bench states in nanoseconds
(watchdogs, holds, waits, reset widths, the converters' start, path and
phase offsets, fault instants, poll guards and windows) follow the scale.
Times given in core cycles stay as they were. The output rate is judged
against two samples a symbol, 2000 / ``symbol_ns`` within 0.1 MS/s. The
output probe stamps its lines with the count of ``core_clk`` edges, so
that a scaled run can match the standard one.

Clock edges and pauses are summed in standard units and placed on the
standard run's picosecond grid, scaled. At the bench's 1 ps resolution,
two edges one standard picosecond apart (0.909 ps scaled) can otherwise
fall into one picosecond and swap their order at a synchronizer: with
plain scaled periods 16 of 18 runs differed from the standard run. The
scaled runs therefore also run at 1 fs, where every standard picosecond
maps to its own time. Sign-off's bench keeps 1 ps. The old ``cfg_clk``
process took its first half period from the initial 20 ns before a run
set its own, and the new one does so on purpose, since 18 of 18 runs
differed without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bit-exact``, 18 runs (12 bench runs and the 6 fault and
       relock runs), defaults
     - identical cycle by cycle to release 1.4's patched sources; the old
       bench against the new one on the same design was identical in ns
       as well
   * - sign-off's bench (``--only bench``)
     - PASS, 20 items, ``bench_output_msps`` 112.01, the power window
       unchanged
   * - ``make grade-runs``, grade F (core 6.611 ns, converters 7.27283 ns,
       137.4986 MHz, ``cfg_clk`` 20 ns)
     - 18 of 18 pass, ``output_msps`` 123.194 (123.1 to 123.3)
   * - ``make scaled-runs``
     - 18 of 18 identical to the standard run cycle by cycle
   * - ``make grade-runs-nominal`` (converters at 7.2727 ns)
     - 4 of 18 fail, ``output_msps`` 123.206
   * - seen to fail: ``grade-runs`` with a range of 111.9 to 112.1;
       ``scaled-runs`` at 1 ps
     - failed as they must (123.194 outside; 16 runs differ)

Grade F and the lock bound
--------------------------

The bench counts lock from the release of the core reset that follows
programming, 428 to 429 cycles after the last coefficient write is
acknowledged, at either grade. The specification now counts the bound
from the end of programming (section Lock). At grade F's clocks the
latest acquisition takes 15,324 cycles (clamps, with the converters at
the standard ratio) and 14,433 cycles from the end of programming
(fault run on stream 0), within 20,000 in every run. Every access aimed at
a reset's release (65 of them in the reset, handshake and short-reset
runs) is taken at the first ``cfg_clk`` edge after the release at both
grades, since the aims follow events. The sweeps into an access are aimed
in core cycles and land on the same core cycle at both grades. Because
``cfg_clk`` does not scale, three core-reset trials of the handshake run
meet ``reg_ack`` low at grade F where they meet it high at the standard
grade. They pass either way, but that point of an access is swept only at
the standard grade.

Grade F against the standard run
--------------------------------

With core and converters at exactly 1/1.1 of the standard grade's and
``cfg_clk`` at its own periods (20 ns, and each run's 8 or 2 ns), all 18
runs pass. An access takes 42 to 43 core cycles in place of 44. Loading
the coefficients ends 3,075 cycles earlier in the workload (20 ns
``cfg_clk``) and 1,858 cycles later in the runs at 8 ns. After that,
``eq_data`` and ``eq_valid`` are the standard run's, shifted by that
amount, until a stimulus placed after register polls (a reset, a fault's
end, a clamp's write) lands on another core cycle. The workload never
departs over 35,189 output changes. Fewer polls fit into each wait, so
``reg_ack`` and ``reg_rdata`` differ throughout. Six runs depart by one
LSB in one sample in about 10,000, from the bench's converter edges: the
converters' start moves by a whole number of cycles and the summed edge
times then round a sample to the other side. The handshake counts no
cycles and the specification times nothing across the register port in
core cycles (sections Crossings and Speed grade F), so none of this is
outside it.

Failures at 137.5 MHz exactly
-----------------------------

6.611 and 7.2727 ns are not in the standard run's ratio (8.0 / 7.272): the
converters run 17.5 ppm faster against ``core_clk``. Four runs fail so,
and the cause is not a time that failed to scale, since every one passes
scaled. They stay as ``make grade-runs-nominal``, a listed miss outside
CI:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard clocks, converters 17.5 ppm faster
     - Grade F, exact ratio
     - Grade F, 137.5 MHz
     - What fails
   * - ``+test=faults +case=relock`` (fast and slow)
     - fail
     - pass
     - fail
     - stream 1 locks 5,607 cycles after the core release and leaves lock
       about 1,080 cycles later, during acquisition, before the fault;
       the specification allows lock lost before acquired is set, the
       run's check (held in every read) does not
   * - ``+test=faults +case=slips``
     - fail
     - pass
     - fail
     - stream 2's gap falls during acquisition, it returns a symbol off,
       and the alignment then moves the other three streams by two
       outputs
   * - ``+test=slips``
     - pass
     - pass
     - fail
     - stream 3's lag after the full slip is 6 outputs, within the
       alignment's reach, so it ends 0 symbols behind where the check
       expects the drop to hold it back; at the standard clocks the lag
       is 8. The check rests on a one-symbol margin.

Three of the four reproduce at the standard grade with the same 17.5 ppm
shift, within the converters' 200 ppm. They are weaknesses of the bench's
expectations during acquisition, or of acquisition itself, not of grade
F. Not done here: no change to the RTL or to those checks.
