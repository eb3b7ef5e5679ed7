ppm-sweep-4
===========

The full offset sweep of run ppm-sweep-2's 1,862 cases on release 1.9's
RTL, in the working build, single-threaded, eight at a time
(``make ppm-sweep PPM_SWEEP_JOBS=8``).

On commit bd74b3e, the RTL of clean-build-11, one case failed:

.. code-block:: text

   ppm case acquiring_s0_fast.fast.draw-27: FAILED (1 errors), converters 162.3,160.4,101.8,54.6 ppm, symbols -26.5 ppm
   ERROR 622487.182 ns: +2% on stream 0, the others: only 3 outputs to analyse

The fault run judges the streams without a fault alone from the settling
point to the start of the joint judgment. Here the settling point fell a
few cycles before that start, and the analysis, which judges whole
windows of 256 outputs and at least two of them, found 3 outputs. The
same span, tied to a fraction of a picosecond, had failed two scaled
fault runs before bd74b3e. The design's outputs were not in question: the
outputs of all four streams are judged together from that start, and
passed. Commit 7438561 judges a span that holds fewer than two windows
with all four streams, and adds the case to
``tests/cases/ppm_sweep_failed.txt``, which the sweep's sign-off set runs.

On commit 7438561 every case passed, 1,862 of 1,862, none broken, in 17
min 34 s. A converter 2% off or stopped left use within 200 cycles at
worst (bound 512); the largest lock average while locked was 276 before
acquisition ended and 238 after it.

On the same commit sign-off's bench, coverage and mutants of the top
(``--only lock,design,bench,coverage,mutants``), the fault runs, the
grade and scaled runs and ``make mutant-kills`` ran again: bench 20 of 20, coverage 100% and 97.9%, mutants 86.7%
and 90% (own bench 86.7% and 85%, the survivors of clean-build-11), the 15
fault runs, 28 grade and 28 scaled runs and all 18 mutant-kills cases
passed, as on bd74b3e.
