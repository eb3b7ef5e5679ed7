Specification
=============

Coelacanth-ASRC takes four converter streams, each on its own 125 MHz
oscillator, and delivers them on ``core_clk`` at two samples per symbol,
symbol-synchronous and aligned for the equalizer. The top ``asrc_top``
places the hardened partition ``asrc_stream`` four times, as ``u_stream0``
to ``u_stream3``. It is built in IHP SG13G2. The arithmetic below is
shared bit for bit by the reference model and the RTL. Figures marked as
estimates are the plan's and will be replaced by the measured figures of
the first synthesis and layout.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, synthesized
     - Own logic cells, placed
     - Cells in the sign-off limits
   * - Partition
     - ``asrc_stream``
     - ``u_stream0`` to ``u_stream3``
     - 18,000
     - 13,513
     - 15,201
     - 36,000
   * - Top
     - ``asrc_top``
     - one
     - 15,000
     - 32,677
     - 39,018
     - 30,000
   * - Block
     -
     - four partitions and the top
     - about 87,000
     - 86,729
     - 99,822
     -

The partitions are identical and take no parameter override. Sizes are
set in the package ``asrc_pkg``. The number of taps per phase, ``TAPS``,
moves the size most. It was planned at 8, with 6 to 8 accepted, and set
after the first synthesis to the value whose cell count comes nearest
18,000 a partition. That value is 8, the top of the range, because the
first synthesis gave 15,164 cells at 8 (run stream-place-1). Throughput
does not depend on it. The arithmetic in this document is written for
``TAPS`` = 8.

SRAMs, clock gates and synchronizers are instantiated only through
wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Instances
   * - ``asrc_fifo_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_fifo``, one a partition
   * - ``asrc_coef_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``u_coef_lo`` and ``u_coef_hi``, two a partition
   * - ``asrc_clock_gate``
     - ``sg13g2_slgcp_1``
     - every clock gate
   * - ``asrc_sync``
     - a synchronizer
     - every synchronizer

Cell counts
~~~~~~~~~~~

The estimates are the requirements'. The measured counts are release
1.3's, from the clean build clean-build-5 of commit 92c70ee. The
synthesized counts are those of the synthesis reports less the macros
(a partition's three SRAMs, the top's four partitions). The placed counts
are the logic cells of the routed layouts as ``scripts/layout_figures.py``
counts them, without spare, tie, antenna, fill and decap cells. Sign-off
judges each level by its synthesized cells less buffers and tie cells,
13,193 in a partition and 31,492 at the top in clean-build-5, against the
figure in its sign-off limits (section Budgets).

Over the block the synthesized netlists hold 86,729 cells, close to the
requirements' 87,000, because the top's excess over its estimate (17,677
cells) and the four partitions' shortfall (17,948) nearly cancel. Layout
then adds 13,093 cells, so the block holds 99,822 logic cells, 15% more
than the estimate.

The partition holds 13,513 cells, 25% under its estimate, with ``TAPS``
already at the top of its range. Its first synthesis gave 15,164 cells
(run stream-place-1) and release 1.0 gave 15,066 (run clean-build-1).
Release 1.2's power changes brought it to 13,513 (run clean-build-4).
Among them, registering the sums of two products in place of each
multiplier's partial products took 384 registers out of the interpolator
(run power-stream-1). Release 1.3 synthesizes the same RTL to the same
count.

The top's own netlist holds 32,677 cells, a little over twice its
estimate. The four timing detectors, the five loop filters and the four
fill terms hold 20,950 of them, more than the whole estimate. Each
detector multiplies both rails by their previous samples, with two 12-bit
multipliers. Each loop filter scales its error by two gain mantissas and
shifts both products by up to 31 bits, one of them into its 48-bit
integrator. Each fill term shifts its product the same way and forms the
rate-step sum and its clamp tests at 50 bits. The streams-in-use logic
that release 1.1 added holds another 2,308 cells. The table splits the
synthesized netlist of clean-build-5 by block. Cells with generated names
are counted with the block whose registers they feed, as in the power
tables of run power-base-1.

.. list-table::
   :header-rows: 1

   * - Block
     - Instances
     - Cells
   * - Timing detectors
     - ``g_detect[0..3].u_detector``
     - 7,126
   * - Differential loop filters
     - ``g_rate[0..3].u_filter``
     - 7,105
   * - Fill terms, rate-step sums and clamps
     - ``g_rate[0..3].u_fill``
     - 5,011
   * - Output alignment
     - ``u_align``
     - 2,845
   * - Streams in use
     - ``u_stream_use``
     - 2,308
   * - Joint estimator
     - ``u_estimator``
     - 1,742
   * - Common loop filter
     - ``u_common_filter``
     - 1,708
   * - Lock detectors
     - ``g_detect[0..3].u_lock``
     - 1,557
   * - Strobe generator
     - ``u_strobe_gen``
     - 1,209
   * - Register block and register port
     - ``u_regs``, ``u_reg_port``
     - 1,224
   * - Converter input registers, captured partition outputs, rate steps,
       strobe stage and captured read data, with their logic and clock
       gates, and the core reset synchronizer
     - ``asrc_top`` itself
     - 842
   * - Top's own cells
     -
     - 32,677

Layout adds clock-tree, repair and hold buffers to both levels, and the
repair restructures some synthesized logic. The clock-tree, hold-buffer
and placed counts are those of ``runs/clean-build-5.rst``. The other rows
were counted by instance name in the same build's routed layouts.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``asrc_stream``
     - ``asrc_top``, own cells
   * - Synthesized
     - 13,513
     - 32,677
   * - Restructured by the repair
     - 869, replaced by 839
     - 2,900, replaced by 2,031
   * - Clock-tree buffers and inverters
     - 249
     - 979
   * - Delay cells of the skew schedule
     - 20
     - none
   * - Reset-tree and test-port buffers
     - none
     - 22
   * - Repair and port buffers
     - 1,355
     - 5,783
   * - Hold buffers
     - 94
     - 426
   * - Placed logic cells
     - 15,201
     - 39,018

Release 1.5 synthesizes the partition to the same 13,513 cells and
layout gives it the same 15,201. The top's own netlist holds 32,684 cells,
7 more than release 1.3's, although the averaged level's guard bits add
16 registers and widen four adders; the split by block was not counted
again. Its respin places 39,166 logic
cells, so the block holds 99,970 (clean build clean-build-7). Release 1.6
keeps the partition's 13,513 and 15,201 cells. The top's own netlist
holds 33,646 cells, 962 more, for the lock exit's second threshold, the
homes' limited steps and the faulted home's reference step, the fault
conditions and the alignment's decision output; its layout places 40,630
logic cells, so the block holds 101,434 (clean build clean-build-8). The
tables above stay release 1.3's split.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and pin
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - chip clock generator, centre of the north edge
     - 7.272 ns (137.5 MHz)
     - 0.218 ns
     - 0.05 ns
   * - ``adc_clk0`` to ``adc_clk3`` (``adc_clk`` at the partition)
     - converter N, south edge below partition N's south-west corner
     - 7.998 ns (125 MHz + 200 ppm)
     - 0.240 ns
     - 0.05 ns
   * - ``cfg_clk``
     - chip control clock, east edge
     - 20.0 ns (50 MHz)
     - 0.6 ns
     - 0.05 ns
   * - every clock in mode ``shift``
     - tester
     - 50.0 ns (20 MHz)
     - 1.5 ns
     - 0.05 ns

The setup uncertainty is 3% of each period. There are two modes,
``func`` and ``shift``. In ``func`` every clock is asynchronous to every
other clock. Setup and hold are checked in both modes at the slow corner
(1.08 V, 125 C) and the fast corner, with extracted parasitics and 5% OCV.

A converter may run up to 200 ppm fast. Its clock is therefore timed at
125 MHz x 1.0002, whose period of 7.9984 ns is rounded down to
7.998 ns. The nominal 8.000 ns would pass a path that fails on a
converter at its allowed limit.

Speed grade F
~~~~~~~~~~~~~

Grade F is a derivative for a faster modem, with converters at
137.5 MHz and symbols at 61.6 MBd. Every clock but ``cfg_clk`` runs 1.1
times the standard grade's. The ratio of core to converter clocks stays
1.1, so the core and converter domains behave cycle for cycle as at the
standard grade, with the same RTL, loop gains and 14-cycle loop bound.

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade
     - Grade F
   * - ``core_clk``
     - 7.272 ns, setup uncertainty 0.218 ns
     - 6.611 ns (151.25 MHz), 0.199 ns
   * - ``adc_clk0`` to ``adc_clk3``
     - 7.998 ns, 0.240 ns
     - 7.271 ns (137.5 MHz + 200 ppm), 0.219 ns
   * - ``cfg_clk``
     - 20.0 ns, 0.6 ns
     - 20.0 ns, 0.6 ns
   * - every clock in mode ``shift``
     - 50.0 ns, 1.5 ns
     - 50.0 ns, 1.5 ns
   * - partition port budgets, ``core_clk`` and ``adc_clk``
     - 3.5 ns and 3.8 ns
     - 3.2 ns and 3.5 ns

The chip's external budgets (converter input 4.0 ns, equalizer output
3.3 ns, register port 8.0 ns) and the crossings' 4.0 ns do not change
with the grade. A partition port's budget is half a cycle less setup
uncertainty, rounded down to 0.1 ns, at either grade. Both grades share
one set of constraints per level and mode, which take the periods,
uncertainties and port budgets from one table by grade
(``constraints/speed_grades.tcl``).

Grade F is a drop-in for the standard grade in the same chip floorplan:
the same outlines, pin positions, pin layers and supply pins, so its LEF
equals the standard grade's. Its sign-off configurations
(``asrc_stream_fast`` and ``asrc_top_fast``) hold ports, pins and
outline to the standard grade's routed layout. Throughput is 123.2 MS/s
a stream, two samples a symbol at 61.6 MBd. Power is held to 40.7 mW a
partition and 209.0 mW at the top, 1.1 times the standard grade's goals.

Because ``cfg_clk`` stays at 50 MHz, a ``cfg_clk`` cycle is 3.025 core
cycles in place of 2.75. The handshake responds to synchronized events
and counts no cycles, so its function is the same, but everything that
follows register traffic moves in core cycles. For a register access the
acknowledge rises on the sixth ``core_clk`` edge after the port's request
register (two synchronizer flops, the sequencer's load, its access, the
reply register and the acknowledge) and falls on the third edge after the
request falls. A coefficient access waits as well for every partition's
answer, which the sequencer takes through a register of its own. A master
that drives ``reg_req`` from a ``cfg_clk`` register and takes ``reg_ack``
at the first ``cfg_clk`` edge that shows it changed completes a register
read in 13 ``cfg_clk`` cycles at grade F. At the standard grade it takes
14, and 13 or 15 where the ``core_clk`` phase moves an edge of the
acknowledge across a ``cfg_clk`` edge: 12 and at most 2 of 800
back-to-back reads of ``ID`` (run access-time-2). The bench's master runs
on the falling edge. With it, loading the 2,048 coefficient words at the
chip's ``cfg_clk`` ended 2,921 core cycles later at grade F than at the
standard grade, and 2,721 core cycles later at the bench's 8 ns
``cfg_clk`` (run access-time-2). The lock bound counts from the end of
programming (section Lock), so it does not move with either.

I/O budgets
-----------

Every port is registered at the port on its own clock, at both levels,
and no port drives a macro pin. The constraints drive every input with
``sg13g2_buf_2`` and load every output with 20 fF. No minimum delay is
given for any interface, so data is taken as changing at the clock edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
     - Counted from
   * - Converter N (N = 0 to 3)
     - ``adcN_i[11:0]``, ``adcN_q[11:0]``, ``adcN_valid``
     - ``adc_clkN``
     - south, stream 0 westmost
     - input 4.0 ns max, 0.0 ns min
     - the clock at the pin
   * - Equalizer
     - ``eq_data0[23:0]`` to ``eq_data3[23:0]``, ``eq_valid``
     - ``core_clk``
     - north
     - output 3.3 ns max, 0.0 ns min
     - the mean arrival at the port registers
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``cfg_clk``
     - east
     - input and output 8.0 ns max, 0.0 ns min
     - the mean arrival at the port registers

Converter inputs
~~~~~~~~~~~~~~~~

The converter clock travels with its data across the analog channel, so
a converter input is timed from ``adc_clkN`` at the pin. The capture
register sees the clock after its insertion delay ``L``, which counts in
full. Setup then leaves

``7.998 - 0.240 - 4.0 + L = 3.758 ns + L``

for the wire from the pin, any hold delay and the register's setup time.
Hold needs the input path to be slower than ``L`` plus the register's
hold time and the 0.05 ns uncertainty, which is about ``L + 0.1 ns``.
The ``adc_clk`` tree keeps the capture registers near 0.5 ns, so each
converter input carries about 0.6 ns of hold delay, and about 3.5 ns
remains for the wire from the pin (estimate).

This is also why the FIFO's write clock is not scheduled early. The
FIFO's ``A_CLK`` lies at least 523 um from the partition's ``adc_clk``
pin, about 0.45 ns. An offset of -0.8 ns on it would push every other
``adc_clk`` sink to about 1.25 ns, beyond the 0.5 ns skew limit, and the
converter inputs would then miss hold by 0.8 to 1.3 ns at the slow
corner.

Equalizer output and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer and the register master share the chip's balanced clocks,
so their budgets count from the mean clock arrival at the block's port
registers. For the equalizer outputs, setup leaves

``7.272 - 0.218 - 3.3 = 3.754 ns``

from the mean arrival for the register's clock-to-output and the wire to
the pin. For the register port, each direction has

``20.0 - 0.6 - 8.0 = 11.4 ns``

for the wire and the register. With a 0.0 ns minimum, hold at either end
needs the port path to be slower than the 0.05 ns uncertainty plus the
distance of the port register's clock from the mean arrival. The port
registers are therefore kept close to the mean arrival of their clock.

The register port's inputs are captured and its outputs launched by
``cfg_clk`` registers at the east edge. The handshake's crossings into
``core_clk`` run from those registers, never from the pins.

Numbers
-------

Samples are 12-bit two's complement. Phases, rate steps and offsets are
fractions of one input sample. The constants are:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RATE_NOMINAL``
     - 3904515724 (0xE8BA2E8C)
     - 125/137.5 in 32 fraction bits
   * - ``RATE_MIN``, ``RATE_MAX``
     - 3650722202, 4080218931
     - 0.85 and 0.95, the clamp of every rate step
   * - ``STROBE_NOMINAL``
     - 3498446088 (0xD0860D08)
     - 112/137.5 in 32 fraction bits
   * - ``STROBE_SPAN``
     - 3498446
     - 0.1% of ``STROBE_NOMINAL``, the clamp of the strobe rate either way
   * - ``OFFSET_SCALE``
     - 73143
     - 125/112 in 16 fraction bits

Stream datapath
---------------

Samples flow from south to north through the partition. The converter
inputs are captured on ``adc_clk`` and written into the elastic FIFO. The
phase accumulator decides each core cycle whether an input is consumed,
and the top's strobe decides whether an output is due. The interpolator
forms each output from a window of eight consumed samples and the
coefficients of its phase, and the output is rounded to 12 bits.

Nominal output is 112 MS/s (two samples per symbol at 56 MBd) from
125 MS/s input. A stream emits at most one complex sample per core cycle.
Over time the strobe rate is 112/137.5 = 0.8145 a cycle and consumption
125/137.5 = 0.909 a cycle. The read data of every SRAM is registered at
the macro.

Input capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~

Converter samples are captured on ``adc_clk``. Each cycle with
``adc_valid`` high writes ``{8'b0, Q, I}`` (I in bits 11:0, Q in bits
23:12) at the write pointer of the FIFO and advances it, unless the FIFO is
full (write pointer minus synchronized read pointer equals 256), in which
case the sample is dropped. Pointers are 9-bit binary counts carried across
the clock domains as Gray codes through two-flop synchronizers. The memory
address is the low eight bits of a pointer. A sample that the port
register takes at ``adc_clk`` edge n is written at edge n + 3 and
published in the write pointer at n + 4, and the read side's level counts
it from the third ``core_clk`` edge after that.

Reader start and slips
~~~~~~~~~~~~~~~~~~~~~~

``fifo_level`` is the synchronized write pointer minus the read pointer.
After a reset the reader waits, with ``phase`` at zero and ``running``
low, until ``fifo_level`` reaches 128; from the next cycle on it runs. A
running reader whose accumulator carries while ``fifo_level`` is zero has
an empty slip: ``slip_empty`` pulses, ``running`` falls, ``phase`` returns
to zero, and the reader waits for 128 again. The writer drops samples at
its own view of full, which the pointer synchronizers and the write rate
put several words ahead of the reader's ``fifo_level`` (the level peaked
at 245 to 249 in simulation with a fast converter), so a full slip is
reported from 240 on: when ``fifo_level`` rises to 240 or more the
partition pulses ``slip_full`` once, whether the reader runs or waits,
and a running reader keeps running. Samples dropped at
full are lost, so the stream comes back a whole number of symbols behind
the others, by as many symbols as its level then lies above theirs. The
next alignment decision takes up to three symbols of that lag, and the
rest stays until its level is brought back. The top does so by steering the stream back to its home
level (section Streams in use), or, with ``CONTROL.MANUAL_RECOVERY`` set,
software does so by a converter reset when ``SLIP`` shows the slip. The
output of a
strobe in cycle ``k`` is zero when ``running`` is low at the end of cycle
``k``. The strobe of the cycle in which the level reaches 128 therefore
gives an interpolation at phase zero, and the strobe of an empty slip's
cycle gives zero.

If ``core_clk`` stops while a converter runs, its writer goes on until the
write pointer is 256 ahead of the read pointer as the write side last saw
it, and drops the samples after that. The stored words are kept. When
``core_clk`` runs again, a running reader continues from its oldest stored
word and a waiting reader starts with it. The level passes 240, so a full
slip is reported in either case, and the stream is whole symbols behind
the others, as after any full slip.

Phase accumulator
~~~~~~~~~~~~~~~~~

``phase`` is a 32-bit register. In every cycle in which the reader runs,
``{carry, phase} <= phase + rate_step``. A carry consumes one sample: the
read pointer advances and the FIFO word at the old read pointer enters the
delay line. The add, the carry and the pointer advance complete in the same
cycle. ``rate_step`` never exceeds 0.95, so at most one sample is consumed
in a cycle.

Delay line and window
~~~~~~~~~~~~~~~~~~~~~

The delay line holds ten samples ``d[0]`` to ``d[9]``, ``d[0]`` the newest
consumed. For a strobe in cycle ``k``, let ``p`` be ``phase`` after the add
of cycle ``k`` and ``d`` the delay line holding every sample consumed up to
and including cycle ``k``. Then

- ``m = p[31:16] - strobe_offset``, 17 bits, and the borrow ``b`` is its bit 16;
- the phase index is ``idx = m[15:8]``;
- the window is ``w[j] = d[1 + b + 7 - j]`` for ``j`` = 0 to 7, so that
  ``w[0]`` is the oldest tap and the output instant lies between ``w[3]``
  and ``w[4]`` at the fraction ``m[15:0] / 65536``.

The RTL may reach this result some cycles later, but the window and
index are exactly those defined at cycle ``k``.

Interpolation and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``c[idx][j]`` the 12-bit coefficients (``u_coef_lo`` word ``idx``
holds taps 0 to 3 in bits 11:0, 23:12, 35:24 and 47:36, ``u_coef_hi`` taps
4 to 7 the same way), each of I and Q is

``s = sum over j of c[idx][j] * w[j]``, a 27-bit signed sum, and

``y = saturate12((s + (s < 0 ? 1023 : 1024)) >>> 11)``

that is, ``s / 2048`` rounded half away from zero and saturated to
-2048..2047. The coefficients are scaled by 2048 (unity is 2048). The
partition presents ``y`` on ``out_i`` and ``out_q`` with ``out_valid`` and
``out_symbol`` a fixed number of cycles after the strobe. Each tap has
one multiplier for I and one for Q.

Coefficient access
~~~~~~~~~~~~~~~~~~

Coefficient writes and reads from the register port use a cycle in which
the interpolator does not read the coefficient memories. Such cycles
come at a rate of one minus the strobe rate. At the upper clamp of the
strobe rate, ``STROBE_NOMINAL + STROBE_SPAN`` or 0.8153 a cycle, they are
spaced by at most six cycles, so the longest run of strobes is five.
Runs of six become possible only above a strobe rate of 5/6. The port
behaviour that rests on this bound is given in the Coelacanth-ASRC
interface, section Coefficient commands.

Top loops
---------

The top's loop logic sits in the north strip. Each stream has its own
detector and rate-step logic above its partition, and the strobe
generator and joint estimator sit at the centre.

Strobe generator
~~~~~~~~~~~~~~~~

A 32-bit accumulator adds the strobe rate every cycle. Its carry is the
strobe. The strobe flag alternates, so every second strobe is a symbol
sample (``strobe_symbol`` = 1), starting with the first strobe after a
core reset. The accumulator first adds at the third ``core_clk`` edge that
sees ``core_rst_n`` high. The residue after a carry is in output
samples: its top 16 bits, ``r``, give ``strobe_offset = (r * OFFSET_SCALE)
>> 16``. Strobe, symbol flag and offset pass the same register stages to
every partition.

Timing-error detectors
~~~~~~~~~~~~~~~~~~~~~~

Each stream's detector takes the partition's outputs, with ``y[n]`` a
symbol sample, ``y[n-1]`` the sample before it and ``y[n-2]`` the symbol
sample before that, and computes once a symbol

``e = (yI[n-1] * (yI[n] - yI[n-2]) + yQ[n-1] * (yQ[n] - yQ[n-2])) >>> 10``,

saturated to 16 bits. A positive error means that the output instant is
late. A stream that is disabled in ``CONTROL`` or not running gives zero.

Joint estimator and loop filters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the four errors ``e0`` to ``e3`` of one symbol, with ``u`` the set
of streams in use (section Streams in use) and ``ni`` the number of
streams in ``u`` other than stream ``i``:

- the common error is ``ec`` = the sum of ``ej`` over ``u``;
- each differential error is ``di = ni * ei`` minus the sum of ``ej`` over
  the streams in ``u`` other than ``i``.

With all four streams in use this is ``ec = e0 + e1 + e2 + e3`` and
``di = 4 * ei - ec``, and the four add to zero. A stream out of use is
pulled onto the streams in use and moves none of them, because its
error enters neither ``ec`` nor another stream's ``di``. While a stream is
steered, its own term ``ni * ei`` is zero. The sets and counts are
registered in the cycle before they are used, so the estimator keeps its
single stage.

A gain register holds a mantissa ``g`` (bits 3:0, unsigned) and a shift
``s`` (bits 8:4), for a gain of ``g * 2^(s - 16)``. A loop filter updates
once a symbol:

- proportional term ``P = ((x * g_P) <<< s_P) >>> 16``;
- integrator ``A <= A + ((x * g_I) <<< s_I)``, at full width (48 bits), never rounded;
- integral term ``I = A >>> 16``, with ``A`` after its update.

A four-bit mantissa sets a loop gain to within 7%, which is finer than
the loops need, and keeps each gain product to a few adders.

The common filter's input is ``ec`` with the ``KP_COMMON`` and
``KI_COMMON`` gains. The four differential filters share ``KP_DIFF`` and
``KI_DIFF``, so while the same streams are in use and integrate, the sum
of their integrators stays constant. It is zero from a core reset only if
all four streams run from the first symbol on. A faulted stream's
integrator holds until the stream has gone unsteered for 512 cycles. The
fill
term of stream ``i`` is ``Fi = (((fifo_level_i - 128) * g_F) <<< s_F) >>> 16`` from
``K_FILL``, with no integrator.

- strobe rate ``= clamp(STROBE_NOMINAL + Pc + Ic, STROBE_NOMINAL +/- STROBE_SPAN)``;
- ``rate_step_i = clamp(RATE_NOMINAL + Fi - Pi - Ii, RATE_MIN, RATE_MAX)``.

The fill term carries each converter's own frequency offset from
``core_clk``, and the timing integrators carry the phase. Where the loops
settle, a differential integrator can also hold part of its stream's
offset (about 220 ppm of rate step in the ppm run), so a settled level
can lie a word or two from the level at which the fill term alone
carries the offset.

The clamps bound the rate step and the strobe rate, not the integrators,
which keep their full 48 bits. With the loop design's gains the fill term
follows a converter up to about +1.4% and -1.6% (its value at a level of
240 and of 0). A converter beyond that range cannot be followed: its FIFO
runs to full or empty slips, its timing error slides through the
detector's whole range and averages near zero, and its integrator stays
small, so the rate step stays well inside the clamp. In the reference
model one converter between -10% and +14% held the sum before the clamp
between 0.891 and 0.927 (run clamp-reach-1). A rate step or the strobe
rate therefore reaches its clamp only with gains above the loop design's.
An integrator driven beyond a clamp holds the output at the clamp until
an opposite error brings it back or a core reset clears it.

Lock
~~~~

Each stream keeps a running average ``a <= a + ((e << 4) - a) >>> 4`` of
its timing error, updated once a symbol. A stream is locked when its
reader runs and ``|a| >> 4`` has stayed below ``LOCK_THRESHOLD`` for 256
symbols in a row. It leaves lock in the cycle in which its reader stops,
and when ``|a| >> 4`` reaches five times the threshold while acquired is
clear (section Streams in use) or three times once acquired is set. For
the lock detector a steered stream counts as stopped, and so does a
faulted stream until it has gone 4,096 cycles unsteered since its fault
began. The lock detector does not look at the stream enable, so a
disabled stream that runs can show as locked, as in release 1.0.

A stream first locks while the loops still settle. The common loop and
the differential loops reach lock near the zero crossing of their pull-in,
and the fill term carries each converter's offset only after its own time
constant of 8,738 cycles, which the timing loops follow with a lag. Over
the converters' and symbols' offset range (run ppm-sweep-2) a stream's
``|a| >> 4`` reached 215 after its first lock and before acquired was set,
in the runs whose faults come after acquisition, while every stream stayed
on its symbol, so the exit lies at 240 during acquisition. Once every
enabled stream has held lock for 4,096 cycles the loops have settled, and
``|a| >> 4`` of a locked stream stayed below 117 after acquired was set,
faults included, in every run but the slips runs, whose faults manual
recovery keeps in use. The self-noise of ``a`` is about 21 at zero
offset, and its peaks over a 40,000-cycle run reach about 70. Three times
the threshold (144) lies above all of these. A converter fault is found by
whichever comes first of its lock exit, its level leaving the home's
window and its reader stopping (section Streams in use): every fault of
the sweep took its stream out of use within 405 cycles of its start (201
at +/-2%, 58 for a stopped converter, 405 for the slips run's gap). A
converter 2% off or stopped must be out of use within 512 cycles of its
fault's start, before acquired is set as well.

The lock bound of 20,000 cycles counts from the event that starts
acquisition: the release of ``core_rst_n``, the release of a converter's
reset, or the slip. When the coefficient memories are loaded before
acquisition, the count starts at the acknowledge of the last coefficient
write or at that event, whichever is later. Register accesses during
acquisition do not delay the count. The bound assumes that no converter
misses a sample (``adcN_valid`` low) during acquisition. It does not hold
after ``core_clk`` stops: every stream then slips full and the restart
keeps the integrators with every level near full, so software starts
acquisition again with a core reset, as at power-up.

Streams in use
~~~~~~~~~~~~~~

A converter that fails, runs beyond the fill term's range or stops must
cost only its own stream, once the first alignment decision is taken
(section Output alignment). The top therefore forms the joint estimate from
the streams in use and brings a faulted stream back by itself, with no
register access and no converter reset. The rule applies while
``CONTROL.MANUAL_RECOVERY`` is clear, its reset value. With the bit set,
every stream is in use and none is drained, as in release 1.0.

The top keeps these flags and levels on ``core_clk``, from the captured
partition outputs. Levels are in 1/16 word.

.. list-table::
   :header-rows: 1

   * - Name
     - Rule
   * - acquired (one flag)
     - set once every enabled stream has been locked for 4,096 cycles in a
       row; cleared by a core reset and by a restart
   * - averaged level
     - ``w <= w + ((256 * fifo_level - w) >>> 4)``, every cycle, and
       ``v = w >>> 4``
   * - home level
     - ``h``, in 1/16 word with 13 more bits below, reset to 128 words;
       while the reader runs and the stream is not faulted, equals ``v``
       until the stream has locked since the core reset or the last
       restart, and is loaded with ``v`` when an alignment decision is
       taken and when acquired is set; afterwards follows ``v`` while the
       reader runs and the stream is locked, not faulted and ``v - h``
       lies within -32 to 31 (every bit from bit 5 up equal), by
       ``(v - h) >>> 4`` at full width limited to 1/128 of 1/16 word a
       cycle before acquired is set, and by ``(v - h) >>> 13`` (a time
       constant of 8,192 cycles) once it is set; while the stream is
       faulted, takes the step of the home of the lowest-numbered stream
       whose home follows, or none; else holds
   * - faulted
     - once the stream has locked since the core reset or the last
       restart: set by an empty or full slip and while the stream is
       enabled and unlocked; at any time: while the stream is enabled and
       locked and ``v - h`` lies outside -32 to 31, and, once acquired is
       set, by leaving lock and by being enabled in ``CONTROL``; cleared
       by a restart and when the stream enters lock with its averaged
       level within 18 of its home level; a stream counts as faulted in
       the cycle in which a setting condition arises
   * - steered down or up
     - while the stream is faulted and its reader runs: set down when the
       averaged level lies more than 18 above home, up when more than 18
       below; cleared when the distance lies within -16 to 15, when the
       fault ends or the reader stops
   * - settled
     - the stream has run unsteered, since its fault began, for 512 cycles
       (its integrator runs again) or 4,096 cycles (its lock is judged
       again)

``MANUAL_RECOVERY`` clears every fault and steering in the cycle after
its write and holds them clear.

A stream is healthy when it is enabled, its reader runs and it is not
faulted, and the healthy streams are in use. ``STATUS.IN_USE`` shows the
set. One healthy stream alone would carry the common loop at a quarter of
its gain, so whenever fewer than two of two or more enabled streams whose
readers run are healthy, acquisition starts again (a restart): acquired,
every fault and every steering are cleared, and every enabled stream whose
reader runs is in use. When fewer than two streams are healthy otherwise,
every enabled stream whose reader runs and that is not steered is in use.
With only two streams enabled, a fault on either therefore restarts
acquisition, in which the other stream's lock is judged anew and its
lateness may be decided anew. A fault that starts a restart holds that
stream's integrator for one cycle.

The restart does not wait for acquired. When every converter stops, the
levels drain out of their windows, which faults every stream, and the
restart that follows clears the faults and the locks while the FIFOs
still drain, so the empty slips that come next fault nothing.
Had they faulted the streams, these would come back steered, with their
locks judged only after 4,096 unsteered cycles. The block comes back in
acquisition with no stream faulted. The restart guarantees that much and
no more. It keeps the loop integrators, the averaged levels, the lock
averages, the strobe generator and the alignment decision, which a core
reset clears, so the new acquisition starts from the loops' last state,
and it judges every lock anew. With three or more streams enabled it ends
within the first acquisition's bound of 20,000 cycles after the
converters' return, but is not faster than an acquisition from reset.
With two streams enabled the restart puts the faulted stream back in use
at once, so its error drives the common loop, and the restart has no
bound.

A steered stream reads with its rate step at ``RATE_MAX`` (steered down)
or ``RATE_MIN`` (steered up), so its level moves by about 0.04 or 0.06
word a cycle until its averaged level is back within -16 to 15 of home.
The averaged level lags the level, and the rate step reaches the reader
some cycles after the decision, so the level runs on by about 18 after
steering up and by a few after steering down, and comes to rest near home.
The window is the distances whose bits from bit 4 up are all equal. The
level is the
stream's latency in samples, so this puts the stream back on the symbol it
had before the fault, whatever was dropped or missed in between. A
converter beyond the fill term's range but within the clamps (-6.5% to
+4.5%) is held at home by repeated steering and never slips. One that
stops empties the FIFO, and the reader restarts at 128 as after any empty
slip and is then steered home.

Between steerings a faulted stream runs on its proportional term, pulled
onto the streams in use by its differential error, with its integrator
held at its value from before the fault. Once it has gone 512 cycles
without steering, its converter is taken to be back in range, and its
integrator runs again. Its lock detector starts only after 4,096 such
cycles, because the pull-in that follows the return can pass through a
short lock that would be lost again. A stream faulted near its home is
never steered and counts these cycles from the start of its fault, so its
lock is judged again about 4,096 cycles after the fault. The stream is in
use again once it locks within 18/16 word of home, a little over half of
the 35.7 (1/16 word) of one symbol, so a lock on a neighbouring symbol
does not count and
is steered away while home lies within 17.7 of the stream's latency. The
home's errors stay inside that: its lag behind a fault's drift before the
level leaves the window (at most 4), its rounding (1.2 in 10,000 cycles),
and its lag behind the fill term's remaining motion after acquired is set
(at most about 12, with time constants of 8,192 and 8,738 cycles).

The averaged level is kept in 1/256 word because the shift floors each
step. At 1/16 word the step would be -1 in every cycle at the lower of two
alternating levels and zero at the higher one, so ``v`` would settle near
the lower level and not at the mean, anywhere up to a word below it. Where
it settled would then jump by up to a word when the stream's latency moved
by a fraction of one, so a faulted stream whose home is held could come
back a word away from it even at its old place among the streams.

The home level is the stream's latency among the streams in use. It
follows a healthy stream while the distance lies within -32 to 31. After
an early lock the loops can still settle by two words or so, slowly
enough for home to follow within 31 but not always within 18. Before
acquired is set, the fill term moves every level by up to two words, at
a converter corner for 30,000 cycles and more, at about 0.003 (1/16 word)
a cycle at most, and the homes follow within 16 cycles. Their step is
limited to 1/128 (1/16 word) a cycle, about twice that motion, because a
converter fault makes no other sign before acquired is set than its level
drift (0.29 a cycle at 2%). A home drifts by at most ``32 r / (d - r)``
behind a level that drifts by ``d`` a cycle before the level leaves the
window, with ``r`` the limit: 1 (1/16 word) at 2%, 4 at 0.5%, and less
than 1 when a FIFO drains or fills. Once acquired is set, the step of a
distance below 32 is at most 1/256 (1/16 word) a cycle.

A home that lagged during acquisition, or that stood still while its
stream was faulted, could end more than half a symbol from the latency
that the other streams have by the time the stream comes back, so the
stream would come back a symbol off and the next alignment decision would
move the other streams. A faulted stream's home therefore takes the step
of the first home that follows. The levels of streams on the same symbol
move together, since the levels are their latencies, so the faulted stream
keeps its place among them. The steps round down, so a faulted home can
fall behind its reference by 1/8,192 (1/16 word) a cycle, about 1.2 in
10,000 cycles. Homes are loaded from the averaged levels when a decision
is taken and when acquired is set, so that no home kept from before a
restart, or left outside the window, outlives the decision that it
belongs to.

A stream that has not locked since the core reset or the last restart
has no latency that anything depends on: no decision includes it, and its
home equals its averaged level. Nothing but its own lock changes that, so
a slip or a converter reset during its own pull-in faults nothing, and it
acquires again from the level at which its reader restarts. Once it has
locked, its faults are held by conditions as well as set by events: a
stream that is enabled but unlocked, or locked with its level outside the
window, is faulted again in the cycle after ``MANUAL_RECOVERY`` is
cleared. A stream whose reader stops while it is enabled, by a slip or by
a converter reset, is therefore faulted before acquired is set as well. It
comes back at its home level, so the alignment decision holds through it
and no other stream moves.

Before acquired is set, a converter fault shows first as the stream's
level drift, since the stream holds lock until its error reaches five
times the threshold. The limit holds its home in place, so the level
leaves the window: by its drift alone within about 110 cycles at 2% and
500 cycles at 0.5%,
and within a few cycles when the FIFO drains. A locked stream whose level
lies outside the window is faulted, before and after acquired is set. The
fill term moves a healthy level by less than 1 (1/16 word) from its home
before acquired is set and by at most about 12 after, so it never does
so. A restart begins acquisition again with every lock judged anew, and
every home follows its level until its stream locks again. An enabled
converter that never runs keeps acquired clear and the alignment
undecided, so software must disable its stream (``CONTROL``). A stream
enabled after acquired is set is faulted and steered to its home, which
has not followed it, and reads with a lateness of zero until a new
decision, which a core reset or clearing and setting ``CONTROL`` bit 4
(automatic alignment) starts.

In the reference model, with a converter at +2%, -2% or +6% or stopped
for 10,000 cycles, on every stream at each of the six ppm corners and two
start times (192 cases), the other three streams never left lock, never
slipped, kept their alignment delays and stayed within 0.024 sample of
each other. In the 144 cases at +2%, -2% and stopped, the faulted stream
locks again within 14,711 cycles of its converter's return on the
testbench's stimulus, with which the model and the RTL run cycle for
cycle, and within 16,789 on the loop design's stimulus (run
fault-model-3). With the averaged level at 1/16 word, four cases of
stream 0 at the -200 ppm converter corner with -100 ppm symbols did not
relock (run model-bench-1). Release 1.3, which ended steering within -4
to 4 and let home follow only within 18, took up to 20,371 on the loop
design's stimulus (run fault-model-1). Two converters at +2% at once left
the other two locked, and every converter stopped for 2,000 cycles
restarted acquisition.

Output alignment
~~~~~~~~~~~~~~~~

Each stream is delayed by 0 to 7 output samples before ``eq_data``. When
every enabled stream is locked, and automatic alignment is enabled, each
stream's lateness is decided once from its FIFO level averaged over 64
cycles. A stream whose level lies more than ``k - 1/2`` symbols (``k``
times 125/56 input samples, less half a symbol) above the lowest level
among the enabled streams reads ``k`` symbols late, for ``k`` up to 3. The
delay in use is the stream's base delay from ``ALIGN`` plus two samples for
every symbol by which it is ahead of the latest enabled stream, clamped to
0 to 7. The lowest level is the reference, not the mean, because with the
streams split evenly between two symbols every level would lie near half a
symbol from the mean.

A decision needs every enabled stream locked and none faulted, so a
converter fault before the first decision holds the decision, and with it
the other streams' symbol alignment, until the faulted stream has locked
again. The
lateness of every stream then holds while each enabled stream is locked or
faulted, and is cleared to zero otherwise. A fault therefore leaves every
delay as it is, and the faulted stream comes back at its home level, so
no new decision is taken. A stream that leaves lock once acquired is set, or
whose reader stops while it is enabled, counts as faulted in that same
cycle, so no delay moves in between. A converter reset during
acquisition therefore leaves the other streams' delays as they are.

The level sums are cleared in every cycle in which no decision can be
taken, that is, while automatic alignment is off, no stream is enabled,
or an enabled stream is unlocked or faulted. Counting the first cycle in
which a decision can be taken as cycle 1, each stream's sum adds its
``fifo_level`` in cycles 1 to 64 and holds from then on. The lowest sum
among the enabled streams follows the sums by one cycle, and each
stream's deviation from it follows by one more, so the lateness is taken
from them in cycle 67. The delay in use follows the lateness by one cycle,
so ``DELAY`` and the ``eq_data`` words show it from the second edge after
it is taken. A disabled stream's lateness is zero. If the
condition is lost in cycle 67 or earlier, the sums are cleared, the
count starts again at 1 when the condition returns, and the lateness is
decided anew. A decision that stands is not measured again. A fault
clears the sums, and they hold at zero after the fault ends. A new
window runs only after the decision has been cleared with the lateness.

``eq_valid`` marks a sample from any partition that
delivered one. It follows the carry of the strobe accumulator that made
the sample by 14 ``core_clk`` cycles, and the reader cycle whose phase and
window the sample uses (cycle ``k`` of section Delay line and window) by 10
cycles, so the strobe reaches the reader 4 cycles after the carry. Every
partition sees the same strobe at the same latency,
so the streams stay in step while one of them is in reset, and
``eq_valid`` stops only while every stream's read side is in reset. It
resumes with the first strobe that reaches a reader once that reader's
side has left reset. The
equalizer outputs are registered at the north edge.

Timing loop budget
------------------

The loop from a partition's output register to its new rate step taking
effect must be at most 14 core cycles, because the loop's stability rests
on that bound. The per-stream part acts through the rate step, and the
common part through the strobe and its offset, which takes one more
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate-step path
     - Strobe path
   * - Partition output register to the top's input register
     - 1
     - 1
   * - Timing-error detector
     - 2
     - 2
   * - Joint estimator
     - 1
     - 1
   * - Loop filter, gain and integrator
     - 2
     - 2
   * - Rate-step sum and clamp, or strobe accumulator
     - 1
     - 1
   * - Strobe offset multiply
     -
     - 1
   * - Register at the top's output
     - 1
     - 1
   * - Partition's input register
     - 1
     - 1
   * - Accumulator or phase takes the new value
     - 1
     - 1
   * - Total
     - 10
     - 11

Three cycles remain on the longer path for wire pipelining found at
placement. The loop design also counts the interpolator's latency from
the accumulator to the output, which lies outside this bound. The
reference model runs with these latencies, each counted to the model cycle
that uses the value (the Loop design document, section Latencies), and must
show lock within
20,000 cycles and alignment within 1/32 sample at the ppm corners.

Memories
--------

Each partition holds three SRAMs, twelve in all.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Ports
   * - ``u_fifo``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - A writes on ``adc_clk``, B reads on ``core_clk``
   * - ``u_coef_lo``, ``u_coef_hi``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - one port on ``core_clk``

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Clock to read data
     - 5.25 to 5.45 ns
     -
   * - Address setup
     - -0.2 to -0.74 ns
     -
   * - Address hold
     - 0.3 to 0.89 ns
     -
   * - Data and mask hold
     - 1.00 to 1.09 ns
     - about 0.35 ns

An input launched from a register on the same clock edge therefore
misses the macro's hold without help. The read data leaves the macro late
in the cycle, which is why it is registered at the macro.

All pins sit on the macro's bottom edge on Metal2. Address, clock and
controls lie within 30 um of the centre of that edge, and data and mask
bits spread over its whole length. Obstructions cover Metal1 to Metal4,
so only Metal5 runs over a macro, east to west. The supply pins are
vertical Metal4 stripes across the body.

The wrappers tie the BIST inputs off and ``A_DLY`` and ``B_DLY`` to 1,
and hold the memory enable low while ``scan_en`` is high. A FIFO word
holds ``{Q, I}`` in bits 23:0, and bits 31:24 are masked off.

Clock trees and skew schedule
-----------------------------

The top builds a ``core_clk`` trunk from its pin along the north strip
to the centre of each partition's north edge, balanced to the partition's
own latency from its timing view. Each ``adc_clkN`` tree starts at its
pin below partition N's south-west corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
   * - ``core_clk``
     - at most 5.1 ns from the top pin
     - at most 0.7 ns among unscheduled sinks
   * - ``adc_clkN``
     - at most 4.6 ns
     - at most 0.5 ns among all sinks

A 256-word read plus its address wire takes most of the 7.27 ns period,
from the accumulator to both coefficient macros and to the FIFO's read
port. The SRAM clocks and the loop registers are therefore built to a
skew schedule.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock
     - Offset
     - Reason
   * - ``u_fifo`` ``B_CLK``, ``u_coef_lo`` and ``u_coef_hi`` ``CLK``
     - ``core_clk``
     - -1.0 ns
     - covers most of the SRAM hold window and gives the read path 1.0 ns
   * - phase accumulator and read-pointer registers (the loop registers)
     - ``core_clk``
     - +0.3 ns
     - their outputs drive the SRAM addresses, so this covers the rest of
       the address hold, and the rate-step input gains the same time
   * - ``u_fifo`` ``A_CLK``
     - ``adc_clk``
     - not scheduled
     - the ``adc_clk`` skew limit exempts no sink (see Converter inputs)

Offsets are taken against the mean arrival of the unscheduled sinks of the
same clock and level, at the slow corner with extracted parasitics. Every
offset lies within +/-1.2 ns of nominal, and every scheduled sink lands
within 150 ps of its entry. Early sinks are hung off an upper level of the
tree after clock tree synthesis, and late sinks get delay cells on their
own leaf net. Both are then trimmed.

With both offsets the address path keeps about 1.9 ns of setup slack at
the slow corner (estimate). SRAM inputs that the schedule leaves short of
hold, such as the data and mask pins at the fast corner, get delay cells,
about 40 a partition (estimate). The FIFO's write-side inputs get delay
cells as well, because ``A_CLK`` is not early.

The schedule is a table kept with the design. A script compares the
routed clock arrivals with it, and another checks insertion delay and
skew against the limits above.

Crossings
---------

The only crossings are the FIFO's Gray pointers and the register
handshake.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Write pointer ``adc_clk`` to ``core_clk``, read pointer back
     - two-flop synchronizer of a Gray count
   * - Request register ``cfg_clk`` to ``core_clk``, acknowledge register back
     - two-flop synchronizer
   * - Address, write data and read data
     - held stable by the handshake, qualified by the synchronized request
       or acknowledge
   * - Raw resets
     - reset synchronizer, asserted asynchronously and released synchronously

Each crossing carries ``set_max_delay 4.0 -ignore_clock_latency`` with
``set_false_path -hold``. The 4.0 ns bound is shorter than any
functional period, so the bits of one Gray count never reach the
synchronizer more than one capture edge apart. No clock groups are used,
because they would remove that bound.

Resets
------

Every reset port is raw at both levels and is synchronized where it is
used, by a synchronizer that asserts at once and releases on the second
clock edge. ``test_mode`` bypasses every reset synchronizer, so that the
raw port drives the reset directly during test.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``adc_rstN_n``
     - Stream N restarts: its write side and its read side are both held in
       reset, both pointers return to zero, samples are dropped without a
       slip, the delay line is cleared to zero, and the reader waits for
       128 words again. Its coefficient memories and coefficient path, and
       the other three streams, are not touched.
   * - ``core_rst_n``
     - Every stream restarts as above. The top's loops, configuration
       registers and alignment return to their reset values. The
       coefficient memories keep their contents. The register handshake's
       acknowledge and read-data registers are kept, so an access is
       performed exactly once, before or after the reset. An access held
       over the reset reaches the partitions at the eighth ``core_clk``
       rising edge after the first one that sees ``core_rst_n`` high, and
       no command reaches them sooner.
   * - ``cfg_rst_n``
     - The cfg side of the register port is cleared. After release it
       holds ``reg_ack`` low and forwards no request for 16 ``cfg_clk``
       cycles, and then until it has seen the synchronized acknowledge
       low. The core side finishes an access that it has started and
       waits for the request to fall. The core's read-data register is
       cleared by ``cfg_rst_n`` through a ``core_clk`` reset synchronizer.
       The core's request synchronizer and acknowledge have no reset, and
       the cfg reset reaches them only as the request's fall, through the
       synchronizer, so an access whose request is in the synchronizer
       when the cfg reset asserts can still start in the next two
       ``core_clk`` cycles and is then performed. It performs the
       master's own command, with the address and data held while
       ``reg_req`` was high: the port takes them at the first ``cfg_clk``
       edge that sees ``reg_req`` high and keeps them, through the reset
       too, until the master raises ``reg_req`` again. Core configuration
       and the coefficients are kept.

A cfg reset abandons the master's access, and a core reset that meets
the abandoned access before the core has performed it drops it, since no
request is left to start it again. Whether an access cut by both resets
is performed is therefore not defined.

A write side's reset synchronizer is asserted by ``adc_rst_n`` or
``core_rst_n`` and released on ``adc_clk``. A read side's stream reset is
asserted by either as well and released on ``core_clk``. Registers that
feed an SRAM macro, or a register outside their own reset, take their
reset synchronously: the synchronized reset is registered once more and
applied as a synchronous clear, and the memory enable is cleared in the
same edge, so that an access in flight completes with its address held.
The FIFO's read enable follows ``consume``, which the same clear takes low
through ``running``. Such a register can catch a mix of old and reset bits
at the edge at which the reset asserts, so it passes its value outside the
reset only through a second register under the same clear, at an edge
gated by the clear: a register read's reply goes out one edge behind
``read_value``, and only while the registered clear is high, and the
sequencer takes the partitions' acknowledges, which a core reset clears at
once, through a register under its own clear. For the same reason the
FIFO's pointer synchronizers take no reset. They follow the
other side's Gray pointer, which that side's reset clears, and the
registers behind them clear before a mixed pointer can reach them.

The top passes ``core_rst_n`` and ``adc_rstN_n`` raw to the partitions,
so the five core-domain synchronizers release within one cycle of each
other. A stream restarts the same way after power-up in any order of the
resets. A restart of one stream leaves the other three locked.

Test
----

The design has full scan. Registers are swapped to the ``sg13g2_sdfrbp``
family after the floorplan and stitched by location after the first global
placement. Every chain stays in one clock domain, holds at most 400
flops and never ends on a synchronizer's first stage. Shift runs at
20 MHz on every clock in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Flops at most
   * - ``asrc_stream``
     - ``core_clk``
     - 7
     - 2,800
   * - ``asrc_stream``
     - ``adc_clk``
     - 1
     - 400
   * - ``asrc_top``
     - ``core_clk``
     - 10
     - 4,000
   * - ``asrc_top``
     - ``cfg_clk``
     - 1
     - 400
   * - ``asrc_top``
     - each ``adc_clkN``
     - 1
     - 400

The chain counts are fixed at the ports, so the last column bounds the
scan flops of each domain. The first synthesis gave 1,576 flops in the
partition and about 3,300 ``core_clk`` flops in the top, so the top has
ten ``core_clk`` chains. The chain numbering at the top is given in the
Coelacanth-ASRC interface, section Top-level ports.

Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
``test_mode`` bypasses the reset synchronizers. The scan ports are
declared in the RTL of both levels, with the outputs tied low until the
chains are stitched.

Spare cells
-----------

Each level carries spare cells for metal-only changes, about 1% of its
logic cells at global placement (``spare_fraction`` in the level's
settings). They are added after the scan stitch, in clusters of six cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - ``nand2``
     - ``sg13g2_nand2_1``
   * - ``nor2``
     - ``sg13g2_nor2_1``
   * - ``inv``
     - ``sg13g2_inv_2``
   * - ``mux2``
     - ``sg13g2_mux2_1``
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``

The clusters lie on a regular grid over the core. A grid point takes a
cluster only where it falls on a row with room for the whole cluster, so
none lies on a macro, a partition or their halos, and the pitch shrinks
until enough points are taken. Detailed placement then legalizes the
cells near their points.

Every cluster has tie cells of its own. The flop's ``RESET_B`` is tied
high, and every other input is tied low, through ``sg13g2_tielo`` cells
of at most eight loads each (the library's default fanout limit). The
outputs are left open. The flop's clock, data and scan pins are tied low,
so it never toggles and belongs to no scan chain. The floorplan check and
the constraint check leave out flops whose clock pin is tied.

Instances are named ``spare_<cluster>_<kind>``, the tie cells
``spare_<cluster>_tie_high`` and ``spare_<cluster>_tie_lowN``. The gates
and tie cells are dont_touch, so repairs neither size nor remove them.
The flops are left free, because the tree builder stops on a dont_touch
flop. Every stage summary lists the spare and tie cells apart from the
other cells, and the spare check in the build fails a layout without
spares or with a spare that reaches any other net.

The layouts of release 1.3's outlines give these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells at global placement
     - Clusters
     - Spare cells
     - Tie cells
     - Pitch, um
   * - ``asrc_stream``
     - 13,513
     - 25
     - 150
     - 75
     - 129.6 by 134.8
   * - ``asrc_top``
     - 35,412
     - 60 on the grid and 4 in the band
     - 384
     - 192
     - 124.3 by 132.3

At the top, the grid's clusters all fall on the strip above the
partitions. The band under the partitions lies between grid lines, and
the channels between partitions are narrower than a cluster (35.5 um).
The converter input registers in the band would then be a partition's
height (816 um) and more from the nearest spare, and a metal-only change
there would add over 1.6 mm of wire to a converter input path. Each band
window therefore gets a cluster of its own, at the row nearest the
window's centre, within about 200 um of every converter input register
of its stream. The partition's grid covers its whole core, so every cell
there has a cluster within about one pitch.

Release 1.4's ECO uses seven of the top's spares: a multiplexer from
clusters 11, 50 and 51, and a NAND gate, a NOR gate and a multiplexer from
cluster 25 with a NAND gate from cluster 55, each within 130 um of the
cells that it drives. The search for the edits takes the nearest spare of
the kind it needs. The rewired spares keep their place and stay
dont_touch, and 377 spares are left (``runs/eco-2.rst``).

Power
-----

Each level has a goal on its power at the typical corner, on the
workload run's steady window, as sign-off measures it: 37.0 mW for
``asrc_stream`` and 190.0 mW for ``asrc_top``, the four partitions
included. Activity comes from the workload run of the routed netlist
without cell delays, so glitch power is not counted.

Budget
~~~~~~

The memories' share follows from the access counts that the function
needs. Each output reads both coefficient macros once (112 per us, 37.8 pJ
a read), each converter sample is written to the FIFO once and read once
when it is consumed (125 per us each, 33.4 and 26.0 pJ), so a partition's
memories take about 16.1 mW. The rest of the budget is the logic's.

.. list-table::
   :header-rows: 1

   * - Share
     - ``asrc_stream``
     - ``asrc_top`` (own cells)
   * - Memories
     - 16.1 mW
     -
   * - Flops and their clock tree
     - 12.0 mW
     - 30.0 mW
   * - Logic and buffers
     - 8.9 mW
     - 12.0 mW
   * - Level
     - 37.0 mW
     - 42.0 mW, and 190.0 mW with four partitions at their goal

The release figures against these shares are in the README.

Partition
~~~~~~~~~

The interpolator's three register stages hold the sums of two products,
the sums of four and the totals. Each is clocked only in the cycle that
carries a strobe, by a clock gate on ``valid_pipe[4]``, ``valid_pipe[5]``
and ``valid_pipe[6]`` (or ``read_clear``), and holds its last value
otherwise. ``sum_i`` and ``sum_q`` are therefore valid only with
``sum_valid``, and no logic may read them in other cycles. The strobe
offset is taken only with ``strobe``, and held one more stage with its
first valid stage.

Port B of the FIFO reads only on a consuming cycle: its enable is
``consume`` itself, decoded from the carry of the phase add and the FIFO
level. The path from ``u_phase.phase`` to ``u_fifo.u_ram/B_MEN`` is one of
the partition's longest, since the schedule launches the phase 0.3 ns
late and clocks the macro 1.0 ns early.

The coefficient macros' read registers are clocked only in the cycle
after an access. This relies on the macro holding ``A_DOUT`` while
``A_MEN`` is low, and on a write showing through to ``A_DOUT`` because
``A_REN`` is tied high, as the kit's model and datasheet give.

Top
~~~

Register groups that load on an enable are clocked through clock gates:
the register block's sequencer and configuration, the stream-use
counters, the alignment's sums, deviations and ``eq_data`` registers, the
lock detectors, the joint estimator, the timing detectors, the loop
filters and history (since release 1.0), and the captured coefficient
read data. Each gate's enable is the group's load condition, except in
three groups:

- The configuration registers are clocked on every register write
  outside ``COEF``, so a write that the register map ignores reloads them
  unchanged.
- The captured coefficient read data are clocked only in a cycle in which
  a partition's ``coef_rdata`` differs from the captured word. That can
  only be a cycle in which the partition presents ``coef_ack``
  (Coelacanth-ASRC interface, section Partition ports).
- The alignment's level sums, lowest sum, deviations and lateness share
  one gate. It is open in every cycle in which the sums are cleared or
  add (section Output alignment) and in the two cycles that follow each
  such cycle, in a cycle whose stream enables differ from those of the
  cycle before and in the next cycle, and in cycle 67 of a decision. With
  all four streams enabled it is therefore closed from cycle 68 for as
  long as the decision stands, and after a fault it stays open in the
  first two cycles in which no enabled stream is faulted and closes in
  the third. While any stream is disabled in ``CONTROL``, the gate is open
  in every cycle. The registers then load on every edge the values that
  section Output alignment gives them, so only the power differs.

The fill term and the rate step load only when one of their inputs moved
in the previous cycle. Flags registered beside them mark a new FIFO level,
a configuration write, a new loop-filter output and the steering states,
and reset high so that each stage loads once after reset. Any new input
to these stages must join the flags. The gates of the configuration
registers, the timing detectors, the joint estimate, the output registers,
the coefficient read data and the partitions' read side open on their
reset. The loop filters', fill terms', rate steps', lock averages',
stream-use counts' and alignment history's gates need not, so a
simulation must give every reset synchronizer's output a falling edge for
their asynchronous resets to reach their registers.

Clock trees
~~~~~~~~~~~

The trees' leaf buffers at both levels are ``sg13g2_buf_2``, which drive
up to eight flops within the slew limits. The tree builder's own choice of
``buf_4`` to ``buf_16`` cost up to 1 mW a partition.

Checks
~~~~~~

Checkers bound to every clock gate added for power assert that a closed
gate holds the value that its group's ungated logic would load, and that
the gate is closed in the cycles in which its group holds by the load
conditions of this section and of the block's own section. The
interpolator's stages are also compared with an ungated copy of its
pipeline. The checkers run on all bench runs. The power changes were
also compared port by port, cycle by cycle, with the rolled-in release
1.1 RTL on every bench run.

Floorplan
---------

Partitions are rectangles at a starting utilization of 56%, counted as
standard cells and macros over the core and taken from the synthesized
netlist. Channels between partitions are at most 40 um wide. Release 1.3
derives both outlines anew from release 1.2's netlists, whose power
changes took 11% out of the partition's first synthesized cells (section
Cell counts).

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - Standard cells
     - 173,030
     - 13,513 cells of release 1.2's synthesized netlist
   * - ``u_fifo``
     - 96,267
     - 702.83 x 136.97
   * - ``u_coef_lo`` and ``u_coef_hi``
     - 141,700
     - 2 x 596.48 x 118.78
   * - Total
     - 410,937
     -
   * - Core at 56%
     - 733,816
     - 410,937 / 0.56

The aspect follows from the macro stack. The FIFO sits on the south edge
and a turned coefficient macro above it on each side, so the core must be
at least 136.97 + 20 + 596.48 + 20 = 773.45 um tall, and the FIFO with its
halos takes 743 um of the width. Above the coefficient macros' halos, a
north band holds the output registers and the port buffers, which need
little area (59 outputs and 146 ports to the top), so the core is made
only as tall as the band needs and as wide as the area then asks.

Both dimensions are set to suit the power grid:

- The width is 30 pitches of the TopMetal1 straps, 30 x 30.24 =
  907.2 um, so that the strap pattern ends at the east edge as it starts
  at the west edge.
- The height is 214 rows, 808.92 um. A Metal5 strap of each net lies on
  every sixteenth rail of its net from the core's second rail, so the
  topmost rail of each net lies four rows from the last strap of its net,
  within half a strap pitch (eight rows). The 221 rows that a core 29
  TopMetal1 pitches wide would take left the top rails ten and twelve
  rows from a strap, and the floorplan check failed on them.

The core is therefore 907.2 x 808.92 um (733,857 um2, 56.0% at the
start), and the die, with 3.84 um and 3.78 um margins rounded to the
placement grid, 914.88 x 816.48 um (746,981 um2, against the goal of
752,000 um2). The arrangement follows the data flow:

- ``u_fifo`` sits on the south edge, centred (x = 106.08 um) and mirrored
  so that its pins face north.
- ``u_coef_lo`` sits on the west edge and ``u_coef_hi`` on the east edge,
  from y = 162.54 um, turned so that their pins face the centre. Their
  tops stand at 759.02 um, which leaves a north band of 53.7 um to the
  core's top edge.
- The accumulator sits at the centre, equidistant from the three address
  groups. The delay line sits along the FIFO's pin edge, and the
  multipliers between the coefficient macros, which leave 629.4 um
  between their halos.
- The converter pins and ``adc_clk`` are in the south-west corner, west
  of the FIFO's halo, from x = 20.16 to 70.08 um. The ports to and from
  the top are in the middle of the north edge, from x = 318.24 to
  596.64 um, at a pitch of 1.92 um on Metal4.
- Macro halos are 20 um.

The derivation gave no reason to change this arrangement. Against
release 1.2's core (910.56 x 876.96 um) the macros keep their heights,
the coefficient macros stand 3.36 um closer together, and the north band
shrinks from 121.7 to 53.7 um. The north ports stay centred on the die,
and the converter pins stay west of the FIFO's halo.

Top
~~~

The four partitions sit in a row along the south edge, stream 0
westmost, 20.16 um apart and 24 um inside the die. A north strip holds the
top's own cells. Each stream's detector and rate-step logic sits above its
partition, the strobe generator and joint estimator at the centre, the
alignment and equalizer outputs along the north edge, and the register
block in the north-east corner. The register port is on the east edge
beside the strip. The register block is gathered in the north-east corner
during global placement and is free afterwards, so that the buffers of its
ports and nets can stand beside them.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Die width
     - 4 x 914.88 + 3 x 20.16 + 2 x 24.0
     - 3,768.0 um
   * - Core width
     - the die less 19.2 um on each side (inset less the 4.8 um halo)
     - 3,729.6 um
   * - Strip bottom
     - partitions' top at 24.36 + 816.48 = 840.84 um, their 2.52 um
       halo, rounded up to a row
     - 846.72 um
   * - Top cells
     - 32,677 cells of the top's synthesized netlist
     - 470,303 um2
   * - Strip at 59%
     - 470,303 / 0.59 / 3,729.6 = 213.7 um, rounded up to rows
     - 57 rows, 215.46 um
   * - Die height
     - 846.72 + 215.46 + 3.78
     - 1,065.96 um

The strip takes the rows that the utilization of release 1.2's strip asks
for, since that strip started at 59% and routed without overflow. With 57
rows it starts at 58.5%. The die is 3,768.0 x 1,065.96 um, 4,016,537 um2,
against the goal of 4,050,000 um2, which leaves room for two more rows of
strip.

The channels between the partitions are covered by hard placement
blockages from the partitions' bottom edge to the strip, and so is the
band under the partitions, except for a window beneath each partition's
converter pins. The band has four rows (3.78 to 24.36 um, less the
halo). A window runs from the partition's west edge to 422.88 um east of
it. That is the converter pins' east end (70.18 um) and the row length
that the stream's input registers and their cells take at 50% utilization
in four rows: 25 registers at the size of their scan twins (1,589 um2),
hold cells at half that area, the 27 diodes beside the partition's
converter pins (147 um2) and a spare cluster (135 um2), 2,663 um2 in all.
The first layout of this outline put the registers, the diodes and the
spare cluster in each window, and no hold cell, 1,871 um2. Release 1.2's
band had held hold cells of converter 2's inputs.
The windows are computed by ``scripts/top_floorplan.py`` from the
partition's abstract and the top's netlist.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
   * - ``asrc_stream``
     - Metal1 to Metal5
     - horizontal Metal5 and vertical TopMetal1 straps
     - TopMetal1
   * - ``asrc_top``
     - Metal1 to Metal5
     - the partition's layers over its own area, and TopMetal2
     - TopMetal2

The top reaches a partition's supply pins on TopMetal1 from TopMetal2.
Inside a partition, a horizontal Metal5 strap of each net, 1.8 um wide,
lies over every sixteenth rail of its net (60.48 um) across the core, and
joins that rail and the TopMetal1 straps through the via stacks where the
rail crosses a TopMetal1 strap of its net. Over the FIFO, Metal5 straps of
its own cross the FIFO's vertical Metal4 stripes directly. The partition's
TopMetal1 straps stand 30.24 um apart, so that a strap of each net lies
over each supply region of a turned memory. The core is 30 of these
pitches wide and 214 rows tall (section Floorplan), so the partition has
30 TopMetal1 supply pins of each net, and its topmost rails lie four rows
from a Metal5 strap of their net. The top's own TopMetal1
straps stand 151.2 um apart for each net, because each one stacks vias
down to every rail of its net and takes horizontal tracks from the strip.
Its TopMetal2 straps, 5 um wide, stand 20 um apart for each net. No layer
lies above them, so the chip feeds them at their ends only, and sign-off
feeds them there. The rotated coefficient macros' stripes run east to west, so
the TopMetal1 straps over them reach the stripes through stacked vias.
The grid check at the floorplan stage finds every shape of both nets
connected, the macros' supply pins among them. The macros' ``VDD!`` and
``VDDARRAY!`` pins connect to ``VDD`` and ``VSS!`` to ``VSS``.

Static IR drop stays within 3% on each rail, which is 36 mV of the
1.2 V supply. The drops of the two levels add, because a partition's
cells see the top's drop at the partition's pins plus the partition's
own. The limit is split evenly, 1.5% (18 mV) at the partition from its
own pins and 1.5% at the top. The partitions draw most of the current
over a short distance, and the top carries it farthest, so neither level
has a clear claim to the larger share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Checked by
   * - Synthesized cells less buffers and tie cells
     - 1.5 times the figures in the sign-off limits, 54,000 a partition
       and 45,000 at the top
     - sign-off at each level
   * - Setup and hold, both modes, slow and fast corners, 5% OCV
     - not negative
     - sign-off at each level, and a flat timing script
   * - Crossings
     - 4.0 ns, datapath only
     - sign-off at each level
   * - Port budgets
     - as in I/O budgets
     - sign-off at the top
   * - ``core_clk`` insertion and skew
     - 5.1 ns, and 0.7 ns among unscheduled sinks
     - insertion and skew script
   * - ``adc_clk`` insertion and skew
     - 4.6 ns and 0.5 ns
     - insertion and skew script
   * - Scheduled sinks
     - within 150 ps of their entries, offsets within +/-1.2 ns
     - schedule comparison script
   * - Hold-buffer area
     - under 8% of standard-cell area at each level
     - hold-buffer area script
   * - Static IR drop
     - 1.5% at the partition plus 1.5% at the top
     - sign-off at each level
   * - Timing loop
     - 14 core cycles on both paths
     - testbench
   * - Scan chains
     - one domain, at most 400 flops each
     - floorplan and scan check in CI, scan shift simulation
   * - Utilization and channels
     - 56% at the start, channels at most 40 um (20.16 um at the top)
     - floorplan check in CI
   * - Throughput
     - 112 MS/s a stream, ``bench_output_msps`` within 111.9 to 112.1
     - sign-off goal at the top, from the workload run
   * - Lock and slip
     - no slip in 40,000 cycles with the converters up to +/-200 ppm
       apart, lock within 20,000 cycles, then within 1/32 sample
     - testbench
