top-route-1
===========

The first route of ``asrc_top`` took the kept clock tree through antenna
cells at the partitions, global route, repair, fillers, detailed route,
extraction and the GDS with the partition's own layout merged in. It ran
on the views of the first routed partition.

Global routing left an overflow of 39 tracks on 38 gcell edges, every one
of them with free tracks left, and no part of the die above its capacity.
The tightest area, at 96% of what detailed routing can fill, lay in the
strip above ``u_stream3`` (x 3384 um, y 965 um). Detailed routing ended
with no violation and no antenna fault, after 86 jumpers and 2 diodes. The
strip was therefore kept at 200.34 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk setup, slow, extracted (ns)
     - 0.437
   * - Hold, fast, extracted (ns)
     - 0.052
   * - Diodes at the partitions' pins and at the gates they drive
     - 666
   * - Router violations
     - 0

The flat timing of both levels then failed, as ``top-flat-1`` records.
Sign-off was started on this layout and stopped once those faults were
known.
