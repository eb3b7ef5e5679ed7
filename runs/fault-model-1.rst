fault-model-1
=============

Release 1.1 takes a faulted stream out of the joint estimate, drains it
and restarts its reader (the specification, section Streams in use). The
reference model took the rule before the RTL, and this run compared it
with release 1.0's loops, which ``MANUAL_RECOVERY`` keeps.

``model/fault_runs.py`` runs the closed loop for 62,000 cycles with the
converters at +200, -200, +200 and -200 ppm and the loop design's gains.
At cycle 22,000, 23,311 or 24,777, after every stream has locked, one
converter is stepped to +2% or -2%, or its clock stops, for 10,000 cycles,
and then returns to its own ppm. Each of the four streams took each fault
at each start, 36 cases a rule. Spreads and offsets are in input samples,
at the equalizer, after the alignment delays.

.. code-block:: text

   python3 model/fault_runs.py --jobs 4 --rules auto,manual --streams 0,1,2,3 \
     --offsets 0,1311,2777 --kinds ppm:20000,ppm:-20000,stop:0 --fault-cycles 10000

.. list-table::
   :header-rows: 1

   * - Rule
     - Fault
     - Others out of lock
     - Others' slips
     - Others' worst spread
     - Relock after the return, worst
     - Faulted stream's offset at the end, worst
   * - 1.1
     - +2%
     - 0
     - 0
     - 0.016
     - 17,656
     - 0.017
   * - 1.1
     - -2%
     - 0
     - 0
     - 0.018
     - 16,063
     - 0.015
   * - 1.1
     - stop
     - 0
     - 0
     - 0.017
     - 16,063
     - 0.020
   * - 1.0
     - +2%
     - 0
     - 0
     - 2.249
     - none in 12 of 12
     - 8.612
   * - 1.0
     - -2%
     - 0
     - 0
     - 2.254
     - none in 12 of 12
     - 7.150
   * - 1.0
     - stop
     - 0
     - 0
     - 2.251
     - 11,732
     - 0.015

With the 1.1 rule the other three streams never left lock, never slipped
and stayed within 0.018 sample of each other, and every faulted stream
locked again within 17,656 cycles of its converter's return and ended
within 0.02 sample of the others.

With release 1.0's loops a +2% or -2% converter was never followed again
within the 30,000 cycles after its return: its level had run far from 128
and the fill term alone brings it back with a time constant of 8,738
cycles. Its lock loss also cleared the symbol corrections of the others,
which moved them a whole symbol apart (spread 2.25 samples). The stopped
clock ended in an empty slip and a restart at 128 with either rule.

Two earlier forms of the rule failed here and were dropped. Taking a
stream out whenever it left lock also took streams out during
acquisition, where locks come and go while the common loop settles, and
the last stream locked at cycle 19,934 instead of 14,732. A drain band of
16 words left streams whose level had drifted to 112 to 124 when the
converter returned, and the fill term then took up to 27,462 cycles to
bring them back to lock. Holding the faulted stream's integrator left it
on a wrong phase, and clearing it at each drain made relock slower, so the
integrator now runs on.

The model leaves out what its general description leaves out (the
Loop design document, section What the model leaves out). The bench's
fault runs check the same cases on the RTL.
