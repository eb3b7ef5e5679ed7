power-base-1
============

Baseline of release 1.2: release 1.1's function rolled into ``rtl/``,
``tb/`` and ``tests/`` (commit de4356d), built once to GDS with no power
change, and signed off. The layout now times with the flow platform's
Liberty files, the ones that sign-off reads. Both levels were built from a
fresh clone of that commit into an empty build folder with
``make stream-signoff`` and ``make top-signoff``.

Partition
---------

Sign-off of ``asrc_stream`` failed on two checks, as expected. ``goals``
failed because power reads 40.90 mW against the goal of 37.0 mW, and
``record`` failed because the figures have moved from release 1.1's.
All 28 other checks passed.

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: 0.57355, recorded as 0.8806 (within 0.145)
   SIGNOFF FAIL asrc_stream (not signed off): 28 passed; failed: goals, record

Release 1.1 drew 40.61 mW on the same RTL. The difference comes from the
layout: the repair now sees the platform's views, and its tree and buffers
differ. The flow's own final timing and sign-off's now agree within 30 ps,
where release 1.0 differed by up to 59 ps on one port path.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner setup and fast corner hold
     - Flow, final stage
     - Sign-off
   * - ``core_clk`` setup (ns)
     - 0.602
     - 0.574
   * - ``core_clk`` hold (ns)
     - 0.108
     - 0.088
   * - ``adc_clk`` setup (ns)
     - 2.873
     - not reported apart
   * - Cells placed
     - 17,038
     - 17,038

The tables below were written by ``scripts/power_breakdown.py`` from the
sign-off run's figures, ``power/instances.tsv``, the workload's activity
and the layout's netlist, with the needed access rates given on its
command line. The window is the workload's steady window, 802,502 to
911,582 ns, at the typical corner.

.. table:: Power by class

   ==========================  =====  ======  =======
   Class                       Cells      mW  Share %
   ==========================  =====  ======  =======
   clock network                 291   3.785      9.3
   sequential                   1584  13.234     32.4
   macros                          3  16.405     40.1
   combinational logic         13402   6.925     16.9
   repair buffers                766   0.385      0.9
   hold buffers                  201   0.162      0.4
   spare cells                     0   0.000      0.0
   tie, fill, tap and antenna  25062   0.000      0.0
   total                       41309  40.897    100.0
   ==========================  =====  ======  =======

Sign-off's own groups are clock 3.785, sequential 13.234, macro 16.405 and
combinational 7.473 mW (its combinational group holds the repair and hold
buffers too). Internal power is 33.05 mW, switching 7.85 mW and leakage
0.004 mW.

.. table:: Power by unit

   ===============================================  =====  ========  =============  ======  =======
   Unit                                             Cells  Named mW  Attributed mW      mW  Share %
   ===============================================  =====  ========  =============  ======  =======
   ``u_interpolator``                               13615     7.617          6.731  14.348     35.1
   ``u_interpolator.g_tap*`` (multipliers)          10455     4.802          5.295  10.096     24.7
   ``u_interpolator.u_adder_tree_*`` (adder trees)   3039     2.289          1.388   3.677      9.0
   ``u_interpolator`` (other)                         121     0.527          0.048   0.575      1.4
   ``u_fifo``                                         393     8.096          0.091   8.187     20.0
   ``u_coef_hi``                                      252     4.659          0.033   4.693     11.5
   ``u_coef_lo``                                      235     4.666          0.015   4.680     11.4
   ``u_delay_line``                                   647     2.352          0.129   2.481      6.1
   ``u_fifo_write``                                   213     0.623          0.049   0.672      1.6
   ``u_phase``                                        348     0.519          0.143   0.662      1.6
   ``u_coef_access``                                  484     0.471          0.154   0.624      1.5
   ``u_fifo_read``                                    223     0.378          0.041   0.420      1.0
   ``u_output_round``                                 197     0.212          0.086   0.298      0.7
   ``u_reset``                                         31     0.060          0.000   0.060      0.1
   clock network                                                                     3.772      9.2
   total                                                                            40.897    100.0
   ===============================================  =====  ========  =============  ======  =======

Cells with generated names take the unit of the first named registers that
their outputs reach (14,288 cells, 7.42 mW), or of their drivers where
none is reached (83 cells, 0.05 mW). None stay unattributed. The
multipliers' row holds their product registers (4.80 mW) and their logic
(5.30 mW). The adder trees hold the pair sums and totals (2.29 mW) and
their adders (1.39 mW).

.. table:: Memory accesses in the window (109.08 us)

   ===================  =====  ====  =========  ===============  =============  ========
   Memory                Kind  Port  Clock MHz  Accesses per us  Needed per us  Macro mW
   ===================  =====  ====  =========  ===============  =============  ========
   ``u_coef_lo.u_ram``   read     A     137.51           112.00         112.00     4.259
   ``u_coef_hi.u_ram``   read     A     137.51           112.00         112.00     4.259
   ``u_fifo.u_ram``      read     B     137.51           137.51         125.00     7.887
   ``u_fifo.u_ram``     write     A     125.00           125.00         125.00
   ===================  =====  ====  =========  ===============  =============  ========

Accesses are the port's clock rate times the duty of its enables. The
function needs one coefficient read of each macro an output (112 per us),
one FIFO write a converter sample and one FIFO read a consumed sample (both
125 per us). The macros' Liberty gives 37.8 pJ for a coefficient read, and
33.4 pJ for a FIFO write and 26.0 pJ for a FIFO read.

.. table:: Flops by unit

   ===============================================  =====  ======  =======
   Unit                                             Flops      mW  Mean uW
   ===============================================  =====  ======  =======
   ``u_interpolator.g_tap*`` (multipliers)            576   4.802     8.34
   ``u_delay_line``                                   267   2.345     8.78
   ``u_interpolator.u_adder_tree_*`` (adder trees)    254   2.289     9.01
   ``u_fifo_write``                                    86   0.623     7.25
   ``u_interpolator`` (other)                          57   0.527     9.25
   ``u_phase``                                         64   0.519     8.10
   ``u_coef_access``                                   66   0.471     7.13
   ``u_coef_lo``                                       48   0.406     8.46
   ``u_coef_hi``                                       48   0.401     8.34
   ``u_fifo_read``                                     59   0.378     6.41
   ``u_fifo``                                          24   0.209     8.73
   ``u_output_round``                                  26   0.205     7.88
   ``u_reset``                                          9   0.060     6.62
   total                                             1584  13.234     8.35
   ===============================================  =====  ======  =======

.. table:: Clock tree by root

   ============  =======  =========  ============  ================  =====  =======
   Root          Buffers  Buffer mW  Leaf buffers  Mean leaf fanout  Gates  Gate mW
   ============  =======  =========  ============  ================  =====  =======
   ``adc_clk``        22      0.300            13               6.9      0    0.000
   ``core_clk``      267      3.473           215               7.1      2    0.013
   ============  =======  =========  ============  ================  =====  =======

The tree builder chose its leaf buffers itself: 144 ``sg13g2_buf_4`` and
60 ``sg13g2_buf_8``. A leaf costs 11.6 uW with a ``buf_4`` and 16.2 uW
with a ``buf_8``. By the cells' Liberty, a ``buf_4`` takes 0.020 pJ a
transition, a ``buf_8`` 0.041 pJ and a ``buf_2`` 0.011 pJ.

Plan for the partition
----------------------

Memories (16.4 mW) and the interpolator (14.3 mW) are the largest shares,
then the flops of every unit clocked on every cycle (13.2 mW in all). A
flop costs about 3 uW for its clock pin alone at 137.5 MHz, and about 1.5
uW more of leaf clock net. The goal of 37.0 mW asks for 3.9 mW.

.. list-table::
   :header-rows: 1

   * - Contributor
     - Cause
     - Fix
     - Expected saving (mW)
   * - FIFO read port, 7.89 mW with the write port
     - port B reads on every cycle, 137.5 per us, against 125 consumed
     - read on a consuming cycle only
     - 0.3
   * - Product registers, pair sums and totals, 830 flops, 7.1 mW, and the
       adder trees' logic, 1.4 mW
     - loaded on every cycle, while an output comes on 81% of cycles
     - clock gates on the three stages, enabled by the strobe pipeline
     - 1.3
   * - Product registers, 576 flops
     - each product is held as two 18-bit halves, 36 bits where the full
       product has 24
     - register the full 24-bit product and add the halves before it
     - 1.4
   * - Leaf buffers, 215 cells, 2.6 mW
     - the tree builder picks ``buf_4`` and ``buf_8`` for leaves of eight
       flops
     - ``buf_2`` leaves, with a slew aim that keeps eight flops a leaf
     - 0.7
   * - Coefficient read registers, 96 flops, 0.81 mW
     - loaded on every cycle, while the macro output changes only after an
       access
     - a clock gate enabled on the cycle after an access
     - 0.1
   * - Strobe offset registers, 32 flops
     - loaded on every cycle, used only with a strobe
     - load with the strobe and its first stage
     - 0.05

The coefficient reads (8.5 mW) and the FIFO writes (4.2 mW) are what the
function needs, and the multipliers' logic (5.3 mW) follows the data. The
repair and hold buffers (0.55 mW together) leave little to recover, and
are not touched. The full-product register deepens the multiplier stage,
which holds the partition's worst path (0.57 ns at sign-off), so it is
judged at routing before it is kept. Every change keeps each bench run's
outputs bit-exact, which ``make bit-exact`` compares port by port against
commit de4356d.

Top
---

Sign-off of ``asrc_top`` on the baseline failed four checks. ``goals``
failed on power, 209.1 mW against 190.0 mW, and on the outline: the
floorplan sized the strip by its utilization, and release 1.1's logic,
now synthesized with the rest, took the strip from 56 rows to 62 and the
die to 4,359,622 um2 against the goal of 4,274,000 um2. ``electrical``
failed on the slew of the net that carries ``scan_en`` into the four
partitions, 3.85 ns against 2.51 ns: synthesis drove it from one
``sg13g2_inv_1`` across the strip, and the repair leaves the net alone
because both modes hold ``scan_en`` constant. ``levels`` failed because
the partition's run failed, and ``record`` because the figures moved.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 447 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_stream3/scan_en 3.853 ns (at most 2.507)
   FAIL  goals        2 of 4 items passed, 0 s
           fail die_area_um2: 4.3596e+06 (at most 4.274e+06)
           fail power_mw: 209.12 (at most 190)
   SIGNOFF FAIL asrc_top (not signed off): 27 passed; failed: electrical, levels, goals, record

Setup slack is 0.831 ns and hold slack 0.115 ns (the flow's final stage:
0.840 and 0.121 ns). Each partition counts with its own run's 40.90 mW.

.. table:: Power by class

   ==========================  =====  =======  =======
   Class                       Cells       mW  Share %
   ==========================  =====  =======  =======
   clock network                 776    8.834      4.2
   sequential                   4102   25.792     12.3
   macros                          4  163.589     78.2
   combinational logic         27213    7.292      3.5
   repair buffers               5828    3.263      1.6
   hold buffers                  505    0.345      0.2
   reset tree                     20    0.000      0.0
   spare cells                     0    0.000      0.0
   tie, fill, tap and antenna  38561    0.000      0.0
   total                       77009  209.115    100.0
   ==========================  =====  =======  =======

The top's own cells draw 45.53 mW: clock network 8.83, flops 25.79, logic
7.29, repair buffers 3.26 and hold buffers 0.35 mW.

.. table:: Power by unit

   =====================  =====  ========  =============  =======  =======
   Unit                   Cells  Named mW  Attributed mW       mW  Share %
   =====================  =====  ========  =============  =======  =======
   ``u_stream1``            115    40.897          0.278   41.175     19.7
   ``u_stream2``             97    40.897          0.163   41.060     19.6
   ``u_stream3``             86    40.897          0.133   41.031     19.6
   ``u_stream0``             89    40.897          0.129   41.027     19.6
   ``u_align``             3583     7.382          0.480    7.862      3.8
   ``top level``           1446     3.533          0.667    4.200      2.0
   ``g_detect[3]``         2384     2.159          0.255    2.413      1.2
   ``g_detect[1]``         2411     2.105          0.308    2.413      1.2
   ``g_detect[2]``         2434     2.109          0.294    2.403      1.1
   ``g_detect[0]``         2362     2.098          0.285    2.383      1.1
   ``g_rate[0]``           3499     1.715          0.182    1.897      0.9
   ``g_rate[1]``           3321     1.747          0.085    1.832      0.9
   ``g_rate[2]``           3294     1.711          0.113    1.824      0.9
   ``u_stream_use``        2605     1.642          0.154    1.796      0.9
   ``g_rate[3]``           3263     1.650          0.120    1.770      0.8
   ``u_regs``              1262     1.344          0.037    1.381      0.7
   ``u_estimator``         1914     1.126          0.248    1.373      0.7
   ``u_strobe_gen``        1372     1.081          0.130    1.211      0.6
   ``u_common_filter``     1838     1.113          0.041    1.154      0.6
   ``u_reg_port``           279     0.162          0.002    0.165      0.1
   ``u_core_reset``           9     0.013          0.000    0.013      0.0
   clock network                                            8.731      4.2
   reset tree                                               0.000      0.0
   cells without outputs                                    0.000      0.0
   unattributed                                             0.000      0.0
   total                                                  209.115    100.0
   =====================  =====  ========  =============  =======  =======

.. table:: Flops by unit

   ===================  =====  ======  =======
   Unit                 Flops      mW  Mean uW
   ===================  =====  ======  =======
   ``u_align``            934   7.177     7.68
   ``top level``          450   3.533     7.85
   ``u_stream_use``       262   1.642     6.27
   ``u_regs``             223   1.339     6.00
   ``g_rate[0]``          301   1.311     4.35
   ``g_rate[1]``          301   1.301     4.32
   ``g_rate[2]``          301   1.268     4.21
   ``g_rate[3]``          301   1.258     4.18
   ``g_detect[3]``        146   1.196     8.19
   ``g_detect[1]``        146   1.191     8.16
   ``g_detect[2]``        146   1.178     8.07
   ``g_detect[0]``        146   1.176     8.05
   ``u_common_filter``    221   0.823     3.72
   ``u_estimator``         95   0.683     7.19
   ``u_strobe_gen``        53   0.542    10.23
   ``u_reg_port``          74   0.161     2.18
   ``u_core_reset``         2   0.013     6.62
   total                 4102  25.792     6.29
   ===================  =====  ======  =======

.. table:: Clock tree by root

   ============  =======  =========  ============  ================  =====  =======
   Root          Buffers  Buffer mW  Leaf buffers  Mean leaf fanout  Gates  Gate mW
   ============  =======  =========  ============  ================  =====  =======
   ``adc_clk0``        9      0.102             6               4.2      0    0.000
   ``adc_clk1``        9      0.116             5               5.0      0    0.000
   ``adc_clk2``        9      0.129             5               5.0      0    0.000
   ``adc_clk3``        9      0.115             5               5.0      0    0.000
   ``cfg_clk``        14      0.091            10               7.4      0    0.000
   ``core_clk``      712      8.178           563               7.0     14    0.103
   ============  =======  =========  ============  ================  =====  =======

Plan for the top
----------------

The top's own cells are a fifth of the level's power. The four
partitions at their goal of 37.0 mW leave 42.0 mW for them, so the top
needs about 3.5 mW of its own as well as the partitions' savings.

.. list-table::
   :header-rows: 1

   * - Contributor
     - Cause
     - Fix
     - Expected saving (mW)
   * - Flops, 4,102, 25.8 mW; the alignment block's 934 take 7.2 mW
     - about 1,600 registers in the register block, stream use,
       alignment sums and outputs, lock detectors, estimator, timing
       detectors, fill control, rate steps and the captured read data are
       clocked on every cycle, though each loads only on its own enable
       (many once a symbol, or on a register write)
     - clock gates on each group, enabled by its load condition; the fill
       and rate-step stages load only when an input moved in the previous
       cycle
     - 3.5 to 4
   * - Clock network, 712 ``core_clk`` buffers, 8.2 mW
     - 563 leaves of ``buf_4`` and larger
     - ``buf_2`` leaves, as in the partition
     - 1 to 1.5
   * - Repair buffers, 5,828 cells, 3.3 mW
     - setup repair of the strip's long nets
     - none now; the gates take cells off no path
     - none

The loop filters and the alignment history were gated in release 1.0
already, which is why their flops draw 3.7 to 4.4 uW each, about their
duty of 41% and 81%. Gating loop registers is an architecture change, so
the top's change goes through the one-reviewer design review. The outline
is held by capping the strip at the 56 rows that the goal leaves, and
the ``scan_en`` net into the partitions gets a strong buffer after its
driver.

Standard-cell area
------------------

The run did not record the standard-cell area of either level. It was
read on 2026-12-22 from a rebuild of commit de4356d to GDS at both
levels, in a fresh clone with an empty build folder and the layout
targets alone. The layout is deterministic at its fixed thread counts,
and the rebuild gave the flow's final figures above again: 0.602 ns
setup and 0.108 ns hold on ``core_clk``, 2.873 ns setup on ``adc_clk``
and 17,038 cells placed in the partition, and 0.840 ns setup and 0.121
ns hold at the top. Sign-off was not run again, so its slacks in the
run table stand as recorded. The area is that of ``final.def`` without
the macros, fill and decap cells, as ``scripts/hold_buffer_area.py``
prints it for each level.

.. code-block:: text

   hold buffers: 116, 1355.4 um2 of 249284.0 um2 of standard cells, 0.54% (limit under 8%)
   hold buffers: 478, 5214.6 um2 of 594905.5 um2 of standard cells, 0.88% (limit under 8%)
