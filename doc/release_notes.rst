Release notes
=============

Release 1.9
-----------

Release 1.9 of Coelacanth-ASRC mends two faults of the register
handshake's resets and the same cause in the partition's FIFO pointer
synchronizers, and lays out both levels again. The outlines, pins, pin
layers, ports, register map and budgets do not change. The clean build
clean-build-11 of commit bd74b3e gives SIGNOFF PASS for both levels in the
ordinary run and at the release bars, with every project check passing;
the top's setup slack is 0.933 ns, hold 0.092 ns and power 179.63 mW.

What changed
~~~~~~~~~~~~

- The register port takes the access word at the first ``cfg_clk`` edge
  that sees ``reg_req`` high and keeps it until the master raises
  ``reg_req`` again. In release 1.8 it followed the lines at every edge,
  so an access that the core still started after a cfg reset could
  perform lines that the abandoned master drove with ``reg_req`` low, a
  write that no request carried (design review, release 1.8 findings R1).
- A register read's reply passes through ``reply_value`` and goes out one
  edge later, only while the core reset's registered clear is high, and
  the sequencer takes the partitions' ``coef_ack`` through a register of
  its own. A core reset during a read can no longer return a mix of old
  and reset values (release 1.7 findings R2). A register access takes one
  more ``core_clk`` cycle: 14, or 13 or 15 by the ``core_clk`` phase, at
  the standard grade with a master on the rising edge, 13 at grade F
  (run access-time-2).
- The partition's FIFO pointer synchronizers take no reset, so that a
  stream's reset no longer hands a mixed pointer to the level, running
  and slip outputs or to the FIFO's write port (release 1.8 findings R2).
- ``make reset-crossings`` follows a value caught at a reset's assertion
  until the registered clear acts (run reset-crossing-2); the handshake
  run asserts a cfg reset behind a request in 160 trials (run
  access-word-1); the mutant ``access_word_unheld`` joins ``make
  mutant-kills``; the fault runs judge the streams without a fault alone
  only over a span that holds two analysis windows, which a scaled run and
  one case of the offset sweep had failed on (run ppm-sweep-4).
- ``make bit-exact`` against release 1.8 (58c27c8): all 12 runs depart at
  the first register access, as the acknowledge comes a cycle later. The
  hand-off compares with release 1.8's manifests.

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream`` and ``asrc_top`` in the ordinary run and
at the release bars, with nothing pending, and every project check
passing in the same clean build.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make reset-crossings`` accepts two destinations with written reasons
  (the coefficient RAM addresses and the strobe offset) and counts each
  register's edges on its own clock; a register whose logic reads the
  registered clear is taken as cleared or gated by it without proof.
- Stated limits (specification): a converter fault before the first
  alignment decision holds the other streams' alignment until the stream
  locks again; the restart with two streams enabled has no bound; the
  lock bound assumes no missing converter samples and does not hold after
  ``core_clk`` stops, after which software resets the core.
- Sign-off's new draw of the top's mutants: the own bench catches 26 of
  30 and 17 of 20 in control logic, above the release bars. Survivor 3
  has no test, 11 (``request_seen`` stuck at 0) and 1 are outcome free
  under the interface, 13 is proved equal, 95 is caught only by the
  extra bench's faults run, and 99 and 102 only by the loop and gating
  checks.
- The bench took 40.7 s of simulator time in clean-build-11, above the 40
  s after which sign-off notes that its gate-level and mutant runs slow
  down.
- Grade F is not signed off, and the rest of release 1.8's list stands:
  design review A2, A3, A6 and A12 are stated limitations, A9 is not
  taken, the sweep covers the runs' own paths and phases, and the FIFO
  read enable stays the partition's worst setup path.

Release 1.8
-----------

Release 1.8 of Coelacanth-ASRC mends two faults of the top's own logic,
in the register handshake's reset and in the rule that ends a stream's
fault, and lays the top out again. The partition's RTL, layout, views,
LEF and Liberty are release 1.7's; the top's outline, pins, layers and
constraints do not change. The clean build clean-build-10 of commit
58c27c8 gives SIGNOFF PASS for both levels in the ordinary run and at the
release bars, with every project check passing; the top's setup slack is
0.787 ns, hold 0.109 ns and power 180.33 mW.

What changed
~~~~~~~~~~~~

- A cfg reset no longer clears the core side's request synchronizer or
  acknowledge. It had cleared them asynchronously, so a cfg reset at the
  edge that loads an access could make the core write a configuration
  register or coefficient that no master named (design review, release
  1.7 findings, R1). The cfg reset now reaches the core only through the
  request's synchronizer, and an access whose request is already in it
  can still start and is performed, in release 1.8 with the lines that
  the port holds at that edge (release 1.8 findings R1).
- ``make reset-crossings`` checks the synthesized netlists for registers
  cleared by one reset whose value reaches a register that the same reset
  does not hold. It runs in ``make ci`` and ``make signoff``.
- A faulted stream's count of unsteered cycles starts again at the fault,
  so a stream enabled again while locked near its home comes back in use
  (4,743 cycles after the enable in the short_resets run, bound 4,805),
  where it had stayed faulted (release 1.6 findings, R3). A faulted
  stream's lock and integrator are now judged from the start of its fault.
- The short_resets run requires that return; the gating checks model the
  restarted count; the strobe residue mutant is held by the loop checks;
  ``make bit-exact`` compares with release 1.7.
- The documents give the register access's true edges and count (run
  access-time-1), the limits below, and the timing of the strobe
  generator's start, the FIFO's latency, the delay's update, ``eq_valid``
  after a reset and the register fields.

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream`` and ``asrc_top`` in the ordinary run and
at the release bars, with nothing pending, every project check passing in
the same clean build, and the partition's layout equal to release 1.7's.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A core reset in the capture window of a register read's load can return
  a mix of the register's old and reset values to the master (release 1.7
  findings, R2). No configuration changes.
- A cfg reset while a request is in the core side's synchronizer can make
  the core perform lines that the master drives after the reset
  (release 1.8 findings R1), and a stream's reset can hand a mixed FIFO
  pointer to the top's status registers and the FIFO's write port
  (release 1.8 findings R2). Both were found after the release.
- Stated limits (specification): a converter fault before the first
  alignment decision holds the other streams' alignment until the stream
  locks again; the restart with two streams enabled has no bound; the
  lock bound assumes no missing converter samples and does not hold after
  ``core_clk`` stops, after which software resets the core.
- The short_resets run no longer catches the home-window mutant of stream
  3, which the faults run still catches; ``make mutant-kills`` lists it as
  a miss. The own bench catches 26 of 30 of the top's mutants and 16 of
  20 in control logic, above the release bars, where sign-off's new draw
  has mutants 2 and 95 caught only by the faults runs and 115 only by the
  loop checks.
- The bench took 46.1 s of simulator time at four jobs on the machine of
  clean-build-10, where release 1.7's took 48.7 s, above the 40 s after
  which sign-off's gate-level and mutant runs slow down.
- Survivor 3 has no test, grade F is not signed off, and the rest of
  release 1.7's list stands: design review A2, A3, A6 and A12 are stated
  limitations, A9 is not taken, the sweep covers the runs' own paths and
  phases, and the FIFO read enable stays the partition's worst setup
  path.

Release 1.7
-----------

Release 1.7 of Coelacanth-ASRC changes the testbench alone, ahead of
freezing it, and is the first release signed off at sign-off's release
bars. The RTL, constraints, layouts, views, LEF, Liberty and budgets are
release 1.6's; the chip team's integration does not change. The clean
build clean-build-9 of commit 45763a7 gives SIGNOFF PASS for both levels
in the ordinary run and at the release bars, every project check
passing, and layouts equal to release 1.6's byte for byte.

What changed
~~~~~~~~~~~~

- The datapath run ends by reading ``STATUS`` while every reader holds
  random samples, which must never lock a stream; the bench rebuilds the
  lock average from the outputs to show that they cannot.
- The short_resets run gains a phase from its own power-up: the fault
  run's case of stream 3 at +2% as the streams lock, with that run's
  checks, and then a stream disabled and enabled again once acquisition
  has ended, which must fault it. Until now no run checked that
  acquisition ends.
- The design's own bench catches 27 of 30 of the top's mutants and 17 of
  20 in control logic (release 1.6: 25 and 14), the partition's 29 and
  18. Five survivors are caught, each held by ``make mutant-kills``.
  Survivor 112, which release 1.6 listed as redundant, was a real gap: it
  leaves acquisition running forever.
- ``make signoff SIGNOFF_RELEASE=yes`` signs each level off at the
  release bars after the ordinary run; both verdicts are recorded.
- ``make bit-exact`` compares with release 1.6 (commit 744ba18), and can
  run that commit's own bench on the reference side. Every run whose
  stimulus did not change gives release 1.6's output ports cycle by
  cycle; the datapath and short_resets runs depart where release 1.6's
  runs ended (cycles 73,954 and 2,919).
- ``make handoff`` compares with release 1.6's hand-off (run
  release-1.6-rebuild); only the SPEF files' dates differ.

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream`` and ``asrc_top`` both in the ordinary run
and at the release bars, with nothing pending, every project check
passing in the same clean build, and layouts equal to release 1.6's.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A stream enabled again once acquisition has ended, while locked near
  its home, stays faulted and out of use until a restart or a core reset
  (design review R3). The RTL is release 1.6's and is not changed in this
  release; release 1.8 fixes it.
- Survivor 3 (bit 10 of stream 2's fill product) has no test: stream 2
  then acquires a symbol earlier and its delay takes the symbol up, which
  the specification allows, and the integrators' share of each offset
  leaves no level bound that separates it. Survivor 95 is caught only by
  an extra bench.
- Grade F is not signed off, as in release 1.6, and every other item of
  release 1.6's list stands: design review A2, A3, A6 and A12 are stated
  limitations, A9 is not taken, the sweep covers the runs' own paths and
  phases, and the FIFO read enable stays the partition's worst setup
  path.

Release 1.6
-----------

Release 1.6 of Coelacanth-ASRC holds acquisition and fault handling over
the converters' whole +/-200 ppm range and symbol offsets of up to
+/-100 ppm, at the clocks of both speed grades, where release 1.5 showed
them at a few fixed offsets. A sweep of drawn offsets over every kind of
bench run found 245 failing cases on release 1.5; their causes lay in the
rules of lock and of the home level, which changed in the specification,
the model and the top's RTL. The top is laid out again; the partition's
RTL did not change, and its layout and views are release 1.5's byte for
byte. Speed grade F's partition is routed with its own skew schedule and
the top placed on its views; grade F is not signed off. The clean build
clean-build-8 of commit 744ba18 gives the figures of the README: SIGNOFF
PASS for both levels, the top at 1.059 ns of setup, 0.104 ns of hold and
179.95 mW, and every project check passing, the sweep's sign-off set of
613 cases included.

What changed
~~~~~~~~~~~~

- The bench takes every converter's offset and the symbols' offset as
  run options (``+adc_ppm``, ``+symbol_ppm``). ``make ppm-sweep`` runs
  1,862 cases at both grades' nominal clocks (run ppm-sweep-2), and
  ``make signoff`` runs the corners and every set that ever failed.
- Lock: a locked stream leaves lock at five times the threshold while
  acquisition runs and at three times after it, and in the cycle its
  reader stops (release 1.5: twice, at all times). The loops' settling
  after a first lock took the lock average past twice the threshold.
- Home level: it equals the averaged level until the stream locks, then
  follows within a true -32..31 window (release 1.5's window repeated
  every 32 words) at a step limited to 1/128 (1/16 word) a cycle before
  acquired is set; a faulted stream's home takes the step of the first
  home that follows, and homes are loaded at each alignment decision and
  when acquired is set. A home had followed a draining level, or stood
  still while the fill term moved every level, and brought a stream back
  a symbol off, which moved the other streams' alignment.
- Faults: once a stream has locked, a slip, a stopped reader or an
  unlocked enabled stream faults it, before acquired as well, and a
  locked stream whose level leaves its home's window is faulted, which
  finds a converter fault before acquired is set. A stream counts as
  faulted in the cycle a condition arises, and a restart judges every
  lock anew. A converter 2% off or stopped is out of use within 512
  cycles.
- The reviewer's twelve findings on the changed rules are in the design
  review; five changed the rules, four are stated as limitations.
- The slips run computes its expectation after a full slip from the
  specification. Bench cases at the offsets that showed each cause join
  the fault runs and both levels' extra benches, among them a fault on
  stream 3 as the streams lock, which catches a surviving mutant.
- The model runs cycle for cycle with the RTL through slips, refills,
  steering and relock (runs fault-model-4 and fault-model-5); its
  stimulus copy sums the converter edges from the bench's origin.
- The grade runs run grade F's converters at their nominal 137.5 MHz,
  which release 1.5 listed as a miss.
- The register access at grade F was counted again from the waveforms of
  the bench's first coefficient write (run bench-clocks-1). Release 1.8's
  documents give the edges of a register access and its count for a
  master on the rising ``cfg_clk`` edge (run access-time-1).
- Grade F: one skew schedule table for both grades (grade F's FIFO read
  clock at -0.6 ns and accumulator at 0), and the partition routed at
  grade F (run fast-trial-2).

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream`` and ``asrc_top`` with every project check
passing in one clean build, the sweep passing at both grades' nominal
clocks, ``make fault-model`` and the two-converter sets within the bound
on the corrected model, and grade F's partition routed with the top
placed on its views.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Grade F is not signed off. Its partition is routed with sign-off's
  timing checks met (setup 0.337 ns, hold 0.094 ns, a partial run), and
  the top is only placed on its views.
- An enabled converter that never runs keeps acquired clear and the
  alignment undecided; software must disable its stream. A stream enabled
  after acquired reads with a lateness of zero until a new decision.
  With two streams enabled a fault on either restarts acquisition.
  Disabling a stream can move the others' delays. (Design review A2, A3,
  A6 and A12.)
- A decision taken before acquired is set is kept (design review A9, not
  taken).
- The sweep covers the runs' own path delays and converter phases only,
  and draws offsets uniformly rather than searching for worst cases.
- The FIFO read enable stays the partition's worst setup path.
- Survivors of sign-off's mutant run (verification document): bit 10 of
  stream 2's fill product and stream 0's lock detector held below its
  threshold have no test yet; the acquired counter's redundant load term
  is not proved. The design's own bench alone catches 25 of 30 and 14 of
  20, one short of the bar that applies at a release; with the extra
  benches, as ``make signoff`` counts, 27 and 16.
- The carried-over items of release 1.1 remain.

Release 1.5
-----------

Release 1.5 of Coelacanth-ASRC rolls release 1.4's function into
``rtl/`` and ``tb/`` and lays the standard grade out again from them, a
full respin of the top. The partition's RTL did not change, and its
layout and views are release 1.4's byte for byte. The bench takes its
clocks as run options and passes at speed grade F's clocks, the model now
runs cycle for cycle with the RTL, and two rules of the recovery changed
where that model found them wanting. Grade F was synthesized and placed
as a trial; it is not signed off. The clean build clean-build-7 gives the
release figures (``runs/clean-build-7.rst``).

What changed
~~~~~~~~~~~~

- ``eco/recovery.patch`` and ``eco/relock-corner.patch`` are applied to
  ``rtl/`` and ``tb/``, and ``eco/`` is empty, so the ECO stage rests
  until the next patch. The relock case joins the fault runs and both
  levels' extra benches.
- The model's loop latencies were one cycle too long and its stimulus was
  not the bench's. With both corrected it runs cycle for cycle with the
  RTL, and ``make model-bench-lock`` holds the two to one cycle (run
  model-bench-1). Release 1.4's fault figures rested on the old model.
- The averaged level keeps four guard bits below 1/16 word. Its floored
  step had left it up to a word below the mean after a fault, and four
  single faults on stream 0 at the -200 ppm corner never relocked, in
  the corrected model and in the bench. All 144 now relock within 14,711
  cycles on the bench's stimulus (run fault-model-3).
- The restart after every converter stops no longer waits for acquired.
  The slips that follow the stop had left every stream faulted, so the
  block came back through the slow fault path (model: 20,540 cycles
  before, 15,235 after). A bench case stops all four converters.
- The bench's clocks are run options, and the bench passes at grade F's
  clocks and scaled by 1/1.1 cycle for cycle (run bench-clocks-1). The
  lock bound counts from the end of programming (specification, section
  Lock).
- The constraints take periods, uncertainties and the partition's port
  budgets from one table by grade, and both levels have grade F
  configurations that freeze ports, pins and outline. The top's strip
  keeps release 1.3's 57 rows at every grade.
- The hand-off holds each LEF to release 1.4's outline, pins and pin
  layers, and lists each file that differs from release 1.4's with its
  reason.
- The top is synthesized, placed and routed anew: every mask of the top
  changes, with the same outline, pins, pin layers and partitions.

Release 1.4 rebuilds from its records' commit 0f41347 with ``make
signoff SIGNOFF_RECORD=--record`` in a fresh clone, which builds release
1.3 and runs the ECO.

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream`` and ``asrc_top``, every project check
passing, the bench passing at both grades' clocks with the scaled runs
bit-exact, the model and the bench agreeing on lock, ``make fault-model``
within the bound in all 144 cases, and grade F's gap measured at placement
with both early sign-offs run (``runs/fast-trial-1.rst``).

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- With the converters at exactly 137.5 MHz against 6.611 ns (17.5 ppm
  faster against ``core_clk`` than the standard run), five of 21 bench
  runs fail (``make grade-runs-nominal``). Three of them fail at the
  standard grade with the same shift too: lock lost during acquisition on
  a stream that is not faulted (both relock runs), and a stream brought
  back a symbol off by a gap during acquisition. The slips run's check
  rests on a one-symbol margin, and in the stopped-clock fault run stream
  2 leaves lock again after its relock.
- Grade F is a trial only. At placement the partition misses by 0.983 ns
  and the top keeps 0.385 ns on release 1.4's partition views, which fail
  the top's period check at grade F (run fast-trial-1).
- Two converters faulted at once were not run again on the corrected
  model; +6% faults relock within 14,688 cycles there (12,594 on the
  bench's stimulus).
- The top's hold slack fell from 0.091 to 0.074 ns and its ``core_clk``
  skew rose from 0.263 to 0.283 ns with the respin; the FIFO read enable
  stays the partition's worst setup path.
- The model stays exact around slips and stopped clocks only until the
  first steering after a refill.
- Survivor 102 still survives sign-off's mutant run; the gating checks
  catch it.
- The carried-over items of release 1.1 below remain.

Release 1.4
-----------

Release 1.4 of Coelacanth-ASRC meets the relock bound of the
specification's section Streams in use in every single fault of the
reference model, as a metal-only ECO on the routed top of release 1.3.
The base layers of release 1.3, its partitions and its top metals stay as
taped out. ``rtl/`` and ``tb/`` stay release 1.3's, and the change is the
patch ``eco/recovery.patch``, with the bench's relock case in
``eco/relock-corner.patch``. The clean build clean-build-6 builds release
1.3, runs the ECO and gives the release figures (``runs/clean-build-6.rst``);
the runs that decided the rule and the ECO are ``runs/fault-model-2.rst``
and ``runs/eco-2.rst``.

What changed
~~~~~~~~~~~~

- Steering ends once a faulted stream's averaged level lies within -16 to
  15 (1/16 word) of its home level, in place of -4 to 4. The averaged
  level lags the level, so a stream steered up came to rest about 18
  beyond the window, near the timing detector's half-symbol point, where
  its integrator could wind the wrong way. In the model's 144 single
  faults the worst relock falls from 20,371 to 16,798 cycles (run
  fault-model-2).
- A healthy stream's home level follows its averaged level while bits 8
  to 5 of their distance are all equal (within -32 to 31), in place of
  within 18. The bench's relock case showed the loops settling by two
  words after an early lock, which left home behind, so that the stream
  came back a symbol late; release 1.3 fails that case in the same way.
- The ECO moves 38 pins of routed and spare cells, rewires seven spare
  cells (four multiplexers, two NAND and one NOR gate) and routes 47
  touched nets again, and the router moved one neighbour's wire. No cell is added, removed, moved or resized. Metal1
  to Metal5 and Via1 to Via4 change; TopMetal1, TopMetal2 and their vias
  do not (``runs/eco-2.rst``).
- The edit list is released with the patch (``eco/edits.json``, written
  by the search in clean-build-6). ``make eco`` takes it, proves it again
  and rebuilds the released layout from it byte for byte.
- ``fault-relock-model`` leaves ``signoff/pending``: ``make fault-model``
  runs the model's 144 single faults against the bound in every sign-off,
  and fails on release 1.3's rule.
- The top's timing views take the raw resets' checks from a model with
  ideal clocks, and the view check bounds that group like the others.
- The specification gives the planned cell counts beside the estimates,
  and says when the alignment sums load and what the measurement gate does
  while a stream is disabled, so that every rule of the gating checks is
  its own.

Release 1.3 rebuilds from commit 92c70ee with ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone; ``make signoff`` of this
release builds the same 1.3 layout from ``rtl/`` before the ECO.

Exit criteria
~~~~~~~~~~~~~

SIGNOFF PASS for ``asrc_stream``, ``asrc_top`` (release 1.3) and the
ECO's configuration ``asrc_top_eco`` with its base layers frozen, every
project check passing, and the model's 144 single faults within the bound
with ``signoff/pending`` empty. The README's targets table gives the clean
build's figures.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench locks its streams at cycle 5,623, where the model locks them
  at 14,147, so the bench's relock case misses release 1.3 differently
  from the model (a symbol late, not too slowly); the cause of the earlier
  lock was not isolated.
- Two converters at +2% at once relock 20,139 cycles after their return
  at one corner, and every converter stopped at once restarts acquisition
  and relocks within 20,541; the bound is the specification's for one
  faulted stream.
- The ECO reroutes each touched net in full, so the Metal4 and Metal5
  wires of those nets change with them; holding those masks would need
  routes that keep the nets' own unchanged wires.
- The remaining worst +2% case still spends 14,689 cycles, most of them in
  a pull-in from near the half-symbol point after steering down ends.
- The FIFO read enable stays the partition's worst setup path.
- Survivor 102 still survives sign-off's mutant run; the gating checks
  catch it.
- The carried-over items of release 1.1 below remain.

Release 1.3
-----------

Release 1.3 of Coelacanth-ASRC gives area back. Both outlines are derived
anew from release 1.2's synthesized netlists, so that the partition again
starts at the specification's 56% utilization, and the top shrinks with
it. Function, RTL and testbench are those of release 1.2, and ``eco/``
holds no patch. The clean build clean-build-5 gives the release figures
(``runs/clean-build-5.rst``), and the runs that decided the outlines are
in ``runs/outline-1.rst``.

What changed
~~~~~~~~~~~~

- The partition's core is 907.2 x 808.92 um: 30 TopMetal1 strap
  pitches wide, and 214 rows, whose top rails lie within half a Metal5
  strap pitch of a strap of their net. It starts at 56.0%, and the die
  is 914.88 x 816.48 um (746,981 um2, goal 752,000). The macros keep
  their arrangement (specification, Floorplan).
- The top is 3,768.0 x 1,065.96 um (4,016,537 um2, goal 4,050,000), with
  the partitions 20.16 um apart and a strip of 57 rows that the top's
  cells fill to 58.5% at the start. The hard blockages over the channels
  and the band, and the windows under each partition's converter pins,
  are computed from the new geometry: a window runs 422.88 um from the
  partition's west edge, the converter pins' end plus the rows for the
  stream's input registers, their hold cells, diodes and a spare
  cluster.
- Spare cells are placed anew on both outlines, 150 in the partition and
  384 at the top (1.1% of the logic cells). Each band window has a
  cluster of its own, since the strip's clusters lie a partition's
  height from the converter input registers.
- The partition's floorplan check again requires 56% within its 1%
  tolerance, above or below; release 1.2's outline (51.5%) fails it.
- The view check is signed. The wrapper that times the top's views now
  applies the 5% derates, which the views leave out of their
  clock-to-output arcs, and counts output budgets from the reference
  register's late and early arrivals as sign-off does. Release 1.2's
  0.101 ns of optimism on the scan outputs came from these two terms and
  is gone; the 0.13 ns output bound is withdrawn.
- The gating checks also hold each gate closed on the cycles on which
  its group holds, and a gating mutant holds the alignment's measurement
  gate open. Survivor 102 itself, ``measure`` stuck at 1 in
  ``!measure``, closes that gate too early rather than holding it open,
  as release 1.2's notes had it; the load checks catch it in 7 of the
  16 runs, and a fifth gating mutant holds it (``doc/verification.rst``).
- The run table's blank cells are filled from rebuilds of their commits,
  or say why they were not measured.

Release 1.2 rebuilds from commit 33cba5a with ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone; its hand-off then needs the
view check of that commit's successor 7c95971, as its notes say.

Exit criteria
~~~~~~~~~~~~~

Both outline goals are met, and every target of release 1.2 stays met at
both levels, both power goals among them. The README's targets table
gives the clean build's figures, and ``runs/clean-build-5.rst`` compares
them with release 1.2's.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The reference model's relock of 20,371 cycles in one case of 144
  single faults stays listed (``signoff/pending``); release 1.4 meets it.
- The 16 tracks over capacity that release 1.1's ECO routes showed when
  read back stay unexplained until the next ECO runs its stage, and no
  ECO has yet run on a layout with spares; release 1.4's ECO reads back
  with none.
- Survivor 102 still survives sign-off's mutant run, whose bench sees no
  output change. The gating checks, which run outside that bench, catch
  it.
- The hold-closed rules of two gates are wider than the specification's
  words, because the RTL opens them in more cycles (ignored register
  writes, and the measurement gate while a stream is disabled), and the
  specification does not say when the alignment sums load outside a
  standing decision (``doc/verification.rst``).
- The raw reset inputs are timed by sign-off with a maximum delay alone,
  and the views fold the clock latency into their recovery checks, so
  the view check reports that group without a bound; in clean-build-5 it
  reads 0.139 ns more slack through the slow view (release 1.2's views,
  timed without derates, read up to 1.5 ns).
- The FIFO read enable stays the partition's worst setup path.
- The carried-over items of release 1.1 below remain.

Release 1.2
-----------

Release 1.2 of Coelacanth-ASRC recovers power at both levels on a full
rebuild. Release 1.1's function is rolled into ``rtl/``, ``tb/`` and
``tests/``, and ``eco/`` holds no patch, so ``make signoff`` builds and
signs off both levels from the RTL and does not run the ECO stage. The
ECO stage, its scripts and the release 1.1 configuration stay for the next
ECO, which will start from the routed 1.2 top. The clean build
clean-build-4 gives the release figures (``runs/clean-build-4.rst``).

What changed
~~~~~~~~~~~~

- The baseline power-base-1 built the rolled-in design with no power
  change: 40.90 mW a partition and 209.1 mW at the top, with the top's
  outline and the slew of ``scan_en`` into the partitions missed
  (``runs/power-base-1.rst``). The layout now times with the Liberty
  files that sign-off reads. In the release build the partition's final
  setup slack in the flow (0.331 ns, read on a rebuild of commit 33cba5a
  in release 1.3; 0.315 ns was the last power step's) lies 50 ps from
  sign-off's (0.281 ns); at the top the flow reads 0.793 ns and sign-off 0.676 ns, whose
  worst check is the recovery of the core reset synchronizer from the
  ``core_rst_n`` port.
- Partition: the interpolator's three stages hold the sums of two
  products, of four and the totals in place of the products, pair sums
  and totals (384 fewer flops, same depth), and are clocked only in the
  cycles that carry a strobe; the FIFO reads only a consumed word; the
  coefficient read registers load only after an access; the clock tree's
  leaves are ``sg13g2_buf_2`` (``runs/power-stream-1.rst``).
- Top: every register group that loads on an enable is clocked through a
  clock gate, and the fill and rate-step stages load only when an input
  moved; the leaves are ``buf_2`` as well (``runs/power-top-1.rst``).
- Every bench run's output ports were compared, cycle by cycle, with the
  rolled-in 1.1 RTL (``make bit-exact``), and checkers bound to every new
  clock gate run on all bench runs in CI (``make gating-checks``), with
  three mutants that they catch (``make gating-mutants``).
- Both levels carry spare cells, about 1% of their logic cells, in
  clusters of five gates and a scan flop with their own tie cells.
- The top's strip is held at the 56 rows that the outline goal leaves,
  and the channels and the band outside the converter pins are blocked
  for cells. The nets of ``scan_en`` and ``test_mode`` into the partitions
  get a strong buffer.
- The four fault runs are an extra bench in both levels' sign-off
  configurations. The scan chains were stitched anew: each partition's
  seven ``core_clk`` chains hold 142 to 147 flops, and the top's ten
  ``core_clk`` chains 395 to 396, where release 1.1's ECO had left up to
  400 on some and fewer on others.
- The view check of the top's hand-off now bounds inputs at 0.050 ns and
  outputs at 0.130 ns. With one Liberty for layout, views and sign-off,
  the inputs agree within 5 ps, and the outputs keep sign-off's
  common-clock credit, which a view cannot model: the scan outputs read
  0.101 ns more slack through the slow view than at sign-off.
- The partition's floorplan check accepts a fixed outline that the
  netlist fills below the planned 56%: release 1.2 starts at 51.5%.
- The power changes went through the one-reviewer design review; no case
  was found in which a gated register misses a load, and its seven
  findings are closed (``doc/design_review.rst``, release 1.2 rows).

Releases 1.0 and 1.1 rebuild from their own commits, 309850f and
ee7926b, each with
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone, as their notes
below say.

Exit criteria
~~~~~~~~~~~~~

Every target of release 1.1 stays met at both levels, and both power
goals are met. The README's targets table gives the clean build's
figures.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The reference model's relock of 20,371 cycles in one case of 144
  single faults stays listed (``signoff/pending``); the recovery rule is
  unchanged.
- The 16 tracks over capacity that release 1.1's ECO routes showed when
  read back in a new session stay unexplained, since no ECO ran in this
  release. The next ECO will run its stage again on the 1.2 top.
- The ECO patcher now leaves spare flops out of its register pairing,
  but no ECO has run on a layout with spares.
- The top's strip starts at 59% utilization, above release 1.0's 53.5%;
  its global route closes, with the channels and most of the band kept
  for routes.
- A new mutant survives at the top: ``u_align.measure`` stuck at 1 in a
  clock gate's enable, which opens the gate on every cycle, the ungated
  behaviour, and changes only power (``doc/verification.rst``).
- The FIFO read enable is now a path from the phase add into the
  memory's enable, among the partition's longest.
- Output paths through the top's timing views read up to 0.101 ns more
  slack at the slow corner than sign-off gives the same ports; the chip
  team should keep that margin on them (``doc/integration.rst``).
- The carried-over items of release 1.1 below remain.

Release 1.1
-----------

Release 1.1 of Coelacanth-ASRC makes a converter fault on one stream cost
only that stream. It is a functional ECO on the routed top of release
1.0, with the partitions as they were signed off: ``rtl/`` and ``tb/``
hold release 1.0 (with the reference's fixed constants below), and the
RTL and test changes are patches in ``eco/`` that make applies to copies.
The clean build clean-build-3, at commit ee7926b, rebuilt both 1.0
levels, ran the ECO on the routed top and signed off the partition and
the ECO top (``runs/clean-build-3.rst``). Later commits change documents
and run records only.

What changed
~~~~~~~~~~~~

- The joint estimate is formed from the streams in use (the
  specification, section Streams in use). A stream that slips, or leaves
  lock once acquisition has ended, is faulted and taken out; its rate step
  is steered at a clamp back to its home level, the FIFO level it held
  while locked, which puts it back on its own symbol; its integrator and
  lock detector wait until it has gone 512 and 4,096 cycles unsteered; it
  is in use again once it locks at home. The symbol corrections hold
  through a fault. With fewer than two healthy streams the block starts
  acquisition again.
- ``CONTROL[5]`` (``MANUAL_RECOVERY``) keeps release 1.0's behaviour, and
  ``STATUS[12:9]`` (``IN_USE``) shows the set.
- The change was reviewed like the plan, and its four high findings
  (a restart on a neighbouring symbol that moved the healthy streams'
  delays, relocks past 20,000 cycles, slower acquisition, and a lone
  stream carrying the common loop) were fixed before the RTL was final
  (``doc/design_review.rst``).
- Four fault runs, an extra bench of the ECO's sign-off configuration,
  pass on the 1.1 RTL and fail on 1.0's (``runs/fault-runs-1.rst``).
- The read-side reference holds the block to the two pipeline constants
  that the specification now states (``eq_valid`` 14 cycles after the
  strobe carry, the reader cycle 10 before it), instead of fitting them.
- The ECO is a scripted stage, ``make eco``: it finds the changed cones
  by the equivalence checker, copies them and the new registers into the
  routed database, splices the new registers into ``core_clk`` scan
  chains, places the new cells with every other cell held, reroutes the
  touched nets, repairs and writes the GDS (``runs/eco-1.rst``). Its own
  sign-off configuration includes the locked top limits, a frozen table
  against the routed 1.0 top, and goals on its size.

Exit criteria
~~~~~~~~~~~~~

Every 1.1 figure below comes from clean-build-3 at commit ee7926b, and
every 1.0.1 figure from clean-build-2 at commit 69d7be0.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - 1.0.1
     - 1.1
   * - Sign-off of ``asrc_stream``
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 29 checks, figures unchanged
   * - Sign-off of the top
     - SIGNOFF PASS
     - PASS, 30 checks (``asrc_top``)
     - PASS, 31 checks (``asrc_top_eco``)
   * - Frozen against the routed 1.0 top
     - ports, pins, outline, placement
     - 
     - no change but the 1,442 listed removals
   * - ECO size: cells added, removed; nets rerouted
     - 13,678, 3,772; 20,517
     -
     - 6,947, 1,442; 11,085
   * - Setup slack, slow corner; hold slack, fast corner
     - 0 ns or more
     - 0.931 ns; 0.122 ns
     - 0.295 ns; 0.078 ns
   * - Flat timing across the levels, setup; hold
     - 0 ns or more
     - 0.621 ns; 0.046 ns
     - 0.386 ns; 0.077 ns
   * - Static IR drop of the top
     - 1.5%
     - 0.48%
     - 0.54%
   * - Fault runs on the 1.1 RTL; on the 1.0 RTL
     - pass; fail
     -
     - 4 of 4 pass; 4 of 4 fail
   * - Relock after a converter's return, fault runs
     - 20,000 cycles
     -
     - 11,518 at worst
   * - Other streams during a fault: lock, slips, spread
     - never leave lock, none, 1/32 sample
     -
     - held, none, 0.0156 at worst
   * - Bench runs, Verilator time of all runs
     - 12 at most, about 40 s
     - 12, 26 s
     - 12 and 4 fault runs, 36.5 s
   * - Line and branch coverage, top
     - 90% each
     - 100%, 99.2%
     - 100%, 99.3%
   * - Mutants caught, top, all and control
     - 85%, 70%
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - One clean build
     - ``make signoff`` in one go
     - 1 h 02 min, exit 0
     - 1 h 23 min, exit 0

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In the reference model (run fault-model-1), one case of the 144 single
  +2%, -2% or stopped-clock faults relocked 20,371 cycles after the
  converter's return, beyond the 20,000 bound (stream 2 at the -200 ppm
  converter corner with -100 ppm symbols). A converter at +6%, beyond
  ``RATE_MAX``, took up to 21,334 cycles, two converters at +2% at once
  up to 20,135, and every converter stopped at once up to 20,541 at one
  corner. Three of the 144 single faults entered lock twice. The bench's
  fault runs relock within 11,518 cycles.
- A converter beyond range during acquisition stays in use until its first
  slip, because lock lost before acquisition ends faults no stream.
- The fault runs fault one stream at a time, and ``SLIP`` cannot show a
  second slip of a stream that has already slipped in the same run.
- The lock detector ignores the stream enable, as in release 1.0, so a
  disabled stream that runs can show as locked.
- The loop checks of the 1.1 bench read the new block's flags by name,
  so a rename in the RTL patch breaks them.
- A new survivor of the mutant draw, ``~full_seen`` stuck at 1 in the
  partition's full-slip pulse, shows only when software clears ``SLIP``
  while a FIFO stays at 240 or more, which no run does (Verification
  document, section Release 1.1).
- The ECO's incremental global route reports no overflow inside its
  session, but the same routes read back in a new session show 16 tracks
  over the adjusted capacity. The detailed route has no violation.
- The ECO's worst setup path, 0.295 ns at the slow corner, runs through
  the new in-use count; release 1.0 had 0.931 ns.
- The top's scan chains 33 to 41 grow to 371 to 400 flops.
- With ``MANUAL_RECOVERY`` set, release 1.0's weaknesses return: a stream
  beyond its range can take the others out of lock through the common
  loop, and a stream left running after a full slip relocks only after
  about 36,000 cycles.
- Carried over from 1.0.1: the symbol correction reaches three symbols,
  the loop checks run outside the sign-off bench, the reference finds a
  clamped rate step only when it is off by 4 or more, the platform
  Liberty differs from the kit's by up to 59 ps on one port path, the
  top's cells are about twice the plan's estimate (32,394 now, within the
  limit), and the per-level IR limits together allow the whole rail
  budget.

Release 1.0.1
-------------

Release 1.0.1 of Coelacanth-ASRC completes the testbench of release 1.0.
The RTL, the constraints, the layout scripts and therefore the layouts
are those of 1.0. The clean build clean-build-2, at commit 69d7be0,
rebuilt both levels and gave every layout figure of clean-build-1 again
(``runs/clean-build-2.rst``). The hand-off views of 1.0 stand. Later
commits change documents and run records only.

What changed
~~~~~~~~~~~~

- A cycle-level reference of every stream's read side and of the strobe
  generator (``tb/asrc_tb_reference.svh``) judges every output of the
  datapath and clamps runs to the bit.
- The datapath run uses a generated coefficient table whose 256 phases
  all differ, and adds a full slip with its dropped samples and a
  ``core_clk`` stopped for 3 us while every reader waits.
- The new clamps run drives a rate step to ``RATE_MAX`` and to
  ``RATE_MIN`` and the strobe rate to both of its clamps, with raised
  gains and ramp data, since with the loop design's gains no converter
  frequency reaches a clamp (``runs/clamp-reach-1.rst``).
- The slips run carries out the documented recovery of a full slip and
  times it: all four streams are back within the timing bounds 12,888
  cycles after the converter reset. Its earlier check that every stream
  locks again within 20,000 cycles after the full slip read ``STATUS`` 19
  cycles after the converter returned, before stream 3 had left lock, and
  so judged nothing. Left running, stream 3 relocks after 36,008 cycles.
- A loop check holds the first coefficient command after a core reset to
  its exact cycle, the eighth.
- ``make mutant-kills`` reruns every mutant that a bench run was written
  to catch, in CI and in ``make signoff``.
- The specification now states the wake cycle, the output at a reader's
  start, the first symbol strobe, what a stopped ``core_clk`` does, that
  an access cut by both a cfg and a core reset may be lost, and why the
  clamps are reached only with raised gains. The interface states that a
  partition may drop a coefficient command in the first three cycles
  after a core reset.

Exit criteria
~~~~~~~~~~~~~

Every figure below comes from clean-build-2 at commit 69d7be0.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - 1.0 (clean-build-1)
     - 1.0.1 (clean-build-2)
   * - Sign-off of ``asrc_stream``
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 29 checks
   * - Sign-off of ``asrc_top``
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 30 checks
   * - Bench runs, Verilator time of all runs
     - 12 at most, about 40 s
     - 11, 18 s
     - 12, 26 s
   * - Line and branch coverage, top
     - 90% each
     - 99.1%, 97.9%
     - 100%, 99.2%
   * - Mutants caught, top, all and control
     - 85%, 70%
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Mutants caught, partition, all and control
     - 85%, 70%
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - One clean build
     - ``make signoff`` in one go
     - 1 h 32 min, exit 0
     - 1 h 02 min, exit 0

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The automatic symbol correction reaches three symbols. A stream that
  starts more than three symbols from the lowest enabled stream stays out
  of absolute alignment, though locked.
- After a full slip a stream stays whole symbols off until its converter
  is reset. Left running, it relocked only after 36,008 cycles in the
  slips run, a time that the specification does not bound.
- A stream beyond its range can make the other three leave lock through
  the common loop. In the slips run they stay locked, but in the same run
  shifted by a few nanoseconds (the wake-count mutant of the sign-off
  draw) all four left lock for about 5,000 cycles.
- The loop checks bind into the RTL and so cannot stand in the sign-off
  bench. They run on every bench run in the simulator
  (``make loop-checks``).
- Five of the nine mutants that survived 1.0 still survive the bench. The
  reset-time capture of ``fifo_level``, the coefficient clear in two
  forms and the coefficient reset synchronizer's first stage change only
  outcomes that the documents leave free. The residue's bit 2 in the
  lower strobe clamp is reached by the clamps run, but would change an
  output in about one run in a thousand. Each has a written verdict in
  the Verification document.
- The read-side reference fits the pipeline constants that the documents
  leave open on the block itself, and finds a clamped rate step only when
  it is off by 4 or more in 2^32.
- The ``short_resets`` run drives ``cfg_clk`` at 2 ns, ten times its
  specified rate, because the register sequencer's abandon flag only
  matters at such a ratio.
- Sign-off times the top's cells with the layout platform's Liberty, while
  the flow and the views use the kit's. They differ by up to 59 ps on one
  port path (top-views-1).
- The top's own cells (29,035 at synthesis) are about twice the plan's
  estimate of 15,000, within the 30,000 limit.
- The per-level IR limits of 1.5% would together allow the block 3%, the
  whole rail budget. Measured, both levels take 0.52%, so the chip keeps
  at least 1.5%.

Release 1.0
-----------

Release 1.0 of Coelacanth-ASRC is ``asrc_top`` as a hard block for chip
integration: four copies of the partition ``asrc_stream`` with their
twelve SRAMs, and the top's loop, alignment and register logic, in IHP
SG13G2 at 137.5 MHz. It is built from commit 309850f, whose clean build
(clean-build-1) is recorded in ``runs/clean-build-1.rst``. Later commits change documents,
comments and run records only.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, unchanged since the freeze at f1d8375
     - ``rtl/``
   * - Constraints of both modes at both levels
     - ``constraints/``
   * - Layout flow, floorplan and grid of both levels
     - ``flow/``, ``scripts/``
   * - Sign-off configuration with the locked limits
     - ``signoff/``
   * - Testbench, loop checks, reference model and the project's own
       checks
     - ``tb/``, ``model/``, ``tests/``, ``mk/``
   * - Hand-off views, built by ``make handoff`` from the clean build
     - ``build/handoff/``, described in the Integration document

Exit criteria
~~~~~~~~~~~~~

Every figure below comes from the clean build clean-build-1 at commit 309850f.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Result
   * - Sign-off of ``asrc_stream``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - Sign-off of ``asrc_top``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - Scheduled clock sinks against the skew schedule
     - within 150 ps
     - 60 scheduled sinks, worst 34 ps (``make stream-clock-checks``)
   * - Hold-buffer area of the standard-cell area
     - under 8% at each level
     - 0.67% in the partition, 1.06% at the top
   * - 40,000-cycle run at up to +/-200 ppm: slips
     - none
     - none (bench run ``ppm``, in every sign-off bench run)
   * - Lock of all four streams
     - within 20,000 cycles
     - 7,071 cycles (bench run ``ppm``)
   * - Alignment between streams after lock
     - within 1/32 sample
     - met in every bench run, absolute and between streams
   * - One clean build
     - ``make signoff`` in one go
     - both levels PASS in one run of 1 h 32 min, exit 0

The project's own checks ran in the same build: scan shift through all 47
chains, the four-state reset simulation with its loop invariants, the loop
checks on every bench run, flat timing in both modes at both corners
(setup 0.621 ns, hold 0.046 ns), the insertion and skew of every clock (``core_clk`` 3.024 ns and 0.171 ns, ``adc_clkN`` at most 0.561 ns and 0.083 ns), and the
mutant proofs.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The automatic symbol correction reaches three symbols. A stream that
  starts more than three symbols from the lowest enabled stream stays out
  of absolute alignment, though locked.
- After a full slip a stream stays whole symbols off until its converter
  is reset. ``SLIP`` tells software, which resets the converter's domain.
- The loop checks bind into the RTL and so cannot stand in the sign-off
  bench, which may not reach inside the design. They run on every bench
  run in the simulator instead (``make loop-checks``), and the sign-off
  bench in Verilator runs without them.
- No bench run drives a rate step to its clamp, so the clamp's two
  branches are the top's uncovered lines.
- Nine mutants survive without a killing test: the reset-time capture of
  ``fifo_level``, the FIFO write enable of an idle port (at both levels),
  the wake counter's bit 2, the residue's bit 2 in the low clamp sum, the
  phase's bit 8, two on the coefficient reset, and the coefficient reset
  synchronizer's first stage. Each has a written verdict in the
  Verification document. The compare bit of the strobe clamp is proved
  equal to the RTL. The mutation bars are met at both levels.
- The ``short_resets`` run drives ``cfg_clk`` at 2 ns, ten times its
  specified rate, because the register sequencer's abandon flag only
  matters at such a ratio.
- Sign-off times the top's cells with the layout platform's Liberty, while
  the flow and the views use the kit's. They differ by up to 59 ps on one
  port path (top-views-1).
- The top's own cells (29,035 at synthesis) are about twice the plan's
  estimate of 15,000, within the 30,000 limit.
- The per-level IR limits of 1.5% would together allow the block 3%, the
  whole rail budget. Measured, both levels take 0.52% (0.038% in a partition and 0.48% at the top), so the chip
  keeps at least 1.5%.
