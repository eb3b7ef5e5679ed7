Integration
===========

``asrc_top`` is delivered as one hard block. It contains the four
partitions ``u_stream0`` to ``u_stream3``, each a copy of ``asrc_stream``
with three SRAMs, and the top's loop, alignment and register logic. It
takes four converter streams, each on a separate clock, and hands them to the
equalizer on ``core_clk``. The ports and registers are specified in the
Interface document, and the arithmetic, clocks and floorplan in the
Specification.

Figures in this document come from the clean build clean-build-5 at
commit 92c70ee and its layout (release 1.3), unless the text names
another run. The sections Release 1.9, Release 1.8, Release 1.6, Release
1.5, Release 1.4, Release 1.3 and Release 1.2 give what those releases
change; release 1.7 changed the testbench alone.

Release 1.9
-----------

Release 1.9 changes the register handshake and the partition's FIFO
pointer synchronizers, and lays out both levels again. A cfg reset can no
longer make the core perform a write that no master issued: an access
that the core still starts after the reset performs the command, address
and data that the master held while ``reg_req`` was high (specification,
section Resets). A core reset during a register read returns the
register's value from before the reset or its reset value, never a mix of
the two. A register access takes one more ``core_clk`` cycle: a read
takes 14, or 13 or 15 by the ``core_clk`` phase, at the standard grade
with a master on the rising edge, and 13 at grade F (specification,
section Speed grade F).
The register map, ports, port budgets, clocks, resets, scan ports, pins
and outlines do not change.

Release 1.8
-----------

Release 1.8 changes two rules of the top's own logic. A cfg reset no
longer clears the core side's request synchronizer and acknowledge, so it
no longer lands in the sequencer's capture window; an access whose
request has already reached the core when the cfg reset asserts can
still be performed, and in release 1.8 it could take lines that the
master drove after the reset (section Release 1.9). A stream enabled again in ``CONTROL`` while locked near
its home comes back in use about 4,700 cycles later, where it had stayed
out of use (specification, sections Resets and Streams in use). The
register map, ports, port budgets, clocks, resets, scan ports and pins do
not change.

- The partition (``asrc_stream``) is release 1.7's byte for byte: GDS,
  netlist, LEF, SDCs and the three timing views. Its hand-off differs
  only in the SPEF files' date lines.
- The top is synthesized, placed and routed again. Its outline, pin
  positions, pin layers and supply pins are release 1.7's, and the
  hand-off's LEF check holds them shape by shape. The GDS, netlist, LEF
  obstructions and antenna figures, SPEF and timing views change;
  ``changes.csv`` of the hand-off gives each file's reason.
- Timing at sign-off: setup 0.787 ns and hold 0.109 ns (release 1.7:
  1.059 and 0.104). ``core_clk`` insertion is 2.917 ns with 0.282 ns of
  skew, the converter clocks 0.576 to 0.658 ns. Power on the workload is
  180.33 mW at the typical corner, and the static IR drop 0.48% (5.70 mV)
  from the supply pins (clean-build-10).
- The chip team must take up the new GDS, netlist, SPEF and Liberty views
  of the top. The Liberty views' port budgets, the LEF's pins and the
  partition's files do not change.

Release 1.6
-----------

Release 1.6 changes the top's rules of lock, home level and faults
(specification, sections Lock and Streams in use). The register map,
ports, port budgets, clocks, resets, scan ports and pins do not change;
``STATUS`` reads the same fields, whose values follow the new rules: a
stream holds lock through acquisition, and a stream whose converter fails
leaves ``IN_USE`` sooner, before acquisition ends as well.

- The partition (``asrc_stream``) is release 1.5's byte for byte: GDS,
  netlist, LEF, SDCs and the three timing views. Its hand-off differs
  only in the SPEF files' date lines.
- Every mask of the top changes. Its outline (3,768.0 x 1,065.96 um),
  pin positions, pin layers and supply pins are release 1.5's, and the
  hand-off's LEF check holds them to release 1.5's shape by shape. The
  LEF's obstructions and antenna figures, the netlist, the SPEF and the
  timing views change; ``changes.csv`` of the hand-off gives each file's
  reason.
- Timing at sign-off: setup 1.059 ns and hold 0.104 ns (release 1.5:
  0.919 and 0.074). The views read within 0.0059 ns of sign-off's slack at
  every port group and corner. ``core_clk`` insertion is 2.912 ns with
  0.295 ns of skew, the converter clocks 0.650 to 0.720 ns. Power on the
  workload is 179.95 mW at the typical corner, and the static IR drop
  0.49% (5.82 mV) from the supply pins (clean-build-8).
- The chip team must take up the new GDS, netlist, SPEF and Liberty views
  of the top. The Liberty views' port budgets, the LEF's pins and the
  partition's files do not change.
- Software: a converter that is enabled but never runs keeps the
  alignment undecided, so its stream must be disabled in ``CONTROL``; a
  stream enabled after acquisition has ended reads with a lateness of
  zero until bit 4 of ``CONTROL`` is cleared and set again (specification,
  section Streams in use).
- Speed grade F is planned as a drop-in with the same LEF. Its partition
  is routed (``runs/fast-trial-2.rst``) but not released.

Release 1.5
-----------

Release 1.5 is a full respin of the top with release 1.4's function and
two further rule changes in the streams-in-use logic: the averaged level
keeps four guard bits, and the restart after every converter stops no
longer waits for acquired (specification, section Streams in use). Both
act only after converter faults, and every bench run without a fault
gives release 1.4's output ports cycle by cycle. The register map, ports,
port budgets, clocks, resets and scan ports do not change.

- The partition (``asrc_stream``) is release 1.4's byte for byte: GDS,
  netlist, LEF and the three timing views. Its hand-off differs only in
  the SDC files, which now read the speed grades' table
  (``speed_grades.tcl``, handed over beside them) and which the timer
  writes back as before, and in the SPEF files' date lines.
- Every mask of the top changes. Its outline (3,768.0 x 1,065.96 um),
  pin positions, pin layers and supply pins are release 1.4's, and the
  LEF check of the hand-off holds its pins and outline to release 1.4's
  shape by shape, so the chip floorplan stays. The LEF's obstructions and
  antenna figures, the netlist, the SPEF and the timing views change;
  ``changes.csv`` of the hand-off gives each file's reason.
- Timing at sign-off: setup 0.919 ns and hold 0.074 ns (release 1.4:
  0.920 and 0.091). The views read within 0.0053 ns of sign-off's slack at
  every port group and corner. ``core_clk`` insertion is 2.908 ns with
  0.283 ns of skew, the converter clocks 0.582 to 0.783 ns. Power on the
  workload is 179.34 mW at the typical corner, and the static IR drop
  0.51% (6.13 mV) from the supply pins (clean-build-7).
- The chip team must take up the new GDS, netlist, SPEF and Liberty views
  of the top. The budgets and the LEF's pins do not change.
- Speed grade F is planned as a drop-in with the same LEF. It is not
  released; its trial is in ``runs/fast-trial-1.rst``.

Release 1.4
-----------

Release 1.4 changes the top's GDS in metal only. Its base layers, its
cells and their places, the partitions' layout and the top metals are
release 1.3's, so the chip's floorplan, power grid and pin positions stay
as they are, and the LEF abstract is unchanged. Ports, port budgets,
clocks, resets and the scan chains do not change, nor does the register
map: the only functional change is the recovery rule of the
specification's section Streams in use (steering ends within -16 to 15 of
home, and home follows within bits 8 to 5 of the distance), which
``CONTROL.MANUAL_RECOVERY`` still turns off.

- The hand-off views, netlist, SPEF and GDS of the top come from the
  ECO's database (clean build clean-build-6). ``changes.csv`` in the
  top's hand-off lists each file that differs from release 1.3's and
  why; the partition's hand-off is release 1.3's.
- The ECO moves 38 pins and rewires seven spare cells. The nets that it
  touches lie inside the strip and carry no port budget, and every path
  through a rewired spare keeps at least 2.05 ns of setup and 0.68 ns of
  hold slack (``runs/eco-2.rst``).
- Timing, clocks, power and IR drop at every port and corner are release
  1.3's: setup 0.920 ns and hold 0.091 ns at sign-off, ``core_clk``
  insertion 2.935 ns with 0.263 ns of skew, and 179.22 mW on the
  workload (clean-build-6). The timing views' port arcs change only by
  the extraction of the rerouted nets, and the port budgets stay.
- The raw reset pins' checks in the timing views now come from a model
  with ideal clocks (Hand-off views). A chip that times its reset tree
  with release 1.3's views must take the optimism of the table under
  Hand-off views off the reset pins' slack.

Release 1.3
-----------

Release 1.3 gives area back: both outlines are derived anew from release
1.2's netlists, and nothing changes in function, port budgets, clocks,
resets, the register map or the scan ports. Power, timing and IR drop
change only by the measured figures below. The block's footprint and
every pin position change, so the chip floorplan must take up the new
LEF abstract, and the GDS, netlist, SPEF and timing views of the 1.3
hand-off (clean-build-5).

- The block is 3,768.0 um by 1,065.96 um (4.017 mm2), against 3,781.44
  by 1,130.22 um in release 1.2. The pins keep their edges, layers and
  order. The tables under Pins give their new positions.
- Each partition is 914.88 um by 816.48 um, against 918.24 by 884.52 um,
  with its lower-left corners at x = 24.00, 959.04, 1,894.08 and
  2,829.12 um, all at y = 24.36 um. The strip of the top's own cells runs
  from y = 846.72 um to 1,062.18 um.
- Power on the workload at the typical corner is 179.2 mW against
  178.4 mW in release 1.2: 35.1 mW a partition and 38.9 mW in the top's
  own cells. The top's static IR drop is 0.48% (5.76 mV), and a
  partition's 0.037%, from their supply pins (Supply).
- ``core_clk`` reaches the port registers 2.557 ns after its pin at the
  slow corner (release 1.2: 2.678 ns in clean-build-1's table), and the
  converter clocks 0.629 to 0.650 ns (Clocks). The port budgets are
  unchanged and count from these figures.
- The timing views give clock-to-output arcs and clock-tree delays at
  their nominal values, and derate only their port checks. The chip must
  time them with 5% on-chip variation on cell and net delays, early 0.95
  and late 1.05, as the block's own SDC and the hand-off's wrapper do.
  Timed so, every port group of the views reads within 0.020 ns of
  sign-off's slack on the same ports or below it (``view_check.csv`` of
  the hand-off), except the raw resets of clean-build-5's views (Hand-off
  views). Release 1.2's advice to keep 0.13 ns on the outputs
  came from timing the views without those derates, and is withdrawn.

The partition's pins, for a team that places ``asrc_stream`` itself,
are all on Metal4 at a pitch of 1.92 um, positions from its lower-left
corner:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``adc_clk``, ``adc_rst_n``, ``adc_i[11:0]``, ``adc_q[11:0]``,
       ``adc_valid``
     - south
     - 20.16 to 70.08
   * - ``core_rst_n``, ``rate_step[31:0]``, ``strobe``,
       ``strobe_symbol``, ``strobe_offset[15:0]``, the coefficient port
       (``coef_*``), ``out_i[11:0]``, ``out_q[11:0]``, ``out_valid``,
       ``out_symbol``, ``fifo_level[8:0]``, ``running``, ``slip_empty``,
       ``slip_full``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - north
     - 318.24 to 596.64, with ``core_clk`` at 456.48

Release 1.2
-----------

Release 1.2 is a full rebuild of both levels with release 1.1's function
in the RTL, and a power recovery. The ports, their order, their pin
layers and the register map are those of release 1.1, and the outline
stays at 3,781.44 by 1,130.22 um with the partitions in the same places.
Pins keep their edges and order, but the rebuild places them afresh, so
the LEF abstract, the GDS, the netlist, the SPEF and the timing views all
change and must be taken from the 1.2 hand-off (clean-build-4). For the
chip team:

- Power on the workload at the typical corner falls from 208.2 mW to
  178.4 mW in clean-build-4: each partition
  from 40.6 to 35.0 mW, and the top's own cells from about 46 to 38 mW.
  The SRAMs' share, about 16 mW a partition, is what the function needs.
  The IR-drop figures of Supply are to be read from the README.
- Both levels carry spare cells for metal-only changes, about 1% of
  their logic cells: clusters of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
  ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and
  ``sg13g2_sdfrbpq_1`` named ``spare_<cluster>_<kind>``, with their own
  tie cells, inputs tied, outputs open, and no clock or scan connection
  (the Specification, section Spare cells). They appear in the netlist
  and draw only leakage. A change that uses them keeps the block's ports.
- Many register groups are now clocked through clock gates with their
  test enable on ``scan_en``. Scan shift still clocks every flop, and the
  chains were stitched anew and balanced. The chain count and the scan
  ports are unchanged.
- Nothing changes at the ports: budgets, clocks, resets, the register
  port and the interface's edges are as in release 1.1.
- Output paths timed through the hand-off views read up to 0.101 ns more
  slack at the slow corner than sign-off gives the same ports in
  clean-build-4 (the scan outputs; the equalizer outputs 0.075 ns),
  because sign-off credits each output budget with the clock path that
  its reference register shares with the launching one. Keep 0.13 ns of
  margin on the block's outputs when timing the chip with the views;
  inputs agree within 5 ps. The hand-off's ``view_check.csv`` lists
  every group and corner.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed top of release 1.0. The
partitions are unchanged as signed off, and the top keeps its outline, its
ports and their pin shapes, and the place of every cell of 1.0 but for the
cells of the changed logic that the ECO removed (the sign-off's frozen
check holds all of this). For the chip team:

- The LEF abstract keeps the pins, the outline and the obstructions of
  release 1.0; the antenna figures of a few pins change, because the ECO
  rerouted nets that reach them. The GDS, the netlist, the SPEF and the
  timing views change, and come from the ECO's database
  (clean-build-3).
- A converter that fails, runs beyond the fill term's range or stops
  costs only its own stream. The top takes the stream out of the joint
  estimate, steers it back to its FIFO level from before the fault once
  the converter is back, and takes it in again when it locks. No register
  access and no converter reset is needed.
- ``CONTROL[5]`` (``MANUAL_RECOVERY``, reset 0) keeps release 1.0's
  behaviour, where software recovers a full slip by a converter reset.
  ``STATUS[12:9]`` (``IN_USE``) shows the streams in the joint estimate.
  Software that writes ``CONTROL`` must keep bit 5 clear unless it wants
  1.0's behaviour; a write of 0x1F, as in release 1.0, does so.
- The scan chains 33 to 41 of the top grow by the 263 new registers
  (``scan_chains.csv`` of the hand-off), and the chain count and ports are
  unchanged.
- The figures below are those of release 1.0 (clean-build-1) unless a
  row names clean-build-3. In clean-build-3 the ECO top's ``core_clk``
  insertion is 3.039 ns with a skew of 0.332 ns flat, its static IR drop
  0.54%, and it draws 208.2 mW on the workload; the worst setup slack is
  0.295 ns and the worst hold slack 0.078 ns.

Outline and layers
------------------

The block is a rectangle of 3,768.0 um by 1,065.96 um (4.017 mm2). Its
origin is the lower-left corner, and every position in this document is
measured from it. The partitions, 914.88 um by 816.48 um each, sit in a row
along the south edge with stream 0 westmost. Their lower-left corners are
at x = 24.00, 959.04, 1,894.08 and 2,829.12 um, all at y = 24.36 um. The
top's cells fill a strip from y = 846.72 um to 1,062.18 um along the
north edge, with the register block in its north-east corner, and a band
of four rows between the partitions and the south edge holds the converter
inputs' registers beneath each partition's converter pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the outline
   * - Metal1
     - cell rails and pins, and partition routing
   * - Metal2 to Metal5
     - signal and clock routing of both levels
   * - Metal3
     - pins on the east edge
   * - Metal4
     - pins on the north and south edges
   * - TopMetal1
     - supply straps, every 30.24 um in the partitions, and 2.2 um wide
       with one of each net every 151.2 um elsewhere
   * - Metal5
     - also supply straps in the partitions, one of each net every
       60.48 um
   * - TopMetal2
     - the block's supply straps and pins, across the whole width

No signal is routed above Metal5. No layer is free over the block, though.
The partitions' abstracts block Metal1 to TopMetal1 over their whole area,
the top routes Metal2 to Metal5 in the strip, the channels and the band
below the partitions, and TopMetal2 carries the supply. Chip wiring must
therefore go around the outline. The only chip shapes inside it are the
TopMetal2 joins to the supply straps, described under Supply.

Pins
----

Every signal pin sits on the north, south or east edge, and none on the
west. The tables below were written by ``scripts/pin_map.py`` from the
routed DEF of clean-build-5, with the layer names checked against the
kit's technology LEF. A position is the pin's centre along its edge, x on
the north and south edges and y on the east edge. The same script writes a
CSV with one row per pin.

.. code-block:: text

   python3 scripts/pin_map.py --def build/asrc_top/final.def --lef TECH_LEF \
     --rst pin_map.rst --csv pin_map.csv

Each converter's pins lie straight below the partition pins that they
feed, and each equalizer word and partition scan chain straight above the
partition pins that drive it. ``core_clk`` is near the centre of the north
edge, with the common controls and the top's chains beside it. The
equalizer is expected to abut the north edge.

.. list-table:: Converter inputs
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``adc_clk0``
     - south
     - Metal4
     - 1
     - 44.16
   * - ``adc_rst0_n``
     - south
     - Metal4
     - 1
     - 46.08
   * - ``adc0_i[11:0]``
     - south
     - Metal4
     - 12
     - 48.00 to 69.12
   * - ``adc0_q[11:0]``
     - south
     - Metal4
     - 12
     - 71.04 to 92.16
   * - ``adc0_valid``
     - south
     - Metal4
     - 1
     - 94.08
   * - ``adc_clk1``
     - south
     - Metal4
     - 1
     - 979.20
   * - ``adc_rst1_n``
     - south
     - Metal4
     - 1
     - 981.12
   * - ``adc1_i[11:0]``
     - south
     - Metal4
     - 12
     - 983.04 to 1004.16
   * - ``adc1_q[11:0]``
     - south
     - Metal4
     - 12
     - 1006.08 to 1027.20
   * - ``adc1_valid``
     - south
     - Metal4
     - 1
     - 1029.12
   * - ``adc_clk2``
     - south
     - Metal4
     - 1
     - 1914.24
   * - ``adc_rst2_n``
     - south
     - Metal4
     - 1
     - 1916.16
   * - ``adc2_i[11:0]``
     - south
     - Metal4
     - 12
     - 1918.08 to 1939.20
   * - ``adc2_q[11:0]``
     - south
     - Metal4
     - 12
     - 1941.12 to 1962.24
   * - ``adc2_valid``
     - south
     - Metal4
     - 1
     - 1964.16
   * - ``adc_clk3``
     - south
     - Metal4
     - 1
     - 2849.28
   * - ``adc_rst3_n``
     - south
     - Metal4
     - 1
     - 2851.20
   * - ``adc3_i[11:0]``
     - south
     - Metal4
     - 12
     - 2853.12 to 2874.24
   * - ``adc3_q[11:0]``
     - south
     - Metal4
     - 12
     - 2876.16 to 2897.28
   * - ``adc3_valid``
     - south
     - Metal4
     - 1
     - 2899.20

.. list-table:: Equalizer outputs
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``eq_data0[23:0]``
     - north
     - Metal4
     - 24
     - 515.04 to 559.20
   * - ``eq_data1[23:0]``
     - north
     - Metal4
     - 24
     - 1450.08 to 1494.24
   * - ``eq_valid``
     - north
     - Metal4
     - 1
     - 1887.84
   * - ``eq_data2[23:0]``
     - north
     - Metal4
     - 24
     - 2385.12 to 2429.28
   * - ``eq_data3[23:0]``
     - north
     - Metal4
     - 24
     - 3320.16 to 3364.32

.. list-table:: Core clock and reset
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``core_rst_n``
     - north
     - Metal4
     - 1
     - 1880.16
   * - ``core_clk``
     - north
     - Metal4
     - 1
     - 1884.00

.. list-table:: Register port
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``reg_rdata[31:0]``
     - east
     - Metal3
     - 32
     - 877.80 to 937.02
   * - ``reg_ack``
     - east
     - Metal3
     - 1
     - 939.12
   * - ``cfg_rst_n``
     - east
     - Metal3
     - 1
     - 941.22
   * - ``cfg_clk``
     - east
     - Metal3
     - 1
     - 942.90
   * - ``reg_wdata[31:0]``
     - east
     - Metal3
     - 32
     - 945.00 to 1004.22
   * - ``reg_addr[11:0]``
     - east
     - Metal3
     - 12
     - 1006.32 to 1027.32
   * - ``reg_write``
     - east
     - Metal3
     - 1
     - 1029.42
   * - ``reg_req``
     - east
     - Metal3
     - 1
     - 1031.10

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``scan_in[7:0]``
     - north
     - Metal4
     - 8
     - 591.84 to 605.28
   * - ``scan_out[7:0]``
     - north
     - Metal4
     - 8
     - 607.20 to 620.64
   * - ``scan_in[15:8]``
     - north
     - Metal4
     - 8
     - 1526.88 to 1540.32
   * - ``scan_out[15:8]``
     - north
     - Metal4
     - 8
     - 1542.24 to 1555.68
   * - ``scan_in[46:32]``
     - north
     - Metal4
     - 15
     - 1851.36 to 1878.24
   * - ``scan_en``
     - north
     - Metal4
     - 1
     - 1882.08
   * - ``test_mode``
     - north
     - Metal4
     - 1
     - 1885.92
   * - ``scan_out[46:32]``
     - north
     - Metal4
     - 15
     - 1889.76 to 1916.64
   * - ``scan_in[23:16]``
     - north
     - Metal4
     - 8
     - 2461.92 to 2475.36
   * - ``scan_out[23:16]``
     - north
     - Metal4
     - 8
     - 2477.28 to 2490.72
   * - ``scan_in[31:24]``
     - north
     - Metal4
     - 8
     - 3396.96 to 3410.40
   * - ``scan_out[31:24]``
     - north
     - Metal4
     - 8
     - 3412.32 to 3425.76

The pins of ``reg_wdata[31:16]`` have no load, because no register has a
writable bit above bit 15.

Supply
------

The block has one supply, ``VDD``, and its ground, ``VSS``. The pins of
both are TopMetal2 straps, 53 of ``VDD`` and 53 of ``VSS``, running east to
west across the core with each ``VSS`` strap 10 um below a ``VDD`` strap. The SRAMs' array
supply is tied to ``VDD`` inside the block.

.. list-table:: Supply
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Length
     - Straps at
   * - ``VDD``
     - TopMetal2
     - 53
     - 5.00
     - x 19.20 to 3748.80
     - y 14.38 to 1054.38, every 20.00
   * - ``VSS``
     - TopMetal2
     - 53
     - 5.00
     - x 19.20 to 3748.80
     - y 4.38 to 1044.38, every 20.00

The straps stop 19.2 um inside the west and east edges. TopMetal2 is the
kit's top metal and every layer below it is taken inside the outline, so
the chip's supply can reach the straps only on TopMetal2 at their ends.
The chip must join every strap at both ends.

The static IR-drop budget is 3% (36 mV) of the 1.2 V supply on each rail.
Sign-off holds each of the block's two levels to 1.5% from that level's
supply pins, and at the top it feeds the straps at their ends alone, at
the 212 points of the strap ends, as the chip will. The drop along the
straps is therefore part of the top's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst drop
     - Source
   * - ``asrc_top``, from the ends of its TopMetal2 straps
     - 0.48% (5.76 mV)
     - clean-build-5
   * - ``asrc_stream``, from its TopMetal1 pins
     - 0.037% (0.45 mV)
     - clean-build-5
   * - The block, both levels added
     - 0.52% (6.2 mV)
     -

Both levels together take 0.52% of the 3%, so the chip keeps at
least 1.5% (18 mV) for its own grid up to the ends of the straps. The
block draws 179.2 mW on the workload at the typical corner (clean-build-5).

Clocks
------

The clocks are asynchronous to each other in functional mode, and the chip
need not relate them. Each enters on one pin. The corners are slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Insertion delay at slow, typical and fast (ns)
     - Latest register, slow (ns)
     - Skew, slow (ns)
   * - ``core_clk``
     - north, x = 1,884.00
     - 7.272
     - 2.557, 1.605, 1.076
     - 2.935
     - 0.263
   * - ``adc_clk0``
     - south, x = 44.16
     - 7.998
     - 0.637, 0.394, 0.257
     - 0.663
     - 0.084
   * - ``adc_clk1``
     - south, x = 979.20
     - 7.998
     - 0.629, 0.390, 0.260
     - 0.656
     - 0.069
   * - ``adc_clk2``
     - south, x = 1,914.24
     - 7.998
     - 0.650, 0.402, 0.265
     - 0.676
     - 0.090
   * - ``adc_clk3``
     - south, x = 2,849.28
     - 7.998
     - 0.638, 0.391, 0.256
     - 0.669
     - 0.091
   * - ``cfg_clk``
     - east, y = 942.90
     - 20.0
     - 0.376, 0.240, 0.162
     - not reported
     - not reported

The insertion delay is the mean arrival of the clock at the block's port
registers, measured from its pin by the sign-off's clock check in
clean-build-5. It is the figure to use in chip timing, and the equalizer
and register budgets count from it. The chip's clock tree should take the
``core_clk`` and ``cfg_clk`` pins as sinks with this insertion delay, so
that the equalizer's and the register master's registers are clocked
together with the block's port registers. The last two columns cover every
register of both levels, from the flat clock report of the same layout.
The ``core_clk`` skew leaves out the SRAM clocks and loop registers that
the skew schedule offsets on purpose.

A converter clock is timed at 7.998 ns, which is 125 MHz plus 200 ppm.
The block was signed off with a setup uncertainty of 3% of each period and
a hold uncertainty of 0.05 ns, and the clocks' jitter at the pins must fit
within these. In scan shift every clock runs at 20 MHz from the tester.

Port budgets
------------

A budget is the time that the chip may use outside the block. No interface
has a minimum delay, so the block takes every input as changing at the
edge it counts from, and its outputs may change at that edge too.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block
     - Counted from
   * - Converter N
     - ``adcN_i[11:0]``, ``adcN_q[11:0]``, ``adcN_valid``
     - input valid at most 4.0 ns after the edge
     - ``adc_clkN`` at the block's pin
   * - Equalizer
     - ``eq_data0[23:0]`` to ``eq_data3[23:0]``, ``eq_valid``
     - output 3.3 ns
     - the insertion delay of ``core_clk``
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - input and output 8.0 ns
     - the insertion delay of ``cfg_clk``
   * - Scan, in shift only
     - ``scan_in``, ``scan_out``
     - input and output 2.0 ns
     - the insertion delay of the chain's clock

The converter clock travels with its data, so the chip must route
``adc_clkN`` and its data with matched delay, and no data bit may reach the
block's pin ahead of its clock edge. The block's inputs were timed as
driven by an ``sg13g2_buf_2`` at the pin and its outputs as loaded with
20 fF. The chip's drivers must be no weaker and its loads no heavier.

Resets
------

Every reset is active low. It is asserted asynchronously and released
inside the block on the second edge of its own clock, so the clock must run
for the domain to leave reset. The resets can be released in any order and
used one at a time, at power-up and later.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Released on
     - What the ports show
   * - ``adc_rstN_n``
     - ``adc_clkN`` and ``core_clk``
     - Stream N restarts. After the outputs already made, its ``eq_data``
       word is zero until its reader has collected 128 samples again, and
       its ``STATUS`` bits fall. The other
       three streams stay locked, ``eq_valid`` goes on, and the register
       port and the coefficients are not touched.
   * - ``core_rst_n``
     - ``core_clk``, and ``adc_clkN`` for each write side
     - ``eq_data0`` to ``eq_data3`` and ``eq_valid`` are low. Every stream
       restarts, and the loops, configuration registers and alignment
       return to their reset values. The coefficients are kept.
       ``reg_ack`` stays low until the core is out of reset, and an access
       in flight is then performed exactly once.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - ``reg_ack`` stays low for at least 16 ``cfg_clk`` cycles after the
       release. The core's configuration and the equalizer outputs are not
       affected.

The coefficient memories are not reset and hold no valid contents after
power-up, so they must be written before the streams are used. A core
reset keeps them. The power-up order that the testbench runs, and so the
verified one, is:

#. ``cfg_rst_n`` and then ``core_rst_n`` are released, with every clock
   running.
#. The coefficients are written through the register port.
#. ``core_rst_n`` is asserted again, the four ``adc_rstN_n`` are released
   in any order, and ``core_rst_n`` is released 3 us after them.

All four streams then lock within 20,000 ``core_clk`` cycles, which
``STATUS`` bit 8 reports. ``test_mode`` must be low in functional mode,
because it bypasses every reset synchronizer.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk`` at the east
edge. Its protocol is given in the Interface document, section The
register port, and the register map in section Registers. A coefficient
access waits for a free memory cycle in every partition, so it is
acknowledged some ``core_clk`` cycles later than a register access.

Test
----

The block has full scan with 47 chains, each in one clock domain. The chain
lengths below were measured on the stitched layout of clean-build-5 and
its partitions, and a scan shift simulation through every chain checks
them. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Runs through
     - Clock
     - Flops each
   * - 0 to 5, 8 to 13, 16 to 21, 24 to 29
     - chains 0 to 5 of ``u_streamN``, N = chain / 8
     - ``core_clk``
     - 147
   * - 6, 14, 22, 30
     - chain 6 of ``u_stream0`` to ``u_stream3``
     - ``core_clk``
     - 142
   * - 7, 15, 23, 31
     - chain 7 of ``u_stream0`` to ``u_stream3``
     - ``adc_clk0`` to ``adc_clk3``
     - 89
   * - 32 to 40
     - the top
     - ``core_clk``
     - 396
   * - 41
     - the top
     - ``core_clk``
     - 395
   * - 42
     - the top
     - ``cfg_clk``
     - 74
   * - 43 to 46
     - the top
     - ``adc_clk0`` to ``adc_clk3``
     - 25

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - high during shift, which opens every clock gate and disables the
       SRAMs
   * - ``test_mode``
     - static, high for the whole scan test and low in functional mode.
       It bypasses the reset synchronizers, so that the reset ports drive
       the resets directly.
   * - ``core_rst_n``, ``cfg_rst_n``, ``adc_rstN_n``
     - held high by the tester during shift

Only functional mode and shift are signed off, and a capture cycle, with
``scan_en`` low and ``test_mode`` high, is timed in neither. Paths between
clock domains have no hold check in any mode, so the test program should
pulse one clock domain at a time in capture. At-speed capture has not been
analysed. The SRAMs' built-in self-test inputs are tied off inside the
block, and no memory test is offered at the ports.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``,
one folder a level, and ``make handoff-check`` verifies each folder
against its manifest. It refuses any layout or partition view whose
SHA-256 differs from the inputs in the level's passing sign-off report.

.. list-table::
   :header-rows: 1

   * - View
     - ``asrc_top``
     - ``asrc_stream``
   * - GDS
     - ``asrc_top.gds``, merged with the partitions' GDS
     - ``asrc_stream.gds``
   * - Netlist, scan stitched
     - ``asrc_top.v``
     - ``asrc_stream.v``
   * - SPEF at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - ``asrc_top_{slow,typ,fast}.spef``, top-level nets
     - ``asrc_stream_{slow,typ,fast}.spef``
   * - SDC
     - modes ``func`` and ``shift`` with their common file
     - the same
   * - LEF abstract
     - ``asrc_top.lef``
     - ``asrc_stream.lef``
   * - Liberty
     - ``asrc_top_{slow,typ,fast}.lib``
     - ``asrc_stream_{slow,typ,fast}.lib``
   * - Mean clock arrivals
     - ``asrc_top_{slow,typ,fast}_arrivals.csv``
     -
   * - Register clock arrivals, flat, slow
     - ``clock_arrivals.csv``
     -
   * - Skew schedule
     -
     - ``skew_schedule.csv``, ``skew_schedule_measured.csv``
   * - Scan chains
     - ``scan_chains.csv`` (47)
     - ``scan_chains.csv`` (8)
   * - View check
     - ``view_check.csv``
     -
   * - Manifest
     - ``manifest.csv``
     - ``manifest.csv``

The SPEF files are sign-off's own extraction. The corner's capacitance
scale is carried in ``*C_UNIT`` (1.12, 1 and 0.88 pF), and the partitions'
nets are in the partition's SPEF, read under each instance. The abstract
obstructs Metal1 to TopMetal1 over the outline and leaves TopMetal2 to the
supply pins. The Liberty models cover the functional mode, written one
corner a session without the port drivers. Each arrivals file gives, per
clock, the mean arrival at the top's own registers and the reference
register the budgets count from, with its early and late arrival. A
wrapper timed through the views agrees with sign-off within 0.1 ns on
every port group (top-views-1). The SDC files source the sign-off
command's arrival helper (``sdc.tcl``) for their reference registers,
which the chip must provide or replace with the figures of the arrivals
files.

The raw resets (``core_rst_n``, ``cfg_rst_n`` and ``adc_rstN_n``) are
asynchronous, and the block's SDC bounds them with ``set_max_delay 4.0
-ignore_clock_latency`` and no hold check. A Liberty check counts from the
clock pin, so a model takes the block's clock tree delay off the reset
path, and the chip's bound cannot ignore that delay. The reset pins'
checks are therefore written from a second model with ideal clocks, each
at the least slew that its tree gives the clock pins of those checks. The
chip must time the reset pins with the same bound as the block's SDC, and
then reads at most 0.020 ns more slack than sign-off and at most 0.055 ns
less. Written so from clean-build-5's layout, the views read every reset
pin at most 0.007 ns below sign-off. Timed against a propagated clock
instead, the reset pins read pessimistic by the block's clock insertion
delay.

The views handed off with clean-build-5 keep the clock tree delay in the
reset pins' checks, and read the raw resets optimistic by up to the
figures below. A chip that times its reset tree with those views must take
these figures off the reset pins' slack.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_rst_n``
     - ``cfg_rst_n``
     - ``adc_rstN_n``
   * - ``slow_1p08V_125C``
     - 0.140 ns
     - 0.290 ns
     - 0.147 ns
   * - ``typ_1p20V_25C``
     - 0.088 ns
     - 0.185 ns
     - 0.093 ns
   * - ``fast_1p32V_m40C``
     - 0.059 ns
     - 0.127 ns
     - 0.063 ns

Left to the chip
----------------

The block was checked alone, and the items below can only be closed
at chip level.

Metal fill and density
   The block holds no fill, and its density was checked at neither level.
   The chip fills the block's area with the rest of the die and checks
   density over the whole. The block was timed without fill, and fill
   takes from its margins, which flat over both levels are 0.563 ns of
   setup at the slow corner and 0.091 ns of hold at the fast corner
   (clean-build-5).

DRC, antenna and LVS
   The block passed the kit's 862 DRC rules, its antenna rules and a
   stricter copy of them that counts no diode reached only through a higher
   metal. Its LVS compared 70,486 instances, 35,265 nets and 386 ports, with
   each partition checked in a separate run. The ports carry no antenna diode,
   and no abstract gives the gate area behind them, so the chip checks
   antennas, DRC and LVS on the merged layout.

Hold at the equalizer boundary
   The equalizer outputs have a hold budget of 0.0 ns from the insertion
   delay of ``core_clk``. An abutting equalizer has almost no wire after
   the pins, so its input registers meet hold only if their clock arrives
   no later than that insertion delay less their own hold time. At the fast
   corner the earliest output (``eq_data3[9]``) changes 0.096 ns after it in
   the flat timing, which is too little to count on. The chip times this
   boundary with the equalizer's real clock arrival and adds delay on the
   equalizer's side where hold fails.

Clock insertion
   The chip's tree balances the ``core_clk`` and ``cfg_clk`` pins with the
   insertion delays under Clocks.

Supply
   The chip joins all 113 TopMetal2 straps at both ends and keeps its
   own drop up to the strap ends within its share, derived in the Supply
   section above.

Keep-out
   No chip wire or cell crosses the outline, on any layer.

Coefficients
   The chip's software writes the coefficient memories after every power-up
   and before the streams are used.
