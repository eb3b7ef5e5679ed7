stream-place-1
==============

The first full run of ``asrc_stream`` took the landed RTL (``TAPS`` = 8)
from synthesis through detailed placement, with the functional SDC at the
slow corner, 5% derates and the specification's uncertainty, and ideal
clocks.

Synthesis gave 15,167 cells, 1,584 of them registers, with 207,348 um2 of
standard cells and 237,966 um2 of SRAMs. At 56% this sized the core at
910.56 um by 876.96 um (die 918.24 um by 884.52 um), which the settings now
hold fixed.

The first global placement put 62 cells into the macro halos, which only
the cut rows kept free. The halos are now placement blockages as well, and
detailed placement leaves them empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Detailed placement
   * - Cells (without SRAMs)
     - 15,164
     - 16,493
   * - Standard-cell area (um2)
     - 207,348
     - 240,405
   * - Utilization of the core
     - 55.8%
     - 59.9%
   * - core_clk worst setup slack (ns)
     - -0.933 (wires by fan-out)
     - -0.147
   * - adc_clk worst setup slack (ns)
     -
     - 2.462
   * - Total negative slack (ns)
     - -56.97
     - -0.520
   * - Worst hold slack (ns)
     -
     - -0.499

Placement added 652 repair buffers and split the tie cells into 679, one
for each group of tied SRAM and reset pins. The scan swap added 23,000 um2.

The worst core_clk path is in the interpolator:

.. code-block:: text

   Startpoint: u_interpolator.borrow_pipe[4]$_DFF_P_
   Endpoint: u_interpolator.g_tap[2].u_multiply_i.low_product[17]$_DFF_P_
                  -0.380    6.674   library setup time
                                   -0.147   slack (VIOLATED)

The registered borrow selects the tap's sample from the delay line, and the
partial product of the 12-bit multiply follows in the same cycle: 32 cells
behind the register, of which the first six fan the select out to the 16
multipliers. It meets the
placement target of -0.36 ns, and the clock tree and extraction are
expected to recover it. If it does not close, a register between the window
select and the multiplier removes it.

The hold misses are all into the SRAMs (``u_coef_hi.u_ram`` address,
-0.395 ns behind 0.677 ns of hold), which the skew schedule and the delay
cells are planned to cover. Global routing, its overflow and DRC were not
run.
