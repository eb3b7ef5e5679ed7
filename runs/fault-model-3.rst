fault-model-3
=============

The four single faults on stream 0 that never relocked in run
model-bench-1, traced on the testbench's stimulus, their cause in the
averaged level of the recovery rule, and the change that removes it. The
model is that of this run's commit. ``--level-guard=0`` brings back
release 1.4's averaged level.

.. code-block:: text

   python3 model/fault_trace.py --stream 0 --stimulus bench --level-guard=0   # release 1.4
   python3 model/fault_trace.py --stream 0 --stimulus bench
   make fault-model [FAULT_MODEL_STIMULUS=model] [FAULT_MODEL_ARGS=--level-guard=0]

Where the time goes
-------------------

Stream 0, every converter at -200 ppm, symbols at -100 ppm, +2% for 10,000
cycles from cycle 26,000 (case ppm20000_s0_o0). Cycles count from the
converter's return. Distances, averaged levels and homes are in 1/16
word, and the integral is the stream's differential integrator.

.. code-block:: text

   cycle  steered  judged  locked  distance  integral    averaged  home
      -4     -        0       0        14       179,215     2034   2020
    4092     -        1       0        -9      -391,850     2011   2020
    4447    up        1       0       -19      -373,213     2001   2020
    4976     -        0       0        -3      -372,597     2017   2020
    7167    up        0       0       -19      -678,725     2001   2020
    9503    up        0       0       -19      -916,514     2001   2020
   29135    up        0       0       -19    -2,455,697     2001   2020

After the return the timing loop pulls the stream towards the others, and
its averaged level falls from 2017 to 2001 within a few hundred cycles.
At a distance of -19 it is steered up, and the overshoot leaves it at
-3. The loop pulls it back, and it is steered up again, 15 times after
the first, every 1,239 to 2,720 cycles. Its lock is judged only after
4,096 unsteered cycles, so it never locks, and its integrator winds on
to -2.5 million. The stream swings between 0 and 0.8 sample from the
others, up to 0.92 over the last 2,000 cycles (run model-bench-1's final
offset).

The place the stream is pulled to is its own place among the others.
With the change below it locks there at a distance of -9. The fault is
not a symbol slip, and home and the alignment decision are right. What
is wrong is the averaged level. Its step ``(16 * fifo_level - v) >>> 4``
is floored, and with ``v`` at 1/16 word the step is -1 in every cycle at
the lower of two alternating levels and zero at the higher one. The
average therefore settles near the lower level, not at the mean, and
where between the two depends on the pattern of the levels. On the same
run, with every level recorded, the mean and the two averages read as
follows.

.. list-table::
   :header-rows: 1

   * - Stream 0
     - 16 x mean level
     - Average, release 1.4
     - Average, 4 guard bits
   * - 4,000 to 2,000 cycles before the fault
     - 2020.3
     - 2016.3
     - 2019.4 (2017 to 2022)
   * - 20,000 to 22,000 cycles after the return
     - 2015.4
     - 2001.0
     - 2014.4 (2013 to 2015)

While the fault lasted, the loops of the other streams settled by
5/16 word, and stream 0's place moved with them. Release 1.4's average
read that move as 15/16 word, while home was held at 2020, so the
stream's own place lay at -19, one beyond the steering start of 18.
Streams 1 to 3 read 2015.9, 2000.8 and 2000.5 before the fault against
means of 2016.3, 2012.3 and 2008.3. Among streams locked together the
error is anywhere from 0.4 to 11.5, and it is 14.4 for stream 0 after the
return. That leaves no margin in a window of 18 for a stream whose home
was set under one error and whose level is read under another.

The fix
-------

The averaged level keeps four guard bits below 1/16 word,
``w <= w + ((256 * fifo_level - w) >>> 4)``, and ``v = w >>> 4`` is used
as before for the distance, home, steering and the end of a fault. The
floored step then stalls within 1/16 word of the mean and not within a
word, and ``v`` lies about 1/16 word below the mean, with a ripple of 2
to 5 from the level pattern. The
steering and home windows stay as they are. In the RTL the change is the
parameter ``LEVEL_GUARD`` and four more bits in each stream's average
register and its adder (``rtl/asrc_pkg.sv``, ``rtl/asrc_stream_use.sv``).
The fill term and the alignment decision take ``fifo_level`` directly,
so runs without a fault are unchanged.

Results
-------

Relock counts from the converter's return to the last entry into lock,
in cycles. The model figures are for the 144 single faults of ``make
fault-model`` (+2%, -2% and stopped, 10,000 cycles) and the 48 at +6%.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4 average
     - 4 guard bits
   * - 144 faults, bench stimulus
     - 140 within 13,895 (median 4,997), 4 never relock
     - 144 within 14,711 (median 5,006)
   * - 144 faults, model stimulus
     - worst 20,138, median 7,101, one over 20,000
     - worst 16,789, median 7,157
   * - 48 at +6%, bench stimulus / model stimulus
     - not run / 14,688
     - 12,594 / 14,688
   * - Others' worst spread, bench / model stimulus
     - 0.0028 (144 cases) / 0.0216 sample
     - 0.0028 / 0.0231 sample (+6% on stream 0)
   * - Faulted stream locked twice, bench / model stimulus
     - 1 / 2 of 144
     - 1 / 0 of 144
   * - Bench ``+case=relock +stream=0``, +2% / -2%
     - not locked within 30,000 (fail) / same
     - 12,601 / 4,725 (pass)
   * - Bench ``+case=relock +stream=2``, +2% / -2%
     - 8,261 / 5,074
     - 11,739 / 5,074
   * - Bench ``+stream=0 +first=fast``, three faults
     - 6,063, 7,015, 5,000
     - 10,695, 4,763, 5,000
   * - Bench ``+stream=2 +first=stop``, three faults
     - 5,018, 6,336, 4,817
     - 5,018, 12,928, 7,473
   * - Bench ``+stream=1 +first=slow``, three faults
     - 4,726, 5,019, 12,052
     - 4,780, 5,019, 10,549
   * - Bench ``+case=allstop``, restart after the return
     - 8,700
     - 8,700

In every model case the other streams kept lock, never slipped and kept
their delays. With four guard bits the worst case on the bench stimulus
is +2% on stream 0 with every converter at -200 ppm and symbols at
+100 ppm, 5,289 cycles inside the bound. On the model stimulus it is the
same fault and corner at the later start, 3,211 inside. ``--level-guard=0`` gives
run model-bench-1's figures on both stimuli to the cycle.
Several bench relocks are slower than before (stream 2's +2% relock case
by 3,478 cycles, and the second fault of the stopped-clock run by 6,592),
all within the bound. On the bench stimulus the model's median moves by
9 cycles and its worst case by 816.

The stream-0 relock cases join the fault runs (``FAULT_RUNS`` in
``mk/fault_runs.mk``). On them the model runs cycle for cycle with the
bench, with the bench's stimulus at the faulted stream's seed.

.. code-block:: text

   make model-bench-lock MODEL_BENCH_RUNS="<the two stream-0 relock runs>" MODEL_BENCH_ARGS="--seed 0xFA170000"
   model on the trace stimulus: ... last entry [48592, 4499, 5798, 5634]; largest difference 0 cycles, within the tolerance of 1
   model on the bench stimulus: ... last entry [48592, 4499, 5798, 5634]; largest difference 0 cycles, within the tolerance of 1
   model on the trace stimulus: ... last entry [40716, 4499, 5798, 5634]; largest difference 0 cycles, within the tolerance of 1
   model on the bench stimulus: ... last entry [40716, 4499, 5798, 5634]; largest difference 0 cycles, within the tolerance of 1

What ran and what did not
-------------------------

``make fault-model`` passed on both stimuli, and ``make fault-runs``
passed with all eight runs. ``make model-bench-lock`` passed on its two
stream-2 runs, to the cycle, and ``make loop-checks`` and ``make
gating-checks`` passed.

``make bit-exact`` fails. Its 12 runs without a fault are identical to
release 1.4 on every output port. The 6 fault runs differ, because
their recovery now decides differently, and each is identical up to its
first fault (the first difference comes 354 cycles after it at the
earliest). The check is left as it is, and its reference for the fault
runs must be decided with this change.

The bench at this run's base commit did not compile. The all-stop case
named ``NOMINAL_SYMBOL_NS``, which the bench clock options had renamed
``nominal_symbol_ns``. That one name is corrected in
``tb/asrc_tb_faults.svh``, and every bench figure above ran with it.

Not run: synthesis and layout of the changed top, so the cell count of
the streams-in-use logic in the specification, the scan chains and the
top's timing are not updated (the change adds 16 flip-flops and widens
four adders by four bits). The faults on several streams, the scan and
X-propagation simulations and the equivalence checks were not run.
