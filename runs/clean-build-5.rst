clean-build-5
=============

``make signoff`` ran once, in one go, from a fresh clone of commit
92c70ee (release 1.3's design, flow and constraints) whose ``build/``
linked to a new, empty folder under ``/var/cache``. It synthesized and
laid out both levels from ``rtl/``, signed off the partition and the
top, and ran the project's checks. ``eco/`` holds no patch, so the ECO
stage did not run. It ran with ``SIGNOFF_RECORD=--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

   git clone REPOSITORY clean5b && cd clean5b
   ln -s /var/cache/coelacanth/clean5b-build build
   make signoff SIGNOFF_RECORD=--record
   make handoff handoff-check

``make signoff`` took 41 min 44 s of wall time and ended with exit code
0. ``make handoff handoff-check`` then built both levels' views from the
same databases in 1 min 9 s and passed: the view check met at every
corner and group, and 18 files of the top's hand-off match the
manifest.

A first clean build, of commit 4fe427a, passed the partition's sign-off
and failed the top's on its IR check alone:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 526 s
   power.sources: ['TopMetal2', 3760.0, 14.38] lies on no wire of VDD

The top's sign-off configuration still fed the supply at the ends of
release 1.2's TopMetal2 straps, which the smaller die no longer has.
Commit a4b5897 writes the 212 strap ends of the new outline from the
top's DEF with ``scripts/power_sources.py``, which also compares them
with the layout before every sign-off of the top, and was seen to fail
on the old list. Commit 92c70ee added a gating mutant. Neither touched
the layout's inputs, and every other check of the first build, the
project's checks included, passed with the figures below.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=13513 die_area_um2=7.4698e+05 power_mw=35.086 setup_slack_ns=0.5063 hold_slack_ns=0.085166
   figures: ... synth_cells=32677 die_area_um2=4.0165e+06 power_mw=179.22 setup_slack_ns=0.91964 hold_slack_ns=0.090883

Before and after
----------------

Release 1.2's column comes from clean-build-4 (commit 33cba5a) where it
recorded a figure, and otherwise from a rebuild of that commit's layouts
on 2026-12-22, which gave clean-build-4's flow figures and areas again.
Layout figures are by ``scripts/layout_figures.py``; slack, power and
IR drop are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_stream`` 1.2
     - ``asrc_stream`` 1.3
     - ``asrc_top`` 1.2
     - ``asrc_top`` 1.3
   * - Die (um2)
     - 812,202
     - 746,981
     - 4,273,859
     - 4,016,537
   * - Core (um2)
     - 798,525
     - 733,852
     - 4,202,161
     - 3,947,409
   * - Starting utilization
     - 51.5%
     - 56.0%
     - strip 59.1%
     - strip 58.5%
   * - Placed logic cells
     - 15,207
     - 15,201
     - 39,480
     - 39,018
   * - Spare and tie cells
     - 174 and 707
     - 150 and 695
     - 360 and 182
     - 384 and 194
   * - Global route wirelength (um)
     - 802,243
     - 790,443
     - 2,567,419
     - 2,598,265
   * - Routed wirelength (um)
     - 572,255
     - 560,450
     - 1,989,932
     - 2,017,366
   * - Clock-tree buffers and inverters
     - 276
     - 249
     - 937
     - 979
   * - Busiest layer, global route
     - Metal2 30.9%
     - Metal2 32.5%
     - Metal5 41.7%
     - Metal5 42.2%
   * - Power (mW)
     - 34.99
     - 35.09
     - 178.38
     - 179.22
   * - Clock network (mW)
     - 2.40
     - 2.45
     - 6.01 (own)
     - 6.27 (own)
   * - Sequential (mW)
     - 8.72
     - 8.71
     - 21.21 (own)
     - 21.26 (own)
   * - Combinational (mW)
     - 7.79
     - 7.84
     - 11.22 (own)
     - 11.35 (own)
   * - Macros (mW)
     - 16.08
     - 16.08
     - 139.94
     - 140.35
   * - Setup slack, slow corner (ns)
     - 0.281
     - 0.506
     - 0.676
     - 0.920
   * - Hold slack, fast corner (ns)
     - 0.086
     - 0.085
     - 0.109
     - 0.091
   * - IR drop, worst rail
     - 0.037%
     - 0.037%
     - 0.45%
     - 0.48%

The partition lost 6.5% of its core and holds the same logic. Its
wirelength fell by 1.5%, Metal2 carries 1.6 points more of its tracks,
and its power rose by 0.10 mW, all of it in the clock network (0.05 mW)
and the logic. The top's strip is as large as before, but 3.6% narrower
and one row taller, and its own power rose by 0.43 mW, 0.26 mW of it in
the clock network, which has 42 more buffers and inverters.

Margin given back, path by path
-------------------------------

Setup improved at both levels. Hold gave back 1 ps in the partition and
18 ps at the top.

- Partition, setup: the FIFO read enable (``u_phase.phase[1]`` to
  ``u_fifo.u_ram/B_MEN``) stays the worst path and gained 0.225 ns, to
  0.506 ns. Among the ten worst of either release, three interpolator
  paths lost up to 0.020 ns (``u_adder_tree_q.pair_sum[72]``, 0.542 to
  0.522 ns), and all others gained.
- Partition, hold: the FIFO's write data into ``A_DIN`` remains the
  worst group. ``A_DIN[8]`` went from 0.094 to 0.085 ns, while
  ``A_DIN[12]``, release 1.2's worst, gained 0.044 ns. In shift mode the
  converter inputs' hold fell from 0.135 to 0.100 ns at ``adc_q[8]``:
  the port's budget counts from the reference register
  ``capture_q[9]`` (clock at 0.228 ns), and ``capture_q[8]`` is clocked
  from another leaf 0.025 ns later.
- Top, setup: release 1.2's worst checks were the recoveries of
  ``u_core_reset`` from ``core_rst_n`` (0.676 and 0.862 ns), on a branch
  that the repair had strung through 16 small buffers (3.109 ns). In 1.3
  that branch reads 2.945 ns of slack, and the register paths from
  ``u_regs.gain_kp_diff[8]`` gained 0.41 ns. The new worst path is the
  timing detector of stream 2 (``product_i[1]`` to ``error[12]``), 0.920
  ns, which had 1.259 ns.
- Top, hold: the ten worst are scan-data inputs of ``u_align.eq_data3``
  fed from stream 3's history, 0.091 to 0.102 ns against 0.118 to 0.163
  ns. On the worst, the history register is clocked through
  ``u_align.g_stream[3].u_shift_gate`` at 1.009 ns and ``eq_data3[0]``
  through ``u_align.u_output_gate`` at 1.210 ns, so the two gated
  branches stand 0.201 ns apart, and the data take 0.193 ns.
- Top, clock: the flat ``core_clk`` skew rose from 0.151 to 0.263 ns
  (limit 0.7 ns). It now runs from ``u_stream0``'s
  ``u_coef_lo.accessed`` at 2.440 ns to the top's
  ``g_rate[2].u_fill.fill_product[7]`` at 2.703 ns, a register behind
  the fill term's clock gate in the strip above partition 2.

The ten worst endpoints of each level and mode, with release 1.2's slack
at the same endpoint (``-`` where 1.2 has no such endpoint), were written
by ``scripts/worst_paths.py`` from the two builds' sign-off reports:

.. code-block:: text

   asrc_stream, 1.3 with 1.2's slack at the same endpoint

     func setup, slow corner: 2610 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.506   0.281  setup         u_phase.phase[1]$_DFF_P_/Q                       u_fifo.u_ram/B_MEN
         0.522   0.542  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_q.pair_sum[72]$_DFF_P_/D
         0.543   0.700  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[74]$_DFF_P_/D
         0.549   0.684  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[72]$_DFF_P_/D
         0.549   0.477  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[48]$_DFF_P_/D
         0.554   0.648  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[73]$_DFF_P_/D
         0.564   0.566  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[19]$_DFF_P_/D
         0.567   0.516  setup         ...rpolator.u_adder_tree_i.half_sum[0]$_DFF_P_/Q u_interpolator.u_adder_tree_i.total[25]$_DFF_P_/D
         0.569   0.516  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[22]$_DFF_P_/D
         0.575   0.590  setup         ...polator.u_adder_tree_q.pair_sum[25]$_DFF_P_/Q u_interpolator.u_adder_tree_q.half_sum[24]$_DFF_P_/D
       worst 1.2 0.281, here 0.506

     func hold, fast corner: 2579 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.085   0.094  hold          u_fifo_write.ram_write_data[8]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[8]
         0.086   0.122  hold          u_fifo_write.ram_write_data[10]$_DFF_P_/Q        u_fifo.u_ram/A_DIN[10]
         0.087   0.132  hold          u_fifo_write.ram_write_data[5]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[5]
         0.098   0.112  hold          u_fifo_write.ram_write_data[6]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[6]
         0.100   0.135  hold          adc_q[8]                                         u_fifo_write.capture_q[8]$_DFF_P_/D
         0.102   0.112  hold          u_fifo_write.ram_write_data[9]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[9]
         0.102   0.138  hold          adc_q[10]                                        u_fifo_write.capture_q[10]$_DFF_P_/D
         0.107   0.145  hold          u_fifo_write.ram_write_data[20]$_DFF_P_/Q        u_fifo.u_ram/A_DIN[20]
         0.108   0.127  hold          u_fifo_write.ram_write_data[1]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[1]
         0.109   0.137  hold          adc_q[9]                                         u_fifo_write.capture_q[9]$_DFF_P_/D
       worst 1.2 0.086, here 0.085

     shift setup, slow corner: 2286 endpoints
         slack     1.2  check         startpoint                                       endpoint
         3.207   3.299  setup         u_fifo_write.write_gray[5]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[5]$_DFF_PP0_/D
         3.209   3.290  setup         u_fifo_write.write_gray[6]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[6]$_DFF_PP0_/D
         3.240   3.249  setup         u_fifo_read.read_gray[0]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[0]$_DFF_PP0_/D
         3.241   3.286  setup         u_fifo_write.write_gray[4]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[4]$_DFF_PP0_/D
         3.248   3.319  setup         u_fifo_write.write_gray[8]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[8]$_DFF_PP0_/D
         3.253   3.257  setup         u_fifo_read.read_gray[8]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[8]$_DFF_PP0_/D
         3.266   3.244  setup         u_fifo_read.read_gray[2]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[2]$_DFF_PP0_/D
         3.269   3.282  setup         u_fifo_write.write_gray[0]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[0]$_DFF_PP0_/D
         3.272   3.272  setup         u_fifo_write.write_gray[2]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[2]$_DFF_PP0_/D
         3.273   3.273  setup         u_fifo_read.read_gray[6]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[6]$_DFF_PP0_/D
       worst 1.2 3.243, here 3.207

     shift hold, fast corner: 2268 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.100   0.135  hold          adc_q[8]                                         u_fifo_write.capture_q[8]$_DFF_P_/D
         0.102   0.138  hold          adc_q[10]                                        u_fifo_write.capture_q[10]$_DFF_P_/D
         0.109   0.137  hold          adc_q[9]                                         u_fifo_write.capture_q[9]$_DFF_P_/D
         0.116   0.187  hold          u_coef_lo.accessed$_DFF_P_/Q                     u_interpolator.u_adder_tree_q.pair_sum[42]$_DFF_P_/SCD
         0.116   0.124  hold          adc_i[11]                                        u_fifo_write.capture_i[11]$_DFF_P_/D
         0.116   0.121  hold          adc_i[10]                                        u_fifo_write.capture_i[10]$_DFF_P_/D
         0.118   0.125  hold          adc_i[7]                                         u_fifo_write.capture_i[7]$_DFF_P_/D
         0.120   0.126  hold          adc_q[7]                                         u_fifo_write.capture_q[7]$_DFF_P_/D
         0.123   0.178  hold          u_coef_access.low_enable$_DFF_P_/Q               u_phase.phase[31]$_DFF_P_/SCD
         0.124   0.126  hold          adc_q[11]                                        u_fifo_write.capture_q[11]$_DFF_P_/D
       worst 1.2 0.112, here 0.100

   asrc_top, 1.3 with 1.2's slack at the same endpoint

     func setup, slow corner: 12843 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.920   1.259  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[12]$_DFFE_PN0P_/D
         0.944   1.044  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[14]$_DFFE_PN0P_/D
         0.956   1.129  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[13]$_DFFE_PN0P_/D
         1.048   1.026  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[25]$_DFF_PN0_/D
         1.049   1.051  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[31]$_DFF_PN0_/D
         1.057   1.119  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[15]$_DFFE_PN0P_/D
         1.080   1.168  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[30]$_DFF_PN0_/D
         1.096   1.315  setup         g_detect[3].u_detector.error[7]$_DFFE_PN0P_/Q    u_estimator.differential0[16]$_DFFE_PN0P_/D
         1.105   0.951  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[28]$_DFF_PN0_/D
         1.108   1.411  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[9]$_DFF_PN0_/D
       worst 1.2 0.676, here 0.920

     func hold, fast corner: 12816 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.091   0.144  hold          u_align.g_stream[3].history[6][1]$_DFF_PN0_/Q    u_align.eq_data3[0]$_DFFE_PN0P_/SCD
         0.097   0.132  hold          u_align.g_stream[3].history[3][14]$_DFF_PN0_/Q   u_align.eq_data3[19]$_DFFE_PN0P_/SCD
         0.097   0.118  hold          u_align.g_stream[3].history[2][17]$_DFF_PN0_/Q   u_align.eq_data3[16]$_DFFE_PN0P_/SCD
         0.098   0.150  hold          u_align.g_stream[3].history[4][5]$_DFF_PN0_/Q    u_align.eq_data3[2]$_DFFE_PN0P_/SCD
         0.099   0.148  hold          u_align.g_stream[3].history[4][16]$_DFF_PN0_/Q   u_align.eq_data3[22]$_DFFE_PN0P_/SCD
         0.099   0.154  hold          u_align.g_stream[3].history[3][13]$_DFF_PN0_/Q   u_align.eq_data3[12]$_DFFE_PN0P_/SCD
         0.100   0.163  hold          u_align.g_stream[3].history[3][8]$_DFF_PN0_/Q    u_align.eq_data3[8]$_DFFE_PN0P_/SCD
         0.101   0.145  hold          u_align.g_stream[3].history[4][9]$_DFF_PN0_/Q    u_align.eq_data3[6]$_DFFE_PN0P_/SCD
         0.102   0.149  hold          u_align.g_stream[3].history[3][2]$_DFF_PN0_/Q    u_align.eq_data3[7]$_DFFE_PN0P_/SCD
         0.105   0.209  hold          g_rate[1].u_filter.accumulator[24]$_DFFE_PN0P_/Q g_rate[1].u_filter.integral_shifted[19]$_DFF_PN0_/SCD
       worst 1.2 0.109, here 0.091

     shift setup, slow corner: 8916 endpoints
         slack     1.2  check         startpoint                                       endpoint
         2.982   3.083  setup         u_regs.reply_data[1]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[1]$_DFFE_PP0P_/D
         2.998   3.013  setup         u_reg_port.access_wdata[6]$_DFF_P_/Q             u_regs.command_wdata[6]$_SDFFE_PP0P_/D
         3.004   3.056  setup         u_reg_port.access_addr[0]$_DFF_P_/Q              u_regs.command_addr[0]$_SDFFE_PP0P_/D
         3.012   3.067  setup         u_reg_port.access_addr[5]$_DFF_P_/Q              u_regs.command_addr[5]$_SDFFE_PP0P_/D
         3.014   3.073  setup         u_regs.reply_data[15]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[15]$_DFFE_PP0P_/D
         3.015   3.004  setup         u_reg_port.access_wdata[5]$_DFF_P_/Q             u_regs.command_wdata[5]$_SDFFE_PP0P_/D
         3.015   3.068  setup         u_reg_port.access_addr[9]$_DFF_P_/Q              u_regs.command_addr[9]$_SDFFE_PP0P_/D
         3.015   2.975  setup         u_reg_port.access_wdata[15]$_DFF_P_/Q            u_regs.command_wdata[15]$_SDFFE_PP0P_/D
         3.019   3.038  setup         u_reg_port.access_wdata[9]$_DFF_P_/Q             u_regs.command_wdata[9]$_SDFFE_PP0P_/D
         3.023   3.018  setup         u_regs.reply_data[7]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[7]$_DFFE_PP0P_/D
       worst 1.2 2.975, here 2.982

     shift hold, fast corner: 8914 endpoints
         slack     1.2  check         startpoint                                       endpoint
         0.091   0.144  hold          u_align.g_stream[3].history[6][1]$_DFF_PN0_/Q    u_align.eq_data3[0]$_DFFE_PN0P_/SCD
         0.097   0.131  hold          u_align.g_stream[3].history[3][14]$_DFF_PN0_/Q   u_align.eq_data3[19]$_DFFE_PN0P_/SCD
         0.097   0.118  hold          u_align.g_stream[3].history[2][17]$_DFF_PN0_/Q   u_align.eq_data3[16]$_DFFE_PN0P_/SCD
         0.098   0.150  hold          u_align.g_stream[3].history[4][5]$_DFF_PN0_/Q    u_align.eq_data3[2]$_DFFE_PN0P_/SCD
         0.099   0.148  hold          u_align.g_stream[3].history[4][16]$_DFF_PN0_/Q   u_align.eq_data3[22]$_DFFE_PN0P_/SCD
         0.099   0.154  hold          u_align.g_stream[3].history[3][13]$_DFF_PN0_/Q   u_align.eq_data3[12]$_DFFE_PN0P_/SCD
         0.100   0.163  hold          u_align.g_stream[3].history[3][8]$_DFF_PN0_/Q    u_align.eq_data3[8]$_DFFE_PN0P_/SCD
         0.101   0.145  hold          u_align.g_stream[3].history[4][9]$_DFF_PN0_/Q    u_align.eq_data3[6]$_DFFE_PN0P_/SCD
         0.102   0.149  hold          u_align.g_stream[3].history[3][2]$_DFF_PN0_/Q    u_align.eq_data3[7]$_DFFE_PN0P_/SCD
         0.105   0.209  hold          g_rate[1].u_filter.accumulator[24]$_DFFE_PN0P_/Q g_rate[1].u_filter.integral_shifted[19]$_DFF_PN0_/SCD
       worst 1.2 0.109, here 0.091

Release 1.2's ten worst setup and hold endpoints of the top's functional
mode, with 1.3's slack at the same endpoint:

.. code-block:: text

     func setup, slow corner: 12843 endpoints
         slack     1.3  check         startpoint                                       endpoint
         0.676   2.945  recovery      core_rst_n                                       u_core_reset.released$_DFF_PN0_/RESET_B
         0.831       -  setup         core_rst_n                                       _4199_/A1
         0.862   2.945  recovery      core_rst_n                                       u_core_reset.stage$_DFF_PN0_/RESET_B
         0.900   1.310  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[43]$_DFF_PN0_/D
         0.903   1.312  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[37]$_DFF_PN0_/D
         0.912   1.319  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[39]$_DFF_PN0_/D
         0.913   1.345  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[51]$_DFF_PN0_/D
         0.914   1.312  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[47]$_DFF_PN0_/D
         0.915   1.317  setup         u_regs.gain_kp_diff[8]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[45]$_DFF_PN0_/D
         0.937   1.116  setup         u_common_filter.integral[4]$_DFF_PN0_/Q          u_strobe_gen.carry_symbol$_DFFE_PN0P_/D
       worst 1.3 0.920, here 0.676

     func hold, fast corner: 12816 endpoints
         slack     1.3  check         startpoint                                       endpoint
         0.109   0.242  hold          scan_in[38]                                      u_align.eq_data2[13]$_DFFE_PN0P_/SCD
         0.114   0.198  hold          g_rate[0].u_fill.fill[12]$_DFF_PN0_/Q            g_rate[0].u_filter.proportional[21]$_DFF_PN0_/SCD
         0.117   0.210  hold          u_align.g_stream[2].history[0][16]$_DFF_PN0_/Q   u_align.eq_data2[15]$_DFFE_PN0P_/SCD
         0.117   0.177  hold          u_align.g_stream[2].history[3][13]$_DFF_PN0_/Q   u_align.eq_data2[22]$_DFFE_PN0P_/SCD
         0.118   0.097  hold          u_align.g_stream[3].history[6][15]$_DFF_PN0_/Q   u_align.eq_data3[16]$_DFFE_PN0P_/SCD
         0.118   0.183  hold          ...tect[2].u_detector.product_q[8]$_DFFE_PN0P_/Q u_stream_use.g_stream[3].settle_count[10]$_DFFE_PP0P_/SCD
         0.119   0.182  hold          g_rate[0].u_fill.fill[11]$_DFF_PN0_/Q            g_rate[0].u_fill.rate_step[0]$_DFF_PN0_/SCD
         0.119   0.126  hold          reg_wdata[13]                                    u_reg_port.access_wdata[13]$_DFF_P_/D
         0.119   0.207  hold          g_rate[0].u_fill.fill[8]$_DFF_PN0_/Q             g_detect[0].u_detector.previous_pair[14]$_DFFE_PN0P_/SCD
         0.119   0.145  hold          g_rate[0].u_fill.fill[6]$_DFF_PN0_/Q             rate_step[0][11]$_DFF_PP1_/SCD
       worst 1.3 0.091, here 0.109

View check
----------

The top's views, timed through the hand-off's wrapper, against sign-off's
slack on the same ports: view minus sign-off in ns, a positive figure
being optimistic. A view may read at most 0.020 ns more slack than
sign-off, and 0.050 ns (inputs) or 0.100 ns (outputs) less. The raw
resets are reported without a bound, since sign-off times them by a
maximum delay alone and the views fold the clock latency into their
recovery checks.

.. list-table::
   :header-rows: 1

   * - Group, check
     - slow
     - typical
     - fast
   * - converter inputs, setup
     - +0.0004
     - +0.0004
     - +0.0001
   * - converter inputs, hold
     - -0.0007
     - -0.0005
     - -0.0003
   * - equalizer outputs, setup
     - -0.0056
     - -0.0025
     - -0.0018
   * - equalizer outputs, hold
     - +0.0015
     - +0.0013
     - +0.0016
   * - register inputs, setup
     - +0.0026
     - +0.0027
     - +0.0027
   * - register inputs, hold
     - -0.0034
     - -0.0033
     - -0.0031
   * - register outputs, setup
     - -0.0047
     - -0.0040
     - -0.0035
   * - register outputs, hold
     - +0.0034
     - +0.0032
     - +0.0029
   * - scan inputs, setup
     - +0.0012
     - +0.0015
     - +0.0015
   * - scan inputs, hold
     - +0.0013
     - +0.0015
     - +0.0046
   * - scan outputs, setup
     - -0.0029
     - -0.0025
     - -0.0021
   * - scan outputs, hold
     - -0.0006
     - +0.0019
     - +0.0014
   * - raw resets, setup
     - +0.1394
     - +0.0875
     - +0.0581

Project checks in the same run
------------------------------

.. code-block:: text

   schedule met
   core_clk: 1027 sinks, insertion 1.963 ns (limit 2.50), skew of 967 unscheduled sinks 0.137 ns (limit 0.70)
   adc_clk: 90 sinks, insertion 0.482 ns (limit 4.60), skew of 90 unscheduled sinks 0.058 ns (limit 0.50)
   hold buffers: 94, 1264.6 um2 of 214139.1 um2 of standard cells, 0.59% (limit under 8%)
   adc_clk2: 115 sinks (90 in partitions, 0 scheduled left out), insertion 0.676 ns (limit 4.60), skew 0.090 ns (limit 0.50)
   core_clk: 7827 sinks (4130 in partitions, 240 scheduled left out), insertion 2.935 ns (limit 5.10), skew 0.263 ns (limit 0.70)
   flat timing: met in both modes at both corners
   hold buffers: 426, 4837.2 um2 of 605891.7 um2 of standard cells, 0.80% (limit under 8%)
   scan shift: 8 chains passed
   scan trace: 47 chains, 0 faults
   scan shift: 47 chains passed
   loop checks: every bench run passed, 5 checkers
   fault runs: 4 passed, relock 11,518 cycles at worst
   gating checks: 16 runs passed, 29 checkers, load and hold checks; gating mutants: 5 of 5 caught
   mutant equivalence: strobe_below_bit23: equivalent strobe_residue_bit2: different 

What was not run: the partition's timing views were not compared with
its own sign-off (the view check judges the top's views), and no ECO
ran.
