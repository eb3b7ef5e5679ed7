fast-trial-1
============

The trial took both levels to detailed placement at speed grade F, which
runs every clock but ``cfg_clk`` 1.1 times faster (architecture plan,
section Speed grade F): ``core_clk`` at 6.611 ns with 0.199 ns of setup
uncertainty, ``adc_clk`` at 7.271 ns with 0.219 ns, ``cfg_clk`` at 20 ns
and the shift mode at 50 ns. The RTL, the outlines (914.88 x 816.48 um
and 3,768.0 x 1,065.96 um) and the pins are release 1.4's. The
partition's port budgets are 3.2 ns on ``core_clk`` and 3.5 ns on
``adc_clk``, and the top's external budgets are unchanged. The trial was
run to find the closure work that grade F's release needs.

What was run
------------

Both levels were built at commit 9b47830 in a fresh clone, with the
partition's default of eight threads and the top's four on cores 8 to 11:

.. code-block:: text

   make GRADE=fast stream-place stream-early
   make GRADE=fast TOP_CPUS=8-11 top-early \
     TOP_BLOCK_LEF=build/asrc_stream/views/asrc_stream.lef \
     TOP_BLOCK_LIB=build/asrc_stream/views/asrc_stream_slow.lib \
     TOP_BLOCK_LIB_FAST=build/asrc_stream/views/asrc_stream_fast.lib \
     EARLY_ARGS="-D stream_views=build/asrc_stream/views -D stream_gds=build/asrc_stream/views/asrc_stream.gds"

The early sign-offs are ``signoff run signoff/asrc_stream_fast.toml
--early`` on the partition's ``scan.def`` and ``signoff run
signoff/asrc_top_fast.toml --early`` on the top's ``place.def``, with the
partition's views given by ``-D``. ``make ci`` runs the same steps as
``ci-fast``. A first run of the same steps at commit 7ad802d, with the
partition on four threads, placed both levels byte for byte as this one
(equal ``place.def`` of each level).
The top was synthesized and placed against release 1.4's routed partition
views of the standard grade (``build/asrc_stream/views``, equal to
clean-build-6's).

Both early sign-offs ended ``SIGNOFF PARTIAL`` with lock, exceptions,
constrained and sdc passed (4,894 timed endpoints in the partition and
21,751 in the top).

The figures below come from the flow's placement reports and from
read-only timing sessions of the layout tool on the placed databases, with
the flow's load and constraint scripts, ``ASRC_GRADE=fast``, four threads
and cores 0 to 3. As in the flow, they are at the slow corner with ideal
clocks, placement estimates and 5% derates, unless a fast corner is named.
The skew schedule (``flow/skew_schedule.csv``: SRAM clocks -1.0 ns, loop
and address registers +0.3 ns) only enters at the tree. Where it is
named below, it was set as ideal latency on the same pins. The standard
grade's figures come from the partition of the respin's working build at
commit 9b47830, which is release 1.4's layout, and from clean-build-6's
top at the same stage.

What was not run: the clock tree, the skew schedule, the partition's
timing repair, global and detailed routing, extraction and sign-off
beyond the early checks. No closure work was done. The partition's
placement repairs only slews and loads, since its setup repair follows the
tree. The top's placement also repairs setup, so the two levels'
placement figures are not alike.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, standard
     - Partition, grade F
     - Top, standard
     - Top, grade F
   * - Synthesized cells (registers)
     - 13,516 (1,113)
     - 13,825 (1,113)
     - 32,681 (4,133)
     - 32,935 (4,133)
   * - Standard-cell area after placement (um2)
     - 201,326
     - 205,033
     -
     -
   * - core_clk worst setup slack (ns)
     - -0.684
     - -0.983
     - 0.764
     - 0.385
   * - Total negative slack (ns); failing endpoints
     - -12.316; 45
     - -30.374; 86
     - 0; 0
     - 0; 0
   * - adc_clk worst setup slack (ns)
     - 2.794
     - 2.253
     - 3.048
     - 2.568
   * - cfg_clk worst setup slack (ns)
     -
     -
     - 10.895
     - 10.883
   * - Worst hold slack, slow corner (ns)
     - -0.452
     - -0.513
     - 0.199
     - 0.199
   * - Worst hold slack, fast corner (ns)
     - -0.190
     - -0.208
     -
     -

Synthesis met grade F's clock by its own estimate (0.08 ns to spare in
the partition, 0.16 ns in the top) with 309 and 254 cells more than the
standard grade. The partition's hold misses are all into the SRAMs, at
both grades. Those on the FIFO's write port (``u_fifo.u_ram/A_DIN`` and
``A_ADDR``, on ``adc_clk``) are left to the repair's delay cells, since no
schedule entry moves them. The schedule covers those on the FIFO's read
address and on the coefficient macros' address, data and mask pins.

Slack by path group
-------------------

Partition (``asrc_stream``), in ns. The SRAM groups count the three
macros as registers.

.. list-table::
   :header-rows: 1

   * - Clock and group
     - Setup, grade F
     - Setup, standard
     - Hold, grade F
     - Hold, standard
   * - core_clk, input to register
     - 1.893
     - 2.111
     - 0.200
     - 0.199
   * - core_clk, register to register
     - -0.983
     - -0.684
     - 0.481
     - 0.482
   * - core_clk, register to SRAM
     - 0.591
     - 1.128
     - -0.371
     - -0.410
   * - core_clk, SRAM to register
     - 0.461
     - 1.128
     - 5.096
     - 5.097
   * - core_clk, register to output
     - 1.779
     - 2.118
     - 0.312
     - 0.327
   * - adc_clk, input to register
     - 2.677
     - 3.088
     - 0.228
     - 0.229
   * - adc_clk, register to register
     - 2.589
     - 2.898
     - 0.481
     - 0.481
   * - adc_clk, register to SRAM
     - 5.994
     - 6.628
     - -0.513
     - -0.452
   * - adc_clk, register to output
     - 2.253
     - 2.794
     - 1.047
     - 0.941

Every failing setup endpoint is a register to register path. The schedule
moves the SRAM groups by its full offsets:

.. list-table::
   :header-rows: 1

   * - core_clk group, with the schedule (ns)
     - Grade F
     - Standard
   * - Register to SRAM, setup
     - -0.709
     - -0.153
   * - SRAM to register, setup
     - 1.461
     - 2.130
   * - Register to SRAM, hold, slow corner (coefficient macros; FIFO read port)
     - 0.652; 1.197
     - 0.680; 1.179
   * - Register to SRAM, hold, fast corner (coefficient macros; FIFO read port)
     - 0.872; 1.243
     - 0.872; 1.228

Top (``asrc_top``), in ns. The partition groups count the four
partitions as registers. The partitions' timing is release 1.4's at the
standard grade.

.. list-table::
   :header-rows: 1

   * - Clock and group
     - Setup, grade F
     - Setup, standard
     - Hold, grade F
     - Hold, standard
   * - core_clk, input to register
     - 2.760
     - 3.463
     - 0.280
     - 0.289
   * - core_clk, register to register
     - 0.385
     - 0.764
     - 0.480
     - 0.481
   * - core_clk, register to partition
     - 1.959
     - 2.665
     - 1.291
     - 1.271
   * - core_clk, partition to register
     - 3.268
     - 4.043
     - 1.618
     - 1.613
   * - core_clk, register to output
     - 2.051
     - 2.315
     - 0.368
     - 0.370
   * - core_clk, partition to output
     - 2.399
     - 3.041
     - 1.709
     - 1.709
   * - core_clk, input to partition
     - 4.134
     - 4.776
     - 0.954
     - 0.954
   * - adc_clk0 to 3, input to register
     - 2.610 to 2.614
     - 3.294 to 3.319
     - 0.199 to 0.201
     - 0.199 to 0.201
   * - adc_clk0 to 3, register to register
     - 6.182 to 6.201
     - 6.861 to 6.915
     - 0.512 to 0.525
     - 0.505 to 0.522
   * - adc_clk0 to 3, register to partition
     - 5.768 to 5.808
     - 6.399 to 6.506
     - 0.751 to 0.767
     - 0.747 to 0.756
   * - cfg_clk, input to register
     - 10.947
     - 10.979
     - 0.207
     - 0.208
   * - cfg_clk, register to output
     - 10.883
     - 10.895
     - 0.345
     - 0.348

The top's period check of the partition fails at grade F, because
release 1.4's view gives ``core_clk`` a minimum period of 6.709 ns:

.. code-block:: text

   Pin: u_stream0/core_clk
              6.61   period
             -6.71   min period
   ---------------------------------------------------------
             -0.10   slack (VIOLATED)

Worst setup paths of the partition
----------------------------------

The ten worst endpoints share one cause. Each runs from
``u_interpolator.borrow_pipe[4]``, the registered borrow that selects each
tap's sample, through the window select, a 12-bit multiply and the pair
add into ``pair_sum``. Both clock latencies are 0 (ideal), the launch edge
is at 0 and the capture edge at 6.611 ns. The select tree is the chain of
inverters and buffers from the register to the first select cell, and
the last stage is the cell that drives the endpoint.

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_interpolator.u_adder_tree_``)
     - Stages
     - Select tree (stages, ns)
     - Logic (ns)
     - Last stage (cell, ns, pF)
     - Setup (ns)
     - Arrival; required (ns)
     - Slack (ns)
   * - ``i.pair_sum[22]``
     - 33
     - 7, 1.197
     - 4.919
     - xnor2_1, 0.443, 0.031
     - 0.463
     - 6.932; 5.949
     - -0.983
   * - ``i.pair_sum[19]``
     - 33
     - 7, 1.197
     - 4.819
     - xnor2_1, 0.474, 0.039
     - 0.495
     - 6.867; 5.917
     - -0.950
   * - ``i.pair_sum[20]``
     - 33
     - 7, 1.197
     - 4.879
     - xor2_1, 0.410, 0.029
     - 0.456
     - 6.858; 5.956
     - -0.902
   * - ``i.pair_sum[90]``
     - 29
     - 6, 1.008
     - 4.439
     - xnor2_1, 0.845, 0.077
     - 0.572
     - 6.696; 5.840
     - -0.855
   * - ``i.pair_sum[23]``
     - 33
     - 7, 1.197
     - 4.872
     - xnor2_1, 0.367, 0.026
     - 0.440
     - 6.807; 5.972
     - -0.835
   * - ``i.pair_sum[24]``
     - 33
     - 7, 1.197
     - 4.872
     - a21o_1, 0.337, 0.032
     - 0.403
     - 6.780; 6.009
     - -0.771
   * - ``i.pair_sum[97]``
     - 33
     - 5, 0.926
     - 4.751
     - xnor2_1, 0.596, 0.050
     - 0.517
     - 6.656; 5.895
     - -0.761
   * - ``q.pair_sum[22]``
     - 35
     - 5, 0.789
     - 5.039
     - xnor2_1, 0.484, 0.035
     - 0.485
     - 6.681; 5.927
     - -0.754
   * - ``q.pair_sum[97]``
     - 32
     - 5, 0.888
     - 4.820
     - xnor2_1, 0.561, 0.048
     - 0.514
     - 6.650; 5.898
     - -0.752
   * - ``q.pair_sum[24]``
     - 28
     - 4, 0.536
     - 5.118
     - a22oi_1, 0.601, 0.055
     - 0.529
     - 6.635; 5.883
     - -0.752

.. code-block:: text

   Startpoint: u_interpolator.borrow_pipe[4]$_DFF_P_
   Endpoint: u_interpolator.u_adder_tree_i.pair_sum[22]$_DFF_P_
        2    0.014    0.079    0.367    0.367 v u_interpolator.borrow_pipe[4]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        8    0.040    0.060    0.093    1.564 v _19721_/Y (sg13g2_inv_8)
        1    0.031    0.431    0.444    6.926 ^ _23026_/Y (sg13g2_xnor2_1)
                              -0.463    5.949   library setup time
                                       -0.983   slack (VIOLATED)

The select fans out to the window of eight taps of 24 bits each (192
selects) and reaches the first of them 1.2 ns after the clock. At the
other end a single-drive cell pulls 0.03 to 0.08 pF to the ``pair_sum``
register, 163 um away on the worst path. Its slew of 0.18 to 1.0 ns also
raises the scan register's setup time to 0.40 to 0.57 ns. The same
endpoints fail from the samples and the coefficient registers, by up to
-0.468 ns (``u_delay_line.samples[215]``
drives 0.087 pF through an ``a22oi_1`` into a 400 um net, 1.03 ns at a
1.15 ns slew). At the standard grade this family starts from -0.684 ns
and has the same shape.

One path outside the ten decides the grade once the schedule is in: the
FIFO read enable (``u_phase.phase[0]`` to ``u_fifo.u_ram/B_MEN``). It has
0.591 ns with ideal clocks, and the schedule takes 1.3 ns from it (the
macro clocks 1.0 ns early, the accumulator 0.3 ns late):

.. code-block:: text

                               0.300    0.300   clock network delay (ideal)
        3    0.016    0.109    0.362    0.662 v u_phase.phase[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2    0.028    0.272    0.265    4.806 v _13019_/Y (sg13g2_nand2_1)
        5    0.112    0.299    0.432    5.242 v _13060_/X (sg13g2_and2_2)
        1    0.012    0.086    0.259    5.571 v _13061_/Y (sg13g2_nor2b_1)
                              -1.000    5.611   clock network delay (ideal)
                              -0.549    4.863   library setup time
                                       -0.709   slack (VIOLATED)

The enable is ``consume``, the accumulator's carry out with ``running``
and not ``empty``. The 32-bit carry and this gating take 4.14 ns in 28
cells. The carry then leaves the accumulator, which is placed in the north
band (y 697 to 800 um) beside the rate step pins, and runs 534 um south to
the FIFO's read pins at y 141 um (0.43 ns in the ``and2_2``, 0.07 ns of
wire and 0.26 ns in the ``nor2b_1`` behind it).

Worst setup paths of the top
----------------------------

All ten are register to register on ``core_clk``, with both clock
latencies 0 (ideal). Setup repair has already run here, and the ten lie
within 64 ps of each other.

.. list-table::
   :header-rows: 1

   * - Start and end
     - Stages
     - Buffers after the start (stages, ns)
     - Arrival; setup; required (ns)
     - Slack (ns)
   * - ``g_detect[0].u_detector.error[2]`` to ``u_estimator.differential1[17]``
     - 28
     - 2, 0.557
     - 5.674; 0.353; 6.059
     - 0.385
   * - ``g_detect[0].u_detector.error[1]`` to ``u_estimator.differential3[17]``
     - 34
     - 2, 0.607
     - 5.637; 0.368; 6.044
     - 0.407
   * - ``g_detect[3].u_detector.error[1]`` to ``u_estimator.differential2[17]``
     - 30
     - 2, 0.581
     - 5.630; 0.353; 6.059
     - 0.429
   * - ``u_common_filter.integral[0]`` to ``u_strobe_gen.residue[19]``
     - 34
     - 0
     - 5.611; 0.369; 6.043
     - 0.432
   * - ``g_detect[0].u_detector.product_i[0]`` to ``g_detect[0].u_detector.error[15]``
     - 32
     - 0
     - 5.611; 0.367; 6.045
     - 0.434
   * - ``u_regs.gain_fill[1]`` to ``g_rate[0].u_fill.fill_product[13]``
     - 23
     - 7, 1.896
     - 5.604; 0.373; 6.039
     - 0.435
   * - ``g_detect[0].u_detector.product_i[0]`` to ``g_detect[0].u_detector.error[14]``
     - 32
     - 0
     - 5.609; 0.364; 6.048
     - 0.439
   * - ``g_detect[3].u_detector.product_i[0]`` to ``g_detect[3].u_detector.error[14]``
     - 30
     - 0
     - 5.609; 0.359; 6.053
     - 0.444
   * - ``g_detect[0].u_detector.error[0]`` to ``g_detect[0].u_lock.average[19]``
     - 28
     - 3, 0.892
     - 5.595; 0.371; 6.041
     - 0.446
   * - ``u_common_filter.integral[0]`` to ``u_strobe_gen.residue[31]``
     - 35
     - 0
     - 5.606; 0.357; 6.055
     - 0.449

They fall into four groups. The detectors' error reaches the estimator's
differences and the lock average through two or three repair buffers
(0.56 to 0.89 ns) and then 25 to 30 cells of add and subtract. The
detectors' own product to error takes 30 to 32 cells. The common filter's
integral to the strobe residue is a 34-cell add. The fill gain is a
register broadcast to the four rate paths (1.90 ns in seven buffers) ahead
of a 3.18 ns multiply. At the standard grade the top's worst families
were the broadcast gains into the loop filters (``u_regs.gain_ki_diff``,
0.764 ns). At grade F that family stands at 0.588 ns.

What the paths need
-------------------

The offsets below were set as ideal latencies on grade F's placed
partition, on top of the schedule. Every offset stays within the plan's
1.2 ns. Setup is at the slow corner and hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - Offsets
     - Read enable, setup
     - FIFO read data, setup
     - FIFO read port, hold
     - Select to pair sums, setup
     - Into pair sums, hold
     - Pair to half sums, setup
   * - Schedule as it is
     - -0.709
     - 1.461
     - 1.243
     - -0.983
     - 0.169
     - 0.076
   * - FIFO read clock -0.6 instead of -1.0
     - -0.309
     - 1.061
     - 0.843
     - -0.983
     - 0.169
     - 0.076
   * - ``u_phase.phase`` 0 instead of +0.3
     - -0.409
     - 1.461
     - 1.243
     - -0.983
     - 0.169
     - 0.076
   * - Both of the above
     - -0.009
     - 1.061
     - 0.843
     - -0.983
     - 0.169
     - 0.076
   * - ``borrow_pipe[4]`` -0.3
     - -0.709
     - 1.461
     - 1.243
     - -0.683
     - -0.107
     - 0.076
   * - ``borrow_pipe[4]`` -0.6
     - -0.709
     - 1.461
     - 1.243
     - -0.383
     - -0.407
     - 0.076
   * - ``borrow_pipe[4]`` -1.2
     - -0.709
     - 1.461
     - 1.243
     - 0.217
     - -1.007
     - 0.076
   * - ``pair_sum`` registers +0.3
     - -0.709
     - 1.461
     - 1.243
     - -0.683
     - -0.131
     - -0.224

FIFO read enable. Moving the FIFO's read clock from -1.0 to -0.6 ns gives
the enable 0.4 ns and costs the FIFO's read data and its read port hold
0.4 ns each, both of which keep more than 0.8 ns. Taking the accumulator's
+0.3 ns away gives the enable another 0.3 ns. It also clears a
fast-corner hold miss on the scan stitch from
``u_phase.rate_step_reg[18]`` into ``u_phase.phase[2]`` (-0.116 to
0.180 ns), and no hold path from the accumulator drops below 0.180 ns.
Together they bring the enable to -0.009 ns at placement. A placement
region for ``u_phase`` near the FIFO's read pins would shorten the 534 um
carry net and is worth about 0.4 ns by the stage delays above. The inputs
on ``core_clk`` keep at least 1.893 ns, which covers the rate step's
longer wire from its pins. Synthesis never sees the schedule, so it timed
the enable at 0.59 ns of slack and left the carry as a ripple of and-or
cells (``a21o``, ``a21oi``). Giving it the macros' offsets would ask for a
faster carry, which was not tried.

Pair sums. The flow's repair after the tree is the main remedy. It sizes
the single-drive last stages and buffers the select tree and the long nets
from the sample registers, which at the standard grade gained 0.97 ns on
this family by the end of repair and 1.28 ns by the routed layout. An
early ``borrow_pipe[4]`` gives every path of the family its offset. The
hold figures of the pair-sum column above are those of the scan stitch
from ``borrow_pipe[4]`` into ``pair_sum[46]``, so -0.3 ns needs one delay
cell of about 0.25 ns there, with the repair's hold margin of 0.14 ns. The
functional paths from ``borrow_pipe[4]`` into the pair sums keep 0.636 ns
of hold with the schedule as it is, 0.336 ns at -0.3 and 0.036 ns at -0.6.
The path into ``borrow_pipe[4]`` comes from ``borrow_pipe[3]`` and keeps
more than 5.2 ns. Late ``pair_sum`` registers cannot help, because the
next adder stage has only 0.076 ns. Copies of ``borrow_pipe[4]``, one for
each tap, would keep the cycle behaviour and remove most of the 1.2 ns
select tree (about 0.8 ns), but they change the RTL, which grade F keeps
as it is.

Top. Nothing is needed for closure. The one broadcast in the ten (the
fill gain, 1.9 ns of buffers) would be the first place to look for
margin.

SRAM read paths
---------------

The kit's slow views (``slow_1p08V_125C`` of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_256x48_c2_bm_bist``, as ``flow/kit.tcl`` selects them)
give the clock to read data as a table over the clock transition (0.008 to
0.595 ns) and the output load (0.8 to 64 fF). The rising output takes
5.255 to 5.567 ns and the falling one 5.145 to 5.429 ns on the FIFO, and
the coefficient macro's figures lie within 4 ps of these. At the trial's
loads and an ideal clock the rising output takes 5.33 ns (FIFO
``B_DOUT[1]``, 0.032 pF) and 5.31 ns (``u_coef_lo.u_ram/A_DOUT[0]``, 0.021
pF), which the 5% late derate takes to 5.592 and 5.572 ns. In the standard
grade's routed partition, ``B_DOUT[0]`` at 0.022 pF and a 0.042 ns clock
slew takes 5.596 ns.

The read data goes straight into a register beside each macro, with no
logic between them. The budgets at grade F, in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - FIFO read data
     - Coefficient read data
     - FIFO read enable (into the macro)
   * - Capture edge less setup uncertainty
     - 6.412
     - 6.412
     - 6.412
   * - Setup time at the capturing pin
     - -0.352
     - -0.344
     - -0.549
   * - Capture clock offset
     - 0
     - 0
     - -1.000
   * - Launch clock offset
     - -1.000
     - -1.000
     - +0.300
   * - Clock to output, derated
     - 5.592
     - 5.572
     - 0.362
   * - Logic and wire
     - 0.007
     - 0.003
     - 4.910
   * - Slack
     - 1.461
     - 1.493
     - -0.709
   * - Slack without the offsets
     - 0.461
     - 0.493
     - 0.591

The read side therefore has 0.46 ns without any offset, and the -1.0 ns
offset is paid for by the paths into the macros. The coefficient read
enables and addresses still keep 3.836 ns, so only the FIFO's read port is
short. After repair, each coefficient ``A_DOUT`` carries a ``buf_1``
(0.17 ns in the standard grade's routed partition). The flow platform's
copy of the 1P view gives ``A_DOUT`` a ``max_capacitance`` of "6.4e-14",
which is zero in its picofarad units, and placement reports all 96 pins as
over the limit (RSZ-9601) at both grades. That leaves 1.2 ns on these
paths at grade F.

Expected slacks after the tree and routing
------------------------------------------

Each family's gain from placement to repair and to the routed layout at
the standard grade (the respin's partition, schedule set as above at placement)
was added to grade F's placement figure, in ns:

.. list-table::
   :header-rows: 1

   * - Family
     - Standard: placement, repair, routed
     - Grade F placement
     - Grade F expected after repair
     - Grade F expected routed
   * - Select to pair sums
     - -0.684, 0.283, 0.596
     - -0.983
     - -0.02
     - 0.30
   * - Samples and coefficients to pair sums
     - -0.347, 0.437, 0.725
     - -0.468
     - 0.32
     - 0.60
   * - Pair to half sums
     - 0.140, 0.424, 0.606
     - 0.076
     - 0.36
     - 0.54
   * - Half sums to totals
     - 0.252, 0.408, 0.563
     - 0.168
     - 0.32
     - 0.48
   * - FIFO read enable
     - -0.153, 0.361, 0.573
     - -0.709
     - -0.20
     - 0.02
   * - FIFO read enable, FIFO -0.6 and accumulator 0
     -
     - -0.009
     - 0.51
     - 0.72
   * - FIFO read data
     - 2.130, 2.043, 2.023
     - 1.461
     - 1.37
     - 1.35

The standard grade's routed partition is release 1.4's layout, whose
sign-off (clean-build-6) found the read enable at 0.506 ns, 0.067 ns below
the flow's routed figure of 0.573 ns. That puts it near -0.05 ns at grade
F with today's schedule. Scaling release 1.4's sign-off slack by the
grade's 0.642 ns gives about -0.13 ns. The top went from 0.764 ns at
placement to 0.965 ns routed and 0.920 ns at sign-off at the standard
grade. The same steps give grade F's top about 0.59 ns routed and
0.54 ns at sign-off. Scaling release 1.4's sign-off slack gives 0.28 ns.

Conclusion
----------

Grade F needs closure work in the partition only. The top keeps 0.385 ns
at placement and meets by each of the estimates above. Release 1.4's
partition needs a period of 6.709 ns, and at grade F the FIFO read enable
decides whether it meets, with the pair sums close behind. The work for
grade F's release:

- a skew schedule for grade F with the FIFO's read clock at -0.6 ns and
  ``u_phase.phase`` at 0, worth 0.7 ns on the read enable at a cost of
  0.4 ns on read data and read port hold that keep more than 0.8 ns. The
  standard grade's schedule stays as it is, so that release 1.4's layout
  does not move;
- the partition from the tree to sign-off at grade F. If the pair sums are
  below about 0.1 ns after repair, ``borrow_pipe[4]`` gets -0.3 ns and a
  delay cell on its scan stitch;
- the partition's grade F views, then the top to sign-off on them, since
  release 1.4's views fail the period check.

No RTL, floorplan or pin change is foreseen. Release 1.4's clean build
took 87 minutes for both levels, and two such builds at grade F are
expected, one with the new schedule and one after the pair-sum decision.
The risks:

- The expected slacks borrow the standard grade's recovery family by
  family. Grade F's synthesis has already spent some of the sizing that
  repair found at the standard grade.
- New offsets take hold margin from the FIFO's read port and, with the
  early borrow, from the pair sums. The placement margins are large, but
  the tree's own skew is not in them.
- If the schedule is not enough, the next steps are a placement region
  for the accumulator (about 0.4 ns) and synthesis with the macros'
  offsets. Register copies of the select would change the RTL.
- The top was placed on release 1.4's partition views, not on grade F's.
