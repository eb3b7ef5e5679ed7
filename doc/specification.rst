Specification
=============

Coelacanth-ASRC takes four converter streams, each on its own 125 MHz
oscillator, and delivers them on ``core_clk`` at two samples per symbol,
symbol-synchronous and aligned for the equalizer. The top ``asrc_top``
places the hardened partition ``asrc_stream`` four times, as ``u_stream0``
to ``u_stream3``. This document defines the arithmetic that the reference
model and the RTL share bit for bit, the resets, and the plan for clocks,
floorplan and timing.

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

Input capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~

Converter samples are captured on ``adc_clk``. Each cycle with
``adc_valid`` high writes ``{8'b0, Q, I}`` (I in bits 11:0, Q in bits
23:12) at the write pointer of the FIFO and advances it, unless the FIFO is
full (write pointer minus synchronized read pointer equals 256), in which
case the sample is dropped. Pointers are 9-bit binary counts carried across
the clock domains as Gray codes through two-flop synchronizers. The memory
address is the low eight bits of a pointer.

Reader start and slips
~~~~~~~~~~~~~~~~~~~~~~

``fifo_level`` is the synchronized write pointer minus the read pointer.
After a reset the reader waits, with ``phase`` at zero and ``running``
low, until ``fifo_level`` reaches 128; from the next cycle on it runs. A
running reader whose accumulator carries while ``fifo_level`` is zero has
an empty slip: ``slip_empty`` pulses, ``running`` falls, ``phase`` returns
to zero, and the reader waits for 128 again. When ``fifo_level`` reaches
256 the partition pulses ``slip_full`` once and keeps running. While
``running`` is low the partition's ``out_i`` and ``out_q`` are zero.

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
``out_symbol`` a fixed number of cycles after the strobe.

Top loops
---------

Strobe generator
~~~~~~~~~~~~~~~~

A 32-bit accumulator adds the strobe rate every cycle. Its carry is the
strobe. The strobe flag alternates, so every second strobe is a symbol
sample (``strobe_symbol`` = 1). The residue after a carry is in output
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

From the four errors ``e0`` to ``e3`` of one symbol:

- the common error is ``ec = e0 + e1 + e2 + e3``;
- each differential error is ``di = 4 * ei - ec``, so the four add to zero.

A gain register holds a mantissa ``g`` (16 bits, unsigned) and a shift
``s``. A loop filter updates once a symbol:

- proportional term ``P = (x * g_P) >>> s_P``;
- integrator ``A <= A + x * g_I``, at full width (48 bits), never rounded;
- integral term ``I = A >>> s_I``.

The common filter's input is ``ec`` with the ``KP_COMMON`` and
``KI_COMMON`` gains. The four differential filters share ``KP_DIFF`` and
``KI_DIFF``, so the sum of their integrators stays exactly zero. The fill
term of stream ``i`` is ``Fi = ((fifo_level_i - 128) * g_F) >>> s_F`` from
``K_FILL``, with no integrator.

- strobe rate ``= clamp(STROBE_NOMINAL + Pc + Ic, STROBE_NOMINAL +/- STROBE_SPAN)``;
- ``rate_step_i = clamp(RATE_NOMINAL + Fi - Pi - Ii, RATE_MIN, RATE_MAX)``.

Lock
~~~~

Each stream keeps a running average ``a <= a + ((e << 4) - a) >>> 4`` of
its timing error, updated once a symbol. A stream is locked when it is
running and ``|a| >> 4`` has stayed below ``LOCK_THRESHOLD`` for 256
symbols in a row; it leaves lock when it stops running or ``|a| >> 4``
reaches twice the threshold.

Output alignment
~~~~~~~~~~~~~~~~

Each stream is delayed by 0 to 7 output samples before ``eq_data``. The
delay in use is the stream's base delay from ``ALIGN`` minus twice its
symbol correction. When every enabled stream is locked, and automatic
alignment is enabled, the correction of each stream is decided once from
its FIFO level averaged over 64 cycles: a stream whose level lies more
than half a symbol (1.116 input samples) above the mean of the enabled
streams reads one symbol late and gets a correction of +1, one more than
half a symbol below it gets -1. The correction holds until some enabled
stream leaves lock. ``eq_valid`` is the strobe delayed by the fixed latency
through the partitions and the alignment.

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
       slip, and the reader waits for 128 words again. Its coefficient
       memories and coefficient path, and the other three streams, are not
       touched.
   * - ``core_rst_n``
     - Every stream restarts as above. The top's loops, configuration
       registers and alignment return to their reset values. The
       coefficient memories keep their contents. The register handshake's
       acknowledge and read-data registers are kept, so an access is
       performed exactly once, before or after the reset. The top forwards
       no access to a partition until four cycles after its own release.
   * - ``cfg_rst_n``
     - The cfg side of the register port is cleared. After release it
       holds ``reg_ack`` low and forwards no request for 16 ``cfg_clk``
       cycles, and then until it has seen the synchronized acknowledge
       low. The core side finishes an access that it has started and
       waits for the request to fall. The core's acknowledge and read-data
       registers are cleared by ``cfg_rst_n`` through a ``core_clk`` reset
       synchronizer. Core configuration is kept.

A write side's reset synchronizer is asserted by ``adc_rst_n`` or
``core_rst_n`` and released on ``adc_clk``. A read side's stream reset is
asserted by either as well and released on ``core_clk``. Registers that
feed an SRAM macro, or a register outside their own reset, take their
reset synchronously: the synchronized reset is registered once more and
applied as a synchronous clear, and the memory enable is cleared in the
same edge, so that an access in flight completes with its address held.
