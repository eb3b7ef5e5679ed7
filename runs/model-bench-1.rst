model-bench-1
=============

In run fault-model-2 the bench locked its four streams 5,623 cycles after the
core release, and the reference model locked them at 14,147 in the same
nominal case (every converter at -200 ppm, symbols at -100 ppm). This run
traces that difference and reruns the model's single faults under a stimulus
on which model and bench agree. It also explains the slow restart after every
converter stops.

Cause and fix
-------------

The gap has two causes. The larger one is the stimulus. The bench uses its
own symbol generator and a pulse windowed to six symbols, a core period of
7.272 ns, and converters that start before the core's reset ends. Its write
side takes the third converter edge after the release and publishes each
pointer four edges later. ``model/simulate.py --stimulus bench`` now gives
the model that stimulus, and it reproduces the words and publication cycles
that the bench writes into each FIFO. One sample in about 18,000 is
1 LSB off, at a rounding tie.

The second cause is in the model. Driven by the bench's own FIFO words, the
model still locked at 7,307. Its loop paths were each one cycle long (it
counted the phase register that the specification's Timing loop budget
counts), and its fill term passed through the rate pipe as well as its own.
The recovery rule also decided fault, steering and the streams in use in a
single cycle, where the RTL takes one register each, and it saw the levels
one cycle early. With the latencies of the Loop design document, section
Latencies, the model runs cycle for cycle with the RTL. In the fast relock
case all 8,078 symbol errors of the first 20,000 cycles and every lock,
fault, steering and in-use flag over the whole run are identical.
``make model-bench-lock`` checks this on both relock cases, within the
one-cycle tolerance derived in the Loop design document, section Model and
testbench.

.. code-block:: text

   bench: locked first [4733, 4568, 5592, 5204], all four 5592, last entry [4733, 4568, 44250, 5204]
   model on the trace stimulus: ... last entry [4733, 4568, 44250, 5204]; largest difference 0 cycles, within the tolerance of 1
   model on the bench stimulus: ... last entry [4733, 4568, 44250, 5204]; largest difference 0 cycles, within the tolerance of 1
   model-bench lock check passed: 2 runs within 1 cycles

With ``MODEL_BENCH_ARGS="--stimulus model"`` the check fails as it must,
with a largest difference of 10,965 cycles.

The restart after every converter stops was slow for a reason that a core
reset does not share. The locks are lost while the stopped FIFOs still
drain, and the restart fires then, about 1,890 cycles before the return. The
empty slips that follow fault every stream again, and because a restart
needed acquired, none could follow. The block came back with four faulted
streams. Their locks were judged only after 4,096 unsteered cycles, and once
two streams had locked, only those two were in use. In the model's worst case
(+200 ppm converters, -100 ppm symbols) this took 20,540 cycles. The restart
no longer waits for acquired (``rtl/asrc_stream_use.sv``, one term). It
repeats once two readers run again, so acquisition starts with no stream
faulted. The new bench case ``+test=faults +case=allstop`` shows both
behaviours in the probe's trace.

.. code-block:: text

   cycle  running locked faulted in_use acquired   (old RTL)
   26115  1111    0000   0000    1111   0          restart, converters still stopped
   26158  0000    0000   1111    0000   0          empty slips fault all four
   28154  1111    0000   1111    0000   0          readers back, all faulted
   34382  1111    0001   1111    1111   0          first lock, 6,228 after the return
                                                   (new RTL: faults cleared at 28155)

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Lock from the release, -200 ppm converters, -100 ppm symbols
     - bench 5,593, model 14,525 (own stimulus), 7,307 (bench's words)
     - bench 5,593, model 5,593 on either stimulus
   * - Relock of the bench's +2% and -2% cases (probe)
     - 8,250 and 5,057, model not comparable
     - identical to the cycle
   * - 144 single faults, model stimulus
     - worst 16,798, median 6,782 (fault-model-2)
     - worst 20,138, median 7,101, one case over 20,000
   * - 144 single faults, bench stimulus
     -
     - 140 within 13,895 (median 4,997); 4 never relock
   * - Every converter stopped 2,000 cycles, model stimulus, six corners
     - 12,022 to 20,540
     - 12,022 to 15,235
   * - Same, bench stimulus, six corners and two start times
     -
     - 5,117 to 12,202
   * - Bench ``+case=allstop``, all four locked after the return
     - 8,261
     - 8,279

The 144 single faults were run with ``make fault-model``, which now uses the
bench's stimulus. Four cases fail the bound. All are on stream 0 at the
-200 ppm corner with -100 ppm symbols (+2% at both start times, -2% and the
stopped clock at one each). The faulted stream settles 0.88 to 0.92 sample from
the others and never locks again. The other three streams keep lock, never
slip, keep their delays and stay within 0.0028 sample. On the model's own
stimulus, the corrected latencies move the worst case from 16,798 to 20,138
(+2% on stream 2, +200/-200 ppm converters, -100 ppm symbols). The relock
figures of runs fault-model-1 and fault-model-2 therefore rest on a model
that ran a cycle slow, and the bound is not shown for the RTL.

Not run or not resolved: the cause of the four cases that never relock; the
+6% and two-converter cases; the model's exactness around slips and stopped
clocks, where it follows the RTL only until the first steering after a
refill (run on the bench's stop and slips cases). The loop checks were not
rerun on the changed RTL. The six fault runs pass on it. ``make bit-exact``
passed, with all 18 runs identical on the output ports against
release 1.4.
