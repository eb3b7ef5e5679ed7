Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was shown with a concrete failing case worked through the
plan, and the plan was fixed. The later review cases were found by
reading the plan, and nothing was run for them. Items that were suspected
but not shown were changed as well. A row is closed when the test or run that covers it passes.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``reg_addr`` arrives 8.0 ns after ``cfg_clk`` and ends at a
       ``core_clk`` register under the 4.0 ns crossing bound, about
       -4.3 ns of slack. ``reg_rdata`` from core registers reads
       0.5 + 0.2 + 8.0 ns against 4.0 ns, about -4.7 ns. The hold false
       path would also remove the port's own hold check.
     - serious
     - Every register-port input is captured and every output launched by
       ``cfg_clk`` registers at the east edge, and the crossings run from
       register to register.
     - Early sign-off of ``asrc_top`` in CI (constraints), and top-level
       timing in the sign-off runs.
     - closed: early sign-off of both levels in CI, and the routed top
       meets setup and hold in sign-off
   * - R2
     - A read starts at 0 ns and ``cfg_rst_n`` pulses at 38 ns. The next
       read starts in the first cycle after release, and its request is
       seen high before the first read's acknowledge falls, so it is
       acknowledged with the first read's data and never performed.
     - serious
     - After its reset the cfg side holds ``reg_ack`` low and forwards no
       request until it has seen the synchronized acknowledge low.
     - Testbench handshake run: a cfg reset at twelve points of a
       coefficient read, each followed by an access in the first cycle
       after release.
     - closed
   * - R3
     - A core reset alone left each FIFO at an arbitrary level. With the
       write pointer at 300 the level reads 300 against a real distance of
       44, and the reader passes the writer, a 256-sample slip. With the
       core released 3 us after the converters, 375 samples are already
       written.
     - serious
     - A stream restarts the same way after a reset of either domain. Both
       sides' reset synchronizers are asserted by either raw reset, and both
       pointers return to zero.
     - Testbench reset_core and reset_stream runs, with the core reset
       alone in mid-traffic and the core released 3 us after the
       converters.
     - closed
   * - R4
     - The recentre after a converter reset cleared while the synchronized
       write pointer was 0 or 1, so the read pointer was set to 385 and
       read addresses 129 to 255, unknown after power-up and stale in
       mid-traffic. The 128-step pointer jump also broke the Gray crossing.
     - serious
     - The reader starts from zero and begins consuming when the
       synchronized write pointer reaches 128. Its outputs stay zero until
       then.
     - Four-state simulation through each reset, with no unknown control
       output, and the testbench resets run with a converter reset in
       mid-traffic in which the other three streams stay locked.
     - closed
   * - R5
     - The strobe residue is in output samples. At the second edge it is
       0.6291, while the true offset is 0.6291 x 125/112 = 0.7021 input
       samples. The peak error is 0.094 input sample, 2.7 times the 1/32
       tolerance, and it is the same in all four streams.
     - serious
     - The top multiplies the residue by 125/112 before sending it, one
       more stage on the strobe path.
     - Testbench ppm run, which holds each stream's absolute sampling
       instants to 1/32 sample, and the reference model run without the
       scale, which misses by 0.077 sample.
     - closed
   * - R6
     - ``u_fifo`` ``A_CLK`` lies at least 523 um from the ``adc_clk`` pin,
       about 0.45 ns. A -0.8 ns offset on it forces the other sinks to
       1.25 ns against a 0.5 ns skew limit, and converter inputs timed
       from the clock at the pin then miss hold by 0.8 to 1.3 ns.
     - serious
     - ``A_CLK`` is not scheduled and the write-side inputs get delay
       cells. The capture registers stay near 0.5 ns of insertion, and
       each converter input gets that plus 0.1 ns of hold delay.
     - Insertion and skew script on the routed partition, and the
       hold-buffer area script.
     - closed: adc_clk insertion 0.459 ns and skew 0.048 ns in the routed
       partition, hold buffers 0.64% of cell area
   * - R7
     - With the loop registers at -0.4 ns and the SRAM clocks 0.4 ns
       earlier, read pointer to ``B_ADDR`` has about -0.32 ns of hold
       slack at the slow corner and -0.13 ns at the fast one. Data and
       mask hold is 1.00 to 1.09 ns, not the 0.85 ns that was planned.
     - serious
     - The SRAM clocks start at -1.0 ns and the loop registers at +0.3 ns,
       and SRAM inputs still short get delay cells, about 40 a partition.
       The hold figures are corrected.
     - Schedule comparison script, and partition hold slack at both
       corners in the sign-off runs.
     - closed: every scheduled sink within 38 ps of its entry, partition
       hold slack 0.085 ns
   * - R8
     - The free-cycle bound for coefficient access was argued from the
       wrong threshold. A strobe rate of 0.86 allows runs of seven strobes.
     - minor
     - One free cycle in every six, from the longest run of five at the
       nominal rate, with the strobe rate clamped within 0.1%.
     - Testbench coefficient access run, with back-to-back coefficient
       writes in traffic and an assertion on access latency, and the
       clamps run, with accesses at the upper strobe clamp and no more
       than five strobes in a row.
     - closed: worst access 144 ns against a 193 ns bound, also at the
       upper strobe clamp
   * - R9
     - The common loop's path, through the strobe accumulator and the
       offset, was missing from the 14-cycle table and is longer than the
       rate-step path.
     - minor
     - The table has both paths, 10 and 11 cycles.
     - Loop check R9 (``tb/asrc_loop_checks.sv``, ``make loop-checks``), bound into
       the RTL, which holds every register of both paths stage by stage to
       the table, 10 and 11 cycles.
     - closed: loop check R9 on every bench run
   * - R10
     - The north-strip sizing rule did not give the stated die. The top's
       250,000 um2 would fill 25% of the area outside the partitions, not
       56%.
     - minor
     - The 56% applies to the strip, about 110 um, so the die is about
       4,160 um by 1,090 um.
     - The top's floorplan and global route. The top's own logic came to
       29,000 cells, so the strip was 200 um at 56%. Its global route
       overflowed, so the strip is now 211.68 um (56 rows) at 53.3%, within
       the outline goal, and the die 3,781.44 x 1,130.22 um
       (``runs/top-route-5.rst``).
     - closed
   * - R11
     - A core reset could cut the acknowledge to one core cycle, which the
       cfg synchronizer catches about 36% of the time.
     - minor
     - The core reset does not clear the acknowledge or the read data.
     - Testbench handshake run, with a core reset at points of a register
       read; each read completes exactly once.
     - closed

Suspected items
---------------

These were not shown to fail and were changed anyway.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Suspected case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Fill control and the differential loops both integrated onto one
       rate step and could fight.
     - not shown
     - Fill control is proportional only.
     - Testbench ppm run, with no slip and lock at the ppm corners.
     - closed
   * - S2
     - The four differential parts might not sum to zero after truncation.
     - not shown
     - They are formed as four times each error minus the sum.
     - Four-state reset simulation, and loop check S2 on every bench run, each of
       which checks every cycle that the differential parts sum to zero.
     - closed: loop check S2 on every bench run
   * - S3
     - Nothing kept the rate step below one, so a sample could fall due
       twice in one cycle.
     - not shown
     - The rate step is clamped at 0.95.
     - Testbench clamps run, which drives a rate step past ``RATE_MAX``
       and ``RATE_MIN`` with raised gains and judges the clamped outputs
       bit-exact, and loop check S3 on every bench run, which checks every
       cycle that each rate step lies within its clamp. With the loop
       design's gains no converter frequency reaches the clamp
       (``runs/clamp-reach-1.rst``).
     - closed: clamps run, loop check S3 on every bench run
   * - S4
     - Horizontal routing across the north strip could reach its track
       count.
     - shown: the global route left 60 tracks over capacity on 54 gcells
     - Only each stream's error, rate step, strobe and configuration cross
       the strip, and global routing of the top decides its height. The
       strip is taller within the outline goal, the register fence is
       lifted after placement, and the strip's horizontal layers hold back
       less.
     - The top's global route, recorded in ``runs/top-route-5.rst``.
     - closed: no gcell edge over capacity

Later review cases
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Gardner lock points are one symbol (2.23 input samples) apart, and
       readers start with delays differing by up to about one input sample
       plus the ppm drift before lock. Two streams can settle on adjacent
       symbols with zero timing error and reported lock while their
       ``eq_data`` are two samples apart.
     - serious
     - Automatic symbol correction of the alignment delay from the
       averaged FIFO levels.
     - Testbench align runs, one and two symbols apart, comparing
       absolute sample times. The correction now reaches three symbols.
     - closed
   * - L2
     - An asynchronous reset clears the SRAM address registers 0.1 ns
       after the macro's clock edge, against 0.3 to 0.89 ns of address
       hold, and can corrupt the coefficient memories that must survive a
       core reset. The same holds for a converter reset through the phase
       register, and for the stream's outputs at the top's unreset input
       registers.
     - serious
     - Registers that feed an SRAM or a register outside their reset take
       a synchronously asserted reset, and the memory enable clears on the
       same edge.
     - Hold and recovery/removal timing in the sign-off runs, and the
       four-state simulation through each reset.
     - closed for the partition, whose sign-off passes; the top's hold
       and recovery in its sign-off run
   * - L3
     - The common value of the four rate-step integrators had no feedback.
       Truncation of the gain product biases it by -1/2 LSB a symbol, or
       0.0065 sample a cycle after one second, until the FIFOs slip. A
       40,000-cycle run would not show it.
     - serious
     - One shared integral gain for the four differential filters, with
       full-width integrators that are never rounded, and rounding only at
       the output.
     - Reference model runs, in which the integrators' sum stays exactly
       zero, and the four-state reset simulation and loop check L3 of the
       bench, which check it every cycle.
     - closed: loop check L3 on every bench run
   * - L4
     - FIFO underflow was undefined, and the 9-bit level arithmetic drove
       the reader the wrong way after an empty FIFO.
     - serious
     - Empty and full slips are defined.
     - Testbench slips run, with a 200-sample gap in adc_valid, a
       converter run beyond its range and the recovery by converter reset,
       the datapath run, which judges every output bit-exact across empty
       and full slips and a stopped ``core_clk``, and the clamps run with
       the slips that a clamped rate step gives.
     - closed
   * - L5
     - After a cfg reset an old access could acknowledge a new one whose
       write was lost.
     - serious
     - After a cfg reset the forwarded request stays low for 16
       ``cfg_clk`` cycles and then until the synchronized acknowledge is
       low.
     - Testbench handshake run, with a cfg reset just after a core reset
       while a read is in flight, followed by a write, at eight points.
     - closed

Release 1.1 review
------------------

The change that takes a faulted stream out of the joint estimate was
reviewed like the plan, by a reviewer with no part in it, given the
requirements, the specification and the change. The reviewer ran the
reference model on each case. The first form of the rule drained a
faulted stream to an empty slip and restarted it at 128.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - All converters at -200 ppm, stream 0 at +2% from cycle 22,000 to
       32,000. The restarted stream sits at 128, the others at 126.4, so
       it comes back 0.72 symbol off and locks on the next symbol. The new
       alignment decision moves the healthy streams' delays from 0 to 2,
       and three antennas that never faulted repeat a symbol.
     - high
     - The stream is steered back to its home level, its own averaged
       level while locked, which is its latency, and is in use again
       only when it locks within 18/16 word of it. Alignment decisions
       hold through a fault and are not taken again.
     - Run fault-model-1 (others' delay changes), and the bench's fault
       runs, which hold the healthy streams' alignment delays.
     - closed: no delay change in fault-model-1 or the fault runs
   * - F2
     - Drain from a full FIFO takes 6,190 cycles, and a stream that came
       back a symbol off pulled in for up to 20,242 cycles; relock after
       the return passed 20,000 cycles in 11 of 72 runs.
     - high
     - As F1. Steering holds a converter within the clamps at home during
       the fault, so there is no drain, and the integrator holds until
       the stream has gone 512 cycles unsteered.
     - Run fault-model-1 over the six corners; the bench's fault runs.
     - open: the fault runs relock within 11,518 cycles, and one model case of 144 within 20,371 (signoff/pending)
   * - F3
     - -200 ppm, +100 ppm symbols, seed 12, converters starting at 10, 200,
       120 and 60 ns. Every stream is locked at cycle 7,293, later lock
       losses fault streams, and the last lock comes at 23,623 instead of
       17,203.
     - high
     - Acquisition ends only after every enabled stream has been locked
       for 4,096 cycles in a row; lock lost before then faults no stream.
     - The model at that case (17,203), the six corners of the Loop design
       document unchanged, and the bench's ppm and workload runs.
     - closed: 17,203 cycles, and the six corners as before
   * - F4
     - With no healthy stream the set collapsed onto the first stream to
       relock, at a quarter of the common gain, and drained streams
       entered the common error; a 2,000-cycle ``core_clk`` stop relocked
       in up to 22,855 cycles.
     - high
     - With fewer than two healthy streams of two or more active ones,
       acquisition starts again with every active stream in use.
     - Run fault-model-1: every converter stopped for 2,000 cycles at the
       six corners relocked within 20,541 cycles, one case above 20,000.
       No bench run faults more than one stream.
     - open: one corner above the lock bound
   * - F5
     - The drain band was centred on 128, where the streams do not sit; a
       2-sample glitch on one converter at +200 ppm drained a stream that
       was about to relock, which then took 20,444 cycles.
     - medium
     - The band is measured from the stream's home level.
     - Run fault-model-1.
     - closed
   * - F6
     - ``simulate.py --trace`` no longer gives a zero sum of the
       differential integrators, because a stream that does not run yet
       is out of use.
     - low
     - The specification and the Loop design document state that the sum
       is constant while the same streams are in use and integrate.
     - Loop check L3 on the 1.1 bench.
     - closed: documented, and L3 and the four-state check hold the 1.1 form
   * - F7
     - ``CONTROL`` reads the new value one cycle after the write, and the
       flags and ``IN_USE`` change a cycle later.
     - low
     - The interface states the edges.
     - The bench's register checks.
     - closed: documented
   * - F8
     - Setting ``MANUAL_RECOVERY`` during a drain left a stream 68 words
       from its level in use, with no sign in ``SLIP``.
     - low
     - The interface states what follows and what software should do.
     - None; a documented outcome.
     - closed: documented
   * - F9
     - The lock detector ignores the stream enable, so a disabled stream
       that runs shows as locked, clears its fault, and joins the set at
       once when enabled.
     - low
     - A stream enabled after acquisition is faulted until it locks at
       home. The lock detector is unchanged from release 1.0, as stated.
     - None in the bench.
     - open: documented; a stream enabled after acquisition is faulted until it locks at home, which no run exercises

Findings on release 1.2
-----------------------

Six findings on release 1.2 were taken up in release 1.3. They concern
the project's own checks and records, not the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Two project checks were loosened after they failed in the release
       run. The partition's floorplan check accepted any starting
       utilization below 56%, and the view check's output bound went
       from 0.100 to 0.130 ns, because the top's slow view read 0.101 ns
       more slack than sign-off on the scan outputs. A view that reads
       more slack than sign-off is optimistic, and the reason given
       (sign-off's common-clock credit) has the wrong sign.
     - high
     - The floorplan check again requires 56% within its 1% tolerance,
       above or below, and fails on release 1.2's outline (51.5%). The
       views' clock-to-output arcs are nominal, since the writer derates
       only their port checks, and the wrapper counted output budgets
       from the mean clock arrival where sign-off counts from the
       reference register's late and early arrivals. The wrapper now
       derates cell and net delays by 5% and uses those arrivals. The
       view check is signed: a view may read at most 0.020 ns more slack
       than sign-off, and 0.050 ns (inputs) or 0.100 ns (outputs) less.
     - Floorplan check in CI; view check in ``make handoff``, seen to
       fail on release 1.2's views and on a doctored sign-off table;
       tests in ``tests/handoff``.
     - closed
   * - F2
     - Survivor 102 was said to hold the alignment's measurement gate
       open. The gating checks held only that a closed gate misses no
       load, so a gate stuck open passed.
     - medium
     - Each gating checker also asserts that its gate is closed on the
       cycles on which the specification says its group holds. A new
       gating mutant holds the measurement gate open. Sign-off's own
       survivor 102 turned out to close the gate too early, which the
       load checks catch in 7 of 16 runs; it is a gating mutant too.
     - ``make gating-checks`` and ``make gating-mutants`` (held open:
       caught in 14 of 16 runs; survivor 102: 7 of 16).
     - closed
   * - F3
     - The top's 0.155 ns of setup given back in release 1.2 was not
       accounted path by path, because the baseline's path list was
       lost with its build.
     - low
     - The ten worst setup and hold paths of each level and mode, of
       release 1.2 (rebuilt from commit 33cba5a) and of release 1.3, are
       kept in the run record and compared endpoint by endpoint.
     - ``runs/clean-build-5.rst``
     - closed
   * - F4
     - ``runs/runs.csv`` had blank cells for power-base-1, power-stream-1
       and power-top-1.
     - low
     - Filled from rebuilds of their commits, which gave the runs' flow
       figures again, or marked as not measured where no commit rebuilds
       the run (power-stream-1's last step); the records say which.
     - ``runs/power-*.rst``
     - closed
   * - F5
     - The README gave synthesized cells but not placed cells.
     - low
     - The README gives the placed logic cells of each level and of the
       whole block, with spare, tie, fill and antenna cells apart
       (``scripts/layout_figures.py``).
     - README
     - closed
   * - F6
     - The specification's top floorplan still said that the strip
       starts at 53.3%.
     - low
     - The specification's Floorplan section derives both outlines
       anew.
     - Specification
     - closed

Release 1.2 review
------------------

The power changes of both levels were reviewed by a reviewer with no part
in them, given the specification and the RTL change against the rolled-in
release 1.1. The reviewer worked each gate and load enable through the
RTL cycle by cycle, and ran no simulation. No case was found in which a
gated register misses a load. The cases that hold include strobes back
to back and gapped, ``read_clear`` with a strobe in flight, register-port
coefficient reads next to interpolator reads, the first consume after a
start, empty slips, steering and its end, ``MANUAL_RECOVERY``, restarts,
``LOCK_THRESHOLD`` and gain writes, and scan shift through every new gate.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The FIFO read enable is now decoded from ``consume``, through the
       carry of the 32-bit phase add, into ``B_MEN``, whose setup is
       positive, while ``u_phase.phase`` launches 0.3 ns late and the
       memory clock captures 1.0 ns early by the skew schedule. The path
       met with 0.478 ns in the first layout, third in the partition.
     - medium
     - Kept for its 0.33 mW. The specification names the path, and the
       run records give its slack.
     - Sign-off timing of the partition, slow corner.
     - closed: met in the release build
   * - P2
     - Bit-exactness is shown against one reference commit only. A later
       change that gives the fill or rate-step stage a new input outside
       its flags would leave ``rate_step`` stale with no check failing,
       and the bench writes ``K_FILL`` while a stream runs only once.
     - medium
     - Checkers bound to every new gate assert that a closed gate holds
       the value that the ungated logic would load, and the
       interpolator's stages match an ungated copy of its pipeline
       (``make gating-checks``, on all 16 bench runs, in CI). Three
       mutants that drop an enable term are caught, two of which pass
       the bench (``make gating-mutants``).
     - Gating checks and gating mutants.
     - closed
   * - P3
     - The top's ``coef_rdata`` gate compares each partition's 48-bit
       read data with the captured word. A partition's read data changes
       only with its ``coef_ack`` or under its coefficient clear, so a
       per-stream enable from ``coef_ack`` would do without the
       comparators.
     - low
     - Kept: the comparison is exact without any property of the
       partition, and its inputs move only on a coefficient read.
     - Gating checks.
     - closed: kept as is
   * - P4
     - The top's gates had not been through synthesis, layout or
       sign-off: enables that depend on their own flops, the reset terms
       in enables, and the 96 ``eq_data`` registers behind one gate while
       ``eq_valid`` stays ungated.
     - low
     - None beyond the release build.
     - Sign-off of the top: timing, clocks and port budgets.
     - closed: met in the release build
   * - P5
     - The partition's worst paths are now in the gated stages, with
       about 0.18 ns of skew between two gated branches on the worst one.
     - low
     - Recorded in the run records.
     - Sign-off timing of the partition.
     - closed: met in the release build
   * - P6
     - The specification does not yet state the power rules: stage
       outputs valid only with the strobe pipeline, the offset taken with
       the strobe, FIFO reads on consume, the memory property that the
       coefficient read registers rely on, the moved-flag rule, and which
       gates open during reset.
     - low
     - The specification's section Power states them.
     - None; documented.
     - closed: documented
   * - P7
     - A loop in the borrow stages read ``borrow_pipe[1]``, outside the
       vector, in a branch never taken.
     - low
     - The borrow stages are back to their release 1.1 form, since
       holding them gave no measurable saving.
     - Bit-exact check.
     - closed: removed

Findings on release 1.3
-----------------------

Three findings on release 1.3 were taken up in release 1.4, beside its
change to the recovery rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The view check reported the raw reset inputs without a bound, and
       the slow view read 0.139 ns more slack than sign-off on
       ``core_rst_n`` (0.290 ns on ``cfg_rst_n``). A chip team times its
       reset tree against these views.
     - high
     - Sign-off bounds the raw resets with ``set_max_delay
       -ignore_clock_latency``, while a Liberty check counts from the
       clock pin, so the views' recovery checks took the block's clock
       tree delay off the path. The reset pins' checks now come from a
       second model with ideal clocks, at the least slew that each tree
       gives the checks' clock pins, and the view check bounds the group
       like the others (at most 0.020 ns optimistic, 0.055 ns
       pessimistic). The integration notes give clean-build-5's
       optimism per pin and corner.
     - ``make handoff-check``; the bound fails on clean-build-5's views
       (+0.139, +0.088 and +0.058 ns at the three corners)
     - closed
   * - G2
     - The specification's size table gave the first estimates (18,000
       cells a partition, 15,000 at the top), although the sizing
       parameter is at the top of its range.
     - low
     - The table gives the estimate, the synthesized and the placed
       counts of each level with their runs, and says why each differs:
       the top's loop filters, detectors and fill terms alone exceed its
       estimate, and layout adds clock-tree, repair and hold buffers.
     - specification, section Cell counts
     - closed
   * - G3
     - Two gate-closed rules of the gating checks were wider than the
       specification's words: when the alignment sums load outside a
       standing decision, and what the measurement gate does while a
       stream is disabled.
     - low
     - The specification now says both (sections Output alignment and
       Power), and the verification document cites the section for each
       rule. The RTL does not change.
     - ``make gating-checks``
     - closed

Findings on release 1.4
-----------------------

Three findings on release 1.4 were taken up in release 1.5, and the first
led to a fourth change, the averaged level's guard bits (run
fault-model-3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The model and the bench locked thousands of cycles apart in the
       same case (14,147 against 5,623), unexplained, so the model's claim
       on 144 single faults carried to the RTL only as far as the two
       agreed.
     - high
     - Two causes: the stimulus (the bench's symbols, pulse, converter
       start and pointer publication), which the model now has, and loop
       latencies one cycle too long in the model, now those of the RTL's
       stages. The model runs cycle for cycle with the RTL. Under the
       bench's stimulus, 4 of the 144 single faults then never relocked,
       and the RTL failed the same case on stream 0: the averaged level's
       floored step left it a word below the mean. Four guard bits
       remove that, and all 144 relock within 14,711 cycles (16,789 on
       the model's own stimulus).
     - ``make model-bench-lock`` (tolerance 1 cycle, fails on the model's
       old stimulus by 10,965 cycles); ``make fault-model``; the relock
       case on stream 0 in both levels' extra benches
     - closed
   * - H2
     - The restart after every converter stops took 20,541 cycles in the
       model, longer than a first acquisition, unexplained.
     - medium
     - The restart fired while the stopped FIFOs drained, the empty slips
       that followed faulted every stream again, and a restart needed
       acquired, so none followed. The restart no longer waits for
       acquired (specification, Streams in use). Model worst 15,235 over
       the six corners.
     - bench case ``+test=faults +case=allstop`` in both levels' extra
       benches; ``make bit-exact`` on every other run
     - closed
   * - H3
     - The README cited release tags that a fresh clone does not hold.
     - low
     - Releases are cited by commit.
     - README
     - closed

Speed grade F review
--------------------

The review of grade F's plan (budgets and limits, one reviewer) gave
three findings. Release 1.5 takes up the first two; the trial at
placement is ``runs/fast-trial-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The plan's outline figures were those of the RTL freeze (812,202
       and 4,273,955 um2), which cannot meet the locked outline goals
       as a drop-in, and a goal with only a maximum would pass a grade F
       outline smaller than the standard grade's.
     - medium
     - The plan gives release 1.3's outlines, and both grade F
       configurations freeze ports, pins and outline against the
       standard grade's routed layout. The top's floorplan now keeps
       release 1.3's 57 rows of strip at every grade, since grade F's
       larger logic asked for 58 rows and a taller outline.
     - sign-off's frozen check on ``asrc_stream_fast`` and
       ``asrc_top_fast`` (from grade F's first routed layout); the
       hand-off's LEF check against release 1.4's pin tables
     - open until grade F is routed
   * - F2
     - "Cycle for cycle" does not hold across the register port:
       ``cfg_clk`` stays at 50 MHz, so coefficient loading ends about
       1,690 core cycles later at grade F, a lock deadline counted from
       reset moves, and a test aimed at the first cycle after a reset
       lands on another core cycle.
     - medium
     - The claim is limited to the core and converter domains. The
       bench counts lock from the end of programming, as the
       specification's section Lock now says, and runs every case at
       both grades' ratios. With the bench's master, loading at the
       chip's ``cfg_clk`` ended 3,076 cycles earlier at grade F in
       release 1.8 (run bench-clocks-1) and ends 2,921 cycles later since
       release 1.9 (run access-time-2). A register read with a master on
       the rising ``cfg_clk`` edge takes 13 ``cfg_clk`` cycles at grade F
       in every access (runs access-time-1 and access-time-2).
     - the bench runs at grade F's clocks and the scaled runs
       (``make grade-runs``, ``make scaled-runs``)
     - closed
   * - F3
     - The partition's cell setting of 36,000 is loose, since sign-off's
       bar is 1.5 times the setting.
     - low
     - Not taken, as at the standard grade: synthesis settings alone move
       the count by half, and the outline and power goals bound any
       growth long before the bar.
     - sign-off's size check
     - not taken

Findings on release 1.5
-----------------------

Three findings on release 1.5 were taken up in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - With the converters at exactly 137.5 MHz against 6.611 ns, five of
       21 bench runs failed, three of them at the standard grade with
       every converter 17.5 ppm faster, within the +/-200 ppm range; the
       bench held the offsets at a few fixed points.
     - high
     - The converters' and symbols' offsets are run options, and a sweep
       of 1,568 cases over every kind of run at both grades found 245
       failing cases on release 1.5 (run ppm-sweep-1). Their causes are
       in run acquisition-1 and the review of the changed rules below:
       locks left at twice the threshold during the loops' settling,
       homes that followed a draining level or stood still while the fill
       term moved every level, a window that repeated, a converter reset
       that cleared the alignment, and a check that rested on a
       one-symbol margin.
     - ``make ppm-sweep``; ``make ppm-sweep-signoff`` (corners, release
       1.5's offsets and every set that ever failed) in ``make signoff``;
       the grade runs at 137.5 MHz converters
     - closed
   * - S2
     - The register access took fewer core cycles at grade F although a
       ``cfg_clk`` cycle is longer in core cycles, unexplained.
     - medium
     - Counted from the waveforms of the bench's first coefficient write
       at both grades (run bench-clocks-1); ``cfg_clk`` is 20 ns at both
       grades. A register access's acknowledge rises on the sixth
       ``core_clk`` edge after the request register (the fifth until
       release 1.8, run access-time-1), and a read with a master on the
       rising ``cfg_clk`` edge takes 13 ``cfg_clk`` cycles at grade F and
       14 in nearly every read at the standard grade (run
       access-time-2).
     - the grade runs
     - closed
   * - S3
     - Two-converter faults were not rerun on the corrected model, and the
       model followed the RTL around slips only until the first steering
       after a refill.
     - medium
     - Five latencies and conditions of the model corrected; the model is
       exact through slips, refills, steering and relock on the bench's
       words (runs fault-model-4 and fault-model-5); the two-converter sets
       rerun on both stimuli.
     - ``make model-bench-lock`` (slip cases at tolerance 0);
       ``make fault-model-sets``
     - closed

Review of the acquisition rules
-------------------------------

The changed rules of sections Lock and Streams in use were reviewed
against the requirements before the RTL changed, by one reviewer who had
only the requirements and those sections. Twelve findings came back.
Each was worked through the rules as written; the first five were shown in
the bench or follow from the text, and the rules were changed for them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - A converter at +/-2% from just after the first lock, before
       acquired is set: the stream held lock, its home followed the
       drifting level at 1/16 a cycle, nothing faulted it before the slip,
       and it did not relock within 20,000 cycles of its return. Release
       1.5 failed the same case (``+test=faults +stream=0 +start=4000``,
       which starts the fault as the streams lock).
     - serious
     - The home's step is limited to 1/128 (1/16 word) a cycle before
       acquired is set, and a locked stream whose level leaves the
       -32..31 window of its home is faulted, which a fault at 2% does
       by its drift within about 110 cycles (the sweep's faults were out
       of use within 201); a locked stream leaves lock at five times
       the threshold before acquired is set.
     - bench runs ``+test=faults +stream=0 +start=4000 +first=fast`` and
       ``+stream=2 ... +first=stop`` in both levels' extra benches and the
       fault runs
     - closed
   * - A2
     - An enabled converter that never runs keeps acquired clear and the
       alignment undecided for the other three streams.
     - medium
     - Not changed: a decision needs a lateness for every enabled stream.
       The specification says that software must disable such a stream
       (section Streams in use). Release 1.5 behaved the same.
     - none
     - open
   * - A3
     - A stream enabled after acquired is set is steered to a home that
       never followed it and reads with a lateness of zero, since a
       standing decision is not measured again.
     - medium
     - Not changed; the specification states it and how software starts
       a new decision (``CONTROL`` bit 4 cleared and set).
     - none
     - open
   * - A4
     - With the window no longer repeating, a home left outside it, for
       example from before a restart, was never loaded again, so a later
       fault brought the stream back a symbol off.
     - high
     - Homes are loaded from the averaged levels when a decision is taken
       and when acquired is set, and a home equals its averaged level
       until its stream has locked since the core reset or the last
       restart, which judges every lock anew.
     - the sweep's all-stop, slip and fault runs
     - closed
   * - A5
     - Faults were set only by events, so a restart or the end of
       ``MANUAL_RECOVERY`` lost the fault of a stream whose reader had
       stopped, which then came back unsteered and cleared the others'
       lateness.
     - high
     - Faults are also held by conditions: once a stream has locked since
       the core reset or the last restart, while it is enabled and
       unlocked, and at any time while it is locked with its level outside
       its window.
     - the sweep's reset and all-stop runs; the gating checks
     - closed
   * - A6
     - With two streams enabled, a fault on either restarts acquisition
       when its reader runs again, and the other stream's lateness may be
       decided anew.
     - medium
     - Not changed (the restart keeps one stream from carrying the common
       loop alone); the specification states the limitation.
     - none
     - open
   * - A7
     - The faulted home's mean of steps was undefined with no home
       following, drifted when the set of following homes changed, and
       its rounding was not given.
     - medium
     - A faulted home takes the step of the lowest-numbered home that
       follows, or none; the step is at most 1/128 (1/16 word) a cycle
       and fits eight bits; the rounding loses at most 1.2 (1/16 word) in
       10,000 cycles, which the specification states.
     - the sweep's fault runs during acquisition
     - closed
   * - A8
     - The relock acceptance of 18 (1/16 word) is half a symbol, not well
       inside one, and no home-error budget was given.
     - low
     - Wording corrected; the budget (fault drift at most 4, rounding 1.2,
       lag after acquired about 12) against 17.7 is in the
       specification. The thresholds stay release 1.4's.
     - the sweep
     - closed
   * - A9
     - A decision taken before acquired is set is kept, although the loops
       still settle.
     - low
     - Not taken: no case of the sweep shows a decision that a later one
       would change, and measuring again at acquired would itself move
       the outputs.
     - the sweep's alignment checks
     - not taken
   * - A10
     - Acquired is set a fixed 4,096 cycles after the last first lock, and
       no figure showed ``|a| >> 4`` below three times the threshold after
       it.
     - low
     - The sweep's probe gives the largest ``|a| >> 4`` after acquired
       (run ppm-sweep-2).
     - ``make ppm-sweep``
     - closed
   * - A11
     - "Running" meant both the reader and the lock detector's input, and
       "healthy" was not defined in these sections.
     - low
     - The sections say "the reader runs" and define healthy.
     - the specification
     - closed
   * - A12
     - Disabling one stream moves the other streams' delays by two
       samples for each symbol by which it was the latest.
     - low
     - Not changed; the interface document states it.
     - none
     - open

Findings on release 1.6
-----------------------

Two findings on release 1.6 were taken up in release 1.7, and the bench
that answered the first found a third, which release 1.8 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At a release the design's own bench catches 25 of 30 of the top's
       mutants, one short of the bar, two survivors have no test, and
       sign-off has never been run at the release bars.
     - medium
     - Three checks join the datapath and short_resets runs; the own
       bench catches 27 of 30 and 17 of 20. ``make signoff
       SIGNOFF_RELEASE=yes`` signs each level off at the release bars as
       well. Survivor 3 keeps no test (verification document, Release
       1.7).
     - sign-off's release runs in clean-build-9; ``make mutant-kills``
     - closed
   * - R2
     - The README's command table lists ``make grade-runs-nominal`` as a
       miss and names release 1.4 as the reference of ``make
       bit-exact``.
     - low
     - The table gives the grade runs as they are and release 1.6's
       commit 744ba18 as the reference, with the option that runs its own
       bench.
     - the README
     - closed
   * - R3
     - A stream enabled again once acquisition has ended, while it is
       locked and within 18 (1/16 word) of its home, is faulted but never
       steered; its unsteered count is already full, so its lock detector
       keeps the lock, the stream never enters lock, and it stays out of
       use until a restart or a core reset (stream 1 for 30,000 cycles
       in a trial of the short_resets run's phase).
     - medium
     - Release 1.8: the count of unsteered cycles starts again in the
       cycle in which a fault is set, so the stream's lock is judged anew
       after 4,096 cycles and its fault ends when it locks near its home.
     - the short_resets run requires the stream in use again within
       4,805 cycles of the enable (4,743 in run fault-start-1);
       ``make mutant-kills`` holds the unfixed count to that run
     - closed

Findings on release 1.7
-----------------------

Release 1.8 takes up a fault of the register handshake's reset. The
reset-crossing check written for it, and reading its one-step rule against
the design, gave a second finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A cfg reset that falls within a few tenths of a nanosecond of the
       ``core_clk`` edge at which the sequencer loads an access clears the
       request synchronizer and the acknowledge inside that edge's capture
       window. Neither the sequencer nor its clock gate takes the cfg
       reset, so ``state`` can reach ``ACCESS`` with the command's address
       and data mixing the previous command's bits with the master's, and
       the core writes a configuration register or a coefficient that no
       master named. About 5e-4 of cfg resets during back-to-back traffic
       meet the window, and no simulation without delays shows it.
     - serious
     - The request synchronizer and the acknowledge have no reset. The cfg
       reset reaches the core only as the request's fall through the
       synchronizer.
     - ``make reset-crossings`` on the synthesized netlists, in ``make
       ci`` and ``make signoff``: 12 groups of crossings on release 1.7's
       netlist, none after the fix (run reset-crossing-1)
     - closed
   * - R2
     - A core reset that falls in the capture window of the edge at which
       a register read loads ``read_value`` can leave a mix of the
       registers' old and reset values there. ``clear_n`` clears the
       sequencer only one edge later, in which ``reply_data`` already
       takes the mix and the acknowledge rises, so the master reads a
       value that the registers never held. No configuration register or
       coefficient changes.
     - low
     - Release 1.9: ``read_value`` passes through ``reply_value``, and the
       reply goes out one edge later and only while ``clear_n`` is high,
       so an access caught by the reset is performed again after it. A
       register access takes one more ``core_clk`` cycle (run
       access-time-2).
     - ``make reset-crossings``, which now follows caught values until the
       registered clear acts, fails on release 1.8's netlists with this
       path and passes after the fix (run reset-crossing-2)
     - closed

Findings on release 1.8
-----------------------

Release 1.9 takes up two faults of the register handshake's resets. The
reset-crossing check, extended to values caught at a reset's assertion,
showed the second one's cause at further places, in the partition too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A cfg reset asserts while a request is in the core side's
       synchronizer, and the abandoned master drives a write of 0x1339 to
       ``LOCK_THRESHOLD`` with ``reg_req`` low. At the standard grade's
       clocks the sequencer's load edge can come after the next
       ``cfg_clk`` edge, at which the port's access word had taken those
       lines, and the core performs a write that no request carried; with
       address bit 11 set it writes a coefficient into all four
       partitions. Release 1.7's cfg reset cleared the synchronizer and
       hid it.
     - serious
     - The access word loads at the first ``cfg_clk`` edge that sees
       ``reg_req`` high, from an edge detect without a reset, and holds
       until the master raises ``reg_req`` again.
     - the handshake run's 160 trials of a cfg reset behind a request, 27
       of which fail on release 1.8's RTL, and the mutant
       ``access_word_unheld`` in ``make mutant-kills`` (run
       access-word-1)
     - closed
   * - R2
     - A register that takes a reset on its registered clear catches a
       mix of old and reset bits at the assertion and passes it on before
       the clear acts: the sequencer's state from the partitions'
       ``coef_ack`` into the acknowledge and the coefficient command, the
       read side's level, running and slip flags from the write pointer's
       synchronizer into the top's registers, which a converter reset
       does not hold, and the write side's enable and pointer into the
       FIFO's write port, besides release 1.7's R2.
     - medium
     - ``coef_ack`` enters the sequencer through a register under
       ``clear_n``; the FIFO's pointer synchronizers take no reset; the
       reply as in release 1.7's R2.
     - ``make reset-crossings``: 1,391 late crossing paths in 79 groups
       on release 1.8's netlists, none after the fixes; the coefficient
       RAM addresses and the strobe offset stand as accepted entries with
       their reasons (run reset-crossing-2)
     - closed
