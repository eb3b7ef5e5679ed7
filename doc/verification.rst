Verification
============

The top-level testbench ``asrc_tb`` drives ``asrc_top`` through its ports
alone, as one instance ``dut``, and checks it against the Coelacanth-ASRC
specification and interface. It was written from those documents, not
from the RTL. It builds with the simulator's ``--binary --timing`` flow,
runs once for each ``+test=NAME`` plusarg, and ends every run with
``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog. The loop
checks of ``tb/asrc_loop_checks.sv`` are bound into the RTL, where they
watch the timing loops that the ports do not show.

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

Exact datapath check
~~~~~~~~~~~~~~~~~~~~

The datapath run replaces the symbol stream with pseudo-random samples
over the full 12-bit range, from a generator of each converter's own, and
records every sample that a converter delivers, in the order of
``adc_valid``. Its coefficient table is the same for every phase index:

.. list-table::
   :header-rows: 1

   * - Tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Coefficient
     - -77
     - 181
     - -455
     - 1103
     - 907
     - -333
     - 157
     - -45

An output then depends only on the eight delivered samples of its window,
and not on the phase index. The taps are odd, of mixed sign and all
different, and their magnitudes add to 3258, so about one output in forty
saturates.

For every ``eq_valid`` and every stream, the bench computes the sum,
rounding and saturation of the specification (Specification, section
Interpolation and rounding) for the windows whose newest sample is that
of the previous output or up to two samples later. Both I and Q must equal one of them
exactly. A stream's first match is sought over the whole record, and up
to 16 nonzero outputs may match nothing before it, while the delay line
still holds words from before the first sample consumed. A zero output is
accepted before the first match and while the reader is stopped by the
run's empty slip. After the restart the window may step back by up to
three samples, because the phase returns to zero, and the following
outputs are checked as before. The newest sample of a window must be at
most 272 deliveries old (the 256 FIFO words and a margin for the delay
line and the output latency).

The four converters share one clock and one release time, and the
timing-loop gains are written to zero and the automatic alignment
turned off before the first sample is delivered. The fill term then
gives identical partitions identical rate steps, so the readers start
in the same cycle and every stream's window ends at the same delivered
sample. The bench checks this on every output, for stream 0 until its
gap starts. It shows a wrong window choice (the borrow of the strobe
offset), which the values alone cannot show when the window may advance
by zero to two samples.

Derived bounds
~~~~~~~~~~~~~~

A register access, from ``reg_req`` rising to ``reg_ack`` seen high by the
master, must take at most 6 ``cfg_clk`` cycles plus 20 ``core_clk``
cycles. The ``cfg_clk`` part covers the input register, the two-flop
acknowledge synchronizer, the output register, one cycle of phase and the
master's sampling on the falling edge. The ``core_clk`` part covers the
two-flop request synchronizer with one cycle of phase, decoding and issue
to the partitions with their input registers (3), the coefficient command
(``coef_ack`` within 10 cycles, because at most five strobes come in a
row at the clamped strobe rate), and ``coef_ack`` back through the
partition's output register, the top's input register and the acknowledge
register (3). At the specified clocks this is 265 ns.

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
checkers reporting and none of them failed. CI and ``make signoff`` run it.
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
``core_clk`` is 7.272 ns in every run.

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
       cycle after release; a cfg reset just after a core reset while a
       read is in flight, followed by a write (8 points); a core reset at
       16 points of a read and at 8 points of a coefficient write; an
       access started during a core reset.
     - Reset values, field widths, read-only and unlisted addresses as in
       the interface. Every access after a reset returns its own data,
       and every write reads back. Each read across a core reset is
       acknowledged once. ``reg_ack`` stays low while the core is in
       reset. Monitor rules hold throughout.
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
       fills, and then returns.
     - ``SLIP`` reads exactly bit 2, stream 2 stops running, restarts at
       level 128 and relocks, the others stay locked. Clearing one bit of
       ``SLIP`` leaves the others. With converter 3 fast, ``LEVEL3``
       reaches 244, stream 3 keeps running, and ``SLIP`` reads exactly
       bit 7, its full slip.
       All streams are locked again within 20,000 cycles.
     - Slip contract, L4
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
       +60 ppm, one coefficient table for every phase, timing loops and
       automatic alignment off. After 5,000 outputs converter 0 holds
       ``adc_valid`` low for 200 samples, and 5,000 outputs follow the
       restart.
     - Every output of every stream equals the rounded and saturated sum
       of a window of delivered samples that follows the previous window.
       Streams in lockstep take the same window. ``SLIP`` reads exactly
       bit 0, stream 0 stops and outputs zero, restarts at level 128 and
       continues with the samples delivered after its gap.
     - Interpolation, rounding and saturation, delay line, FIFO pointers
       near empty, empty slip
   * - ``short_resets``
     - A converter reset shorter than its clock period, then 24 coefficient
       reads each cut off by a cfg reset, with ``cfg_clk`` at 2 ns, ten
       times its specified rate (see Mutation).
     - The stream restarts without a slip, and every write that follows a
       cut-off read is performed and reads back.
     - Write-side reset synchronizer, abandon flag of the register
       sequencer

Run time
--------

The runs on the RTL, with the IHP SRAM models built with ``FUNCTIONAL``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator (s)
     - Event-driven simulator (s)
     - Lock after release (cycles)
   * - ``workload``
     - 1.6
     - 5.9
     - 5,247
   * - ``ppm``
     - 1.8
     - 6.2
     - 7,071
   * - ``reset_stream``
     - 2.2
     - 7.1
     - 11,722, stream 1 again after 6,483
   * - ``reset_core``
     - 2.1
     - 6.7
     - 12,327, again after 10,797
   * - ``handshake``
     - 0.3
     - 1.8
     -
   * - ``coefficients``
     - 3.9
     - 11.3
     -
   * - ``slips``
     - 1.5
     - 7.1
     - 12,181, stream 2 again after 9,927
   * - ``align``
     - 1.9
     - 6.2
     - 11,851
   * - ``align +gap=4``
     - 1.3
     -
     - 11,851
   * - ``datapath``
     - 1.0
     - 4.8
     -
   * - ``short_resets``
     - 0.1
     - 1.1
     -
   * - Total
     - 18.0
     - about 64
     -

Both simulators give the same lock cycles and timing figures, and the
same counts of exact and saturated outputs in the datapath run. The loop
checks add about 1 s of processor time to the ten Verilator runs (20.6 s
against 21.6 s, the means of four repeats), about 10 s to the Verilator
build, and about 12 s to the ten event-driven runs with their builds
(``runs/loop-checks-1.rst``).

Mutation
--------

The sign-off mutation check runs every bench run on mutants of the RTL. A
mutant drawn at the top changes one instance, such as ``u_stream2.u_fifo``.
A mutant drawn at the partition level changes the module ``asrc_stream``
and so all four partitions alike, which no comparison between streams can
show.

The run ``short_resets`` was added for the survivors of a draw. Each
mutant that it catches was applied by hand to a copy of the RTL, and the
run failed on that copy and passed on the RTL.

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
found. The patches of the two mutants that ``short_resets`` catches lie
in ``tests/mutants`` as well, for a bench built from the patched copy.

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

The following mutants of the last draws change a port only outside what
the specification fixes or what a bench run of this length can reach.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Effect
   * - ``fifo_level`` of stream 1 at the top without reset
     - A read of ``LEVEL1`` whose access falls on the first ``core_clk``
       edge of a core reset returns the level before the reset (130 in a
       probe), where the RTL returns 0. The specification allows both,
       because the read is performed before or after the reset.
   * - FIFO write enable stuck at 1 (``u_stream2`` at the top, every
       partition at the partition level)
     - The idle write port writes the word at the write pointer, which is
       written again before the reader can reach it. A word is lost only
       at full, and only if the reader has not taken the oldest word
       within the three or so core cycles of the pointer synchronizers. A
       running reader consumes at least 0.85 samples a cycle, so this
       needs a reader held far behind its converter, as by a stopped
       ``core_clk``.
   * - Bit 2 of the wake count inverted
     - The sequencer accepts an access one cycle after its clear instead
       of four. An access held over a core reset is acknowledged about
       30 ns sooner (254 to 276 ns after the release, against 287 to
       320 ns for the RTL in a probe). The top still forwards nothing to a
       partition until four cycles after its own release, as the
       specification asks.
   * - Bit 2 of the strobe residue inverted in the sum of the low clamp
     - While the strobe rate is held at its lower clamp, the accumulator
       is off by 4 in 2^32 and does not drift. This moves a strobe or its
       offset only when the residue lies within 4 of a boundary, and
       changes an output only if that offset also moves the phase index.
   * - ``phase_next[8]`` stuck at 0 (partition)
     - Every accumulator loses 256 in 2^32 on about half of its cycles,
       0.03 ppm of rate, which the loops take up. With the loops off it
       delays a consumption by one cycle now and then, in all four
       streams at once, which the window check allows.
   * - ``coef_clear`` stuck at 0, or its input ``~coef_rst_n`` stuck at 0
       (partition)
     - A coefficient command in flight at a core reset is carried out
       instead of dropped, in every partition alike. A write is then made
       twice with the same data. The extra acknowledge arrives while the
       top is held in reset or idle, or counts for the same access issued
       again, with the same data.
   * - ``u_coef_reset.stage`` without reset (partition)
     - The coefficient path leaves its reset one cycle sooner. The top
       forwards no command for four more cycles, so none meets the
       difference.

.. list-table:: Mutation check with ``short_resets``
   :header-rows: 1

   * - Level
     - All mutants
     - Control logic
   * - ``asrc_top``
     - 28 of 30 caught, 1 set aside
     - 17 of 20 caught, 5 proved equivalent, 2 set aside
   * - ``asrc_stream``
     - 27 of 30 caught, 1 proved equivalent
     - 18 of 20 caught

Not covered
-----------

The bench drives and judges the ports only, and only the loop checks look
inside. No run drives a rate step to its clamp: the rate steps seen lie
between 0.892 and 0.925, so the clamp's branches are not reached and the
rate-step clamp check (S3) holds without the clamp acting. It was shown to
fail only on a patched copy whose differential gain was raised until the
loop reached the clamp. The symbol flag of the strobe is checked up to the
partition's port, not inside the partition. The sign-off bench, its
gate-level runs and its mutants run without the loop checks, which only
``make loop-checks`` builds, on the RTL. Scan and test
mode are held inactive. The symbol correction reaches three symbols; a
stream displaced further before lock stays out of absolute alignment.
The datapath run's coefficient table is the same for every phase, so the
phase index is judged only by the sampling-time analysis of the other
runs, and a full slip is checked for its status alone.
