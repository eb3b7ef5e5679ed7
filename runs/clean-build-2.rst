clean-build-2
=============

``make signoff`` ran once, in one go, from a fresh clone of commit
69d7be0 (release 1.0.1) whose ``build/`` linked to a new, empty folder
under ``/var/cache``. Since release 1.0 only the testbench, the tests,
the checks' make targets and the documents had changed, so the run shows
that the same layouts come out again and that the new bench passes every
check on them. It ran with ``SIGNOFF_RECORD=--record``, as clean-build-1
did.

.. code-block:: text

   git clone REPOSITORY clean2 && cd clean2
   ln -s /var/cache/coelacanth/clean2-build build
   make -k signoff SIGNOFF_RECORD=--record

The whole run took 1 h 02 min of wall time (3,711 s), with a peak of
3.8 GB in one process, and ended with exit code 0. ``make handoff
handoff-check`` then built and checked the hand-off views of both levels
in 1 min 20 s. Every view equals clean-build-1's, byte for byte, apart
from the date line of each SPEF file and the checksums of those files in
the manifests.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Layout figures
--------------

The ``runs/signoff.csv`` that the run wrote is byte for byte the one of
clean-build-1, and every figure of both sign-off reports that does not
come from the bench is equal to clean-build-1's: setup 0.881 and
0.931 ns, hold 0.086 and 0.122 ns, IR drop 0.038% and 0.48%, 40.6 and
204.4 mW, the same cell counts, areas and wire lengths, and no router
violation. Flat timing across the levels gave the same setup 0.621 ns and
hold 0.046 ns, and the clock report the same insertion and skew.

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-build-1
     - clean-build-2
   * - Bench runs
     - 11
     - 12 (``clamps`` added)
   * - Verilator time of all runs in the top's bench check (s)
     - 23.1
     - 26.1
   * - Top coverage, lines and branches
     - 99.1%, 97.9%
     - 100%, 99.2%
   * - Partition coverage, lines and branches
     - 100%, 98.2%
     - 100%, 98.2%
   * - Top mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Partition mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20

The top's two uncovered branches are the alignment delay's clamp at 7
and the test-mode bypass of the reset synchronizer. The mutant draws are
the same in both builds. The top now catches the write-enable mutant of
``u_stream2`` (``datapath``) and the wake-count mutant (``slips``), and the
partition catches ``phase_next[8]`` and the write enable (``datapath``).
The survivors are ``fifo_level``'s reset and bit 23 of the strobe clamp's
test (proved equal) at the top, the residue's bit 2 in the lower strobe
clamp, and at the partition the coefficient clear in two forms and the
coefficient reset synchronizer's first stage. The Verification document
gives each one's verdict.

Lines from the bench logs:

.. code-block:: text

   EXACT stream 0: 17902 outputs exact, 740 of them zero and 850 saturated, 9 before the delay line filled, 0 not judged, 133 samples dropped
   CLAMP upper rate wind-up: stream 3 asks for 4145729164 or 4145544844 after 1 passes, the clamp allows 4080218931
   CLAMP lower rate wind-up: stream 3 asks for 3432595084 or 3432349324 after 3 passes, the clamp allows 3650722202
   EXACT stream 3 at the rate-step clamps: 7816 of 7849 outputs exact
   STROBE upper strobe clamp: 6523 strobes in 8001 cycles, rate 3501944534 consistent, start values left 1372646, longest run 5
   STROBE lower strobe clamp: 3256 strobes in 4001 cycles, rate 3494947642 consistent, start values left 750182, longest run 5
   RECOVERY full slip: 12888 cycles

Project checks
--------------

Every project check of ``make signoff`` passed: the clock and schedule
checks, flat timing in both modes at both corners, the hold-buffer area,
the scan shift through all 47 chains, the four-state reset simulation
(three seeds), the loop checks on all twelve runs with five checkers
each, ``make mutant-kills`` (ten patches, each caught by its run), and the
mutant proofs (``strobe_below_bit23`` equivalent, the control
``strobe_residue_bit2`` different).

The open items of release 1.0.1 are listed in the release notes. None of
them is a check of this run.
