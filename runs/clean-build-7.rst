clean-build-7
=============

``make signoff`` ran once, in one go, from a fresh clone of commit 6839f14
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of the standard grade from
``rtl/``, which holds release 1.4's function and release 1.5's two rule
changes, signed off the partition and the top, and ran every project
check. ``eco/`` is empty, so the ECO stage did not run. It ran with
``SIGNOFF_RECORD=--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   git clone REPOSITORY clean7 && cd clean7
   ln -s /var/cache/coelacanth/clean7-build build
   make signoff SIGNOFF_RECORD=--record
   make handoff handoff-check

``make signoff`` took 53 min 21 s of wall time and ended with exit code
0. The first ``make handoff`` stopped at the partition's compare, which
counted release 1.4's own ``changes.csv`` as a differing file. Commit
b08afe7 leaves that file out of the compare, and ``make handoff
handoff-check`` then passed from the same build in 59 s (the clone pulled
to b08afe7; no stage's inputs changed). An earlier clean build of commit
72021a6 was stopped during the top's sign-off when the averaged level's
fix was ready, and none of its figures are used.

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   fault model: 144 cases, worst relock 14711 cycles, 0 beyond the bound of 20000 or the others' figures
   grade runs passed: 21 runs at +period_ns=6.611
   scaled runs passed: 21 runs identical on the output ports, cycle by cycle
   model-bench lock check passed: 2 runs within 1 cycles
   flat timing: met in both modes at both corners
   sign-off of both levels, and the project's checks, ran

The partition
-------------

The partition's RTL did not change, and it synthesized to the same 13,513
cells. Its DEF, GDS, netlist, LEF and timing views equal release 1.4's
byte for byte, and its sign-off figures are release 1.4's: setup
0.506 ns, hold 0.085 ns, 35.09 mW, IR drop 0.037%. Its hand-off differs
from release 1.4's in 7 of 16 files: the three SDC files, which read the
new speed grades' table and which the timer writes back as before, the new
table itself, and the three SPEF files, whose ``*DATE`` line is the time of
extraction.

The top
-------

The top's RTL changed in the streams-in-use logic only: the restart term
and the averaged level's guard bits. It synthesized to 32,684 cells (release
1.3's 32,677) and was placed, routed and signed off anew with the same
floorplan scripts, outline, macro and partition placement, pin positions
and layers. The LEF check holds both levels' LEFs to release 1.4's outline,
pins, pin layers and shapes (233 and 490 shapes). 18 of the top's 19
hand-off files differ, each with its reason in ``changes.csv``; only the
shared SDC is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (clean-build-6, ECO top)
     - Release 1.5 (clean-build-7)
   * - Setup slack, sign-off (func, slow)
     - 0.920 ns
     - 0.919 ns
   * - Hold slack, sign-off (fast)
     - 0.091 ns
     - 0.074 ns
   * - Setup slack, shift mode
     - 2.982 ns
     - 2.939 ns
   * - Power, typical corner, workload
     - 179.22 mW
     - 179.34 mW
   * - Static IR drop, worst rail
     - 0.48%
     - 0.51% (6.13 mV, VSS)
   * - ``core_clk`` insertion, skew (flat)
     - 2.935 ns, 0.263 ns
     - 2.908 ns, 0.283 ns
   * - ``adc_clkN`` insertion, skew (worst stream)
     - 0.676 ns, 0.091 ns
     - 0.783 ns, 0.093 ns
   * - Hold buffers of the standard-cell area
     - 0.80%
     - 1.03% (551 cells, 6,225 um2)
   * - Placed logic cells, own
     - 39,018
     - 39,166 (99,970 with the partitions)
   * - Detailed route violations; global route overflow after repair
     - 0; none
     - 0; none
   * - Coverage, lines and branches
     - 100%, 97.8%
     - 100%, 97.8%
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85% (the same four survivors: 1, 12, 100, 102)

The view check met at every corner and group: the views read at most
0.0053 ns more slack than sign-off, and the raw resets read 0.0037 to
0.0057 ns less.

Ten worst paths
---------------

By endpoint, from sign-off's timing reports, beside release 1.4's slack
at the same endpoint (``scripts/worst_paths.py``, the partition against
clean-build-6's ``asrc_stream``, the top against its ``asrc_top_eco``).

Partition:

.. code-block:: text

   func setup, slow corner: 2610 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.506   0.506  setup         u_phase.phase[1]$_DFF_P_/Q                       u_fifo.u_ram/B_MEN
       0.522   0.522  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_q.pair_sum[72]$_DFF_P_/D
       0.543   0.543  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[74]$_DFF_P_/D
       0.549   0.549  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[72]$_DFF_P_/D
       0.549   0.549  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[48]$_DFF_P_/D
       0.554   0.554  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[73]$_DFF_P_/D
       0.564   0.564  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[19]$_DFF_P_/D
       0.567   0.567  setup         ...rpolator.u_adder_tree_i.half_sum[0]$_DFF_P_/Q u_interpolator.u_adder_tree_i.total[25]$_DFF_P_/D
       0.569   0.569  setup         u_interpolator.borrow_pipe[4]$_DFF_P_/Q          u_interpolator.u_adder_tree_i.pair_sum[22]$_DFF_P_/D
       0.575   0.575  setup         ...polator.u_adder_tree_q.pair_sum[25]$_DFF_P_/Q u_interpolator.u_adder_tree_q.half_sum[24]$_DFF_P_/D
     worst release 1.4 0.506, here 0.506

   func hold, fast corner: 2579 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.085   0.085  hold          u_fifo_write.ram_write_data[8]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[8]
       0.086   0.086  hold          u_fifo_write.ram_write_data[10]$_DFF_P_/Q        u_fifo.u_ram/A_DIN[10]
       0.087   0.087  hold          u_fifo_write.ram_write_data[5]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[5]
       0.098   0.098  hold          u_fifo_write.ram_write_data[6]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[6]
       0.100   0.100  hold          adc_q[8]                                         u_fifo_write.capture_q[8]$_DFF_P_/D
       0.102   0.102  hold          u_fifo_write.ram_write_data[9]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[9]
       0.102   0.102  hold          adc_q[10]                                        u_fifo_write.capture_q[10]$_DFF_P_/D
       0.107   0.107  hold          u_fifo_write.ram_write_data[20]$_DFF_P_/Q        u_fifo.u_ram/A_DIN[20]
       0.108   0.108  hold          u_fifo_write.ram_write_data[1]$_DFF_P_/Q         u_fifo.u_ram/A_DIN[1]
       0.109   0.109  hold          adc_q[9]                                         u_fifo_write.capture_q[9]$_DFF_P_/D
     worst release 1.4 0.085, here 0.085

   shift setup, slow corner: 2286 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       3.207   3.207  setup         u_fifo_write.write_gray[5]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[5]$_DFF_PP0_/D
       3.209   3.209  setup         u_fifo_write.write_gray[6]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[6]$_DFF_PP0_/D
       3.240   3.240  setup         u_fifo_read.read_gray[0]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[0]$_DFF_PP0_/D
       3.241   3.241  setup         u_fifo_write.write_gray[4]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[4]$_DFF_PP0_/D
       3.248   3.248  setup         u_fifo_write.write_gray[8]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[8]$_DFF_PP0_/D
       3.253   3.253  setup         u_fifo_read.read_gray[8]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[8]$_DFF_PP0_/D
       3.266   3.266  setup         u_fifo_read.read_gray[2]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[2]$_DFF_PP0_/D
       3.269   3.269  setup         u_fifo_write.write_gray[0]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[0]$_DFF_PP0_/D
       3.272   3.272  setup         u_fifo_write.write_gray[2]$_DFF_PP0_/Q           u_fifo_read.u_write_pointer_sync.stage[2]$_DFF_PP0_/D
       3.273   3.273  setup         u_fifo_read.read_gray[6]$_DFF_PP0_/Q             u_fifo_write.u_read_pointer_sync.stage[6]$_DFF_PP0_/D
     worst release 1.4 3.207, here 3.207

   shift hold, fast corner: 2268 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.100   0.100  hold          adc_q[8]                                         u_fifo_write.capture_q[8]$_DFF_P_/D
       0.102   0.102  hold          adc_q[10]                                        u_fifo_write.capture_q[10]$_DFF_P_/D
       0.109   0.109  hold          adc_q[9]                                         u_fifo_write.capture_q[9]$_DFF_P_/D
       0.116   0.116  hold          u_coef_lo.accessed$_DFF_P_/Q                     u_interpolator.u_adder_tree_q.pair_sum[42]$_DFF_P_/SCD
       0.116   0.116  hold          adc_i[11]                                        u_fifo_write.capture_i[11]$_DFF_P_/D
       0.116   0.116  hold          adc_i[10]                                        u_fifo_write.capture_i[10]$_DFF_P_/D
       0.118   0.118  hold          adc_i[7]                                         u_fifo_write.capture_i[7]$_DFF_P_/D
       0.120   0.120  hold          adc_q[7]                                         u_fifo_write.capture_q[7]$_DFF_P_/D
       0.123   0.123  hold          u_coef_access.low_enable$_DFF_P_/Q               u_phase.phase[31]$_DFF_P_/SCD
       0.124   0.124  hold          adc_q[11]                                        u_fifo_write.capture_q[11]$_DFF_P_/D
     worst release 1.4 0.100, here 0.100


Top:

.. code-block:: text

   func setup, slow corner: 12891 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.919   1.116  setup         u_common_filter.proportional[1]$_DFF_PN0_/Q      u_strobe_gen.carry_symbol$_DFFE_PN0P_/D
       0.952   1.369  setup         u_regs.gain_fill[2]$_DFFE_PN1P_/Q                g_rate[0].u_fill.fill_product[13]$_DFF_PN0_/D
       0.961   1.049  setup         u_common_filter.proportional[1]$_DFF_PN0_/Q      u_strobe_gen.residue[25]$_DFF_PN0_/D
       0.970   1.309  setup         u_regs.gain_kp_diff[0]$_DFFE_PN1P_/Q             g_rate[0].u_filter.proportional_shifted[37]$_DFF_PN0_/D
       0.975   1.421  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[47]$_DFF_PN0_/D
       0.975   1.421  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[46]$_DFF_PN0_/D
       0.975   1.421  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[42]$_DFF_PN0_/D
       0.975   1.423  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[41]$_DFF_PN0_/D
       0.975   1.421  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[45]$_DFF_PN0_/D
       0.975   1.422  setup         u_stream_use.integrate[1]$_DFF_PP1_/Q            g_rate[1].u_filter.integral[43]$_DFF_PN0_/D
     worst release 1.4 0.920, here 0.919

   func hold, fast corner: 12864 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.074   0.235  hold          scan_in[34]                                      u_align.eq_data1[20]$_DFFE_PN0P_/SCD
       0.103   0.263  hold          g_rate[1].u_filter.accumulator[4]$_DFFE_PN0P_/Q  u_align.eq_data1[9]$_DFFE_PN0P_/SCD
       0.111   0.174  hold          u_align.g_stream[0].history[3][15]$_DFF_PN0_/Q   u_align.eq_data0[15]$_DFFE_PN0P_/SCD
       0.114   0.162  hold          u_align.g_stream[0].history[2][19]$_DFF_PN0_/Q   u_align.eq_data0[20]$_DFFE_PN0P_/SCD
       0.114   0.222  hold          u_align.g_stream[0].history[4][1]$_DFF_PN0_/Q    u_align.eq_data0[17]$_DFFE_PN0P_/SCD
       0.115   0.252  hold          g_rate[1].u_filter.integral[46]$_DFF_PN0_/Q      out_q[1][3]$_DFF_PP0_/SCD
       0.116   0.122  hold          reg_addr[10]                                     u_reg_port.access_addr[10]$_DFF_P_/D
       0.117   0.160  hold          u_align.g_stream[2].history[3][4]$_DFF_PN0_/Q    u_align.eq_data2[11]$_DFFE_PN0P_/SCD
       0.118   0.157  hold          reg_addr[8]                                      u_reg_port.access_addr[8]$_DFF_P_/D
       0.118   0.180  hold          u_align.g_stream[2].history[3][6]$_DFF_PN0_/Q    out_i[2][1]$_DFF_PP0_/SCD
     worst release 1.4 0.091, here 0.074

   shift setup, slow corner: 8948 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       2.939   3.085  setup         u_regs.reply_data[30]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[30]$_DFFE_PP0P_/D
       2.962   3.049  setup         u_reg_port.access_wdata[2]$_DFF_P_/Q             u_regs.command_wdata[2]$_SDFFE_PP0P_/D
       2.987   3.051  setup         u_regs.reply_data[26]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[26]$_DFFE_PP0P_/D
       2.987   3.014  setup         u_regs.reply_data[15]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[15]$_DFFE_PP0P_/D
       2.988   3.048  setup         u_regs.reply_data[23]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[23]$_DFFE_PP0P_/D
       2.992   3.053  setup         u_regs.reply_data[28]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[28]$_DFFE_PP0P_/D
       2.999   3.044  setup         u_regs.reply_data[29]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[29]$_DFFE_PP0P_/D
       3.003   3.078  setup         u_regs.reply_data[27]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[27]$_DFFE_PP0P_/D
       3.007   3.099  setup         u_regs.reply_data[31]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[31]$_DFFE_PP0P_/D
       3.008   3.029  setup         u_regs.reply_data[10]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[10]$_DFFE_PP0P_/D
     worst release 1.4 2.982, here 2.939

   shift hold, fast corner: 8946 endpoints
       slack release 1.4  check         startpoint                                       endpoint
       0.074   0.235  hold          scan_in[34]                                      u_align.eq_data1[20]$_DFFE_PN0P_/SCD
       0.103   0.263  hold          g_rate[1].u_filter.accumulator[4]$_DFFE_PN0P_/Q  u_align.eq_data1[9]$_DFFE_PN0P_/SCD
       0.111   0.174  hold          u_align.g_stream[0].history[3][15]$_DFF_PN0_/Q   u_align.eq_data0[15]$_DFFE_PN0P_/SCD
       0.114   0.162  hold          u_align.g_stream[0].history[2][19]$_DFF_PN0_/Q   u_align.eq_data0[20]$_DFFE_PN0P_/SCD
       0.114   0.222  hold          u_align.g_stream[0].history[4][1]$_DFF_PN0_/Q    u_align.eq_data0[17]$_DFFE_PN0P_/SCD
       0.115   0.252  hold          g_rate[1].u_filter.integral[46]$_DFF_PN0_/Q      out_q[1][3]$_DFF_PP0_/SCD
       0.116   0.122  hold          reg_addr[10]                                     u_reg_port.access_addr[10]$_DFF_P_/D
       0.117   0.160  hold          u_align.g_stream[2].history[3][4]$_DFF_PN0_/Q    u_align.eq_data2[11]$_DFFE_PN0P_/SCD
       0.118   0.157  hold          reg_addr[8]                                      u_reg_port.access_addr[8]$_DFF_P_/D
       0.118   0.180  hold          u_align.g_stream[2].history[3][6]$_DFF_PN0_/Q    out_i[2][1]$_DFF_PP0_/SCD
     worst release 1.4 0.091, here 0.074


Release 1.4's worst setup path ran through stream 2's timing detector
(``error[12]``, 0.920 ns). The respin's runs from the common filter's
proportional term into the strobe generator's symbol carry (0.919 ns;
release 1.4 had 1.116 ns there), so the worst slack is unchanged within
1 ps while the endpoints moved with the new placement. The hold paths are
scan and port paths, as before, 17 ps closer to the bound.

Checks
------

Every project check of ``make signoff`` passed: the partition's clock and
schedule checks (insertion 1.963 ns, skew 0.137 ns, worst scheduled sink
0.071 ns from its entry, hold buffers 0.59%), the top's clock report,
flat timing, hold-buffer area, scan shift through all 8 and 47 chains,
the four-state reset simulation, the loop checks, the fault runs (nine,
with the relock cases on streams 2 and 0 and the all-stop case), the
model's 144 single faults, the gating checks and their five mutants, the
mutant equivalence proofs and their control, the bench at grade F's
clocks (21 runs, 123.194 MS/s), the scaled runs (21 identical) and the
model-bench agreement. Not part of this build: ``make bit-exact``, which
needs the repository's history and passed in the working tree at 6839f14
(12 runs identical to release 1.4), and ``make grade-runs-nominal``, the
listed miss (5 of 21 runs fail, run bench-clocks-1 and the verification
document).
