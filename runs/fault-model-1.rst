fault-model-1
=============

Release 1.1 takes a faulted stream out of the joint estimate and steers it
back to its home level (the specification, section Streams in use). The
reference model took the rule before the RTL, and this run compared it
with release 1.0's loops, which ``MANUAL_RECOVERY`` keeps.

``model/fault_runs.py`` runs the closed loop for 66,000 cycles with the
loop design's gains. At cycle 26,000 or 27,311, after every stream has
locked and acquisition has ended, one converter is stepped to +2%, -2% or
+6%, or its clock stops, for 10,000 cycles, and then returns to its own
ppm. The 1.1 rule ran each fault on each of the four streams at each of
the six ppm corners of the Loop design document, 48 cases a fault. Release
1.0's loops ran at the first corner only. Spreads and offsets are in input
samples, at the equalizer, after the alignment delays. A relock counts
from the converter's return to the last time the stream entered lock.

.. code-block:: text

   python3 model/fault_runs.py --jobs 8 --rules auto --corners --streams 0,1,2,3 \
     --offsets 0,1311 --kinds ppm:20000,ppm:-20000,stop:0,ppm:60000 --fault-cycles 10000
   python3 model/fault_runs.py --jobs 6 --rules manual --streams 0,1,2,3 \
     --offsets 0,1311 --kinds ppm:20000,ppm:-20000,stop:0 --fault-cycles 10000

.. list-table::
   :header-rows: 1

   * - Rule
     - Fault
     - Cases
     - Others out of lock
     - Others' slips
     - Others' delay changes
     - Others' worst spread
     - Relock after the return, median / worst
     - Cases that lock twice
     - Faulted stream's offset at the end, worst
   * - 1.1
     - +2%
     - 48
     - 0
     - 0
     - 0
     - 0.021
     - 9,161 / 20,371
     - 0
     - 0.019
   * - 1.1
     - -2%
     - 48
     - 0
     - 0
     - 0
     - 0.021
     - 13,851 / 20,371
     - 2
     - 0.020
   * - 1.1
     - stop
     - 48
     - 0
     - 0
     - 0
     - 0.018
     - 9,334 / 15,828
     - 1
     - 0.015
   * - 1.1
     - +6%
     - 48
     - 0
     - 0
     - 0
     - 0.019
     - 9,604 / 21,334
     - 0
     - 0.017
   * - 1.0
     - +2%
     - 8
     - 0
     - 0
     - 8
     - 2.252
     - none in 8
     - 0
     - 8.513
   * - 1.0
     - -2%
     - 8
     - 0
     - 0
     - 8
     - 2.251
     - none in 8
     - 0
     - 7.182
   * - 1.0
     - stop
     - 8
     - 0
     - 0
     - 16
     - 2.249
     - 11,799 / 13,852
     - 0
     - 0.019

With the 1.1 rule the other three streams never left lock, never slipped,
kept their alignment delays and stayed within 0.022 sample of each other.
The faulted stream ended within 0.021 sample of the others. After a +2%,
-2% or stopped converter it locked again within 20,000 cycles of the
return in 142 of 144 cases. The two others are one case at the -200 ppm
converter corner with -100 ppm symbols, stream 2, which took 20,371
cycles for both +2% and -2%. A converter at +6% lies beyond ``RATE_MAX``,
so its FIFO fills and slips despite the steering, and took up to 21,334
cycles. Three cases entered lock twice, losing it once while the
integrator caught up.

With release 1.0's loops a +2% or -2% converter was never followed again
within the 30,000 cycles after its return, because its level had run far
from where it was and the fill term alone brings it back with a time
constant of 8,738 cycles. Its lock loss also cleared the symbol
corrections of the others, which moved them a whole symbol apart (spread
2.25 samples). The stopped clock ended in an empty slip and a restart at
128 with either rule.

Earlier forms of the rule failed and were dropped:

- Taking a stream out whenever it left lock also took streams out during
  acquisition, where locks come and go while the common loop settles, and
  the last stream locked at cycle 19,934 instead of 14,732. The rule now
  acts only once every stream has been locked for 4,096 cycles.
- Draining a faulted stream to an empty slip and restarting it at 128 put
  it back 1.6 words from where it had been at the -200 ppm corners, so it
  came back on the next symbol, and a new alignment decision moved the
  healthy streams' delays by a symbol. The home level replaced it.
- A home level that followed the level quickly took in the drift between
  the fault and its detection, up to 3.5 words at -2%, and the stream came
  back a symbol off. With a time constant of 8,192 cycles it still took in
  a FIFO that emptied while the stream showed lock (1.1 words after a
  stopped clock), and one stream came back a symbol off, so the home level
  now also holds once the level has left it by more than 18.
- Holding the faulted stream's integrator until it locked again left 4 of
  the 192 cases on a static phase error, where the fill term and the
  proportional term balance a word from home, and they never relocked.
  Letting it run whenever the stream was not steered, with the stream's
  own error left out for 512 cycles after each steering, gave 5 cases
  above 18,000 cycles. It now holds until the stream has gone 512 cycles
  unsteered.
- Judging lock as soon as the integrator ran again let 9 of 72 cases
  enter lock during the pull-in and lose it again. The lock detector of a
  faulted stream now starts after 4,096 unsteered cycles; 2,048 left 10
  of 144 such cases.

Faults on several streams
-------------------------

.. code-block:: text

   python3 model/fault_runs.py --jobs 6 --rules auto --corners --together --streams 1,2 \
     --kinds ppm:20000 --fault-cycles 10000
   python3 model/fault_runs.py --jobs 6 --rules auto --corners --together --streams 0,1,2,3 \
     --kinds stop:0 --fault-cycles 2000

With converters 1 and 2 at +2% together, streams 0 and 3 stayed locked,
slip-free and within 0.0025 sample of each other with unchanged delays,
and streams 1 and 2 locked again within 20,135 cycles of the return, 135
beyond the bound at one corner. With every converter stopped for 2,000
cycles, every stream slipped, the block started acquisition again, and
all four locked within 12,023 to 18,651 cycles of the restart at five
corners and 20,541 at the sixth (+200 ppm converters, -100 ppm symbols).
Before the restart rule, the same case collapsed onto the first stream to
relock and took up to 23,014 cycles.

The model leaves out what its general description leaves out (the Loop
design document, section What the model leaves out). The bench's fault
runs check the same kinds of fault on the RTL.
