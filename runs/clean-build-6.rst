clean-build-6
=============

``make signoff`` ran once, in one go, from a fresh clone of commit b8745eb
whose ``build/`` linked to a new, empty folder under ``/var/cache``. It
synthesized and laid out both levels of release 1.3 from ``rtl/``, signed
off the partition and the top, ran the project's checks on them, ran the
reference model's 144 single faults, then the ECO of ``eco/`` on the
routed 1.3 top, its sign-off as ``asrc_top_eco`` and the project's checks
on it. It ran with ``SIGNOFF_RECORD=--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

   git clone REPOSITORY clean6 && cd clean6
   ln -s /var/cache/coelacanth/clean6-build build
   make signoff SIGNOFF_RECORD=--record
   make handoff handoff-check

``make signoff`` took 86 min 57 s of wall time and ended with exit code
0. ``make handoff handoff-check`` then built both levels' views from the
same databases in 1 min 18 s and passed: the view check met at every
corner and group, the raw resets included (-0.005, -0.004 and -0.004 ns
against sign-off at the slow, typical and fast corner), 19 files of the
top's hand-off and 16 of the partition's match their manifests, and every
file that differs from release 1.3's hand-off has its reason in
``changes.csv`` (13 of the top's 18, 3 of the partition's 15). The
partition's three SPEF files differ only in their ``*DATE`` line.
The first run of the hand-off, with the reasons of commit b8745eb, failed
on those three files and on the top's four clock-arrival files, whose
figures move by up to 1.3 ps with the coupling of the rerouted nets; the
reasons were added in a later commit and the hand-off was run again.

Release 1.3 rebuilt byte for byte: the partition's and the top's DEF and
GDS equal clean-build-5's, so the ECO started from the layout that
release 1.3 taped out. The ECO's search chose one pin differently from
the working build's run eco-2 (input A2 rather than A1 of ``remap5304``,
either of which serves), because it broke a tie by Python's hash order.
Commit 96f4763 then committed this build's edit list as ``eco/edits.json``,
which ``make eco`` takes and proves again, and the working build rebuilt
this build's ECO DEF and netlist from it byte for byte.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS asrc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   fault model: 144 cases, worst relock 16798 cycles, 0 beyond the bound of 20000 or the others' figures
   eco rewire: 38 pin moves for 112 registers
   proof: EQUIVALENT, 0 compare points differ; ECO equivalence: no compare point differs
   PASS  frozen       8 of 8 items passed
   PASS  goals        9 of 9 items passed
   figures: ... synth_cells=32581 ... power_mw=179.22 setup_slack_ns=0.91964 hold_slack_ns=0.090875

The ECO's goals: 0 cells added, removed, moved and resized, and 48 nets
rerouted against the bound of 76. Its frozen check holds ports, pins,
outline, base layers and TopVia1, TopMetal1, TopVia2 and TopMetal2 to the
routed 1.3 top. Its bench ran the twelve runs, the four fault runs and the
two relock runs, and its coverage and mutants count the patched RTL.

Release 1.3 against the ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``asrc_top``)
     - Release 1.4 (``asrc_top_eco``)
   * - Setup slack, func slow / typ / fast (ns)
     - 0.920 / 2.657 / 3.062
     - 0.920 / 2.657 / 3.062
   * - Hold slack, func slow / typ / fast (ns)
     - 0.314 / 0.186 / 0.091
     - 0.314 / 0.186 / 0.091
   * - Setup slack, shift slow / typ / fast (ns)
     - 2.982 / 3.365 / 3.594
     - 2.982 / 3.365 / 3.594
   * - Hold slack, shift slow / typ / fast (ns)
     - 0.357 / 0.205 / 0.091
     - 0.357 / 0.205 / 0.091
   * - Flat timing with the partitions, setup / hold (ns)
     - 0.563 / 0.091
     - 0.563 / 0.091
   * - Power, typical corner, workload (mW)
     - 179.218
     - 179.219
   * - Static IR drop (worst rail)
     - 0.48%, 5.765 mV
     - 0.48%, 5.765 mV
   * - ``core_clk`` insertion and skew, flat (ns)
     - 2.935, 0.263
     - 2.935, 0.263
   * - ``adc_clkN`` insertion and skew, worst stream (ns)
     - 0.676, 0.091
     - 0.676, 0.091
   * - Hold-buffer area
     - 0.80%
     - 0.80%
   * - Wire length; vias
     - 2,017,366 um; 290,058
     - 2,018,744 um; 290,124
   * - Nets rerouted; their wire before and after
     - 
     - 48; 896.8 um of wire before, 2,274.0 um after
   * - Masks changed
     - 
     - Metal1 to Metal5 and Via1 to Via4; not TopVia1, TopMetal1, TopVia2,
       TopMetal2 or any base layer
   * - Synthesized cells (sign-off's count)
     - 32,677
     - 32,581 (the patched RTL)
   * - Placed cells
     - 40,339
     - 40,339

The ECO gives back no margin: every slack and clock figure is release
1.3's to the picosecond. Wire length grows by 1,378 um with the routes to
the spare clusters.

Worst paths
-----------

Ten worst endpoints of each mode and check, at sign-off, from
``scripts/worst_paths.py build/signoff/asrc_top_eco --baseline
build/signoff/asrc_top``:

.. code-block:: text

   func setup, slow corner: 12843 endpoints
       slack release 1.3  check         startpoint                                       endpoint
       0.920   0.920  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[12]$_DFFE_PN0P_/D
       0.944   0.944  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[14]$_DFFE_PN0P_/D
       0.956   0.956  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[13]$_DFFE_PN0P_/D
       1.049   1.048  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[25]$_DFF_PN0_/D
       1.049   1.049  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[31]$_DFF_PN0_/D
       1.057   1.057  setup         ...tect[2].u_detector.product_i[1]$_DFFE_PN0P_/Q g_detect[2].u_detector.error[15]$_DFFE_PN0P_/D
       1.080   1.080  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[30]$_DFF_PN0_/D
       1.096   1.096  setup         g_detect[3].u_detector.error[7]$_DFFE_PN0P_/Q    u_estimator.differential0[16]$_DFFE_PN0P_/D
       1.106   1.105  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[28]$_DFF_PN0_/D
       1.108   1.108  setup         u_common_filter.integral[1]$_DFF_PN0_/Q          u_strobe_gen.residue[9]$_DFF_PN0_/D
     worst release 1.3 0.920, here 0.920

   func hold, fast corner: 12816 endpoints
       slack release 1.3  check         startpoint                                       endpoint
       0.091   0.091  hold          u_align.g_stream[3].history[6][1]$_DFF_PN0_/Q    u_align.eq_data3[0]$_DFFE_PN0P_/SCD
       0.097   0.097  hold          u_align.g_stream[3].history[3][14]$_DFF_PN0_/Q   u_align.eq_data3[19]$_DFFE_PN0P_/SCD
       0.097   0.097  hold          u_align.g_stream[3].history[2][17]$_DFF_PN0_/Q   u_align.eq_data3[16]$_DFFE_PN0P_/SCD
       0.098   0.098  hold          u_align.g_stream[3].history[4][5]$_DFF_PN0_/Q    u_align.eq_data3[2]$_DFFE_PN0P_/SCD
       0.099   0.099  hold          u_align.g_stream[3].history[4][16]$_DFF_PN0_/Q   u_align.eq_data3[22]$_DFFE_PN0P_/SCD
       0.099   0.099  hold          u_align.g_stream[3].history[3][13]$_DFF_PN0_/Q   u_align.eq_data3[12]$_DFFE_PN0P_/SCD
       0.100   0.100  hold          u_align.g_stream[3].history[3][8]$_DFF_PN0_/Q    u_align.eq_data3[8]$_DFFE_PN0P_/SCD
       0.101   0.101  hold          u_align.g_stream[3].history[4][9]$_DFF_PN0_/Q    u_align.eq_data3[6]$_DFFE_PN0P_/SCD
       0.102   0.102  hold          u_align.g_stream[3].history[3][2]$_DFF_PN0_/Q    u_align.eq_data3[7]$_DFFE_PN0P_/SCD
       0.105   0.105  hold          g_rate[1].u_filter.accumulator[24]$_DFFE_PN0P_/Q g_rate[1].u_filter.integral_shifted[19]$_DFF_PN0_/SCD
     worst release 1.3 0.091, here 0.091

   shift setup, slow corner: 8916 endpoints
       slack release 1.3  check         startpoint                                       endpoint
       2.982   2.982  setup         u_regs.reply_data[1]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[1]$_DFFE_PP0P_/D
       2.998   2.998  setup         u_reg_port.access_wdata[6]$_DFF_P_/Q             u_regs.command_wdata[6]$_SDFFE_PP0P_/D
       3.004   3.004  setup         u_reg_port.access_addr[0]$_DFF_P_/Q              u_regs.command_addr[0]$_SDFFE_PP0P_/D
       3.012   3.012  setup         u_reg_port.access_addr[5]$_DFF_P_/Q              u_regs.command_addr[5]$_SDFFE_PP0P_/D
       3.014   3.014  setup         u_regs.reply_data[15]$_DFFE_PP0P_/Q              u_reg_port.reg_rdata[15]$_DFFE_PP0P_/D
       3.015   3.015  setup         u_reg_port.access_wdata[5]$_DFF_P_/Q             u_regs.command_wdata[5]$_SDFFE_PP0P_/D
       3.015   3.015  setup         u_reg_port.access_addr[9]$_DFF_P_/Q              u_regs.command_addr[9]$_SDFFE_PP0P_/D
       3.015   3.015  setup         u_reg_port.access_wdata[15]$_DFF_P_/Q            u_regs.command_wdata[15]$_SDFFE_PP0P_/D
       3.019   3.019  setup         u_reg_port.access_wdata[9]$_DFF_P_/Q             u_regs.command_wdata[9]$_SDFFE_PP0P_/D
       3.023   3.023  setup         u_regs.reply_data[7]$_DFFE_PP0P_/Q               u_reg_port.reg_rdata[7]$_DFFE_PP0P_/D
     worst release 1.3 2.982, here 2.982

   shift hold, fast corner: 8914 endpoints
       slack release 1.3  check         startpoint                                       endpoint
       0.091   0.091  hold          u_align.g_stream[3].history[6][1]$_DFF_PN0_/Q    u_align.eq_data3[0]$_DFFE_PN0P_/SCD
       0.097   0.097  hold          u_align.g_stream[3].history[3][14]$_DFF_PN0_/Q   u_align.eq_data3[19]$_DFFE_PN0P_/SCD
       0.097   0.097  hold          u_align.g_stream[3].history[2][17]$_DFF_PN0_/Q   u_align.eq_data3[16]$_DFFE_PN0P_/SCD
       0.098   0.098  hold          u_align.g_stream[3].history[4][5]$_DFF_PN0_/Q    u_align.eq_data3[2]$_DFFE_PN0P_/SCD
       0.099   0.099  hold          u_align.g_stream[3].history[4][16]$_DFF_PN0_/Q   u_align.eq_data3[22]$_DFFE_PN0P_/SCD
       0.099   0.099  hold          u_align.g_stream[3].history[3][13]$_DFF_PN0_/Q   u_align.eq_data3[12]$_DFFE_PN0P_/SCD
       0.100   0.100  hold          u_align.g_stream[3].history[3][8]$_DFF_PN0_/Q    u_align.eq_data3[8]$_DFFE_PN0P_/SCD
       0.101   0.101  hold          u_align.g_stream[3].history[4][9]$_DFF_PN0_/Q    u_align.eq_data3[6]$_DFFE_PN0P_/SCD
       0.102   0.102  hold          u_align.g_stream[3].history[3][2]$_DFF_PN0_/Q    u_align.eq_data3[7]$_DFFE_PN0P_/SCD
       0.105   0.105  hold          g_rate[1].u_filter.accumulator[24]$_DFFE_PN0P_/Q g_rate[1].u_filter.integral_shifted[19]$_DFF_PN0_/SCD
     worst release 1.3 0.091, here 0.091

No endpoint of the ECO lost slack. Two strobe-generator endpoints gained
1 ps, from the coupling of a rerouted neighbour. None of the ECO's nets
is on a listed path: the worst path through a rewired spare keeps 2.05 ns
of setup and 0.68 ns of hold slack.

Project checks on the ECO
-------------------------

``make eco-checks`` ran on the ECO's database and the patched sources:

.. code-block:: text

   ECO equivalence: no compare point differs
   scan trace: 47 chains, 0 faults
   xprop: 15340 checks, 157 register accesses, no unknown
   flat timing: met in both modes at both corners (slow setup 0.563 ns, fast hold 0.091 ns)
   core_clk: insertion 2.935 ns (limit 5.10), skew 0.263 ns (limit 0.70): met
   adc_clk3: insertion 0.669 ns, skew 0.091 ns (limits 4.60, 0.50): met
   schedule met (worst u_coef_access.low_address* -0.071 ns)
   hold buffers: 426, 4837.2 um2 of 605891.7 um2 of standard cells, 0.80% (limit under 8%)
   loop checks: every bench run passed, 5 checkers
   mutant kills: all ten patches caught
   gating checks: all 16 runs passed, 29 checkers
   bit-exact check passed: 12 runs identical on the output ports (against 92c70ee)
   readback start global_route overflow: 1 markers, 1 tracks over capacity
   readback eco global_route overflow: no congestion report written (no overflow)
   eco layers: 48 nets rerouted, on Metal1 to Metal5 and Via1 to Via4

The spares that this build rewired, with the slack of the worst path
through each (slow setup, fast hold), from ``make eco-spares``:

.. code-block:: text

   spare            cluster  cell    distance_um  setup_ns  hold_ns
   spare_11_mux2    11       mux2    74.0         2.241     0.679
   spare_51_mux2    51       mux2    71.0         2.296     0.719
   spare_50_mux2    50       mux2    59.5         2.088     0.725
   spare_25_nand2   25       nand2   3.8          2.560     0.874
   spare_55_nand2   55       nand2   129.0        2.326     0.886
   spare_25_nor2    25       nor2    4.3          2.326     0.874
   spare_25_mux2    25       mux2    35.6         2.059     0.874

The stream 3 spares read up to 11 ps more setup slack than in run eco-2,
whose multiplexer output went to the other input of the same gate. The
gating mutants ran on release 1.3's sources, which they patch. Nothing
else was left out.
