fast-trial-2
============

The trial took the partition at speed grade F from the clock tree through
detailed routing, extraction and the routed checks, wrote grade F's
partition views, and synthesized and placed the top on them. It follows
the plan of ``runs/fast-trial-1.rst``: the partition gets a skew schedule
of its own at grade F, and the top is placed on grade F's views in place
of the standard grade's. The RTL is ``rtl/`` at commit 6ecf772, the
outlines and pins are release 1.5's, and the clocks and budgets are those
of fast-trial-1.

Both grades now take their skew schedule from one table,
``flow/skew_schedule.csv``, which has a ``grade`` column in front of the
earlier four. The standard grade's rows are release 1.5's entries, and
its partition rebuilt byte for byte from them (section Standard grade).

What was run
------------

The partition ran at its default of eight threads, the top at four on
cores 0 to 3, each in a clone whose ``build/`` started from
clean-build-7's:

.. code-block:: text

   make stream-final stream-gds
   make GRADE=fast stream-place stream-cts stream-repair stream-global-route
   make GRADE=fast stream-final stream-gds stream-clock-checks stream-views
   make GRADE=fast top-place
   signoff run signoff/asrc_stream_fast.toml --only timing --out build/signoff/fastF_timing2

The figures by path group and by family come from read-only timing
sessions of the layout tool on each stage's database with the flow's load
scripts and ``ASRC_GRADE=fast``, grouped as in fast-trial-1. Placement is
timed with ideal clocks. Every later stage has propagated clocks with the
schedule built in, placement estimates up to repair, global-route
estimates at global route, and the extracted parasitics at the routed
stage. Setup is at the slow corner and hold at both corners, in the
``func`` mode.

Not run: the partition's whole sign-off, the top's clock tree, routing
and sign-off, flat timing over both levels, the hand-off and the top's
early sign-off.

Skew schedule
-------------

Grade F moves two entries of the standard grade's schedule and keeps the
rest:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Standard
     - Grade F
   * - ``u_fifo.u_ram/B_CLK``
     - -1.0 ns
     - -0.6 ns
   * - ``u_coef_lo.u_ram/A_CLK``, ``u_coef_hi.u_ram/A_CLK``
     - -1.0 ns
     - -1.0 ns
   * - ``u_phase.phase*``
     - +0.3 ns
     - 0
   * - ``u_fifo_read.read_pointer*``, ``u_coef_access.low_address*``,
       ``u_coef_access.high_address*``
     - +0.3 ns
     - +0.3 ns

The accumulator stays in the table at 0, so that it is held to the mean
of the unscheduled registers and left out of their skew. Each reader of
the table takes the rows of the grade that make passes
(``--grade $(GRADE)``) or that the constraints take (``ASRC_GRADE``), and
stops on a table that does not parse: a missing or old header, a short
row, an offset that is not a number, an unknown grade, an entry given
twice or a grade without rows. ``tests/test_skew_schedule.py`` holds each
case, and checks that the Tcl and Python readers agree and that the
standard grade's entries, written as the hand-off gives them, equal
release 1.4's hand-off file (sha256 d1abb7b6). The content stamp of the
tree stage hashes the table's header and the grade's rows only, so an
entry of one grade leaves the other grade's stamps unchanged (tried with
an extra grade F row).

The tree stage had hung every early sink off a branch from the clock pin
and set the root delay from all of them, which serves only while they
share one offset. With the FIFO at -0.6 ns and the coefficient macros at
-1.0 ns, the root delay now follows the earliest offset, and a later early
sink gets delay cells at the end of its branch. The first run kept the
cell nearest the offset, a ``dlygate4sd3_1`` that left the FIFO at
-0.478 ns, 122 ps late. The cell that passes the offset by no more than
the aim (40 ps) is now kept and another added while the sink is still
early. The FIFO's branch ends in a ``dlygate4sd2_1`` and a
``dlygate4sd1_1`` (-0.574 ns after the tree). At the standard grade
every early sink sits at -1.0 ns and nothing changes.

Schedule check of the routed partition (``make GRADE=fast
stream-clock-checks``), against the mean of the 967 unscheduled
``core_clk`` registers (1.632 ns):

.. list-table::
   :header-rows: 1

   * - Entry
     - Offset (ns)
     - Sinks
     - Measured (ns)
     - Worst error (ps)
   * - ``u_fifo.u_ram/B_CLK``
     - -0.6
     - 1
     - -0.563
     - +37
   * - ``u_coef_lo.u_ram/A_CLK``
     - -1.0
     - 1
     - -1.039
     - -39
   * - ``u_coef_hi.u_ram/A_CLK``
     - -1.0
     - 1
     - -1.042
     - -42
   * - ``u_phase.phase*``
     - 0
     - 32
     - -0.025 to 0.007
     - -25
   * - ``u_fifo_read.read_pointer*``
     - +0.3
     - 9
     - 0.257 to 0.307
     - -43
   * - ``u_coef_access.low_address*``
     - +0.3
     - 8
     - 0.301 to 0.326
     - +26
   * - ``u_coef_access.high_address*``
     - +0.3
     - 8
     - 0.243 to 0.315
     - -57

Every scheduled sink lies within 150 ps of its offset, the worst at
57 ps. The ``core_clk`` insertion is 1.958 ns (limit 2.5 ns) and the
unscheduled skew 0.084 ns (0.7 ns). The ``adc_clk`` insertion is 0.478 ns
and its skew 0.064 ns. Release 1.5's partition has 1.963 and 0.137 ns,
and 0.482 and 0.058 ns.

Slack by path group
-------------------

Setup slack of the partition at each stage, in ns. The SRAM groups count
the three macros as registers. Fast-trial-1's placement figures are
equal to this run's.

.. list-table::
   :header-rows: 1

   * - Clock and group
     - Placement
     - Tree
     - Repair
     - Global route
     - Routed
     - Release 1.5, routed
   * - core_clk, input to register
     - 1.893
     - 1.729
     - 1.245
     - 1.263
     - 1.275
     - 1.444
   * - core_clk, register to register
     - -0.983
     - -1.087
     - 0.209
     - 0.302
     - 0.334
     - 0.563
   * - core_clk, register to SRAM
     - 0.591
     - -0.107
     - 0.231
     - 0.424
     - 0.470
     - 0.573
   * - core_clk, SRAM to register
     - 0.461
     - 0.867
     - 0.873
     - 0.875
     - 0.896
     - 1.869
   * - core_clk, register to output
     - 1.779
     - 1.645
     - 1.363
     - 1.597
     - 1.634
     - 1.393
   * - adc_clk, input to register
     - 2.677
     - 2.640
     - 2.715
     - 2.761
     - 2.794
     - 3.152
   * - adc_clk, register to register
     - 2.589
     - 2.530
     - 3.727
     - 3.742
     - 3.750
     - 3.606
   * - adc_clk, register to SRAM
     - 5.994
     - 5.932
     - 5.605
     - 5.612
     - 5.611
     - 6.270
   * - adc_clk, register to output
     - 2.253
     - 2.189
     - 2.657
     - 2.769
     - 2.787
     - 2.942

Hold slack of the routed partition, in ns:

.. list-table::
   :header-rows: 1

   * - Clock and group
     - Slow corner
     - Fast corner
     - Release 1.5, fast corner
   * - core_clk, input to register
     - 0.373
     - 0.125
     - 0.129
   * - core_clk, register to register
     - 0.386
     - 0.133
     - 0.126
   * - core_clk, register to SRAM
     - 0.482
     - 0.188
     - 0.233
   * - core_clk, SRAM to register
     - 4.039
     - 1.390
     - 1.357
   * - core_clk, register to output
     - 0.439
     - 0.146
     - 0.136
   * - adc_clk, input to register
     - 0.327
     - 0.107
     - 0.112
   * - adc_clk, register to register
     - 0.480
     - 0.167
     - 0.165
   * - adc_clk, register to SRAM
     - 0.257
     - 0.112
     - 0.091
   * - adc_clk, register to output
     - 0.612
     - 0.226
     - 0.298

Global route ended without overflow (the tightest area at 91% of what
detailed routing can fill), and detailed routing left no violation.
Setup was met from repair on, so the routed stage was started from the
first global route.

Families against fast-trial-1
-----------------------------

Setup slack by family, in ns, beside the figures that fast-trial-1
expected after repair and routed:

.. list-table::
   :header-rows: 1

   * - Family
     - Expected, repair; routed
     - Tree
     - Repair
     - Global route
     - Routed
   * - Select to pair sums (``borrow_pipe[4]``)
     - -0.02; 0.30
     - -1.087
     - 0.209
     - 0.302
     - 0.383
   * - Samples and coefficients to pair sums
     - 0.32; 0.60
     - -0.577
     - 0.223
     - 0.502
     - 0.464
   * - Pair to half sums
     - 0.36; 0.54
     - -0.035
     - 0.218
     - 0.311
     - 0.373
   * - Half sums to totals
     - 0.32; 0.48
     - 0.032
     - 0.254
     - 0.322
     - 0.334
   * - FIFO read enable (FIFO -0.6, accumulator 0)
     - 0.51; 0.72
     - -0.107
     - 0.231
     - 0.424
     - 0.470
   * - FIFO read data
     - 1.37; 1.35 at -1.0
     - 0.867
     - 0.873
     - 0.875
     - 0.896

The select family came out 0.23 ns above its expected figure after
repair and 0.08 ns above it routed. The others gained less than at the
standard grade, as fast-trial-1's first risk foresaw, and stand 0.1 to
0.25 ns under their expected figures. The FIFO read data has the 0.4 ns
less that the later FIFO clock costs, so its expected figures at -0.6 ns
are about 0.97 and 0.95 ns.

The read enable is 0.24 ns short of its expected routed figure. Its worst
path starts at the rate step input register ``u_phase.rate_step_reg[2]``,
which no entry schedules, so the accumulator's offset does not move it.
From ``u_phase.phase`` the enable keeps 0.526 ns. The carry takes 3.8 ns
in 28 cells, and the ``and2_2`` that drives the 0.073 pF net to the FIFO's
read pins takes 0.315 ns, with 0.229 ns in the ``nor2b_2`` behind it. The
placement region for the accumulator was not needed. The FIFO's read clock
sits 0.25 ns before the mean at the fast corner, so its read port
keeps 0.188 ns of hold there (release 1.5: 0.388 ns).

The pair sums from ``borrow_pipe[4]`` were at 0.209 ns after repair,
above fast-trial-1's threshold of 0.1 ns, so the early borrow and its
delay cell on the scan stitch were not needed.

Ten worst paths of the routed partition
---------------------------------------

Setup, ``func`` mode, slow corner. Every one is on ``core_clk`` in the
interpolator (``u_interpolator.``):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival; required (ns)
     - Slack (ns)
   * - ``u_adder_tree_q.half_sum[0]``
     - ``u_adder_tree_q.total[25]``
     - 7.411; 7.746
     - 0.334
   * - ``u_adder_tree_i.half_sum[26]``
     - ``u_adder_tree_i.total[26]``
     - 7.370; 7.741
     - 0.372
   * - ``u_adder_tree_i.pair_sum[26]``
     - ``u_adder_tree_i.half_sum[24]``
     - 7.366; 7.739
     - 0.373
   * - ``borrow_pipe[4]``
     - ``u_adder_tree_i.pair_sum[71]``
     - 7.348; 7.732
     - 0.383
   * - ``borrow_pipe[4]``
     - ``u_adder_tree_i.pair_sum[47]``
     - 7.327; 7.723
     - 0.396
   * - ``borrow_pipe[4]``
     - ``u_adder_tree_i.pair_sum[95]``
     - 7.308; 7.714
     - 0.406
   * - ``u_adder_tree_q.half_sum[0]``
     - ``u_adder_tree_q.total[26]``
     - 7.331; 7.741
     - 0.410
   * - ``borrow_pipe[4]``
     - ``u_adder_tree_i.pair_sum[97]``
     - 7.298; 7.712
     - 0.413
   * - ``borrow_pipe[4]``
     - ``u_adder_tree_i.pair_sum[48]``
     - 7.314; 7.729
     - 0.415
   * - ``u_adder_tree_i.pair_sum[26]``
     - ``u_adder_tree_i.half_sum[25]``
     - 7.321; 7.737
     - 0.416

The worst is a 30-cell ripple, mostly ``a21o`` and ``a21oi`` cells, from the
half sum to the total, with both clocks propagated:

.. code-block:: text

   Startpoint: u_interpolator.u_adder_tree_q.half_sum[0]$_DFF_P_
   Endpoint: u_interpolator.u_adder_tree_q.total[25]$_DFF_P_
                               1.737    1.737   clock network delay (propagated)
        3    0.022    0.165    0.457    2.194 ^ u_interpolator.u_adder_tree_q.half_sum[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    0.005    0.108    0.226    7.411 ^ _15594_/X (sg13g2_xor2_1)
                               1.569    8.180   clock network delay (propagated)
                              -0.331    7.746   library setup time
                                        0.334   slack (MET)

Hold, ``func`` mode, fast corner. Every one is on ``adc_clk``, from the
converter inputs into their capture registers and from the FIFO's write
registers into its write port. The same input paths lead the shift mode.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival; required (ns)
     - Slack (ns)
   * - ``adc_q[8]``
     - ``u_fifo_write.capture_q[8]``
     - 0.277; 0.170
     - 0.107
   * - ``u_fifo_write.ram_write_data[4]``
     - ``u_fifo.u_ram/A_DIN[4]``
     - 0.719; 0.608
     - 0.112
   * - ``adc_q[11]``
     - ``u_fifo_write.capture_q[11]``
     - 0.281; 0.169
     - 0.113
   * - ``u_fifo_write.ram_write_data[9]``
     - ``u_fifo.u_ram/A_DIN[9]``
     - 0.723; 0.608
     - 0.115
   * - ``adc_i[11]``
     - ``u_fifo_write.capture_i[11]``
     - 0.296; 0.177
     - 0.119
   * - ``adc_q[9]``
     - ``u_fifo_write.capture_q[9]``
     - 0.287; 0.168
     - 0.120
   * - ``u_fifo_write.ram_write_data[20]``
     - ``u_fifo.u_ram/A_DIN[20]``
     - 0.719; 0.599
     - 0.120
   * - ``adc_i[6]``
     - ``u_fifo_write.capture_i[6]``
     - 0.299; 0.177
     - 0.122
   * - ``u_fifo_write.ram_write_data[10]``
     - ``u_fifo.u_ram/A_DIN[10]``
     - 0.731; 0.608
     - 0.123
   * - ``adc_i[7]``
     - ``u_fifo_write.capture_i[7]``
     - 0.300; 0.177
     - 0.123

Hold buffers and cells
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade F
     - Release 1.5
   * - Synthesized cells (registers)
     - 13,825 (1,113)
     - 13,516 (1,113)
   * - Placed logic cells, routed
     - 15,519
     - 15,201
   * - Standard-cell area, routed (um2)
     - 216,939
     - 214,139
   * - Hold buffers
     - 114, 1,308.2 um2, 0.60%
     - 94, 1,264.6 um2, 0.59%
   * - Clock-tree buffers and inverters
     - 246
     - 249
   * - Detailed route wire length (um)
     - 575,683
     - 560,450

Sign-off timing
---------------

``signoff run signoff/asrc_stream_fast.toml --only timing`` on the routed
partition ended ``SIGNOFF PARTIAL`` with all eight timing checks passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=6.611 setup_slack_ns=0.33698 hold_slack_ns=0.093839 timed_endpoints=4896

Sign-off's setup slack is 0.337 ns (``func``, slow corner) and its hold
slack 0.094 ns (``func``, fast corner), 13 ps under the flow's routed
figure. Release 1.5's partition signed off with 0.506 and 0.085 ns. The
``core_clk`` latency is 1.681 ns at the slow corner, the port skew
0.038 ns and the clock slew 110 ps.

The first run of these checks (``build/signoff/fastF_timing``) failed
``electrical`` on one port:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The setup repair had removed the only buffer behind ``core_rst_n``, which
then drove the reset bypass multiplexer and two reset synchronizer flops
directly. At the standard grade the same repair keeps that buffer. The
repair stage now notes which inputs have only buffers as loads before the
setup repair and puts a ``buf_1`` back on any that lost it, ahead of the
hold repair. At grade F that is ``core_rst_n`` alone, and at the standard
grade no input, so release 1.5's layout does not move. The second run
above is on the layout with that buffer.

Partition views and the top
---------------------------

Grade F's partition views (``build/asrc_stream_fast/views``) give
``core_clk`` a minimum period of 6.277 ns and ``adc_clk`` one of
3.522 ns, against release 1.5's 6.709 and 4.393 ns. The LEF holds release
1.4's outline and its 233 pin shapes (``scripts/lef_pins.py compare``).
The top's period check of the partition is met:

.. code-block:: text

   Pin: u_stream0/core_clk
              6.61   period
             -6.28   min period
   ---------------------------------------------------------
              0.33   slack (MET)

The top synthesized to 32,957 cells with 4,149 registers, within its
estimate of the layout with 0.16 ns to spare. Its placement at grade F,
in ns, beside fast-trial-1's, which was placed on release 1.4's
standard-grade views:

.. list-table::
   :header-rows: 1

   * - Clock and group
     - Setup, grade F views
     - Setup, fast-trial-1
     - Hold, grade F views
     - Hold, fast-trial-1
   * - core_clk, input to register
     - 2.796
     - 2.760
     - 0.309
     - 0.280
   * - core_clk, register to register
     - 0.556
     - 0.385
     - 0.479
     - 0.480
   * - core_clk, register to partition
     - 2.065
     - 1.959
     - 1.258
     - 1.291
   * - core_clk, partition to register
     - 3.091
     - 3.268
     - 1.672
     - 1.618
   * - core_clk, register to output
     - 2.030
     - 2.051
     - 0.384
     - 0.368
   * - core_clk, partition to output
     - 2.973
     - 2.399
     - 1.708
     - 1.709
   * - core_clk, input to partition
     - 4.212
     - 4.134
     - 0.937
     - 0.954
   * - adc_clk0 to 3, input to register
     - 2.604 to 2.609
     - 2.610 to 2.614
     - 0.199 to 0.204
     - 0.199 to 0.201
   * - adc_clk0 to 3, register to register
     - 6.167 to 6.174
     - 6.182 to 6.201
     - 0.510 to 0.538
     - 0.512 to 0.525
   * - adc_clk0 to 3, register to partition
     - 5.679 to 5.796
     - 5.768 to 5.808
     - 0.736 to 0.775
     - 0.751 to 0.767
   * - cfg_clk, input to register
     - 10.981
     - 10.947
     - 0.210
     - 0.207
   * - cfg_clk, register to output
     - 10.869
     - 10.883
     - 0.347
     - 0.345

The worst setup slack of the placed top is 0.532 ns, on the reset's
delay bound into ``u_stream0/core_rst_n``, which now meets the
partition's input buffer. The worst ``core_clk`` path is 0.556 ns, into
``u_strobe_gen.residue[25]``.

The top's RTL then changed with release 1.6's rules of lock, home and
faults (run acquisition-1); the partition's did not. On commit 9d7399f the
partition at grade F was rebuilt from ``rtl/`` in a clone whose build held
this trial's layouts (``make GRADE=fast stream-views top-place``); it read
0.334 ns of ``core_clk`` setup and 0.125 ns of hold at the routed stage,
as before, and the top synthesized at grade F to 33,986 cells and placed on its
views with 0.398 ns of setup and 0.199 ns of hold (``place_summary.rpt``).

Standard grade
--------------

After the table and flow changes, the standard grade's partition was
rebuilt from the tree on (``make stream-final stream-gds``) and compared
with clean-build-7's:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, rebuilt and clean-build-7
   * - ``build/asrc_stream/final.def``
     - de7442dc2fb9fa86394f9f8bd3f023787045461e6f809b8ad93392f9d7eb06cf
   * - ``build/asrc_stream/final.gds``
     - 035a9bc8811d54a1fa64da99380c7ee481dcc8e809ceb486cb71ed8fd5d68a75

The DEF of every stage from the tree to the routed layout, the routed
netlist and the SPEF are equal as well. The hand-off's schedule files for
the standard grade, written from the new table, equal release 1.4's
(``skew_schedule.csv`` d1abb7b6, ``skew_schedule_measured.csv``
0eb7a87c). The stamps change once with the new readers, and not again
with a change to grade F's rows.

What grade F still needs
------------------------

The partition meets grade F in every timing check that sign-off ran, with
0.337 ns of setup and 0.094 ns of hold, and no RTL, floorplan or pin
change was needed. The work that remains for grade F's release:

- the partition's whole sign-off at grade F: function, logic and
  equivalence, layout, decks, power against its 40.7 mW goal and IR drop;
- the top at grade F from the tree to sign-off on grade F's views, then
  flat timing over both levels, the clock report and the hand-off. The
  hand-off folder does not depend on the grade, so a grade F hand-off
  would replace the standard grade's;
- ``ci-fast`` still places the top on the standard grade's views, which
  fail the period check at grade F;
- the specification's schedule table, which lists the standard grade's
  offsets alone.

The margins that are thinnest are the FIFO's read port hold at the fast
corner (0.188 ns) and the read enable (0.470 ns). The accumulator's
placement region remains in hand for the read enable, and the early
borrow for the pair sums.
