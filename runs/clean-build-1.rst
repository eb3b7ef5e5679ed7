clean-build-1
=============

``make signoff`` ran once, in one go, from a fresh clone of commit
309850f whose ``build/`` linked to a new, empty folder under
``/var/cache``. It built both levels from the RTL to GDS, ran the whole
sign-off of each level, and then the project's own scripts. It ran with
``SIGNOFF_RECORD=--record``, because the layouts were new at both levels,
and ``runs/signoff.csv`` holds the figures it wrote.

.. code-block:: text

   git clone REPOSITORY clean1 && cd clean1
   ln -s /var/cache/coelacanth/clean1-build build
   make -k signoff SIGNOFF_RECORD=--record

The whole run took 1 h 32 min of wall time (5,529 s) on the 15 cores, with
a peak of 3.7 GB in one process, and ended with exit code 0. Most of it
was the top's sign-off (69 min), whose DRC ended 67 min into it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS asrc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_stream``
     - ``asrc_top``
   * - Setup slack, slow, both modes (ns)
     - 0.881
     - 0.931
   * - Hold slack, fast, both modes (ns)
     - 0.086
     - 0.122
   * - Static IR drop
     - 0.038% (0.46 mV)
     - 0.48% (5.78 mV), fed at the strap ends
   * - Power, typical, workload (mW)
     - 40.6
     - 204.4, the partitions included
   * - Die (um2), goal
     - 812,202, at most 812,300
     - 4,273,859, at most 4,274,000
   * - Cells at synthesis; placed
     - 15,066; 17,222
     - 29,035; 35,515, 86,460 over both levels
   * - Standard-cell area (um2)
     - 249,162
     - 539,035
   * - Wire length (um)
     - 617,515
     - 1,790,402
   * - Router violations
     - 0
     - 0
   * - LVS
     - passed
     - 70,486 instances, 35,265 nets, 386 ports
   * - DRC
     - passed, 862 rules
     - passed, 862 rules
   * - Coverage, lines and branches
     - 100%, 98.2%
     - 99.1%, 97.9%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - Bench output (MS/s)
     - 112.01
     - 112.01

The project's own scripts
-------------------------

.. code-block:: text

   schedule met (60 scheduled sinks, worst error -0.034 ns)
   core_clk: 1498 sinks, insertion 2.056 ns (limit 2.50), skew of 1438 unscheduled sinks 0.085 ns (limit 0.70)
   adc_clk: 90 sinks, insertion 0.451 ns (limit 4.60), skew of 90 unscheduled sinks 0.045 ns (limit 0.50)
   hold buffers: 142, 1665.6 um2 of 249162.5 um2 of standard cells, 0.67% (limit under 8%)
   core_clk: 9417 sinks (5752 in partitions, 240 scheduled left out), insertion 3.024 ns (limit 5.10), skew 0.171 ns (limit 0.70)
   adc_clk0 to adc_clk3: insertion 0.541 to 0.561 ns (limit 4.60), skew 0.065 to 0.083 ns (limit 0.50)
   scene           setup       tns  failing      hold       tns  failing
   slow            0.621     0.000        0     0.232     0.000        0
   fast            2.952     0.000        0     0.046     0.000        0
   shift_slow      2.913     0.000        0     0.232     0.000        0
   shift_fast      3.566     0.000        0     0.046     0.000        0
   flat timing: met in both modes at both corners
   hold buffers: 497, 5720.8 um2 of 539034.7 um2 of standard cells, 1.06% (limit under 8%)
   scan shift: 8 chains passed
   scan shift: 47 chains passed
   xprop: 16384 checks, 167 register accesses, no unknown   (seeds 1 to 3 alike)
   loop checks +test=workload ... +test=short_resets: passed, 5 checkers (11 runs)
   strobe_below_bit23 against the original RTL: EQUIVALENT (exit 0)
   strobe_residue_bit2: different   (the control, as it must be)

Failures
--------

None. The partition's figures equal those of stream-signoff-5 to the last
digit, and its GDS, DEF and netlist equal the files that run judged, so
the flow rebuilds a level exactly from the committed files. The flat hold
slack at the fast corner is the smallest margin of the release, 0.046 ns
on the equalizer outputs, where the flat timing counts the budgets from
the mean of both levels' registers (sign-off itself reads 0.122 ns).

Density and metal fill were not checked (the chip fills the block), and
the top's DRC treats the partitions as black boxes that passed their own
run.

Hand-off
--------

``make handoff handoff-check`` then ran on the same build in 2 min. It
checked that each level's layout and views are the files its passing
sign-off judged, wrote both folders with their manifests (15 files,
72.9 MB for ``asrc_stream``; 18 files, 176.2 MB for ``asrc_top``) and
checked them against the manifests. The wrapper timed through the top's
Liberty views agreed with sign-off within the 0.1 ns bound on every port
group at every corner. The widest differences were on the scan ports at
the slow corner, +0.093 ns on the outputs' setup and -0.084 ns on the
inputs' hold, and every functional group stayed within 0.03 ns.

.. code-block:: text

   corner,group,check,ports,signoff_ns,view_ns,difference_ns,bound_ns,result
   slow_1p08V_125C,converter inputs,hold,100,0.360,0.347,-0.013,0.100,met
   slow_1p08V_125C,equalizer outputs,setup,97,2.505,2.533,+0.029,0.100,met
   slow_1p08V_125C,scan outputs,setup,47,2.594,2.688,+0.093,0.100,met
   fast_1p32V_m40C,converter inputs,hold,100,0.125,0.119,-0.006,0.100,met
