ppm-sweep-2
===========

The sweep of run ppm-sweep-1 on the rules of release 1.6 (run
acquisition-1), with the bench's checks that follow the specification.
The RTL, bench and case list are those of commit ea3afc5; later commits of
the release change only documents, records and the hand-off's
references. The runs were made in the working build, single-threaded,
twelve at a time:

.. code-block:: text

   python3 scripts/ppm_sweep_cases.py write tests/cases/ppm_sweep.csv
   make ppm-sweep PPM_SWEEP_JOBS=12

The case list holds 1,862 cases: 19 kinds of run at both grades, 49 offset
sets each, as in run ppm-sweep-1, with three acquiring kinds added (the
steps fault run with its first fault as the streams lock, on stream 0 at
+2%, on stream 2 stopped and on stream 3 at +2%). A probe bound into the
top (``tests/ppm_sweep/lock_figures.sv``) wrote each run's lock figures,
which the report summarizes.

Results
-------

Every case passed, at both grades: 1,862 of 1,862, none broken, in
11 min 6 s. On release 1.5, 245 of the 1,568 cases of run ppm-sweep-1
failed.

.. code-block:: text

   acquiring_s3_fast  0/49                            0/49
   relock_s2_fast     0/49                            0/49
   allstop            0/49                            0/49
   ppm sweep passed: 1862 cases

.. list-table::
   :header-rows: 1

   * - Figure
     - Worst over the sweep
   * - lock from the core release, all four streams
     - 15,669 cycles (16,098 from the end of programming)
   * - relock after a converter's return
     - 14,323 cycles
   * - stream out of use after its fault's start: +2%, -2%, stopped
     - 201, 194 and 58 cycles
   * - the same for the slips run's gap of missing samples, and for a
       converter beyond range (7.0 and 6.4 ns)
     - 405, and 150 and 184 cycles
   * - output rate of the workload
     - 111.989 to 112.018 MS/s at the standard grade, 123.176 to 123.217
       at grade F

Lock figures
------------

The largest ``|a| >> 4`` while locked, by kind, before and after acquired
is set, counts the update in which a stream leaves lock. The slips runs
keep their faulted streams in use with ``MANUAL_RECOVERY``, so their
faults show as lock exits in both columns.

.. list-table::
   :header-rows: 1

   * - Kind
     - Before acquired
     - After acquired
   * - workload, ppm
     - 173, 136
     - 107, 103
   * - reset_stream, reset_core
     - 197, 215
     - 54, 102
   * - align, align +gap=4
     - 158, 123
     - 68, 51
   * - relock cases (four)
     - 130 at most
     - 116 at most
   * - steps fault runs (three)
     - 130 at most
     - 108 at most
   * - acquiring runs (three)
     - 170 at most
     - 70 at most
   * - fault run with slips
     - 170
     - 98
   * - all-stop
     - 145
     - 93
   * - slips
     - 278
     - 245

Outside the slips runs the lock average stayed below five times the
threshold (240) before acquired was set and below 117 after it, where the
exit lies at 144. Of the 2,744 faults, 2,119 took ``|a| >> 4`` past three
times the threshold within 3,000 cycles; the others were found first by
their level leaving the home's window or by their reader stopping, which
leaves lock before the average gets there.

Not run
-------

The sweep ran in the simulator only, at the bench's own path delays and
converter phases, with offsets drawn uniformly. Sign-off's bench was not
run on the cases. The whole sweep is outside ``make signoff``, which runs
the corners, release 1.5's offsets and every case that ever failed
(``make ppm-sweep-signoff``).
