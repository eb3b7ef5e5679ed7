clamp-reach-1
=============

No bench run had driven a rate step to ``RATE_MIN`` or ``RATE_MAX``, so
the question was whether a converter far enough from 125 MHz makes the
loop ask for more than the clamp allows. ``model/clamp_reach.py`` runs the
reference model for 30,000 cycles with converter 3 at each offset, the
other three at 125 MHz and the loop design's gains, and records stream 3's
rate step before the clamp (``RATE_NOMINAL + F - P - I``) from cycle 2,000
on.

.. code-block:: text

   python3 model/clamp_reach.py --offsets 25000,50000,140000,-70000,-100000,16000,-16000

    offset ppm  step low step high   integral  beyond  empty  full
         25000    0.9106    0.9267   0.000039       0      0     8
         50000    0.9156    0.9274  -0.000022       0      0     2
        140000    0.9181    0.9272  -0.000104       0      0     1
        -70000    0.8916    0.9124  -0.000010       0     12     0
       -100000    0.8914    0.9121  -0.000013       0     17     0
         16000    0.9095    0.9263  -0.000339       0      0    47
        -16000    0.8917    0.9091   0.000163       0      0     0
   clamps 0.8500 and 0.9500, 30000 cycles, ranges from cycle 2000

No offset brings the sum to a clamp. The fill term saturates with the
level near 252 or near 0 and carries at most about 1.4% up and 1.6% down.
Beyond that the stream's output instant slides through whole samples, the
detector's error takes both signs in turn, and the integral stays below
0.0004. At +1.6% the level already passes 240 now and then (47 full
slips), while -1.6% is still followed without a slip.

The clamps are therefore reached only with gains above the loop design's.
The bench's ``clamps`` run raises the integral gains and drives the
detectors with a ramp, which gives an error of one sign every symbol (see
the Verification document).
