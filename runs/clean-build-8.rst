clean-build-8
=============

``make signoff`` ran once, in one go, from a fresh clone of commit 744ba18
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of the standard grade from
``rtl/``, which holds release 1.6's rules of lock, home and faults in the
top, signed off the partition and the top, and ran every project check,
the sweep's sign-off set included. ``eco/`` is empty, so the ECO stage did
not run. It ran with ``SIGNOFF_RECORD=--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

   git clone REPOSITORY clean8 && cd clean8
   ln -s /var/cache/coelacanth/clean8-build build
   make signoff SIGNOFF_RECORD=--record
   make handoff handoff-check

``make signoff`` took 59 min 59 s of wall time and ended with exit code 0.
``make handoff handoff-check`` then passed from the same build in 1 min
19 s: the partition's hand-off differs from release 1.5's in 3 of 16 files
(the SPEF files' ``*DATE`` lines), the top's in 15 of 19, each with its
reason in ``changes.csv``; the LEF check holds both LEFs to release 1.5's
outline and pin shapes (233 and 490); the view check met at every corner
and group, the views reading from 0.0059 ns less to 0.0036 ns more slack
than sign-off.

A first clean build of commit a0a0552 stopped at the top's sign-off: its
crossing check found chain 41 ending on the first stage of the
``cfg_rst_n`` synchronizer ``u_regs.u_handshake_reset``, whose scan output
then fed a port. The stitcher had looked for a reset synchronizer's first
stage by the tie cell on its D input, and placement's repair had put a
buffer there. Commit 744ba18 looks behind buffers: the top now keeps 5
first stages off chain ends (2 before), the partition's stitch is
unchanged, and no figure of that first build is used.

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   fault model: 144 cases, worst relock 12828 cycles, 0 beyond the bound of 20000 or the others' figures
   grade runs passed: 28 runs at +period_ns=6.611 +sample_period_ns=7.2727
   scaled runs passed: 28 runs identical on the output ports, cycle by cycle
   model-bench lock check passed: 2 runs within 1 cycles, 2 slip runs within 0
   ppm sweep passed: 613 cases
   sign-off of both levels, and the project's checks, ran

The partition
-------------

The partition's RTL did not change, and it synthesized to the same 13,513
cells. Its DEF, GDS, netlist, LEF and timing views equal release 1.5's
byte for byte, and its sign-off figures are release 1.5's: setup
0.506 ns, hold 0.085 ns, 35.09 mW, IR drop 0.037%. The project's clock
checks read the same (``core_clk`` insertion 1.963 ns, skew 0.137 ns,
worst scheduled sink 0.071 ns from its entry, hold buffers 0.59%).

The top
-------

The top's RTL changed in the lock detectors, the streams-in-use logic and
the alignment's decision output. It synthesized to 33,646 cells (release
1.5: 32,684) and was placed, routed and signed off anew with the same
floorplan scripts, outline, macro and partition placement, pin positions
and layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (clean-build-7)
     - Release 1.6 (clean-build-8)
   * - Setup slack, sign-off (func, slow)
     - 0.919 ns
     - 1.059 ns
   * - Hold slack, sign-off (fast)
     - 0.074 ns
     - 0.104 ns
   * - Setup slack, shift mode
     - 2.939 ns
     - 2.960 ns
   * - Power, typical corner, workload
     - 179.34 mW
     - 179.95 mW
   * - Static IR drop, worst rail
     - 0.51%
     - 0.49% (5.82 mV)
   * - ``core_clk`` insertion, skew (flat)
     - 2.908 ns, 0.283 ns
     - 2.912 ns, 0.295 ns
   * - ``adc_clkN`` insertion, skew (worst stream)
     - 0.783 ns, 0.093 ns
     - 0.720 ns, 0.138 ns
   * - Hold buffers of the standard-cell area
     - 1.03%
     - 1.10% (602 cells, 6,907 um2)
   * - Placed logic cells, own
     - 39,166 (99,970 with the partitions)
     - 40,630 (101,434 with the partitions)
   * - Strip utilization at the start
     - 58.7%
     - 59.9%
   * - Spare cells
     - 384
     - 396
   * - Detailed route violations; global route overflow after repair
     - 0; none
     - 0; none
   * - Coverage, lines and branches
     - 100%, 97.8%
     - 100%, 97.8%
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 90%, 80% (a new draw; survivors in the verification document)

The top's worst setup path is now the faulted home's reference step,
from stream 2's averaged level to stream 3's home (1.059 ns).

Ten worst paths
---------------

By endpoint, from sign-off's timing reports, beside release 1.5's slack
at the same endpoint (``scripts/worst_paths.py`` against clean-build-7).
The partition's are release 1.5's, path for path:

.. code-block:: text

   func setup, slow corner: 2610 endpoints
       slack release 1.5  check         startpoint                                       endpoint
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
     worst release 1.5 0.506, here 0.506

   func hold, fast corner: 2579 endpoints
       slack release 1.5  check         startpoint                                       endpoint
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
     worst release 1.5 0.085, here 0.085

   shift setup, slow corner: 2286 endpoints
       slack release 1.5  check         startpoint                                       endpoint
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
     worst release 1.5 3.207, here 3.207

   shift hold, fast corner: 2268 endpoints
       slack release 1.5  check         startpoint                                       endpoint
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
     worst release 1.5 0.100, here 0.100

The top:

.. code-block:: text

   func setup, slow corner: 12906 endpoints
       slack release 1.5  check         startpoint                                       endpoint
       1.059   1.679  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[20]$_DFFE_PP0P_/D
       1.063   1.812  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[17]$_DFFE_PP0P_/D
       1.085   1.583  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[18]$_DFFE_PP0P_/D
       1.092   2.034  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[16]$_DFFE_PP0P_/D
       1.104   1.346  setup         u_stream_use.g_stream[0].home[13]$_DFFE_PP0P_/Q  u_stream_use.g_stream[1].home[24]$_DFFE_PP1P_/D
       1.105   2.541  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[11]$_DFFE_PP0P_/D
       1.108   2.285  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[7]$_DFFE_PP0P_/D
       1.113   2.666  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[9]$_DFFE_PP0P_/D
       1.118   2.130  setup         u_stream_use.g_stream[0].home[13]$_DFFE_PP0P_/Q  u_stream_use.g_stream[1].home[17]$_DFFE_PP0P_/D
       1.129   1.422  setup         ...eam_use.g_stream[2].level_fine[6]$_DFF_PP0_/Q u_stream_use.g_stream[3].home[19]$_DFFE_PP0P_/D
     worst release 1.5 0.919, here 1.059

   func hold, fast corner: 12879 endpoints
       slack release 1.5  check         startpoint                                       endpoint
       0.104   0.143  hold          g_rate[0].u_filter.integral[15]$_DFF_PN0_/Q      u_align.eq_data0[6]$_DFFE_PN0P_/SCD
       0.112   0.143  hold          u_align.g_stream[1].history[3][16]$_DFF_PN0_/Q   u_align.eq_data1[1]$_DFFE_PN0P_/SCD
       0.112   0.289  hold          adc2_i[2]                                        adc2_i_reg[2]$_DFF_P_/D
       0.113   0.128  hold          g_rate[0].u_filter.integral[12]$_DFF_PN0_/Q      u_align.eq_data0[11]$_DFFE_PN0P_/SCD
       0.113   0.120  hold          reg_wdata[15]                                    u_reg_port.access_wdata[15]$_DFF_P_/D
       0.113   0.237  hold          u_align.g_stream[0].history[3][0]$_DFF_PN0_/Q    u_align.eq_data0[23]$_DFFE_PN0P_/SCD
       0.113   0.178  hold          adc2_i[7]                                        adc2_i_reg[7]$_DFF_P_/D
       0.114   0.180  hold          adc2_i[5]                                        adc2_i_reg[5]$_DFF_P_/D
       0.114   0.276  hold          adc2_i[4]                                        adc2_i_reg[4]$_DFF_P_/D
       0.115   0.170  hold          adc2_q[7]                                        adc2_q_reg[7]$_DFF_P_/D
     worst release 1.5 0.074, here 0.104

   shift setup, slow corner: 8958 endpoints
       slack release 1.5  check         startpoint                                       endpoint
       2.960   3.061  setup         u_reg_port.access_addr[0]$_DFF_P_/Q              u_regs.command_addr[0]$_SDFFE_PP0P_/D
       2.962   3.101  setup         u_regs.reply_data[8]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D
       2.975   3.065  setup         u_regs.reply_data[1]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[1]$_DFFE_PP0P_/D
       2.989   3.058  setup         u_reg_port.access_addr[1]$_DFF_P_/Q              u_regs.command_addr[1]$_SDFFE_PP0P_/D
       3.004   3.077  setup         u_reg_port.access_addr[4]$_DFF_P_/Q              u_regs.command_addr[4]$_SDFFE_PP0P_/D
       3.020   3.077  setup         u_reg_port.access_wdata[10]$_DFF_P_/Q            u_regs.command_wdata[10]$_SDFFE_PP0P_/D
       3.020   3.048  setup         u_regs.reply_data[12]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[12]$_DFFE_PP0P_/D
       3.024   3.055  setup         u_reg_port.access_wdata[8]$_DFF_P_/Q             u_regs.command_wdata[8]$_SDFFE_PP0P_/D
       3.024   3.079  setup         u_regs.reply_data[22]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[22]$_DFFE_PP0P_/D
       3.025   3.058  setup         u_reg_port.access_wdata[3]$_DFF_P_/Q             u_regs.command_wdata[3]$_SDFFE_PP0P_/D
     worst release 1.5 2.939, here 2.960

   shift hold, fast corner: 8956 endpoints
       slack release 1.5  check         startpoint                                       endpoint
       0.104   0.143  hold          g_rate[0].u_filter.integral[15]$_DFF_PN0_/Q      u_align.eq_data0[6]$_DFFE_PN0P_/SCD
       0.112   0.143  hold          u_align.g_stream[1].history[3][16]$_DFF_PN0_/Q   u_align.eq_data1[1]$_DFFE_PN0P_/SCD
       0.113   0.128  hold          g_rate[0].u_filter.integral[12]$_DFF_PN0_/Q      u_align.eq_data0[11]$_DFFE_PN0P_/SCD
       0.113   0.120  hold          reg_wdata[15]                                    u_reg_port.access_wdata[15]$_DFF_P_/D
       0.113   0.237  hold          u_align.g_stream[0].history[3][0]$_DFF_PN0_/Q    u_align.eq_data0[23]$_DFFE_PN0P_/SCD
       0.116   0.123  hold          reg_wdata[7]                                     u_reg_port.access_wdata[7]$_DFF_P_/D
       0.116   0.123  hold          reg_wdata[14]                                    u_reg_port.access_wdata[14]$_DFF_P_/D
       0.116   0.155  hold          reg_req                                          u_reg_port.request_in$_DFF_PP0_/D
       0.116   0.122  hold          reg_addr[9]                                      u_reg_port.access_addr[9]$_DFF_P_/D
       0.116   0.116  hold          reg_addr[10]                                     u_reg_port.access_addr[10]$_DFF_P_/D
     worst release 1.5 0.074, here 0.104

Checks
------

Every project check of ``make signoff`` passed: the partition's clock and
schedule checks, the top's clock report and flat timing (met in both
modes at both corners), hold-buffer area, scan shift through all 8 and 47
chains, the four-state reset simulation, the loop checks, the 15 fault
runs (the relock cases on stream 2 at 8,261 and 4,761 cycles, on stream 0
at 9,542 and 4,761, the all-stop case's restart at 8,700, and the six
cases added for the sweep's causes), the model's 144 single faults (worst relock
12,828 cycles), the gating checks and their five mutants, the mutant
equivalence proofs and their control, the grade runs (28 runs at
6.611 ns with the converters at 137.5 MHz, 123.206 MS/s), the scaled runs
(28 identical), the model-bench agreement (two relock runs within 1
cycle, two slip runs within 0) and the sweep's sign-off set (613 cases: the corners, release 1.5's offsets and every case that
ever failed, all passed).
The spares are checked in the placement stages of both levels.

Not part of this build: ``make bit-exact``, which needs the repository's
history (below), the whole sweep (run ppm-sweep-2), and the floorplan
check of ``make stream-check`` (run on this build after it: passed, with the spares
check of the placed partition).

Bit-exact against release 1.5
-----------------------------

``make bit-exact BITEXACT_EXTRA=yes`` in the working tree at commit
266f853 (RTL and bench of this build) ran every bench and fault run on
release 1.5's ``rtl/`` (6839f14) and on ``rtl/`` with the same bench. Nine
of the twelve bench runs give release 1.5's output ports cycle by cycle:
the workload, ppm, handshake, coefficient, both alignment, datapath,
short-reset and clamps runs. The others depart at the ``core_clk`` edge of
the output probe given here, each where the new rules first act:

.. list-table::
   :header-rows: 1

   * - Run
     - Departs at edge
     - What differs, and why
   * - ``reset_stream``, ``reset_core``
     - 55,415; 55,524
     - ``STATUS``: a stream that left lock during acquisition in release
       1.5 (twice the threshold) holds lock
   * - ``slips``
     - 89,166
     - ``STATUS``: stream 3 holds lock while its FIFO fills, where it left
       at twice the threshold
   * - steps runs on streams 0 and 2, and their acquiring forms
     - 57,008; 57,412
     - ``STATUS``: stream 2 holds lock during acquisition
   * - steps run on stream 1
     - 76,884
     - ``STATUS``: stream 1 out of use sooner, its level having left its
       home's window
   * - fault run with slips
     - 65,173
     - ``STATUS``: stream 2 out of use sooner at its gap (window)
   * - relock cases, streams 2 and 0
     - 78,101 to 78,134
     - ``STATUS`` or the faulted stream's ``eq_data``: the stream out of
       use sooner, so its rate step and outputs part from there
   * - all-stop
     - 73,997
     - ``STATUS``: the drain faults and the restart judges every lock
       anew, so the locks fall sooner
   * - the seven cases added for the sweep's causes (four at their
       offsets, three acquiring runs)
     - 57,464 to 58,656
     - release 1.5 fails six of them; the lock, fault and home rules act
       during acquisition
