fault-start-1
=============

A stream disabled and enabled again once acquisition had ended, while its
converter kept running, was faulted by the enable with its averaged level
within 18 of home. It was never steered, so its count of unsteered cycles
(``settle_count``) was still full from before the fault, ``lock_allowed``
stayed high and the lock detector kept the lock it had. The fault ends only
when the stream enters lock near home, and no lock was ever gained, so the
stream stayed out of use until a restart or a core reset (design review,
release 1.6 findings, R3).

Fix
---

Commit 07a81db. In the cycle in which a fault is set (``faulted`` high with
``fault`` low) the count starts again, and the count's clock gate opens for
it. The reference model takes the same rule. A faulted stream's lock and
its integrator are now judged from the start of its fault, as the
specification's Lock and Streams in use sections state: a stream faulted
near home drops its lock for 4,096 cycles and holds its integrator for 512.
A stream that is steered after its fault restarts the count at each
steering, as before, but its integrator is now held from the fault's first
cycle rather than from its first steering.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.7's RTL
     - Commit 07a81db
   * - short_resets run, stream 1 enabled again (bound 4,805 cycles)
     - out of use 4,816 cycles after the enable, locked in every read:
       fails
     - in use again after 4,743 cycles (4,742 at grade F's clocks)
   * - Reference model, 144 single faults, bench stimulus
     - worst relock 12,828, median 5,003
     - worst 13,883 (stream 1 +2% at -200 ppm, symbols +100 ppm, fault at
       27,311), median 5,004
   * - Model, two converters at +2%; all stopped (bench stimulus)
     - 13,666; 12,202
     - 13,666; 12,202
   * - Model, single, two, all stopped (model stimulus)
     - 14,688; 14,688; 14,923
     - 14,688; 14,688; 14,923
   * - Offset sweep, ``make ppm-sweep``, 1,862 cases at both grades
     - 1,862 passed (run ppm-sweep-2)
     - 1,862 passed, on the RTL of commit f21c0de

The model's new worst case holds stream 1's differential integrator at
63,051 from the fault's first cycle, where it had moved to 62,946 before
its first steering. The pull-in after the converter's return then runs
the integrator to -504,440 and back, and the stream locks near home 13,883
cycles after the return instead of 4,780. Both are within the bound of
20,000. The lock figures of the sweep equal ppm-sweep-2's: below 240 before
acquired and 117 after it outside the slips runs, 278 and 245 in them.

``make bit-exact`` against release 1.7 (45763a7, its own bench on its
side, extra benches included, on the RTL of commit f21c0de): 12 of the 28
runs give release 1.7's ports cycle by cycle (workload, ppm, reset_stream,
reset_core, coefficients, slips, align, align +gap=4, datapath, clamps,
all-stop, and the reset_stream case at drawn offsets). Every other fault
run departs after its fault starts (first at
cycle 60,287), short_resets at cycle 1,300 and handshake at cycle 6,311,
where the register handshake's change (run reset-crossing-1) lets an
access whose request is in the synchronizer at a cfg reset still start.

Conditions that wait for an event
---------------------------------

Each condition of the stream-use and handshake logic that ends on an event
was read for a state that holds the event off:

- a fault ends on a lock gained near home; the restarted count now drops
  the lock for 4,096 cycles, so a gain can follow;
- a fault held while the stream is enabled and unlocked ends once it locks,
  which the same count allows;
- steering ends within -16 to 15 of home, which the rate-step clamps reach;
- an alignment decision waits for every enabled stream locked and
  unfaulted, which the first two give;
- the port waits after a cfg reset for the acknowledge to fall, which
  follows the request's fall within three ``core_clk`` cycles while
  ``core_clk`` runs;
- acquisition waits for every enabled stream to lock, so an enabled
  converter that never runs holds it (design review A2, stated).

Mutants
-------

``fault_start_ignored`` (the count not restarted at a fault) fails the
short_resets run and the gating checks. ``home_window_stream3`` is no
longer caught by the short_resets run: stream 3 is out of use 365 cycles
after its fault's start, inside the 512-cycle bound, and relocks 12,948
cycles after the return. The faults run still catches it (3,975 cycles),
and ``make mutant-kills`` keeps the short_resets case as a listed miss.
