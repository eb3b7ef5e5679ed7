Verification
============

The top-level testbench ``asrc_tb`` drives ``asrc_top`` through its ports
alone, as one instance ``dut``, and checks it against the Coelacanth-ASRC
specification and interface. It was written from those documents, not
from the RTL. It builds with the simulator's ``--binary --timing`` flow,
runs once for each ``+test=NAME`` plusarg, and ends every run with
``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog. In the
datapath and clamps runs a cycle-level reference of the read side predicts
every output to the bit. The loop checks of ``tb/asrc_loop_checks.sv`` are
bound into the RTL, where they watch the timing loops and the wake after a
core reset, which the ports do not show.

Testbench
---------

The bench contains four converter models, a register-port master, monitors
on both output interfaces, and an analysis of the sampling instants.

Each converter has its own clock, set in ppm from 125 MHz. The edges are
placed from an exact real-valued time and rounded to the 1 ps resolution,
so the average period is exact to far below 1 ppm. The converter drives its
sample at the falling edge, and the sample is the analytic signal at the
following rising edge. The signal is a random QPSK symbol stream with a
raised-cosine pulse of roll-off 0.35, truncated to six symbols on either
side by a squared-cosine window. The window keeps the pulse's zeros, so the
signal at symbol instant ``k`` is exactly 700 times the symbol, the level
at which the loop gains are designed (Loop design, section Detector gain
and self-noise). Every converter carries the same symbols through its own
path delay, and the symbol clock has its own ppm offset. The bench holds
the symbols, so it knows the true symbol instant of every stream in
absolute time.

A converter can deliver, instead of the signal, random samples over the
full 12-bit range from a generator of its own, zero, or a ramp of equal I
and Q that steps at every edge. The bench keeps every delivered sample of
a run that needs them.

The register master runs the four-phase handshake on the falling edge of
``cfg_clk`` and can start an access at any instant, in particular in the
first cycle after a reset ends. A monitor follows the handshake as the
block sees it at the rising edge and fails on an acknowledge without a
request, an acknowledge that falls while the request is high, a second
request before the acknowledge falls, ``reg_ack`` high during a cfg reset
or within 16 ``cfg_clk`` cycles of its release, and ``reg_ack`` rising
while an access that started during a core reset is still held off.

The output monitor records every ``eq_valid`` with its four ``eq_data``
words and its time. It fails on ``eq_valid`` during a core reset, on
nonzero data from a stream whose reader has not started, and on an unknown
``eq_valid`` after reset.

Sampling-time analysis
~~~~~~~~~~~~~~~~~~~~~~

The recorded outputs are cut into windows of 256 outputs (128 symbols).
For each stream, the parity of the symbol samples and the symbol index of
the window are found by correlation with the sent symbols. The best match
must reach 0.85 of a perfect one, and from window to window it must move by
exactly 128 symbols, or the stream has slipped.

Each output is then compared with the ideal signal at its own instant, the
symbol instant or half a symbol after it. The difference, projected on the
known slope of the signal there, is the output's timing error in input
samples (8 ns), positive when late. Outputs where the slope is weak are not
judged on their own. The least-squares error of all outputs of a window
gives the window's mean error.

Streams are compared in absolute time. A stream whose path is longer by a
whole number of symbols must show the correspondingly earlier symbol in the
same ``eq_valid``. Otherwise every stream must show the same symbol at the
same parity.

On ideal interpolated outputs (the project's coefficient table applied to
the quantized converter samples at exact instants) the per-output
estimate scatters by 0.0026 input sample for symbol samples and 0.0016 for
mid-symbol samples, with a largest value of 0.009. The interpolator's own
error causes this scatter, and it is no timing error.

.. list-table:: Timing bounds
   :header-rows: 1

   * - Quantity
     - Bound (input samples)
   * - Window mean error of every stream
     - 1/32
   * - Spread of the window means across the streams
     - 1/32
   * - Error of every output with a strong slope
     - 1/32 + 0.01
   * - Spread of those errors across the streams in one ``eq_valid``
     - 1/32 + 0.01

The 0.01 allows four standard deviations of the estimate. An error of the
kind found in the design review as R5 (up to 0.077 sample with the strobe
residue unscaled, as the loop design shows) still fails the per-output
bound. The timing bounds apply from 20,000 cycles after the event that
started the acquisition (power-up, a core or converter reset, a slip), or
from lock if that is later. The loop design shows that lock can be
reported before the common loop has settled to 1/32, and that the bound
holds from about 19,200 cycles at the ppm corners.

Read-side reference
~~~~~~~~~~~~~~~~~~~

In the datapath and clamps runs the bench predicts every output bit-exact.
``tb/asrc_tb_reference.svh`` holds a cycle-level reference of each
stream's read side and of the strobe generator, built from the
specification's sections Input capture and FIFO, Reader start and slips,
Phase accumulator, Delay line and window, Interpolation and rounding, and
Strobe generator. It keeps every sample that a converter delivers, writes
it into its own FIFO at the converter edge unless the writer's view of the
read pointer shows 256 words, lets the reader start at a level of 128,
adds the rate step to a 32-bit phase in every running cycle, consumes a
sample at each carry, and forms each output from the window and phase
index that the specification defines, with the coefficient table that the
run has written. Empty and full slips, converter resets, core resets and a
stopped ``core_clk`` follow the specification as well. The run declares
the rate step of each stream and the strobe rate. With every gain written
to zero, ``K_FILL`` included, they are exactly ``RATE_NOMINAL`` and
``STROBE_NOMINAL``. A run that moves a rate step with a loop marks the
stream unknown, and the reference takes the stream up again at its
reader's next start with the new value.

For every ``eq_valid`` and every tracked stream, the output must equal the
reference's value, and the bench reports the phase index and window of the
mismatch and of any other index or window that would give the observed
value. Outputs are not judged while the delay line still holds words from
before the first consumed sample of a start. ``LEVEL`` reads must equal
the reference's level at some cycle of the access, and ``SLIP`` the slips
that it predicts.

The specification fixes the pipeline between the strobe accumulator and
``eq_valid``, and the reference holds the block to those numbers, so that
a changed latency fails the datapath and clamps runs. The edges at which
each side sees the other's pointer are left open, and the reference tries
every candidate in a small range, keeps those that match the block, fails
when none or more than one is left once a candidate has been exercised,
and prints what it kept. In the datapath run:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Source
   * - ``eq_valid`` after the carry of the strobe accumulator, counted
       from the first edge after the core release
     - 14 cycles
     - specification, checked
   * - ``eq_valid`` after the reader cycle whose output it carries
     - 10 cycles, so the strobe reaches the reader 4 cycles after the carry
     - specification, checked
   * - The writer's view of the read pointer
     - 2 ``core_clk`` edges and no converter edge after the read
     - fitted
   * - The first write after the write side's reset
     - the second converter edge
     - fitted

The two checked numbers were first fitted on the block and then fixed. A
strobe latency of 13 or a reader latency of 9 or 11 fails both runs.

The reader's view of a write is not fitted. It is 4 converter edges and 2
``core_clk`` edges after the sample's port edge. The 4 is fixed by the
block: with 3 or 5, the restart after the stopped ``core_clk`` in the
datapath run and the restarts of the clamps run fail. The 2 is the
specification's two-flop synchronizer, and with 1 or 3 both runs fail as
well, now that the reader latency is fixed. ``LEVEL`` reads likewise fit
four frames between the write count and the read pointer (the write count
4 converter edges and 1 core edge behind, up to 7 and 4), and the run
prints them without failing.

The reference judges the phase to all 32 bits. A rate step that is off by
a small amount shows only when the accumulated error moves a carry or the
phase index. The clamps run finds a clamped rate step that is off by 4
at the upper clamp or 16 at the lower, and none that is off by 1 or 2.

Derived bounds
~~~~~~~~~~~~~~

A register access, from ``reg_req`` rising to ``reg_ack`` seen high by the
master, must take at most 6 ``cfg_clk`` cycles plus 22 ``core_clk``
cycles. The ``cfg_clk`` part covers the input register, the two-flop
acknowledge synchronizer, the output register, one cycle of phase and the
master's sampling on the falling edge. The ``core_clk`` part covers the
two-flop request synchronizer with one cycle of phase, decoding and issue
to the partitions with their input registers (3), the coefficient command
(``coef_ack`` within 10 cycles, because at most five strobes come in a
row at the clamped strobe rate), and ``coef_ack`` back through the
partition's output register, the top's and the sequencer's input
registers, the reply register and the acknowledge register (5). At the
specified clocks this is 280 ns.

A reader that starts must see ``LEVEL`` between 120 and 136 when first read
after ``running`` rises. It starts at 128, and the level as read can lag
by the write pointer's synchronizer and the read of the register itself.

The reader's level cannot reach 256 while the reader runs. The writer
stops at a distance of 256 from the synchronized read pointer, and the
reader's own level (the synchronized write pointer minus the read pointer)
stays short of that by the words consumed and written during the two
synchronizer latencies. A converter beyond its range fills the FIFO to
``LEVEL`` 244 or more, and the specification reports the full slip from
240 on. The slips run checks that case.

Loop checks
~~~~~~~~~~~

``tb/asrc_loop_checks.sv`` holds assertions that are bound into the RTL.
The sign-off bench may not reach inside the design, so they are not among
its files. ``make loop-checks`` builds them with the bench and the RTL of
both levels in the event-driven simulator and repeats every run of the
bench's list. It fails unless each run ends in ``BENCH PASS`` with all five
checkers (the top's and one for each partition) reporting and none of them
failed. CI and ``make signoff`` run it.
At every falling edge of ``core_clk`` the checks judge:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Check
     - Review case
     - Holds
   * - Loop path latency
     - R9
     - Every register of both loop paths holds the specification's function
       of its predecessor's value one cycle earlier, two for the detector and
       the loop filter, whose inner stage is modelled. The stages are those of
       the specification's Timing loop budget: the top's input register 1,
       the detector 2, the estimator 1, the loop filter 2, the rate-step sum
       and clamp 1 (on the strobe path the accumulator 1 and the offset
       multiply 1), the top's output register 1, and the partition's input
       register with the phase add that takes the new rate step, or that the
       strobe meets, 2. The rate-step path is thus held to 10 cycles and the
       strobe path to 11.
   * - Differential sum
     - S2
     - The four differential parts sum to exactly zero.
   * - Rate-step clamp
     - S3
     - Each stream's rate step lies within ``RATE_MIN`` and ``RATE_MAX``
       (0.85 and 0.95) at the clamp's output, at the top's output register
       and where the phase accumulator adds it.
   * - Integrator sum
     - L3
     - The four differential integrators sum to exactly zero, at their full
       48 bits.
   * - Wake
     - Resets
     - After a core reset no coefficient command reaches a partition
       before the eighth ``core_clk`` rising edge counted from the first
       one that sees ``core_rst_n`` high, and an access held over the reset
       reaches all four partitions at exactly that edge.

The constants are the specification's, not those of ``asrc_pkg``. A check
is off while the reset of the registers it judges is asserted, waits for a
first reset, and skips an operand that is unknown. A failed check is an
``$error``, which ends a run with a nonzero exit in Verilator and in the
event-driven simulator. Each checker prints a ``LOOP CHECKS`` line at the end
with the cycles it judged and its failures.

The top's checks are bound into the joint estimator and reach the other
loop modules and the partitions' ports by upward names. The partition's
checks are bound into its phase accumulator and read the partition's ports
through a module bound into ``asrc_stream`` that names its ports alone. On a
netlist or a flattened mutant of either level the checks inside that level
drop out and the rest still build. Each check was shown to fail on a patched
copy of the RTL (``runs/loop-checks-1.rst``).

Runs
----

The four converters run at different offsets in every run that carries
symbols, and their path delays differ by fractions of an input sample,
spread over less than half a symbol, so that the symbol nearest in
absolute time is the same for every stream. The
core is released 3 us after the converters in every run that brings the
block up, with a read in the first ``cfg_clk`` cycle after the release.
The whole coefficient table is written in every run that needs good
interpolation. ``cfg_clk`` runs at its specified 20 ns in the handshake run and in the
workload run's traffic, and at 8 ns elsewhere, where its period does not
matter.
``core_clk`` is 7.272 ns and the converters' nominal period 8.0 ns by
default; the bench takes its clocks as run options (section Release
1.5).

.. list-table::
   :header-rows: 1
   :widths: 12 42 30 16

   * - Run
     - Stimulus
     - Pass criteria
     - Covers
   * - ``workload``
     - Sustained traffic on all four streams (+40, -25, +10, -60 ppm,
       symbols on their nominal rate). After lock, 128 coefficients are
       rewritten and read back from copy 3 among the strobes.
     - Lock within 20,000 cycles and held. ``FIGURE output_msps`` from
       ``eq_valid`` over the steady window, from 20,000 to 35,000 cycles,
       within 111.9 to 112.1. Timing bounds. Access latency bound. No
       slip.
     - Throughput, power activity (``steady_start_ns`` to
       ``steady_end_ns``), R3, R8
   * - ``ppm``
     - 40,000 cycles with converters at +200, -200, +120 and -80 ppm,
       symbols at +35 ppm and path delays of 0.1, 0.35, 0.6 and 0.85
       input samples.
     - Every stream locked within 20,000 cycles and held to the end.
       ``SLIP`` reads 0. Timing bounds, absolute and between streams.
     - Lock and slip requirement, R3, R5, S1, L1
   * - ``reset_stream``
     - Converter 1 is reset alone for 1 us in traffic, with a write in
       the first ``cfg_clk`` cycle after its release. Later ``cfg_rst_n``
       alone, with a read in the first cycle after its release.
     - The other three stay locked and keep their symbol alignment. Stream
       1 stops, outputs zero, restarts at level 128 and relocks within
       20,000 cycles. After the cfg reset every configuration register
       reads as before and all streams stay locked within the timing
       bounds. Both accesses return their own data. No slip.
     - Converter and cfg reset contracts, R3, R4
   * - ``reset_core``
     - ``core_rst_n`` alone for 500 ns in traffic, after non-reset values
       were written to ``COEF_SELECT`` and ``ALIGN``. A coefficient read
       in the first cycle after the release.
     - No ``eq_valid`` during the reset. The read returns the table value.
       Configuration returns to its reset values and the coefficients are
       kept. All streams restart at level 128 and relock within 20,000
       cycles, then meet the timing bounds. No slip.
     - Core reset contract, R3
   * - ``handshake``
     - Register map, then with traffic: a cfg reset at 12 points of a
       coefficient read, each followed by a read or write in the first
       cycle after release; a cfg reset behind a request at 40 points of
       a ``cfg_clk`` cycle in each quarter of a ``core_clk`` cycle, the
       master driving a write of ``LOCK_THRESHOLD`` or of a coefficient
       with ``reg_req`` low through the reset (160 trials); a cfg reset
       just after a core reset while a read is in flight, followed by a
       write (8 points); a core reset at 16 points of a read and at 8
       points of a coefficient write; an access started during a core
       reset.
     - Reset values, field widths, read-only and unlisted addresses as in
       the interface. Every access after a reset returns its own data,
       and every write reads back. No line driven with ``reg_req`` low
       is written, and the target keeps its value in every partition.
       Each read across a core reset is acknowledged once. ``reg_ack``
       stays low while the core is in reset. Monitor rules hold
       throughout.
     - R2, R11, L5, register map
   * - ``coefficients``
     - One coefficient with every converter in reset, then the full table
       back to back in traffic, read back in full from copy 0 and every
       seventh word from copies 1 to 3, each from its own offset.
     - Every word reads back sign-extended. Every access within the
       latency bound.
     - R8, ``COEF_SELECT``
   * - ``slips``
     - After lock, converter 2 holds ``adc_valid`` low for 200 samples.
       Later converter 3 runs at 7.0 ns, beyond its range, until its FIFO
       fills, and then returns. Once stream 3 has held lock again for
       2,000 cycles, software's recovery follows: ``SLIP`` read, converter
       3 reset, ``SLIP`` cleared.
     - ``SLIP`` reads exactly bit 2, stream 2 stops running, restarts at
       level 128 and relocks, the others stay locked. Clearing one bit of
       ``SLIP`` leaves the others. With converter 3 fast, ``LEVEL3``
       reaches 244, stream 3 keeps running, and ``SLIP`` reads exactly
       bit 7, its full slip. Stream 3 locks again within 60,000 cycles,
       a bound of the bench's own, and is then a whole number of symbols
       behind the others in absolute time, at the same parity. After the
       converter reset it restarts at level 120 to 136, all four streams
       lock within 20,000 cycles, and every window from the settling
       point on meets the timing bounds. The bench prints the time from
       the reset's release to the first window from which all later
       windows meet every bound: 12,888 cycles in clean-build-2, with lock
       after 9,836.
     - Slip contract, L4, recovery of a full slip
   * - ``align``, and ``align`` with ``+gap=4``
     - Stream 2 has a path one symbol (125/56 input samples) longer and is
       released one symbol later. Three of its samples (four with
       ``+gap=4``) are dropped just after its reader starts, which moves it
       one symbol ahead (two with ``+gap=4``).
     - Every ``DELAY`` reads an even value of at most 6. All streams
       aligned in absolute time within the timing bounds.
     - L1, R5
   * - ``datapath``
     - Random full-scale samples from four converters on one clock at
       +60 ppm, the generated table whose 256 phases all differ
       (``tests/cases/phase_table.hex``), every gain zero and automatic
       alignment off. Converter 0 holds ``adc_valid`` low for 200
       samples. Converter 3 runs at 7.0 ns until its writer drops samples,
       and is then reset. All four hold ``adc_valid`` low for 200 samples,
       and ``core_clk`` stops for 3 us while every reader waits and every
       converter runs.
     - Every output of every stream equals the read-side reference, to the
       bit. ``SLIP`` reads exactly bit 0 after the first gap, bit 7 with
       converter 3 fast, and every bit after the stopped ``core_clk``.
       ``LEVEL`` reads agree with the reference. Each stream restarts at
       level 120 to 136 and, after the stopped clock, with the first sample
       written after its gap. At the end, 16 ``STATUS`` reads show no
       stream locked, and the lock average rebuilt from the outputs never
       stayed below the threshold for 256 symbols.
     - Phase index, interpolation, rounding and saturation, delay line,
       FIFO pointers, empty and full slips with their data, a stopped
       ``core_clk``, the lock detector on random samples
   * - ``short_resets``
     - A converter reset shorter than its clock period, then 24 coefficient
       reads each cut off by a cfg reset, with ``cfg_clk`` at 2 ns, ten
       times its specified rate (see Mutation). Then, from a power-up of
       its own, the fault run's case of stream 3 at +2% from 4,000 cycles
       after the release, as the streams lock, and once acquisition has
       ended stream 1 disabled for 1,000 cycles and enabled again.
     - The stream restarts without a slip, and every write that follows a
       cut-off read is performed and reads back. The fault run's checks on
       stream 3 and the others. Stream 1 is out of use while disabled and
       in the first read after its enable, the others stay locked and in
       use, and stream 1 comes back only after a read shows it unlocked,
       and within 4,805 cycles of the enable (4,096 unsteered cycles, 256
       symbols at -100 ppm and two ``STATUS`` polls).
     - Write-side reset synchronizer, abandon flag of the register
       sequencer, the home window, acquisition's end, the unsteered count
       restarted at a fault
   * - ``clamps``
     - Four converters on one 8.000 ns clock with one release, the
       project's coefficient table, every gain zero and automatic
       alignment off. Stream 3's integral gain is raised while it alone
       carries positive ramps (the others deliver zero, so they add no
       error), until its rate step passes ``RATE_MAX``, and the gains are
       zeroed again. Converter 3 then runs at 7.0 ns with random samples.
       The same below ``RATE_MIN``, with converter 3 at 9.0 ns. Stream 3
       is then brought back near zero. All four converters carry the same
       ramp while ``KI_COMMON`` is raised, until the strobe rate passes
       each of its clamps, with 8,000 cycles at the upper clamp, 66
       coefficient accesses among them, and 4,000 at the lower. Last,
       the loop design's gains are written back, symbol data at +3, -4,
       +6 and +5 ppm, and every converter reset.
     - The bench rebuilds every loop integrator from ``eq_data`` (detector,
       joint estimator, 48-bit filters) and must show the loop asking for
       more than each clamp allows. While stream 3 sits at a rate-step
       clamp, its outputs are judged by the read-side reference with that
       rate step, through the full slip, its dropped samples, the empty
       slips and the restarts (7,816 of the 7,849 outputs at the clamps,
       the rest while the delay line refills after a restart). ``LEVEL3`` must follow the fill or drain
       rate that the clamp gives within 3 words, and ``SLIP`` must read
       bit 7 alone, or bit 3 alone at each empty slip. At a strobe clamp,
       the strobes of every cycle must fit an accumulator that adds
       exactly the clamped rate, and no more than five strobes may come in
       a row. Every coefficient access meets the latency bound. After the
       gains return, every stream locks within 20,000 cycles and meets
       the timing bounds.
     - ``RATE_MIN``, ``RATE_MAX``, the strobe clamp, S3, R8

Release 1.9
-----------

Release 1.9 changes the register handshake and the partition's FIFO
pointer synchronizers (design review, release 1.8 findings R1 and R2, and
release 1.7 findings R2), and the bench and the checks follow.

The handshake run asserts a cfg reset behind a request at 40 points of a
``cfg_clk`` cycle in each quarter of a ``core_clk`` cycle, with the master
driving a write of ``LOCK_THRESHOLD`` or of a coefficient through the
reset with ``reg_req`` low; the target must keep its value. Release 1.8's
RTL fails 27 of the 160 trials at the standard grade's clocks (run
access-word-1). The mutant patch ``access_word_unheld`` holds the case to
its run. The access bound counts the sequencer's two new registers.

``make reset-crossings`` now also follows a value that a register on a
registered clear catches at a reset's assertion until that clear acts, and
fails where a register outside the reset or an SRAM port that can write
takes it (run reset-crossing-2). Release 1.8's netlists fail with 1,391
such paths, and release 1.9's pass, with the coefficient RAM addresses and
the strobe offset accepted with their reasons in
``constraints/reset_late.csv``.

The fault runs judge the streams without a fault alone from the settling
point to the start of the joint judgment only when that span holds the
analysis's two windows; a shorter one is judged with all four streams
from there. Two scaled fault runs and one case of the offset sweep had
failed on a span of a fraction of a cycle or of 3 outputs (run
ppm-sweep-4).

With the register access one cycle longer, the short_resets run catches
the home-window mutant of stream 3 again, which leaves the list of misses
in ``make mutant-kills``, and ``regs_abandon_ignored`` follows the new
finish condition.

In clean-build-11 sign-off's new draw of the top's mutants gives 26 of 30
and 18 of 20 in control with both benches, and 26 and 17 by the design's
own bench alone, against the release bars of 85% and 70%.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Verdict
   * - 1
     - ``fifo_level`` in the top never reset
     - outcome free, as in release 1.7
   * - 3
     - bit 10 of stream 2's fill product stuck at 1
     - no test (section Release 1.7)
   * - 11
     - ``u_reg_port.request_seen`` stuck at 0
     - outcome free: the word then loads at every ``cfg_clk`` edge while
       ``reg_req`` is high, and the interface holds the lines stable
       then, so every legal master gets the same word
   * - 13
     - bit 23 of the strobe clamp's lower test stuck at 0
     - proved equal (``make mutant-equivalence``)
   * - 95
     - stream 1's ``near`` lower bound always true
     - caught by the extra bench's faults run
   * - 99
     - bit 2 of the wake count inverted
     - caught by the loop checks (wake)
   * - 102
     - ``measure`` stuck at 1 in the measurement gate's load
     - caught by the gating checks

Release 1.8
-----------

Release 1.8 changes the top's RTL in two places (design review, release
1.6 findings R3 and release 1.7 findings R1), and the bench and the
project's checks follow.

The short_resets run's enable phase now requires stream 1 back in use
within 4,805 cycles of the enable: the 4,096 unsteered cycles after which a
faulted stream's lock is judged again, 256 symbols at -100 ppm (629
cycles) and two ``STATUS`` polls of at most 40 cycles. Release 1.7's RTL
fails it (out of use 4,816 cycles after the enable, locked in every read),
and the stream comes back after 4,743 cycles (4,742 at grade F's clocks).
The mutant patch ``fault_start_ignored`` holds the check to its run.

The cfg reset's fault lies in a capture window that no simulation without
delays shows, so its test is structural. ``make reset-crossings`` follows
every register that a reset clears, through the synthesized netlists of
both levels, to every capture pin, and fails where the destination is not
held by the same reset (run reset-crossing-1). It reports the request
synchronizer and acknowledge paths on release 1.7's netlist and nothing on
release 1.8's.

The gating checks' model of the settle counts restarts them at a fault, as
the RTL does. In ``make mutant-kills``, the strobe residue mutant of the
lower clamp (``strobe_residue_bit2``) is held to the clamps run with the
loop checks bound, whose R9 strobe path check catches it; its port effect
is one or two LSB after the clamp window, which the bench's reference does
not cover. The home-window mutant of stream 3 now leaves use 365 cycles
after the acquiring fault in the short_resets run, inside the 512-cycle
bound, so that case stays as a listed miss, and the faults run catches the
mutant.

In clean-build-10 the top's draw gives 90% and 85% with both benches and
86.7% and 80% by the own bench alone (26 of 30, 16 of 20), against the
release bars of 85% and 70%.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Verdict
   * - 1
     - ``fifo_level`` in the top never reset
     - outcome free, as in release 1.7
   * - 2
     - stream 3's home window always true
     - caught by the faults run; the short_resets case is a listed miss
   * - 3
     - bit 10 of stream 2's fill product stuck at 1
     - no test (section Release 1.7)
   * - 12
     - bit 23 of the strobe clamp's lower test stuck at 0
     - proved equal
   * - 95
     - stream 1's ``near`` lower bound always true
     - caught by the extra bench's faults run
   * - 99
     - bit 2 of the wake count inverted
     - caught by the loop checks (wake)
   * - 101
     - ``measure`` stuck at 1 in the measurement gate's load
     - caught by the gating checks
   * - 115
     - bit 2 of the residue inverted in the lower strobe clamp's sum
     - caught by the loop checks (R9 strobe path); ``strobe_residue_bit2``

Release 1.7
-----------

Release 1.7 changes the bench alone. At a release, sign-off counts the
mutants that the design's own twelve runs catch, and the extra benches do
not count. On release 1.6 the own bench caught 25 of 30 of the top's
mutants and 14 of 20 in control logic, against the release bars of 85%
and 70%. Three checks join existing runs, each after that run's own
checks, so that everything before them is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Check
     - Source
     - Mutants caught
   * - ``datapath``
     - At the end, every reader has run for 2,500 outputs on random
       samples since its last restart. ``LOCK_THRESHOLD`` is read, the
       lock average of each stream is rebuilt from its outputs at both
       sample parities with the detector's and the average's rules, and
       16 ``STATUS`` reads must show no lock bit and no all-locked bit.
       The rebuilt average stayed below 48 for at most 11 symbols in a
       row, and the run fails if it ever allows a lock.
     - specification, Lock (256 symbols in a row below the threshold)
     - 110 (stream 0's ``below`` stuck at 1: every read shows stream 0
       locked)
   * - ``short_resets``
     - A phase from a power-up of its own: the fault run's case of stream
       3 at +2% from 4,000 cycles after the release, as the streams lock,
       with the fault run's own checks (out of use within 512 cycles,
       relock within 20,000, the others locked, in use and slip-free).
       The code is the fault run's own.
     - specification, Lock and Streams in use
     - 2 (stream 3's home window always true), 27 (stream 3's
       ``lock_gained`` never set)
   * - ``short_resets``
     - Once every stream has been locked for 4,096 cycles by the
       ``STATUS`` reads, stream 1 is disabled for 1,000 cycles and enabled
       again. Stream 1 must be out of use while disabled and in every read
       from the enable on, the other streams locked and in use, and stream
       1 may come back only after a read shows it unlocked.
     - specification, Streams in use (a stream enabled once acquired is
       set is faulted; the fault ends when it enters lock at home);
       interface, ``CONTROL`` (the flags follow at ``w + 2``)
     - 112 and 114 (acquisition never ends)

Each mutant lies as a patch in ``tests/mutants`` and ``make
mutant-kills`` holds it to its run. Survivor 112 had been read as
redundant (release 1.6 below). It is not: with the counter's test stuck
at 0 the count stays at zero, so acquired is never set, and no run had
checked that acquisition ends.

The phase in ``short_resets`` reuses the fault run's bring-up and checks,
which were split into tasks of their own; the sixteen runs of the extra
benches give release 1.6's output ports cycle by cycle. The bench now
places a second signal origin a whole number of standard picoseconds
after the first, because a run with every clock scaled rounded some
samples of the phase the other way.

The enable check found a weakness of the RTL. A stream that is locked and
within 18 (1/16 word) of its home when it is enabled again is faulted but
never steered, so its count of unsteered cycles is already full, its lock
detector keeps the lock, and the stream never enters lock again. Its
fault then never ends: stream 1 stayed out of use for the 30,000 cycles
that a trial watched, and a new alignment decision waits for no stream to
be faulted. The specification's rule that a faulted stream's lock counts
only after 4,096 unsteered cycles is read by the RTL from the last
steering or reader stop, not from the fault. The check holds what the
specification fixes and states no return bound. The RTL did not change
in release 1.7, so the weakness was listed (design review, R3). Release
1.8 fixes it and bounds the return (section Release 1.8).

Bit-exact
~~~~~~~~~

``make bit-exact BITEXACT_REF_BENCH=yes`` runs release 1.6's own bench on
its RTL (commit 744ba18) against this bench on ``rtl/``. Ten runs are
identical. ``datapath`` is identical through ``core_clk`` cycle 73,954,
where the old run ends and the new one reads ``LOCK_THRESHOLD`` and
``STATUS``. ``short_resets`` is identical through cycle 2,919, where the old
run ends and the phase's power-up begins. With ``BITEXACT_EXTRA=yes`` the
sixteen extra-bench runs are identical as well.

Own-bench mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants, release 1.6
     - All mutants, release 1.7
     - Control logic, release 1.6
     - Control logic, release 1.7
   * - ``asrc_top``
     - 25 of 30
     - 27 of 30
     - 14 of 20
     - 17 of 20
   * - ``asrc_stream``
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20

The counts are those of sign-off's release runs in clean-build-9, with
the own bench alone; both benches together catch the same at the top
plus 95 in control logic. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Effect
     - Status
   * - 1: ``fifo_level`` at the top without reset
     - as in release 1.0 (Survivors below)
     - outcome free
   * - 3: bit 10 of stream 2's fill product stuck at 1
     - see below
     - survives, open
   * - 12: bit 23 of the strobe clamp's test stuck at 0
     - proved equal (``make mutant-equivalence``)
     - equal
   * - 95: stream 1's steering window ``near`` without its lower bound
     - stream 1, faulted more than 18 (1/16 word) below its home, is not
       steered up, and its fault ends when it locks there; the extra
       bench's slow fault on stream 1 catches it, and no own run faults
       stream 1 below its home
     - caught by the extra bench only
   * - 99: bit 2 of the register sequencer's wake count inverted
     - as in release 1.0; the loop check wake catches it
     - caught (``make mutant-kills``)
   * - 101: ``measure`` stuck at 1 in ``!measure``
     - the alignment's measurement gate closes too early
     - caught (gating checks)
   * - partition 14, 97: ``coef_clear`` stuck at 0, or its input
     - as in release 1.0
     - outcome free
   * - partition 99: ``u_coef_reset.stage`` without reset
     - as in release 1.0
     - outcome free at the partition's ports

Survivor 3 has no test. The mutant adds 1024 to stream 2's fill product
at distances of 0 to 68 words, so the fill term pushes its level to just
below 128, and the timing loop and the alignment take up the latency.
Averages of 256 rounds of ``LEVEL`` reads at each run's end, against the
level at which the fill term alone carries each converter's offset from
``core_clk`` (125.9 ppm of rate step a word):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, worst stream off that level (words)
     - Mutant, stream 2 off it
     - Mutant against the RTL, stream 2
     - ``DELAY2``, RTL and mutant
   * - ``workload``
     - 0.22
     - -1.44
     - -1.66
     - 0, 2
   * - ``ppm``
     - 1.81
     - -2.65
     - -1.66
     - 0, 2
   * - ``reset_core``
     - 1.20
     - -1.35
     - -1.48
     - 0, 2
   * - ``slips``
     - 3.42
     - -3.25
     - -1.68
     - 4, 6
   * - ``align +gap=4``
     - 3.39
     - -3.40
     - 0.00
     - 4, 4

Stream 2 acquires one symbol earlier, and its ``DELAY`` takes the symbol
up, which the specification allows. The differential integrators carry
part of each converter's offset (867,237, about 222 ppm of rate step, in
stream 1 of the ppm run), so the RTL's own levels lie up to 1.8 words
from the fill term's level where the mutant's lie 1.4 words from it, and
no bound that the specification supports separates them. The
specification's sentence on the integrators now says that they carry the
phase and a part of each stream's offset.

Run time
~~~~~~~~

The twelve runs in Verilator, one at a time beside three others on the
machine: 29.4 s at the standard grade and 27.3 s at grade F's clocks
(``signoff run ... --only bench``), against 21.8 s for release 1.6's
bench on the same machine, within sign-off's 40 s. The phase adds about
3.3 s to ``short_resets`` and the reads under 0.1 s to ``datapath``.

Release 1.6
-----------

Release 1.6 holds acquisition and fault handling over the whole offset
range of the specification (section Clocks and the loop design's symbol
corners), at both grades' nominal clocks, where release 1.5 ran them at a
few fixed offsets. The rules of sections Lock and Streams in use changed
(run acquisition-1), and the bench's checks follow the specification.

Offsets as run options and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+adc_ppm=a,b,c,d`` (or with underscores, for run lists that split at
commas) and ``+symbol_ppm=x`` replace every run's own converter and symbol
offsets wherever the run sets them. Without them every run gives release
1.5's output ports cycle by cycle. ``tests/cases/ppm_sweep.csv``, written
by ``scripts/ppm_sweep_cases.py``, holds 1,862 cases: 19 kinds of run, two
grades and 49 offset sets each.

.. list-table::
   :header-rows: 1

   * - Group
     - Sets for each kind and grade
     - Offsets
   * - ``corner``
     - 8
     - converters all +200, all -200, +200 -200 +200 -200 and -200 +200
       -200 +200 ppm, each with symbols at +100 and -100 ppm
   * - ``failed``
     - 1
     - release 1.5's listed miss: at grade F the run's own offsets, at the
       standard grade the run's own with 17.5 ppm added to every converter
   * - ``draw``
     - 40
     - every converter within +/-200 ppm and the symbols within +/-100
       ppm, drawn from a seed named in the list

The standard grade runs at ``+period_ns=7.272`` with the converters at
8.0 ns, grade F at ``+period_ns=6.611 +sample_period_ns=7.2727``, the
converters at their nominal 137.5 MHz. The kinds are the workload, the ppm
run, both reset runs, the slips run, both alignment runs, the three step
fault runs, the fault run with slips, the three acquiring runs (the steps
run with its first fault as the streams lock, before acquired is set),
the four relock cases and the all-stop case. Each case runs the bench's
own checks, unchanged by the offsets. The handshake, coefficient and
short-reset runs check only the register port and the resets, the
datapath run is judged bit for bit with every gain at zero, and the
clamps run sets its converter periods itself, so none of them is swept.

``make ppm-sweep`` runs every case (12 minutes at 13 runs at a time) and
``make ppm-sweep-signoff``, in ``make signoff``, runs the corners,
release 1.5's offsets and every case listed in
``tests/cases/ppm_sweep_failed.txt``: the 245 that failed on release
1.5 (run ppm-sweep-1) and the 111 that failed on the candidate rules of
run acquisition-1. A probe bound into the top
(``tests/ppm_sweep/lock_figures.sv``) writes each run's largest lock
average while locked, before and after acquired is set, and the cycles
that each fault takes to reach two, three and four times the threshold;
the report fails on a run whose figures are missing. Both targets were
seen to fail on a malformed row, an unknown kind, a failing case and a
run that timed out.

The sweep does not cover converter offsets that change during a run other
than by the runs' faults, symbol offsets beyond +/-100 ppm, path delays and
converter start phases other than the runs' own, or more than one offset
set a kind beyond the 49 (the draws are uniform, not worst-case searches).

Checks that follow the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slips run's check after the full slip rested on a one-symbol margin:
it wanted stream 3 at least one symbol behind, which the offsets moved to
zero. It now takes each stream's lag in whole symbols from 48 rounds of
``LEVEL`` reads, applies the specification's alignment rule to those lags,
requires every ``DELAY`` register to read what the rule gives, and each
stream to show exactly its lag less the delay correction. It fails on an
expected shift raised by one. A fault that starts during acquisition is
judged from the settling time after its end, as after any event that
starts acquisition (section Sampling-time analysis).

The runs' held-lock checks (every read's lock bits after all four lock)
were stricter than release 1.5's specification, which let a stream leave
lock before acquired was set. The requirements want every enabled stream
to stay locked once all are, so the specification changed, not the check.

Bench cases
~~~~~~~~~~~

Each cause of run acquisition-1 has a case at the offsets that showed it,
in the fault runs and in both levels' extra benches:

.. list-table::
   :header-rows: 1

   * - Run
     - Cause
   * - ``+test=faults +case=relock +stream=2 +start=26000 +first=fast``
       at -182.5 ppm converters and -100 ppm symbols
     - a stream that locked early left lock during acquisition
   * - ``+test=faults +case=slips`` at -200 ppm converters and +100 ppm
       symbols
     - a faulted stream's home left behind by the fill term's drift
   * - ``+test=faults +case=slips`` at 42.5, -13, -177, -87.4 ppm and
       -53 ppm symbols
     - the home followed a draining level during acquisition
   * - ``+test=reset_stream`` at 77.8, -35.2, -3.3, 88.1 ppm and 52.1 ppm
       symbols
     - a converter reset during acquisition
   * - ``+test=faults +stream=0 +start=4000 +first=fast`` and
       ``+stream=2 ... +first=stop``
     - converter faults as the streams lock, before acquired is set

``+test=faults +stream=3 +start=4000 +first=fast`` joins them: it
catches the mutant of stream 3's home window that survived sign-off's
mutant run (the stream comes out of use 3,975 cycles after its fault's
start). Sign-off allows at most 12 runs in the design's own bench, so the
case stands in the extra benches, which count for the mutants in ``make
signoff`` but not at a release, where the design's own bench alone binds. Every fault run now needs a converter 2% off or
stopped out of use within 512 cycles of the fault's start, the
specification's bound.

The first four fail on release 1.5's RTL, as do the +2% acquiring runs on
streams 0 and 3 (the fault never faults its stream there). The stopped
converter on stream 2 passes on release 1.5's RTL with the bench's
settling time after a fault during acquisition.

Mutants of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The changed RTL draws a new set of mutants at the top. With both benches,
sign-off catches 27 of 30 over all modules and 16 of 20 in control logic
(clean-build-8); the design's own bench alone catches 25 and 14, the bars
that apply at a release. The home window of stream 3 survived the first
draw and is now caught by the acquiring run on stream 3 (``make
mutant-kills``). The survivors:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Effect
     - Status
   * - 1: ``fifo_level`` at the top without reset
     - as in release 1.0 (above)
     - outcome free
   * - 12: bit 23 of the strobe clamp's test stuck at 0
     - proved equal (``make mutant-equivalence``)
     - equal
   * - 3: bit 10 of stream 2's fill product stuck at 1
     - the fill term of small positive distances gains about 1,000, so
       stream 2's level settles about a word lower than the others'; the
       timing loop and the alignment take the latency up, and no check
       bounds a level that closely (worked out from the RTL, not
       simulated)
     - survives, open
   * - 99: bit 2 of the register sequencer's wake count inverted
     - as in release 1.0; the loop check wake catches it
     - caught (``make mutant-kills``)
   * - 101: ``measure`` stuck at 1 in ``!measure``
     - the alignment's measurement gate closes too early; release 1.5's
       survivor 102
     - caught (gating checks)
   * - 110: stream 0's lock detector ``below`` stuck at 1
     - stream 0 locks 256 symbols after its reader starts, whatever its
       error. Random samples keep ``|a| >> 4`` far above the threshold,
       so a run that holds them for longer than 256 symbols and reads the
       lock bits catches it (seen on a patched copy with the clamps run's
       random phase made longer and read); that change moved the run's
       rate-clamp checks, which rest on its exact timing, so the test is
       not kept
     - caught in release 1.7 (``datapath``)
   * - 112: the acquired counter's test stuck at 0
     - read here as redundant once acquired is set; in fact the count
       then stays at zero and acquisition never ends (release 1.7)
     - caught in release 1.7 (``short_resets``)

Grade runs
~~~~~~~~~~

``make grade-runs`` now runs grade F's converters at their nominal
137.5 MHz (7.2727 ns), where release 1.5 used the standard run's exact
ratio and listed the nominal clocks as a miss. The scaled runs keep the
exact ratio, since they compare cycle by cycle with the standard run.

Release 1.5
-----------

Release 1.5 rolls release 1.4's patches into ``rtl/`` and ``tb/``, and
``eco/`` holds none. The relock case joins the fault runs and both levels'
extra benches.

Clocks as run options
~~~~~~~~~~~~~~~~~~~~~

The bench takes ``core_clk``'s period from ``+period_ns``, which sign-off
and every make target pass, and scales the symbol rate and every time it
states in nanoseconds by ``period_ns / 7.272``. ``+sample_period_ns``
sets the converters' nominal period (default 8.0 ns times the scale, the
standard ratio), ``+cfg_period_ns`` the ``cfg_clk`` of the runs that use
the chip's 20 ns, and ``+cfg_scale`` multiplies every ``cfg_clk`` period.
Edges and pauses lie on the standard run's picosecond grid, scaled, so
that a scaled run keeps the order of events. The output probe counts
``core_clk`` edges. ``runs/bench-clocks-1.rst`` gives the details.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Passes when
   * - ``make bit-exact``
     - the 12 bench runs and 6 of the 7 fault runs at the defaults, on
       release 1.4's patched sources (commit 0f41347) and on ``rtl/``
     - every output port is identical cycle by cycle (the all-stop case,
       whose restart changed, is left out)
   * - ``make grade-runs``
     - all 19 runs at grade F's clocks (``+period_ns=6.611``, the
       converters at 7.27283 ns, ``cfg_clk`` unscaled)
     - every run passes and ``output_msps`` lies within 123.1 to 123.3
   * - ``make scaled-runs``
     - all 19 runs at the standard clocks, and with every clock and time
       scaled by 1/1.1, ``cfg_clk`` included, at 1 fs
     - the output ports of both are identical cycle by cycle
   * - ``make grade-runs-nominal``
     - all 19 runs with the converters at exactly 137.5 MHz
     - a listed miss: four runs fail (below)

``grade-runs`` was seen to fail on a wrong range of the output rate, and
``scaled-runs`` on runs at 1 ps, where 16 of 18 runs differed. Both run in
CI and in ``make signoff``.

The lock bound counts from the end of programming (the specification,
section Lock). The bench counts from the core release that follows it,
428 to 429 cycles later at either grade, and prints both. Every access
aimed at a reset's release is taken at the first ``cfg_clk`` edge after
it at both grades. At grade F, three core-reset trials of the handshake
run meet ``reg_ack`` low where they meet it high at the standard grade;
that point of an access is swept only at the standard grade.

Model and bench
~~~~~~~~~~~~~~~

``make model-bench-lock`` runs the two relock cases with a probe bound into
the top (``tests/model_bench/lock_probe.sv``), which writes the words the
FIFOs take and the loop state, and runs the reference model on those words
and on its own copy of the bench's stimulus. Every stream's lock and the
faulted stream's relock must agree within one cycle (the Loop design
document, section Model and testbench). It was seen to fail on the model's
old stimulus (10,965 cycles). ``make fault-model`` runs the 144 single
faults on the bench's stimulus.

The all-stop case (``+test=faults +case=allstop``) stops every converter
for 2,000 cycles after acquisition and needs all four streams locked
within 20,000 cycles of their return. Release 1.4's RTL passes it too, but
its trace shows all four coming back faulted; on ``rtl/`` the restart
clears them once the readers run.

Relock on stream 0
~~~~~~~~~~~~~~~~~~

The relock case on stream 0 (``+test=faults +case=relock +stream=0
+start=26000``, ``+first=fast`` and ``+first=slow``) failed on release
1.4's RTL: stream 0 was not locked 30,000 cycles after its converter's
return, as in the model's four cases at that corner. Its averaged level
had settled a word below the mean, so it was steered again and again and
never judged (run fault-model-3). With the averaged level's guard bits it
passes at 12,601 and 4,725 cycles, and both runs join the fault runs and
the extra benches of both levels.

Listed miss
~~~~~~~~~~~

``make grade-runs-nominal`` runs every run with the converters at exactly
137.5 MHz against 6.611 ns, 17.5 ppm faster against ``core_clk`` than in
the standard run. Five of 21 runs fail so on ``rtl/``: both relock runs on
stream 2 (stream 1 leaves lock during acquisition, which the
specification allows and the run does not), the fault run with slips
(stream 2's gap during acquisition brings it back a symbol off, and the
alignment then moves the other three), the slips run (its check rests on
a one-symbol margin), and the stopped-clock fault run on stream 2 (stream
2 leaves lock again after its relock, in 343 of 4,980 reads). At the
standard clocks with the same 17.5 ppm shift the first three fail as
well, and the other two pass. Before the guard bits the stopped-clock run
passed at 137.5 MHz (run bench-clocks-1).

Release 1.4
-----------

Release 1.4 changes the recovery rule (the specification, section
Streams in use) as a metal-only ECO on the routed 1.3 top. Its bench change
is the patch ``eco/relock-corner.patch``, which make applies with
``eco/recovery.patch`` to copies of ``tb/`` and ``rtl/``; ``tb/`` stays
the locked bench.

The patch adds the relock case of the reference model's worst fault to the
fault test (``+test=faults +case=relock +stream=2 +start=26000`` with
``+first=fast`` for +2% and ``+first=slow`` for -2%): every converter at
-200 ppm, symbols at -100 ppm, the paths of the model, and one fault of
10,000 cycles on stream 2 that starts 26,000 cycles after the core's reset.
It checks what the other fault runs check, that every stream has been
locked for 4,096 cycles when the fault starts, and prints the relock in
its ``LOCK`` and ``FAULTS`` lines. A relock beyond 20,000 cycles prints its
figure and fails. The case joins the ECO's sign-off as two more extra bench
runs, beside the four fault runs; the existing runs' logs are unchanged by
the patch. The relock check was seen to fail on a copy of the RTL with the
lock threshold lowered to 32 (20,421 cycles).

On release 1.3's RTL both runs fail: stream 2 locks again 7,582 (+2%) and
10,201 (-2%) cycles after the return, but one symbol late, because its
home level had stopped following before the fault (run fault-model-2).
On the patched RTL they pass, at 8,261 and 5,074 cycles.

``make fault-model`` runs the reference model's 144 single faults (+2%,
-2% and a stopped clock on each stream, six ppm corners, two start times)
and fails when a faulted stream does not lock again within 20,000 cycles
of its converter's return, or another stream leaves lock, slips, changes
its delay or drifts 1/32 sample from the rest. It was seen to fail on
release 1.3's rule (two cases at 20,371), and runs in ``make signoff``.

``make eco-bit-exact`` runs every bench run without a fault, the design's
twelve, on release 1.3's RTL (commit 92c70ee) and on the patched sources,
and compares their output ports cycle by cycle. No stream is faulted or
steered in those runs, so the rule never acts there, and they must match.
It was seen to fail on a patch that changed the lock detector. The gating
checks, the loop checks, the four-state reset simulation and the mutant
patches that the bench must catch run on the patched sources as well
(``make eco-checks``); the gating mutants, which patch release 1.3's
files, run on ``rtl/``.

Release 1.3
-----------

Release 1.3 changes neither the RTL nor the testbench, which stays
release 1.1's, locked. Its bench runs, coverage and mutants are those of
release 1.2 on the new layouts, and clean-build-5 ran them all.

The gating checks are extended the other way, so that a gate held open
fails them as a gate closed too early does. Each checker also
asserts that its gate is closed in the cycles in which its group holds,
by the load conditions in the specification's Power section and in the
block's own section, and prints a ``GATING HOLD CHECKS`` line beside its
``GATING CHECKS`` line. ``make gating-checks`` needs both lines from all
29 checkers. On the release RTL all 16 bench runs pass, with 0.05 to 3.7
million hold checks a run. Each hold check was seen to fail on its own
gate with the enable tied high. ``make gating-mutants`` adds
``align_measure_open``, which holds the alignment's measurement gate open
in every cycle, as release 1.2's notes said survivor 102 does. The bench passes it, and the hold
checks catch it in 14 of the 16 runs, among them the handshake run that
the target uses.

The table gives each hold rule with the sections that state it, in the
specification unless the interface is named.

.. list-table::
   :header-rows: 1

   * - Gate
     - Checked closed while
     - Stated in
   * - Fill term (fill control)
     - neither the FIFO level (through the product stage) nor the
       configuration moved in the previous cycle
     - Power, Top
   * - Rate-step sum (fill control)
     - the fill term did not load in the previous cycle and the loop
       filter's output did not move
     - Power, Top
   * - Rate step (top)
     - the sum did not load in the previous cycle, and the stream is not
       steered in this or the previous cycle
     - Power, Top, and Streams in use
   * - Captured coefficient read data (top)
     - no partition presents ``coef_ack``
     - Power, Top, and Partition ports (interface)
   * - Alignment sums, deviations and lateness
     - a decision stands: every enabled stream locked and none faulted,
       with automatic alignment on, for 72 cycles or more, and all four
       streams enabled
     - Output alignment, and Power, Top
   * - ``eq_data``
     - no sample is delivered
     - Output alignment, and Top-level ports (interface)
   * - Lock detector
     - the stream runs, and no timing error arrived in this or the
       previous cycle
     - Lock, and Power, Top
   * - Stream-use counters
     - acquired is set with its count at 4,096 while every enabled stream
       stays locked, and every stream runs unsteered with its settle count
       at 4,096
     - Streams in use, and Power, Top
   * - Register sequencer and reply
     - the sequencer is idle with no request waiting, from the eighth edge
       after the clear
     - Resets, Power, Top, and The register port (interface)
   * - Configuration registers
     - no register write outside the coefficients
     - Power, Top, and Registers (interface)
   * - Joint estimator
     - no errors arrive
     - Joint estimator and loop filters, and Power, Top
   * - Timing detector samples and products
     - no output sample in this cycle (samples) or the previous one
       (products)
     - Timing-error detectors, and Power, Top
   * - Coefficient read registers
     - no macro access in the previous cycle
     - Power, Partition
   * - Interpolator stages
     - the stage's input carries no strobe (``valid_pipe[4]``, ``[5]``,
       ``[6]``) and ``read_clear`` is low
     - Power, Partition

Every input counts as moved in the first cycle out of reset, as the
specification's flags reset high. The configuration rule counts a write
that the register map ignores as a write, because the specification's
Power section has the configuration gate open on every register write
outside ``COEF``. The captured read data rest on the interface's
``coef_rdata``, which changes only with ``coef_ack``. The alignment's
load checks hold the sums, the lowest sum, the deviations and the
lateness to section Output alignment in every cycle in which the gate is
closed, whether a decision stands or not. The alignment's hold check
takes only cycles with all four streams enabled, because the specification has the
gate open in every cycle while a stream is disabled. It starts in cycle
73 of a decision, five cycles after the specification closes the gate,
so cycles 68 to 72 are not checked.

Sign-off names survivor 102 exactly: ``u_align.measure`` stuck at 1 in
``!measure``, in the logic of ``u_align.sum_load``. That makes the sums'
load ``!window_done`` alone, so the gate closes once a window is done
even while ``measure`` is low and the sums should clear. It is a gate
closed too early, not one held open as release 1.2's notes said, and the
load checks catch it. ``make gating-mutants`` holds it as
``align_measure_stuck``: the bench passes it in all 16 runs, and the
load checks catch it in 7 (workload, reset_stream, slips and the four
fault runs), among them the reset_stream run that the target uses. Both
readings are now caught, and the gating mutants number five.

Release 1.2
-----------

Release 1.2 changes no function and keeps release 1.1's testbench, which
is now ``tb/`` itself: ``eco/tb.patch`` was applied and removed, and the
lock compares ``tb/`` with the locked copy. The four fault runs are an
extra bench in both levels' sign-off configurations. The power changes
add three kinds of evidence; each ran in clean-build-4.

- ``make bit-exact`` runs all 16 bench runs on the release RTL and on
  the rolled-in release 1.1 RTL of commit de4356d, and compares every
  output port cycle by cycle: all 16 identical. It was seen to fail on a
  mutated output rounding. It needs the repository's history, so CI
  does not run it.
- ``make gating-checks`` binds 29 checkers to the new clock gates: each
  compares the register group behind a gate with the value that its
  ungated logic would load, and the interpolator's three gated stages
  with an ungated copy of its pipeline. All 16 bench runs passed, with
  2 to 6 million checks a run on the long runs.
- ``make gating-mutants`` applies three mutants that gate too early or
  miss a load (``fill_gain_unseen``, ``rate_step_steer_unseen``,
  ``pair_gate_early``); the checkers catch all three, and the bench
  alone catches only ``pair_gate_early``.

Sign-off's mutants in clean-build-4 catch 96.7% (control 90%) in the
partition and 90% (control 70%) at the top. One survivor is new at the
top: survivor 102 (control), ``u_align.measure`` stuck at 1 in the
enable of the alignment sums' clock gate. It opens the gate on every
cycle, which is the ungated behaviour, so no output changes and only
power does; no bench run can see it, and the gating checks hold only
that a closed gate misses no load. The other survivors are those of
release 1.1 with their verdicts unchanged.

Release 1.1
-----------

Release 1.1 changes the top's function (the specification, section
Streams in use) as an ECO, so its testbench changes are a patch,
``eco/tb.patch``, that make applies with ``eco/rtl.patch`` to copies of
``tb/`` and ``rtl/``. ``tb/`` stays the bench of release 1.0.

The patched bench adds the fault runs, a test of its own
(``tb/asrc_tb_faults.svh``, selected by ``+test=faults``), and a hook that
stops a converter's clock, which stays idle in every other run. The
sign-off configuration of the ECO lists the fault runs as an extra bench,
since the bench proper holds its twelve runs. ``make fault-runs`` runs them
on the 1.1 sources in the event-driven simulator and fails if any fails,
and ``make fault-runs-1.0`` runs them on the release 1.0 RTL and passes only
if every one fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
   * - ``+test=faults +stream=0 +start=22000 +first=fast``
     - stream 0 at +2%, then -2%, then its clock stopped, 8,000 cycles each
   * - ``+test=faults +stream=2 +start=23311 +first=stop``
     - stream 2 stopped, then +2%, then -2%
   * - ``+test=faults +stream=1 +start=24777 +first=slow``
     - stream 1 at -2%, then stopped, then +2%
   * - ``+test=faults +case=slips``
     - the slips run's faults at the instants at which the wake-count
       mutant moved them in release 1.0.1, where all four streams left lock

After bring-up the runs write no register and reset no converter. A run
fails when one of the other streams leaves lock, slips, or is out of use,
when those three drift more than 1/32 sample apart at the equalizer (the
sampling-time analysis with the faulted stream left out, from the start of
the fault), when ``STATUS.IN_USE`` never shows the faulted stream out, when
the faulted stream is not locked within 20,000 cycles of its converter's
return, leaves lock again after that, or is not in use once locked, or
when the four streams are not within the timing bounds together from
their settling time after the return. The results on both RTLs are in
``runs/fault-runs-1.rst``.

The datapath, clamps and slips runs judge release 1.0's behaviour at a
slip, which the release 1.1 rule changes, so under the patch they set
``CONTROL.MANUAL_RECOVERY`` before any sample arrives and keep it set. The
register-map checks learn ``CONTROL[5]`` and ``STATUS[12:9]``. No other
existing run changes, and all twelve pass on the 1.1 RTL.

The loop checks follow the rule on the 1.1 RTL. The estimator's model uses
the streams in use and drops a steered stream's own term, the differential
sum (S2) covers the streams in use, the integrator sum (L3) holds only
while all four streams are in use and integrating, the loop filter's model
holds the integrator while its integrate input is low, and the rate step
must be ``RATE_MAX`` while the stream is steered down and ``RATE_MIN``
while it is steered up. They read the new block's flags by name. Each new
check was seen to fail on a broken copy of the 1.1 RTL.

The sign-off configuration of the ECO counts coverage and mutants over
the patched RTL with the bench and the fault runs. In clean-build-3 they
reached 100% of lines and 99.3% of branches, and caught 28 of 30 mutants
and 18 of 20 in control logic; the bench alone, which is what a release
counts, caught 27 of 30 and 14 of 20. Two survivors remain in each list. Three have verdicts above: ``fifo_level``'s
reset (outcome free), bit 23 of the strobe clamp's low test (proved
equal) and bit 2 of the residue in the lower strobe clamp (reached, not
caught). The fourth is new to the draw:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Mutant
     - Effect and verdict
     - Status
   * - ``~full_seen`` stuck at 1 in ``u_stream0.u_fifo_read``
     - ``slip_full`` pulses in every cycle while the level stays at 240 or
       more, not only as it rises there. ``SLIP`` holds the bit, and under
       the 1.1 rule a repeated slip renews a fault that is already set,
       so the ports differ only when software clears ``SLIP`` while the
       level stays at 240 or more. A clear in the slips run while
       converter 3 ran fast was tried and dropped: the reader's bursts
       take the level below 240 and back, which is a new full slip for the
       RTL as well, and the longer fault made the run's later lock check
       fail for a reason of its own.
     - survives, not reached

Run time
--------

The runs on the RTL, with the IHP SRAM models built with ``FUNCTIONAL``,
one run of each on an otherwise idle machine. The Verilator build takes
about 2 minutes, and each event-driven run includes its own build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator (s)
     - Event-driven simulator (s)
     - Lock after release (cycles)
   * - ``workload``
     - 2.1
     - 4.5
     - 5,221
   * - ``ppm``
     - 1.9
     - 3.7
     - 7,071
   * - ``reset_stream``
     - 1.8
     - 4.0
     - 11,722, stream 1 again after 6,483
   * - ``reset_core``
     - 3.3
     - 3.8
     - 12,327, again after 10,797
   * - ``handshake``
     - 0.3
     - 1.2
     -
   * - ``coefficients``
     - 4.4
     - 7.5
     -
   * - ``slips``
     - 4.1
     - 6.7
     - 12,181, stream 2 again after 9,927, stream 3 after its full slip 36,008, all four after the recovery 9,836
   * - ``align``
     - 1.5
     - 3.6
     - 11,851
   * - ``align +gap=4``
     - 1.3
     - 4.1
     - 11,851
   * - ``datapath``
     - 2.3
     - 4.5
     -
   * - ``short_resets``
     - 0.1
     - 0.6
     -
   * - ``clamps``
     - 3.1
     - 7.9
     - 12,492 after the gains return
   * - Total
     - 26.3
     - 52
     -

Both simulators give the same lock cycles, timing figures, fitted
constants and exact counts. The coefficient run's worst access is the
exception, 144 ns in Verilator and 152 ns in the event-driven simulator,
both within the 193.4 ns bound. The cause of the difference was not
traced. On the ten runs of release 1.0 the loop checks added about 1 s of
processor time in Verilator and about 12 s to the event-driven runs with
their builds (``runs/loop-checks-1.rst``).

Mutation
--------

The sign-off mutation check runs every bench run on mutants of the RTL. A
mutant drawn at the top changes one instance, such as ``u_stream0.u_fifo``.
A mutant drawn at the partition level changes the module ``asrc_stream``
and so all four partitions alike, which no comparison between streams can
show.

Each mutant that a run was written or extended to catch lies as a patch in
``tests/mutants``. ``make mutant-kills`` (in CI and ``make signoff``)
applies each patch to a copy of the RTL, runs the bench run that must
catch it in the event-driven simulator, with the loop checks bound where
the check is one of theirs, and passes only when every patched copy fails
and the RTL passes the same runs. A surviving mutant makes it fail.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Patch
     - Mutant
     - Caught by
   * - ``phase_next_bit8``
     - Bit 8 of the phase accumulator's sum stuck at 0 (partition)
     - ``datapath``: the phase index of stream 3 differs after about
       11,000 cycles
   * - ``fifo_write_enable_stuck``
     - The FIFO memory's write enable stuck at 1 (partition, and
       ``u_stream2`` at the top)
     - ``datapath``: with ``core_clk`` stopped while the readers wait, the
       idle write port overwrites the oldest stored word
   * - ``coef_index_plus_one``
     - Phase index one higher at the coefficient address
     - ``datapath``
   * - ``coef_banks_swapped``
     - Taps 0 to 3 and 4 to 7 swapped between the coefficient memories
     - ``datapath``
   * - ``rate_max_bit12``, ``rate_min_bit12``
     - Bit 12 of ``RATE_MAX`` or ``RATE_MIN`` changed at the clamp
     - ``clamps``
   * - ``strobe_high_bit12``
     - Bit 12 of the upper strobe clamp changed
     - ``clamps``
   * - ``write_reset_second_stage``
     - The write side's reset synchronizer without the clear of its
       second stage
     - ``short_resets``
   * - ``regs_abandon_ignored``
     - The register sequencer's abandon flag ignored
     - ``short_resets``
   * - ``regs_wake_bit2``
     - Bit 2 of the register sequencer's wake count inverted
     - ``handshake``, loop check wake: the first command reaches the
       partitions at cycle 5
   * - ``home_window_stream3``
     - Stream 3's home window always true for a distance of zero or more
       (a survivor of release 1.6's draw)
     - ``faults +stream=3 +start=4000 +first=fast``: the stream comes out
       of use 3,975 cycles after its fault's start, beyond the bound of
       512

The run ``short_resets`` was added for two survivors of an earlier draw:

.. list-table::
   :header-rows: 1
   :widths: 12 42 30 16

   * - Run
     - Stimulus
     - Pass criteria
     - Catches
   * - ``short_resets``
     - Converters at +50, -70, +20 and -90 ppm, released as in the other
       runs, and 16 coefficients written. Converter 0 is reset for 3 ns
       between two rising edges of its clock. Then, with ``cfg_clk`` at
       2 ns, 24 coefficient reads are each cut off by a cfg reset 5 to
       44 ns after the request, and a write of another coefficient
       follows in the first cycle after the release.
     - Stream 0 alone stops, restarts at ``LEVEL`` 120 to 136, and all
       four run again with ``SLIP`` at 0. Every write reads back, and the
       16 coefficients hold their last values.
     - Write-side reset synchronizer, abandon flag of the core's
       sequencer

A converter reset that spans no edge of its clock reaches the write side
only through the synchronizer's asynchronous clear. Without the clear on
its second stage the writer is held for a single edge and then publishes
its old pointer, and the restarted reader takes it and slips.

At the specified 20 ns the hold of 16 ``cfg_clk`` cycles after a cfg reset
(320 ns) outlasts any coefficient access, so the core never meets a new
request before the access that was cut off has ended. At 2 ns the hold is
32 ns, and the core must drop that access itself. Without the abandon flag
it answers the new write with the old read from a ``cfg_clk`` of 3 ns
down, and the write is lost.

The run simulates 21 us, in 0.14 s with Verilator and 1.1 s with the
event-driven simulator, its build included.

Proved mutants
~~~~~~~~~~~~~~

A mutant that can change no port is proved equal to the RTL by the
equivalence checker, with the make target ``mutant-equivalence`` of
``tools/mutant_equivalence.mk``. The mutant is made from the RTL and a
patch in ``tests/mutants`` and synthesized. Its netlist is compared
register by register with the original RTL, and with the mutant's own RTL
so that the netlist is known to carry the mutation. Only exit code 0 from
both comparisons counts as a proof. The proof is made on the module that
holds the mutant, and with every register paired and every output equal
it holds for every instance of that module. The target
``mutant-equivalence-control`` runs the same proof on a mutant that
changes its module's outputs and passes only when the difference is
found.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Patch
     - Mutant
     - Result
   * - ``strobe_below_bit23``
     - Bit 23 of the sum in the low test of the strobe clamp stuck at 0
     - Equivalent, since the test ``< 0`` reads the sign bit alone
   * - ``strobe_residue_bit2``
     - Bit 2 of the residue inverted in the sum of the low clamp, the
       control
     - Different at ``strobe_offset``

Survivors
~~~~~~~~~

Nine mutants survived the sign-off draws of release 1.0. Each was worked
through again for a sequence at the ports, within the specification, that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Mutant
     - Effect and verdict
     - Status
   * - ``phase_next[8]`` stuck at 0 (partition)
     - Every accumulator loses 256 in 2^32 on about half its cycles. The
       read-side reference follows the phase to all 32 bits, and the
       phase index differs after about 11,000 cycles of the datapath run.
     - caught (``datapath``)
   * - FIFO write enable stuck at 1 (``u_stream2`` at the top, every
       partition at the partition level)
     - The idle write port writes the word at the write pointer. With
       ``core_clk`` stopped while the reader waits, the writer's view of
       the read pointer equals the reader's, so once the FIFO is full the
       oldest stored word is overwritten, and the restarted reader takes
       it. A running reader has already consumed that word.
     - caught (``datapath``)
   * - Bit 2 of the register sequencer's wake count inverted
     - An access held over a core reset reaches the partitions at cycle 5
       instead of 8 and is acknowledged about 30 ns sooner, which no port
       bound forbids. The specification now fixes the cycle, and the loop
       check wake holds it. The sign-off draw counts it caught by
       ``slips`` as well, through a check that the specification does not
       back (see Not covered).
     - caught (loop check wake, ``handshake`` and ``reset_core``)
   * - Bit 2 of the strobe residue inverted in the sum of the lower
       strobe clamp
     - The clamps run holds the lower clamp for 4,000 cycles. The wrong
       residue gives an error of 4, 8, 4 and 0 in turn, with no drift, so
       a strobe moves only when the accumulator lies within 8 of a carry
       (about 8 in 2^32 a cycle), and the offset moves by one in about 4
       of 65,536 strobes, which changes an output only if it also moves
       the phase index. About one output in a thousand runs would show
       it. It changes the ports, so it cannot be proved equal.
     - survives, reached
   * - ``fifo_level`` of stream 1 at the top without reset
     - A read of ``LEVEL1`` whose access falls on the first ``core_clk``
       edge of a core reset returns the level before the reset, where the
       RTL returns 0. The specification allows both, because the read is
       performed before or after the reset.
     - outcome free
   * - ``coef_clear`` stuck at 0, or its input ``~coef_rst_n`` stuck at 0
       (partition)
     - A coefficient command in flight at a core reset is carried out
       instead of dropped. Over about 2,600 reset instants (held reads
       and writes, a cfg reset as well, ``cfg_clk`` at 20 ns and 2 ns,
       core resets of 3 ns, one cycle and three cycles) the only port
       difference is a write that a cfg reset abandons and a core reset
       then cuts: the RTL drops it and the mutant performs it. The
       specification leaves that outcome undefined (Resets).
     - outcome free
   * - ``u_coef_reset.stage`` without reset (partition)
     - The coefficient path leaves its reset one cycle sooner, so a
       command in the third cycle after the release is performed instead
       of dropped. The interface leaves that outcome free, and no command
       reaches a partition before the eighth cycle (loop check wake). A
       command in flight at the reset is cleared asynchronously in both.
       The sweep above showed no port difference, and no difference in the
       count of commands and acknowledges. It changes a register's reset,
       so the equivalence checker, which pairs registers, cannot prove it.
     - outcome free at the partition's ports, never reached from the top

.. list-table:: Sign-off mutation check, release 1.0 (clean-build-1) and now (clean-build-2)
   :header-rows: 1

   * - Level
     - All mutants, 1.0
     - All mutants, now
     - Control logic, 1.0
     - Control logic, now
   * - ``asrc_top``
     - 28 of 30 caught, 1 set aside
     - 28 of 30 caught, 1 set aside
     - 17 of 20 caught, 5 proved equivalent, 2 set aside
     - 19 of 20 caught, 5 proved equivalent, 2 set aside
   * - ``asrc_stream``
     - 27 of 30 caught, 1 proved equivalent
     - 29 of 30 caught, 1 proved equivalent
     - 18 of 20 caught
     - 18 of 20 caught

The draws are the same in both builds. At the top, the write-enable
mutant of ``u_stream2`` and the wake-count mutant are now caught, and the
two that remain in the all-mutants draw are ``fifo_level``'s reset (outcome
free) and bit 23 of the strobe clamp's test (proved equal). In the
partition, ``phase_next[8]`` and the write enable are now caught. The
coverage of the top rose from 99.1% to 100% of lines and from 97.9% to
99.2% of branches, the clamp's two branches included.

Not covered
-----------

The bench drives and judges the ports only, and only the loop checks look
inside. The sign-off bench, its gate-level runs and its mutants run
without the loop checks, which only ``make loop-checks`` builds, on the
RTL. The symbol flag of the
strobe is checked up to the partition's port, not inside the partition.
Scan and test mode are held inactive.

The read-side reference is exact only while a run declares every rate
step and the strobe rate, which holds with the gains at zero or with a
rate step frozen at a clamp. Runs with the timing loops closed are judged
by the sampling-time analysis. The reference holds the block to the two
pipeline constants of the specification, and fits only the pointer
crossings' edges that the documents leave open. A rate step
that is off by 1 or 2 in 2^32, or the lower strobe clamp's residue bit,
shows within no bench run.

The clamps run reaches the clamps only with gains above the loop design's,
because with them no converter frequency does. It returns to lock once,
after both the rate-step and the strobe-rate clamps, and runs the
strobe-rate clamps without the read-side reference.

The symbol correction reaches three symbols. A stream displaced further
before lock stays out of absolute alignment. A stream left running after
a full slip relocks in the slips run only after 36,008 cycles, while its
level drains from 246, and stays whole symbols behind until its converter
reset. The specification gives no time for that relock, and the
documented recovery by converter reset meets the lock and timing bounds.

The slips run also requires the other three streams to stay locked while
stream 3 relocks after its full slip, which the specification does not
promise. The RTL meets it, but the sign-off mutation check found a
mutant (bit 2 of the wake count) whose only effect is to acknowledge the
first access after power-up a few cycles sooner. That shifts the run's
later stimulus by a few nanoseconds, and in that run all four streams
left lock for about 5,000 cycles while stream 3 relocked. A stream beyond
its range can therefore disturb the others' lock through the common
loop, depending on timing. This is a weakness of the design that no run
holds to a bound.
