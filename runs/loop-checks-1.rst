loop-checks-1
=============

``tb/asrc_loop_checks.sv`` adds assertions on the timing loops to the
bench: the latency of both loop paths against the specification's stage
table (R9), the sum of the differential parts (S2), the rate-step clamp (S3)
and the sum of the differential integrators (L3). It is bound into the RTL,
which is unchanged, and is built with ``tb/asrc_tb.sv`` at both levels.
Every check is sampled at the falling edge of ``core_clk`` and fails with an
``$error``. Each checker prints a ``LOOP CHECKS`` line at the end of a run.

R9 is checked stage by stage, not by tracking single events. Every register
on the path must hold the specification's function of its predecessor's
value one cycle earlier; the detector and the loop filter are modelled with
their inner register, so they count two. Each stage is judged against the
registers of the stage before it, not against its own input pins, so that a
register added between two modules is seen too. The stages and their sum:

.. list-table::
   :header-rows: 1

   * - Stage, as in the stage table
     - Checked as
     - Rate-step path
     - Strobe path
   * - top input register
     - detector inputs against the partition's output register
     - 1
     - 1
   * - detector
     - error against the Gardner error of the detector inputs
     - 2
     - 2
   * - joint estimator
     - ``ec`` and ``di`` of the detector outputs
     - 1
     - 1
   * - loop filter
     - proportional term, integrator and integral term of the estimate
     - 2
     - 2
   * - sum and clamp, or strobe accumulator
     - clamped rate step of the filter outputs; the strobe accumulator is
       modelled inside the strobe generator and judged through the next
       stage
     - 1
     - 1
   * - strobe offset multiply
     - strobe, symbol flag and offset of the residue
     -
     - 1
   * - top output register
     - partition ports against the clamp and the strobe generator
     - 1
     - 1
   * - partition input register, and the phase add that takes the new
       rate step or that the strobe meets
     - phase against the port's rate step two cycles earlier; read request
       and phase index against the port's strobe and offset two cycles
       earlier and this cycle's phase
     - 2
     - 2
   * - Total
     -
     - 10
     - 11

Where they sit: ``asrc_loop_checks_taps`` is bound into
``asrc_joint_estimator`` and reads the top's loop modules and the
partitions' ports by upward names; ``asrc_loop_checks_port`` is bound into
``asrc_stream`` and names its ports only; ``asrc_loop_checks_stream`` is
bound into ``asrc_phase`` in each partition. Nothing inside a partition is
named from outside it, so in the gate-level and mutant simulations, where one
level is a netlist, the checks inside that level drop out and the rest still
build and run.

Commands
--------

Scratch copies ``build/loopchk/asrc_top.json`` and
``build/loopchk/asrc_stream.json`` are the designs' files with
``tb/asrc_loop_checks.sv`` appended to ``bench.files``. The tomls
beside them are ``signoff/*.toml`` with ``design`` pointing there. From the
repository's root, with ``tb/asrc_tb.sv`` as at commit 461d17c:

.. code-block:: text

   signoff run build/loopchk/asrc_top.toml --only bench --out build/loopchk/so_top
   signoff run build/loopchk/asrc_stream.toml --only bench --out build/loopchk/so_stream

The event-driven simulator ran every run as ``tools/sim.mk`` calls it, with
the kit models, the RTL, the bench and the loop checks in the file list.

Each bad input is a copy of ``rtl/`` under ``build/loopchk/bad/CASE/rtl``
with one patch, and a scratch design whose ``files`` point there and whose
only run is ``+test=workload`` (``build/loopchk/bad/CASE.toml``, run with
``--only bench``). ``rtl/`` itself was not touched.

Results
-------

On the unchanged RTL every run passes at both levels in Verilator, and
every run passes in the event-driven simulator, with no loop check failed.
Over the ten runs the top's checker judged 842,732 cycles out of reset, and
each partition's checker 6,218 to 134,304 cycles a run. A run held 9,313 to
261,847 changes of a rate step at the partition ports and 8,991 to 109,457
strobes. The rate steps sent to the partitions lay between 3,832,974,860 and
3,974,329,276 (0.892 to 0.925).

.. list-table::
   :header-rows: 1

   * - Check
     - Unchanged RTL
     - Bad input
     - First message on the bad input
   * - R9, rate-step path, top
     - none in 30 runs
     - one more register between the clamp and the top's output register
       (``asrc_top.sv``)
     - ``130.896 ns, loop check R9 rate-step path: stream 0: the partition
       receives rate step 3904515724, the clamp gave 3841601164 one cycle
       earlier``
   * - R9, strobe path
     - none in 30 runs
     - the offset multiply in two stages (``asrc_strobe_gen.sv``)
     - ``116.352 ns, loop check R9 strobe path: the strobe generator gives
       strobe 0 symbol 0 offset 0, its accumulator and offset multiply of the
       common filter outputs two cycles earlier give 0 0 59578``
   * - R9, rate-step path, partition
     - none in 30 runs
     - one more register between the partition's ``rate_step`` port and the
       phase accumulator (``asrc_stream.sv``); also run through the
       partition's configuration
     - ``658152.360 ns, loop check R9 rate-step path: phase is e885ae8c,
       expected e88d2e8c from the rate step e88d2e8c at the partition port
       two cycles earlier``
   * - S2
     - none in 30 runs
     - ``differential3`` without ``- error3`` (``asrc_joint_estimator.sv``)
     - ``658261.440 ns, loop check S2 differential sum: the differential
       parts 0, 0, 0, -1 sum to -1``
   * - S3
     - none in 30 runs
     - clamp widened to 0.80 and 1.00, with ``KP_DIFF`` at reset 0x1FF, 213
       times the designed gain, so that the loop reaches the clamp
       (``asrc_pkg.sv``)
     - ``658305.072 ns, loop check S3 rate-step clamp: stream 0: the
       rate-step clamp gives 4140937443, outside 3650722202 to 4080218931``
   * - L3
     - none in 30 runs
     - the integrator keeps only bits 47:20 of each update
       (``asrc_loop_filter.sv``)
     - ``658297.800 ns, loop check L3 integrator sum: the differential
       integrators -39845888, -39845888, 105906176, -27262976 sum to
       -1048576``

"None in 30 runs" counts the ten runs through each level's configuration in
Verilator and the ten in the event-driven simulator. Each bad input failed
its run in Verilator, which stops at the first
``$error`` (``%Error: asrc_loop_checks.sv:148: Assertion failed in
asrc_tb.dut.u_estimator.u_loop_checks.u_checks.fail: ...``, then ``Verilog
$stop``), and in the event-driven simulator, which reports every failure
and exits with 1. The messages are the same in both. The control of S3,
``KP_DIFF`` raised with the clamp intact, drove the rate steps to exactly
3,650,722,202 and 4,080,218,931 and failed no loop check; its run failed the
bench's own lock check. The R9 patches at the top fail within the first
cycles after reset, those in the partition and S2, S3 and L3 once the
readers run, about 658 us into the run.

With the checks in ``bench.files`` the other function checks were run on
the scratch configurations as well (coverage and mutants on the file before
its failure counters were given initial values, which matters only when a
check fails):

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_top``
     - ``asrc_stream``
   * - bench
     - PASS, 18 of 18
     - PASS, 14 of 14
   * - coverage
     - PASS, unchanged (99.05% lines, 97.88% branches)
     - PASS, unchanged (100% lines, 98.21% branches)
   * - gatesim, both netlists, four starts
     - PASS, 20 of 20; the partitions' checks ran on the RTL partitions
     - PASS, 20 of 20; the top's checks ran around the netlist partitions
   * - mutants
     - PASS, 28 of 30 and 16 of 20 caught, as in the signed-off run; no loop
       check is built, the top being the flattened mutant
     - PASS, 27 of 30 and 17 of 20 caught, as in the signed-off run; the
       top's checks ran around the mutated partition
   * - design
     - FAIL: ``bench/inside``, 3 places where the bench reaches inside the
       design (the three ``bind`` statements)
     - not run

While this ran, a ``short_resets`` run was added to ``tb/asrc_tb.sv`` in
the working tree, leaving the ten runs as they were. The event-driven
repeats below and the second gatesim were built with that version. The new
run, from a copy of it, passes with the loop checks in Verilator and in the
event-driven simulator, with no loop check failed.

Run time
--------

The ten runs of the top took 20.6 s of processor time without the checks
and 21.6 s with them, the means of four repeats taken in turn on a shared
machine, whose single repeats spread by about 1 s. The checks thus cost
about 1 s, 5%, and the bench stays well within sign-off's 40 s. Verilator's
build and compile take about 10 s longer, 77 s against 68 s for the top and
71 s against 61 s for the partition's configuration. The event-driven
simulator took 94 to 95 s for the ten runs with the checks and 82 to 85 s
without, build included (two repeats each).

Not checked
-----------

No run of the good design drives a rate step to its clamp, so S3 holds there
without the clamp acting; the clamp's two branches in
``asrc_fill_control.sv`` remain the uncovered lines of the top. The symbol
flag is followed to the partition's port and not into the interpolator. The
fill term's own latency (``FILL_LATENCY``) is modelled but not held to a
figure. Where a level is a netlist, in gatesim and mutants, its own loop
checks drop out. Sign-off's design check refuses a ``bind`` in the bench
(``bench/inside``), so the file is not among the bench's files. ``make
loop-checks`` runs every run of the bench's list with the checks in the
event-driven simulator instead, and CI and ``make signoff`` call it. The
sign-off bench in Verilator therefore runs without them.
