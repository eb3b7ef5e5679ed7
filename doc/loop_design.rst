Loop design
===========

The timing loops of Coelacanth-ASRC place every output of the four streams
on the symbol instants of its own antenna and keep each FIFO near half
full. The common part of the four Gardner errors steers the strobe
generator, the differential parts steer each stream's rate step, and fill
control adds a term proportional to the FIFO level's distance from 128.
The arithmetic is that of the specification. This chapter gives the
gains, how they were chosen, and what the reference model shows with them.

The reference model is ``model/asrc_model.py``. ``model/simulate.py`` runs
it in closed loop with four converters carrying one QPSK symbol stream
(raised cosine, roll-off 0.35, 56 MBd with its own ppm, 700 per
component at the symbol instants), each converter at its own ppm and path
delay. It measures every output's sampling instant against the
transmitted symbol grid, so the alignment figures below are absolute.

Signs
-----

The model confirms every sign in the specification. The Gardner error is
positive when the output instant is late. Raising the strobe rate by a
fraction moves each later output earlier in the signal by that fraction,
so ``strobe rate = nominal + P + I`` is negative feedback. Lowering a
stream's rate step moves its reader back, so ``rate_step = nominal + fill
- P - I`` is negative feedback as well, and a level above 128 speeds the
reader up. With the strobe residue sent unscaled, as before the fix of the
strobe offset units, the same run shows absolute errors up to 0.077
sample, against 0.035 with the scale.

Latencies
---------

The model counts cycles from a partition output register to the model cycle
that uses a value. That is one less than the specification's Timing loop
budget, which counts every register up to and including the phase register.
The values below are those at which the model runs cycle for cycle with the
RTL (section Model and testbench).

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
     - Meaning
   * - ``OUTPUT_TO_FILTER``
     - 5
     - output register to the loop filter registers
   * - ``RATE_STEP_LATENCY``
     - 9
     - output register to the phase add that uses the new rate step
   * - ``STROBE_LATENCY``
     - 10
     - output register to the phase add that sees the new strobe
   * - ``INTERP_LATENCY``
     - 8
     - phase add of a strobe to its partition output
   * - ``FILL_LATENCY``
     - 7
     - FIFO level to the phase add that uses its fill term
   * - ``STEER_LATENCY``
     - 2
     - steering register to the phase add that reads at the clamp

The recovery rule sees the levels and running flags two cycles after the
partition gives them, and the estimator holds the streams in use two cycles
longer than the rule decides them. Until release 1.4 the model ran each loop
path one cycle long and put the fill term through the rate pipe as well,
nine cycles in all. Together with one symbol of filter update, the loops see
about 20 cycles (8.2 symbols) of delay. That is small against the loop time
constants below.

Detector gain and self-noise
----------------------------

At 700 per component the detector gives a mean error of 449 per input
sample of timing offset. The gain grows with the square of the signal
level, so the gains below assume that level at the converters. The
detector's self-noise is large, about 230 per symbol at zero offset, or
half an input sample equivalent. It falls with averaging time T as 1/T,
not as the square root of T. Averaged over 256 symbols it is near 1, so
narrow loops reach the 1/32 sample target without any noise averaging
across streams.

The four streams carry the same symbols. When they sample the same symbol
their self-noise is nearly identical, cancels in the differential errors,
and adds in the common error.

Bandwidths
----------

Two limits set the loop bandwidths.

The strobe rate is clamped to 0.1% of nominal. The common proportional
term is the common error times its gain, and the common error carries four
times the self-noise of one stream. Above a common noise bandwidth of
about 0.001 of the symbol rate the proportional term swings past the clamp
on most symbols. The clamp then cuts it unevenly around the integral
term, the integrator winds up, and the error grows. The common loop is
therefore set to a noise bandwidth of 0.001, with damping 1.

The differential loops must not be faster than the common loop. The four
differential integrators add to zero, so when three streams need the same
correction and the common loop is slow, the differential loops make it by
moving the fourth stream three times as far the other way. In simulation
that drove one stream over two symbols, which no alignment can correct.
The differential loops are set to 0.0007 with damping 1.

For a loop of noise bandwidth B and damping z, with theta = B / (z + 1/(4z)),
the proportional and integral gains per symbol are 4 z theta and
4 theta squared, each divided by 1 + 2 z theta + theta squared. A
proportional term P held for one symbol (137.5/56 = 2.455 cycles) moves a
stream by 2.455 P / 2^32 input samples through the rate step, and by 125/112
times that through the strobe rate. With the detector gain of 4 x 449 per
input sample seen by both the common and the differential errors, the
register gains follow. The four-bit mantissa rounds each gain to within
7%.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Mantissa, shift
     - Gain
     - Role
   * - ``KP_COMMON``
     - 0x18B
     - 11, 24
     - 2816
     - common proportional, 0.001 of the symbol rate
   * - ``KI_COMMON``
     - 0x0E9
     - 9, 14
     - 2.25
     - common integral
   * - ``KP_DIFF``
     - 0x189
     - 9, 24
     - 2304
     - differential proportional, 0.0007 of the symbol rate
   * - ``KI_DIFF``
     - 0x0DA
     - 10, 13
     - 1.25
     - differential integral
   * - ``K_FILL``
     - 0x1FF
     - 15, 31
     - 491,520
     - fill, time constant 8,738 cycles
   * - ``LOCK_THRESHOLD``
     - 48
     -
     -
     - lock on the averaged error

The fill term carries the mean offset of the four converters from
``core_clk``, because the differential integrators sum to zero. At the
largest setting, 491,520, a converter 200 ppm off is carried with the level
1.6 samples from 128. A weak fill term leaves that offset to accumulate in
the level: at 3.75 (mantissa 15, shift 14) the four converters at -200 ppm
drained the level from 128 to 75 in 300,000 cycles, with the strobe rate
pinned at its clamp, which is a slip within a few milliseconds, while a 40,000-cycle run moved it by less than 8 and
passed. At 491,520 the same 300,000-cycle run held every level between 126
and 130.

The lock average has a time constant of 16 symbols, and its self-noise is
about 21 at zero offset. A threshold of 48 lets a stream lock within a
few thousand cycles of its pull-in, and at 32 and below many runs never
hold lock. Releases up to 1.5 left lock at twice the threshold, which
lies above the noise's peaks (about 70 over a run) but not above the
loops' settling after a first lock, where ``|a| >> 4`` reached 215 over
the sweep of converter and symbol offsets (run ppm-sweep-2). A locked
stream therefore leaves lock at five times the threshold during
acquisition and at three times after it (specification, section Lock).

Results
-------

Every figure in this section comes from ``python3 model/simulate.py`` in
the repository's root, 40,000 cycles, seed 1, path delays of 0.1, 0.35,
0.6 and 0.85 input samples, and converters starting 40, 130, 75 and 210 ns
after reset. The corners come from ``--corners``. Errors are in input
samples. The absolute error covers every output of every stream against
the nearest half-symbol instant, and the spread covers the four equalizer
outputs of each ``eq_valid`` after the alignment delays.

.. list-table::
   :header-rows: 1

   * - Converters (ppm)
     - Symbols (ppm)
     - Lock, all streams (cycle)
     - Slips
     - Largest absolute error after lock
     - Largest spread after lock
     - Last cycle with an error of 1/32 or more
   * - +200, -200, +200, -200
     - +100
     - 13,701
     - 0
     - 0.045
     - 0.038
     - 16,528
   * - +200, -200, +200, -200
     - -100
     - 11,375
     - 0
     - 0.031
     - 0.030
     - 10,647
   * - +200 all
     - +100
     - 12,161
     - 0
     - 0.018
     - 0.027
     - 10,097
   * - +200 all
     - -100
     - 8,945
     - 0
     - 0.061
     - 0.031
     - 11,377
   * - -200 all
     - +100
     - 16,678
     - 0
     - 0.029
     - 0.007
     - 16,001
   * - -200 all
     - -100
     - 13,705
     - 0
     - 0.049
     - 0.042
     - 18,573

Every stream locks within 20,000 cycles and no FIFO slips. From cycle
18,573 on, every output at every corner lies within 1/32 sample of its
symbol instant, and the four streams lie within 1/32 of each other.
Between lock and that point the error reaches 0.061 sample. The lock
detector cannot tell 1/32 sample from its own noise (1/32 sample is 14 in
detector units, against a noise of 21), so lock can assert up to about
4,000 cycles before the slow common loop has settled. A testbench
that checks the 1/32 bound must therefore start at cycle 20,000, not at lock.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Arguments
     - Result
   * - Sum of the differential integrators
     - ``--trace``
     - constant from the cycle in which the last stream starts to run
   * - Stream 2 misses 3 samples just after its reader starts, so it runs one symbol ahead
     - ``--gap 2:300:3``
     - streams 0, 1 and 3 get a correction of +1, and the equalizer outputs carry one symbol
   * - Stream 2 misses 2 samples
     - ``--gap 2:300:2``
     - stream 2 relocks on the symbol of the others, no correction is needed
   * - Converter 1 holds ``adc_valid`` low for 200 samples
     - ``--gap 1:8000:200``
     - one empty slip, the reader restarts at level 128, stream 1 relocks at cycle 19,011
   * - Strobe residue sent without the 125/112 scale
     - ``--uncorrected-offset``
     - absolute error up to 0.077 sample

With the default delays stream 2 locks one symbol behind the others at the
first corner, and its correction of +1 puts it back on their symbol.

Streams out of use
------------------

The fault rule of the specification (section Streams in use) runs in the
model as in the RTL, and ``model/fault_runs.py`` drives one converter to
+2%, -2% or +6%, or stops its clock, once every stream has locked. Run
fault-model-1 gives the figures. The model's six corners above give the
same lock cycles with and without the rule, because no stream faults
during acquisition.

Partition vectors
-----------------

``model/stream_vectors.py`` runs the closed loop and writes the stimulus
and expected response of one partition, bit for bit, into
``build/model/``. Its docstring gives the file format and the model's
timing of the pointer crossings and the reader start.

Model and testbench
-------------------

``model/simulate.py --stimulus bench`` (and ``fault_runs.py --stimulus
bench``) gives the model the testbench's stimulus. That is its symbol
generator and seed, its pulse windowed to six symbols, its core period of
7.272 ns, the converter phases and reset order of ``start_converters`` and
the core release 3,092 ns after the signal starts. The write side's reset
lets the third converter edge after the release take the first word, and a
word's pointer is published four edges after the edge that took it. Core and
converter edges lie on the simulator's 1 ps grid, and a word published on a
core edge enters the level one cycle later.

``make model-bench-lock`` runs the bench's two relock cases with a probe
bound into the top (``tests/model_bench/lock_probe.sv``). The probe writes
the words that enter each FIFO, the publication time of each, and the loop
state. ``model/bench_lock.py`` runs the model on those words and again on the
copied stimulus. The check fails when any stream's first lock or last entry
into lock differs from the bench's by more than one cycle. The tolerance is
derived as follows.

- With these latencies the model has the RTL's every loop register, so a
  difference can only come from the crossings.
- Each pointer synchronizer adds two core cycles in the model. In the RTL a
  Gray count that changes within the capture window can be seen one cycle
  later. In a functional simulation this happens only when a publication
  falls exactly on a core edge, and the simulator and the model then both
  take the later cycle. That is one cycle for each such word, and a lock
  instant moves with it by one cycle at most.
- The probe reads the lock register at the edge after its load. That edge
  is subtracted, so it adds nothing.

STATUS shows the lock later than the probe does. The lock register reaches
``reg_rdata`` within one access, and the bench polls without a pause, so the
figure that the bench prints lies at most two accesses after the lock. By
the bench's own bound of 6 cfg cycles and 20 core cycles an access, that is
2 x (6 x 8 + 20 x 7.272) ns, or 53 core cycles. Run model-bench-1 saw 31.

What the model leaves out
-------------------------

The pointer synchronizers have no metastability. The register port is not
modelled, and neither are resets of one clock domain, the stream enables or
the base delays of ``ALIGN``. The converters carry no noise unless
``--snr-db`` is given, and the figures above were made without it.
Because the detector gain depends on the signal level, other levels need
the gains scaled by the square of the level ratio. The alignment threshold
in the model is exact (64 x 125/112 level units over 64 cycles). The
specification does not yet give that threshold as an integer. Around a slip
or a stopped clock, the running flags and slips can reach the recovery rule
a cycle apart from the RTL, so the model tracks a single stop or slip case
only until the first steering after the refill.
