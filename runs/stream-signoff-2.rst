stream-signoff-2
================

The second sign-off of ``asrc_stream`` ran on the layout with port buffers
and the renamed input diodes. The parasitics and electrical checks now
pass on all their items, and so does every other layout and timing check.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - stream-signoff-1
     - stream-signoff-2
   * - Setup slack, func slow (ns)
     - 0.802
     - 0.904
   * - Hold slack, func fast (ns)
     - 0.071
     - 0.069
   * - Hold slack, shift fast (ns)
     - 0.087
     - 0.092
   * - Nets without parasitics
     - 103
     - 0
   * - Ports that meet logic without a buffer
     - 38
     - 0

The least hold slack lay on the FIFO's write data at the fast corner:

.. code-block:: text

   slack min hold 0.068715  u_fifo.u_ram/A_DIN[6]   u_fifo_write.ram_write_data[6]$_DFF_P_/Q
   slack min hold 0.072534  u_fifo.u_ram/A_DIN[18]  u_fifo_write.ram_write_data[18]$_DFF_P_/Q
   slack min hold 0.074520  u_fifo.u_ram/A_DIN[10]  u_fifo_write.ram_write_data[10]$_DFF_P_/Q

Thirteen FIFO data pins had less than the 0.1 ns that the SRAM inputs are
to keep. The hold repair had aimed at 0.1 ns on placement estimates, which
read fast-corner hold about 30 ps better than the extracted layout. The
hold margin of the repair stage is now 0.14 ns. With it the flow's
extracted timing gives:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Margin 0.10 ns
     - Margin 0.14 ns
   * - Worst hold slack, fast, core_clk / adc_clk (ns)
     - 0.075 / 0.071
     - 0.095 / 0.105
   * - core_clk worst setup slack, slow (ns)
     - 0.610
     - 0.622
   * - Hold buffers
     - 97 (0.47% of cell area)
     - 153 (0.68%)

The checks of the project's own were also run on this layout and each was
seen to fail once on a bad input. The schedule check was given a copy of
the arrival report in which ``u_coef_hi.u_ram/A_CLK`` had been moved 0.2 ns
late, and the hold-buffer script a limit of 0.1%:

.. code-block:: text

   FAULT u_coef_hi.u_ram/A_CLK: -0.785 ns against -1.000 ns (+0.215 ns, limit 0.150)
   FAULT hold buffers take 0.68% of the standard-cell area

Both exited with 1, and both pass on the real report and the real limit.
