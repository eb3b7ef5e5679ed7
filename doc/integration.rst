Integration notes
=================

Coelacanth-ASRC is delivered as one hard block, ``asrc_top``, which
contains four copies of the partition ``asrc_stream`` and twelve SRAMs.
It takes the four converter streams on their own clocks and hands them
to the equalizer on ``core_clk``. Its ports and registers are specified in
the Coelacanth-ASRC interface, and its arithmetic, clocks and floorplan in
the Coelacanth-ASRC specification.

Sizes in these notes are measured on the routed layout.

Outline and pins
----------------

The block is a rectangle of 3,832.8 um by 1,115.1 um. The four
partitions, each 918.24 um by 884.52 um, sit in a row along the south
edge, stream 0 westmost, and the top's own logic fills a strip 200.34 um
tall along the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``core_clk`` at the centre, ``core_rst_n``, ``eq_data0`` to
       ``eq_data3``, ``eq_valid``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - East
     - ``cfg_clk``, ``cfg_rst_n`` and the register port, beside the north
       strip
   * - South
     - ``adc_clkN``, ``adc_rstN_n``, ``adcN_i``, ``adcN_q`` and
       ``adcN_valid``, each group below partition N's south-west corner,
       stream 0 westmost
   * - West
     - none

The equalizer is expected to abut the north edge, and the converters'
channels to arrive at the south edge. Every layer up to TopMetal2 is used
inside the outline, so chip-level signals should not cross the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Insertion delay in the block
   * - ``core_clk``
     - chip clock generator
     - 137.5 MHz
     - at most 5.1 ns
   * - ``adc_clk0`` to ``adc_clk3``
     - converter N, with its data
     - 125 MHz +/-200 ppm
     - at most 4.6 ns
   * - ``cfg_clk``
     - chip control clock
     - 50 MHz
     -
   * - every clock in scan shift
     - tester
     - 20 MHz
     -

The clocks are asynchronous to each other in functional mode. The
converter inputs are timed from ``adc_clkN`` at the pin, so a converter
must present its data within 4.0 ns after its clock edge at the block's
pin, and the data may change right at the edge. The equalizer outputs
and the register port are timed from the mean arrival of their clock at
the block's port registers. The chip's clock tree must deliver
``core_clk`` to the equalizer's registers, and ``cfg_clk`` to the
register master's, at that mean arrival. The measured mean arrivals are
given with the hand-off views.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - Converter inputs
     - data valid 4.0 ns after ``adc_clkN`` at the pin, may change at the edge
   * - Equalizer outputs
     - 3.3 ns, output may change at the mean arrival
   * - Register port
     - 8.0 ns each way, may change at the mean arrival

Resets
------

Every reset is active low, asynchronous at the port and synchronized
inside the block. The resets may be asserted and released in any order,
at power-up and at any later time, and each may be used alone. A domain
leaves reset on the second edge of its own clock after its reset port
rises, so a domain's clock must run for it to start.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect seen at the ports
   * - ``adc_rstN_n``
     - Stream N restarts and its ``eq_data`` word is zero until its reader
       has started again. The other three streams stay locked.
   * - ``core_rst_n``
     - Every stream restarts, and the loops, configuration registers and
       alignment return to their reset values. The coefficients are kept.
       The register port acknowledges no access until the core is out of
       reset, and an access in flight is performed exactly once.
   * - ``cfg_rst_n``
     - The register port's cfg side is cleared. ``reg_ack`` stays low for
       at least 16 ``cfg_clk`` cycles after release. Core configuration is
       kept.

After power-up the coefficient memories hold no valid contents, so they
must be written through the register port before the streams are used.
A core reset keeps them, so they need not be written again after one.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
high, and raises ``reg_req`` again only after ``reg_ack`` has fallen.
Accesses are performed one at a time in the order in which they are
requested. A coefficient access waits for a free memory cycle, so its
acknowledge comes some core cycles later than that of a register access.
The full rule and the register map are in the Coelacanth-ASRC interface,
sections The register port and Registers.

Test
----

The block has full scan with 47 chains. Chains 0 to 31 run through the
partitions, 32 to 41 through the top's ``core_clk`` registers, 42 through
its ``cfg_clk`` registers, and 43 to 46 through its ``adc_clk0`` to
``adc_clk3`` registers. Each chain stays in one clock domain and holds
at most 400 flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - high during shift, which runs at 20 MHz on every clock
   * - ``test_mode``
     - static, 1 during scan test and 0 in functional mode, bypasses the
       reset synchronizers so that the reset ports drive the resets
   * - ``scan_in[46:0]``, ``scan_out[46:0]``
     - one pair a chain

The clock gates open while ``scan_en`` is high, and the SRAMs are
disabled. The SRAMs' built-in self-test inputs are tied off inside the
block, and no memory test is offered at the ports. The chains are
stitched by location in the layout, and a scan shift simulation through
every chain checks each length.

Power
-----

The block has one core supply, ``VDD``, and its ground, ``VSS``, with
their pins on TopMetal2. The SRAMs' array supply is tied to ``VDD``
inside the block. Signals route on Metal1 to Metal5, the partitions' grid
uses Metal5 and TopMetal1, and the top's grid adds TopMetal2.

Static IR drop inside the block stays within 3% of the supply on each
rail, measured from the block's TopMetal2 pins. The chip's own drop up to
those pins is outside that figure.

Hand-off views
--------------

``make handoff`` gathers the views of both routed levels into
``build/handoff/``, one folder a level.

.. list-table::
   :header-rows: 1

   * - View
     - ``asrc_stream``
     - ``asrc_top``
   * - GDS
     - the routed partition with the kit's SRAM layouts
     - the routed top, merged with the partitions' GDS
   * - LEF abstract
     - ``asrc_stream.lef``
     - not built
   * - Liberty timing model
     - ``asrc_stream_slow.lib``, ``_typ.lib`` and ``_fast.lib``, each
       written in a session of its own from the routed partition
     - not built
   * - Gate-level netlist, scan stitched
     - ``asrc_stream.v``
     - ``asrc_top.v``, the partitions as instances
   * - SPEF
     - ``asrc_stream.spef``, the layout's own extraction
     - ``asrc_top.spef``, the layout's own extraction
   * - SDC
     - modes ``func`` and ``shift`` with their common file
     - modes ``func`` and ``shift`` with their common file
   * - Skew schedule
     - ``skew_schedule.csv`` and the measured arrivals at the slow corner,
       ``skew_schedule_measured.csv``
     -

Sign-off extracts its own parasitics at each corner, so the SPEF here
serves integration timing only.
