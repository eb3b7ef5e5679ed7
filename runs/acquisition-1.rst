acquisition-1
=============

The causes of the sweep's failures on release 1.5 (run ppm-sweep-1), found
in the waveforms of single cases, and the rules that remove them. Each
case was run on release 1.5's RTL and on each candidate rule, with a probe
bound into the top that printed the lock averages, the lock, fault,
steering and acquired flags, the levels, averaged levels and homes, and
the alignment delays (the probe was a working tool and is not kept; the
sweep's own probe, ``tests/ppm_sweep/lock_figures.sv``, gives the figures
of run ppm-sweep-2). Cycles count from the core release that ends the
bring-up. Levels, averaged levels and homes are in 1/16 word, lock
averages as ``|a| >> 4``, and the lock threshold is 48.

Lock left while the loops settle
--------------------------------

``+test=faults +case=relock +stream=2`` at grade F's nominal clocks
(release 1.5's offsets): stream 1 locked at cycle 4,735 with ``a`` at -11,
all four at 5,594, and stream 1 left lock at 6,687 with ``a`` at -97, past
twice the threshold (96), while the other three read -88, -44 and -54.
The common and differential loops reach lock near the zero crossing of
their pull-in and undershoot after it, and the fill term carries each
converter's offset only after its own time constant, so the four errors
carried a common bias of -20 to -60 for some 10,000 cycles. Noise of about
21 on that bias crosses 96. The same happened with every offset at zero
(mean error -20 at 6,000 cycles), so the offsets only move it past the
threshold. Waiting longer before lock does not help: 1,024 quiet symbols
in place of 256 moved the median acquisition from 6,522 to 14,043 cycles
and the worst to 18,338, close to the bound.

Leaving lock at three times the threshold at all times still lost lock
in 22 of the 1,568 cases, and at four times before acquired a biased tail
still reached 196 (``reset_stream.standard.draw-33``). Every fault of a
sample of 168 took ``|a| >> 4`` past 144, but 48 of them never reached
192, so the exit after acquired cannot be raised further.

Rule: a locked stream leaves lock at five times the threshold before
acquired is set and at three times after it, and in the cycle in which its
reader stops (release 1.5 left lock a cycle after the reader stopped).

Home followed a draining level
------------------------------

``+test=faults +case=slips`` at drawn offsets: the gap on stream 2 starts
at 13,186, during acquisition. Stream 2 locked at 13,534, the alignment
measured its draining level and took a decision at 13,600, stream 2 left
lock at 13,669 while its FIFO drained, and the decision was cleared. Home,
which equalled the averaged level of a stream unlocked before acquired,
followed the drain to 240. The empty slip at 13,714 faulted stream 2 with
that home, and when its reader started again at 128 the same rule set
home to 2,062 (the level before the gap was 2,036). Stream 2 came back 1.6
samples away from its latency, a symbol off, and the next decision delayed
the other three by two outputs.

Rule: a home equals its averaged level only until its stream has locked.
It then follows within the window -32 to 31 at a step limited to 1/128 a
cycle, so a drain leaves it in place, and a locked stream whose level
leaves the window is faulted at once.

Home left behind by the fill term
---------------------------------

The same run with every converter at -200 ppm and symbols at +100 ppm:
stream 2's home stood at 2,035 and its level at 2,025 when the gap came,
because a locked stream's home followed with a time constant of 8,192
cycles while the fill term still moved every level. After the gap the
other levels went on to 2,010, so stream 2, held to 2,035, was steered up
every 2,000 cycles or so, its lock was never judged, and it did not
relock within 20,000 cycles.

Rule: homes follow within 16 cycles before acquired is set (at the limited
step), a faulted stream's home takes the step of the first home that
follows, and homes are loaded from the averaged levels when a decision is
taken and when acquired is set. A first version that moved a faulted home
by the mean step of all following homes added 6,376 cells to the top,
since every step was 27 bits wide; with the step limited, every step fits
eight bits, and the top grew by about 1,000 cells.

The window that repeated
------------------------

With the exit at three times the threshold, stream 3's converter at 7.0 ns
(the slips runs' converter beyond range) stayed locked while its FIFO
filled, and its home moved from 2,025 to 2,039 as the level passed the
repeats of the old window at 512, 1,024 and 1,536. The stream then settled
17 below that home, within the two thresholds of steering, was steered for
a few cycles every 2,000 and never relocked. The window is now the true
-32 to 31.

A converter reset that cleared the alignment
--------------------------------------------

``+test=reset_stream`` at drawn offsets: converter 1's reset during
acquisition left stream 1 unlocked and not yet faulted for one cycle, in
which the alignment cleared every lateness, and stream 2 read a symbol
off from then on. A stream whose reader stops now counts as faulted in
that same cycle.

Review of the rules
-------------------

The review of the changed rules (design review, section Review of the
acquisition rules) gave a converter fault just after the streams lock,
before acquired is set: release 1.5 and the first version of the rules
never faulted the stream, and it did not relock within 20,000 cycles
(``+test=faults +stream=0 +start=4000``). The level's window, checked
while the stream is locked, now faults it within about 110 cycles at 2%.
A first version that held faults only after a reader had run flapped
between fault and restart while every FIFO drained in the all-stop case,
and left one stream faulted at a home of 236; a restart now judges every
lock anew, and a stream that has not locked since has no home to keep.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rules
     - Sweep cases failing (of 1,568)
     - What fails
   * - release 1.5
     - 245
     - run ppm-sweep-1
   * - exit at 3x, home window true, home follows before acquired
     - 40
     - locks lost before acquired, slips check, alignment at a converter
       reset, relock at the -200 ppm corner
   * - as above, no exit before acquired, faulted home moves with the
       others, reset faults the stream
     - 10
     - slips check (6), alignment at a converter reset (4)
   * - as above, the stream counts as faulted in the cycle its reader
       stops
     - the four alignment cases rerun alone, and passed
     - the slips check (6) is left, which the bench now computes from
       the specification

The final rules, with the review's changes, are those of run ppm-sweep-2.
