fault-model-2
=============

The worst case of run fault-model-1, traced through the recovery rule's
phases in the reference model, its cause, and the rule of release 1.4
that removes it. The model is that of this run's commit; ``--steer-stop``
and ``--home-follow`` bring back release 1.3's rule.

.. code-block:: text

   python3 model/fault_trace.py --steer-stop=-4,4 --home-follow=-18,18             # 1.3, +2%
   python3 model/fault_trace.py --steer-stop=-4,4 --home-follow=-18,18 --kind ppm:-20000
   python3 model/fault_runs.py --jobs 8 --rules auto --corners --streams 0,1,2,3 \
     --offsets 0,1311 --kinds ppm:20000,ppm:-20000,stop:0,ppm:60000 --fault-cycles 10000 \
     [--steer-stop=-4,4 --home-follow=-18,18]

Where the time goes
-------------------

Stream 2, every converter at -200 ppm, symbols at -100 ppm, a +2% fault of
10,000 cycles from cycle 26,000. Cycles count from the converter's return,
distances are the averaged level less home in 1/16 word, and the integral
is the stream's differential integrator (2^32 is one sample a cycle).

.. code-block:: text

   cycle  faulted steered integrating judged locked  distance  integral
     320     1      up        0          0      0       -19     -72,979
     348     1      -         0          0      0        -4     -72,979
     860     1      -         1          0      0        13     -72,979
    4444     1      -         1          1      0        14     227,586
    8114     1     down       1          1      0        19     854,728
    8165     1      -         0          0      0         4     854,728
    8677     1      -         1          0      0        -3     854,542
   12261     1      -         1          1      0        -2     548,473
   20371     0      -         1          1      1        -3      14,162

Steering up ended at a distance of -4, but the level ran on to +13 before
the stream was unsteered for 512 cycles. The averaged level lags the level
by its 16-cycle average, and a rate step reaches the reader 10 cycles after
the decision, while steering up moves the level by 0.06 word a cycle: the
level overshoots by about 18. A distance of +13 to +14 lies close to the
half-symbol point of the timing detector (one output sample, about 18 from
the stable point), where its pull is weak. The proportional term held the
stream there, and once the integrator ran, it wound the wrong way, towards
the neighbouring symbol, for 7,250 cycles until the distance reached 19 and
the stream was steered again. The lock detector then had to wait 4,096
unsteered cycles, and lock came only once the integrator had unwound,
8,110 cycles after it was judged again. Of the 20,371 cycles, 7,250 went
to the wrong-way pull-in and 8,110 to unwinding it.

The -2% case at the same corner ends the same way (steered up last, +13
after the lag, locked at 20,371), and so does the +6% case (21,334). The
corner matters because stream 2 sits 3 below home there, so the overshoot
after steering up carries it furthest towards the half-symbol point; at
the other corners the last steering, or the stream's place, leaves it
further from that point.

The fix
-------

The window that ends steering moves by the overshoot. Steering now ends
once the distance lies within -16 to 15, the distances whose bits from
bit 4 up are all equal, so a stream steered up comes to rest near +2 and
one steered down near +3. The window is a constant of the comparator that
release 1.3 already has, and in the routed top the change is two pin moves
a stream.

With only that change, one stopped-clock case (stream 2, +200 ppm
converters, +100 ppm symbols) locked, lost lock and locked again at 19,133.
The bench's relock case showed a second cause (run fault-model-2's bench
figures below): after an early lock the loops still settle by up to two
words, slowly, and home, which followed only within 18, was left behind,
so the stream was steered back beside the symbol it had before the fault
and locked a symbol late. Home now follows while bits 8 to 5 of the
distance are all equal, within -32 to 31, a window that repeats every 32
words. A draining FIFO passes each repeat in a few cycles, in which home
moves by less than 1/16 word, so the stopped-clock case keeps the
protection that the window of 18 gave it; without any window, three
stopped or +6% cases never relocked. The follow window needs the
comparator's two 4-bit groups joined by a spare multiplexer in three
streams and by four spare cells in the fourth.

Results
-------

All 192 single faults at the loop design's gains and the registers' reset
values. Relock counts from the converter's return to the last entry into
lock, in cycles.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fault
     - Relock, median / worst
     - Over 20,000
     - Others out of lock, slips, delay changes
     - Others' worst spread
     - Locked twice
   * - 1.3
     - +2% / -2% / stopped
     - 9,161 / 20,371; 13,851 / 20,371; 9,334 / 15,828
     - 1; 1; 0
     - 0, 0, 0
     - 0.021 sample
     - 0; 2; 1
   * - 1.3
     - +6%
     - 9,604 / 21,334
     - 1
     - 0, 0, 0
     - 0.019
     - 0
   * - steering window alone
     - +2% / -2% / stopped
     - 11,603 / 15,703; 6,528 / 16,469; 5,046 / 19,133
     - 0
     - 0, 0, 0
     - 0.021
     - 1; 0; 1
   * - 1.4
     - +2% / -2% / stopped
     - 11,603 / 15,703; 6,528 / 16,469; 5,046 / 16,798
     - 0
     - 0, 0, 0
     - 0.021
     - 1; 1; 0
   * - 1.4
     - +6%
     - 8,107 / 15,317
     - 0
     - 0, 0, 0
     - 0.021
     - 0

With the 1.4 rule every one of the 144 +2%, -2% and stopped cases relocks
within 16,798 cycles, 3,202 inside the bound (median 6,782, against 9,598
under 1.3), and so do the 48 cases at +6% (15,317). The other three streams
keep fault-model-1's figures: none leaves lock, slips or changes its
alignment delay, and their spread stays within 0.021 sample, under 1/32.
The faulted stream ends within 0.019 sample of the others. In the worst
+2% case of 1.3 the last steering now ends at 15 and the stream settles
at 13 and then at -2, locking at 14,689; the remaining time is still a
pull-in from near the half-symbol point, now without a second steering.

Faults on several streams, rerun with the 1.4 rule:

.. code-block:: text

   python3 model/fault_runs.py --jobs 6 --rules auto --corners --together --streams 1,2 \
     --kinds ppm:20000 --fault-cycles 10000
   python3 model/fault_runs.py --jobs 6 --rules auto --corners --together --streams 0,1,2,3 \
     --kinds stop:0 --fault-cycles 2000

With converters 1 and 2 at +2% together, streams 0 and 3 stayed locked,
slip-free, within 0.0025 sample of each other and at their delays, and
streams 1 and 2 locked again within 4,770 to 20,139 cycles of the return,
139 beyond the bound at one corner (+200/-200 ppm converters, -100 ppm
symbols; 20,135 under release 1.3). With every converter stopped for 2,000
cycles the block started acquisition again, and all four locked within
12,023 to 20,541 cycles, as under release 1.3. The bound of the
specification is for one faulted stream; these two cases lie outside it
and stay as they were.

The bench
---------

The counterexample is the bench's relock case (``+test=faults
+case=relock +stream=2 +start=26000`` with ``+first=fast`` and
``+first=slow``), run with the bench patch on release 1.3's RTL and on the
patched RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - +2%: relock, result
     - -2%: relock, result
   * - 1.3
     - 7,582, locked one symbol late (fail)
     - 10,201, locked one symbol late (fail)
   * - steering window alone
     - 19,286, one symbol late (fail)
     - 8,333, one symbol late (fail)
   * - 1.4
     - 8,261, pass
     - 5,074, pass

The bench does not reproduce the model's miss on release 1.3: it misses
differently. Its streams lock at cycle 5,623, against 14,147 in the model,
and their levels then fall by two words while the loops settle. Home,
which followed only within 18, trailed the level by 19 from about cycle
19,000 and froze (averaged levels 2017, 2001, 2002, 2001 against homes
2039, 2040, 2020, 2022 at the fault). Steering then brought stream 2 back
within 18 of a stale home, where the nearest stable point lies one symbol
from where it had been, and it locked there. That is the second cause
above. The 1.3 bench relocks within the bound only because it locks on
that neighbouring symbol quickly. Why the bench locks earlier than the
model was not isolated; its converters start before the core's reset
ends, and its symbol data and pulse differ from the model's.

The four existing fault runs pass on the patched RTL, and every bench run
without a fault gives release 1.3's output ports cycle by cycle (``make
eco-bit-exact``, against commit 92c70ee).
