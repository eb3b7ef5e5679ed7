Interface
=========

Coelacanth-ASRC is seen from outside through four converter inputs, the
equalizer output, the register port and the test ports. Every port is
registered at the port on its own clock, at both levels. Inside the block,
the top `asrc_top` and each copy of the partition `asrc_stream` meet at the
partition ports below, which are registered on both sides as well.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_clk0`` to ``adc_clk3``
     - in
     - 1
     -
     - converter clocks, 125 MHz +/-200 ppm
   * - ``adc_rst0_n`` to ``adc_rst3_n``
     - in
     - 1
     - async
     - converter resets, active low, one a stream
   * - ``adcN_i``, ``adcN_q``
     - in
     - 12
     - ``adc_clkN``
     - converter samples, two's complement
   * - ``adcN_valid``
     - in
     - 1
     - ``adc_clkN``
     - a sample is present in this cycle
   * - ``eq_data0`` to ``eq_data3``
     - out
     - 24
     - ``core_clk``
     - aligned output sample, ``{I[11:0], Q[11:0]}``
   * - ``eq_valid``
     - out
     - 1
     - ``core_clk``
     - the four ``eq_data`` words are a new sample; they hold their values until the next
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - any
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 47
     - chain's clock
     - scan chains; outputs are low until the chains are stitched

Scan chains at the top are numbered as follows: chains 0 to 31 run through the
partitions (eight each, chain ``8N + k`` is chain ``k`` of ``u_streamN``),
chains 32 to 41 through the top's own ``core_clk`` registers, chain 42
through its ``cfg_clk`` registers, and chains 43 to 46 through its
``adc_clk0`` to ``adc_clk3`` registers.

Partition ports
---------------

Every ``asrc_stream`` port except the clocks, resets and test ports is a
register output on one side and a register input on the other.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``adc_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``adc_rst_n``
     - in
     - 1
     - async
     - raw resets, passed unsynchronized from the top ports
   * - ``adc_i``, ``adc_q``
     - in
     - 12
     - ``adc_clk``
     - converter samples
   * - ``adc_valid``
     - in
     - 1
     - ``adc_clk``
     - sample present
   * - ``rate_step``
     - in
     - 32
     - ``core_clk``
     - phase increment, input samples per core cycle, unsigned with 32 fraction bits
   * - ``strobe``
     - in
     - 1
     - ``core_clk``
     - an output sample is due in this cycle
   * - ``strobe_symbol``
     - in
     - 1
     - ``core_clk``
     - with ``strobe``: this output sample is a symbol sample (every second strobe)
   * - ``strobe_offset``
     - in
     - 16
     - ``core_clk``
     - with ``strobe``: how far the output instant precedes the clock edge, input samples, 16 fraction bits
   * - ``coef_req``
     - in
     - 1
     - ``core_clk``
     - one-cycle coefficient access command
   * - ``coef_write``
     - in
     - 1
     - ``core_clk``
     - with ``coef_req``: 1 for a write
   * - ``coef_phase``
     - in
     - 8
     - ``core_clk``
     - with ``coef_req``: phase index
   * - ``coef_tap``
     - in
     - 3
     - ``core_clk``
     - with ``coef_req``: tap, 0 to 3 in ``u_coef_lo``, 4 to 7 in ``u_coef_hi``
   * - ``coef_wdata``
     - in
     - 12
     - ``core_clk``
     - with ``coef_req``: coefficient to write
   * - ``coef_ack``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse when the access is done
   * - ``coef_rdata``
     - out
     - 12
     - ``core_clk``
     - with ``coef_ack`` after a read: the coefficient, changing only with
       ``coef_ack`` or in the core reset
   * - ``out_i``, ``out_q``
     - out
     - 12
     - ``core_clk``
     - interpolated sample, zero while the reader has not started
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle for each strobe, a fixed latency after it
   * - ``out_symbol``
     - out
     - 1
     - ``core_clk``
     - with ``out_valid``: the strobe's ``strobe_symbol``
   * - ``fifo_level``
     - out
     - 9
     - ``core_clk``
     - synchronized write pointer minus read pointer, 0 to 256
   * - ``running``
     - out
     - 1
     - ``core_clk``
     - the reader has started and consumes samples
   * - ``slip_empty``, ``slip_full``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse on an empty or full slip
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - chains 0 to 6 on ``core_clk``, chain 7 on ``adc_clk``

Coefficient commands
~~~~~~~~~~~~~~~~~~~~

The top issues at most one command at a time to a partition and waits for
``coef_ack`` before the next. A write is broadcast to all four partitions,
and a read is issued to all four while only the selected copy's data is
returned. The partition performs the command in the first cycle in which
the interpolator does not read the coefficient memories, writing one 12-bit
lane with the memory's bit mask. Because at most five strobes come in a row
at the clamped strobe rate, ``coef_ack`` follows ``coef_req`` within 10
cycles. The partition's coefficient path runs on the core reset alone, so
it answers while its converter is in reset. A command that reaches the
partition in the first three ``core_clk`` cycles after the core reset ends
may be dropped. The top sends none before the eighth (Coelacanth-ASRC
specification, section Resets).

Registers
---------

Addresses are word addresses on ``reg_addr``. Reads of an address that is
not listed return zero, writes to it and to read-only fields are ignored,
and every access is acknowledged. Bits not listed read as zero and ignore
writes. A read returns each field as of one ``core_clk`` cycle during the
access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x41535243
   * - 0x001
     - ``CONTROL``
     - RW
     - [3:0] stream enable, [4] automatic symbol alignment enable, [5] manual recovery
     - 0x1F
   * - 0x002
     - ``STATUS``
     - RO
     - [3:0] running, [7:4] locked, [8] all enabled streams locked, [12:9] in use
     - 0
   * - 0x003
     - ``SLIP``
     - RW1C
     - [3:0] empty slip seen, [7:4] full slip seen
     - 0
   * - 0x004
     - ``KP_COMMON``
     - RW
     - [3:0] gain mantissa, [8:4] shift
     - from the loop design
   * - 0x005
     - ``KI_COMMON``
     - RW
     - [3:0] gain mantissa, [8:4] shift
     - from the loop design
   * - 0x006
     - ``KP_DIFF``
     - RW
     - [3:0] gain mantissa, [8:4] shift
     - from the loop design
   * - 0x007
     - ``KI_DIFF``
     - RW
     - [3:0] gain mantissa, [8:4] shift
     - from the loop design
   * - 0x008
     - ``K_FILL``
     - RW
     - [3:0] gain mantissa, [8:4] shift
     - from the loop design
   * - 0x009
     - ``LOCK_THRESHOLD``
     - RW
     - [15:0] lock threshold on the averaged timing error
     - from the loop design
   * - 0x00A
     - ``ALIGN``
     - RW
     - [2:0], [6:4], [10:8], [14:12] base delay of streams 0 to 3, in samples
     - 0
   * - 0x00B
     - ``COEF_SELECT``
     - RW
     - [1:0] stream whose coefficient copy a read returns
     - 0
   * - 0x00C to 0x00F
     - ``LEVEL0`` to ``LEVEL3``
     - RO
     - [8:0] FIFO level of the stream
     - 0
   * - 0x010 to 0x013
     - ``DELAY0`` to ``DELAY3``
     - RO
     - [2:0] alignment delay in use
     - 0
   * - 0x800 to 0xFFF
     - ``COEF``
     - RW
     - [11:0] coefficient of phase ``addr[10:3]``, tap ``addr[2:0]``; reads sign-extend to 32 bits
     - not reset

``STATUS.IN_USE`` marks the streams whose timing errors form the joint
estimate (the Coelacanth-ASRC specification, section Streams in use). For
a ``CONTROL`` write that takes effect at ``core_clk`` edge ``w``, the new
``CONTROL`` value reads back from ``w + 1``, the fault and steering flags
and ``IN_USE`` follow at ``w + 2``, and a rate step at ``w + 3``. For an
``ALIGN`` write that takes effect at edge ``w``, ``DELAY`` and the
``eq_data`` words use the new base from ``w + 2``.

Setting ``MANUAL_RECOVERY`` ends every fault and steering at ``w + 2``: a
steered stream's rate step returns to its loop's value and its reader
goes on from its present level, which may lie far from where it was
before the fault, and every stream is in use. Software that sets the bit
while ``IN_USE`` lacks a running stream should restart that stream by a
converter reset. With the bit set, software recovers a slip as in release
1.0, by a converter reset after reading ``SLIP``. Clearing the bit starts
from no fault, except that at ``w + 2`` a stream whose reader has stopped
after it ran, and once acquisition has ended an enabled stream that is
unlocked, is faulted again and steered to its home.

An enabled stream whose converter never runs keeps acquisition from
ending and the alignment undecided, so software disables it. A stream
enabled after acquisition has ended is steered to its home and reads with
a lateness of zero until a new decision, which software starts by
clearing and setting bit 4. A stream that is locked and within 18 (1/16
word) of its home when it is enabled is faulted but never steered. Its
lock is judged again 4,096 cycles after the enable, and it is in use
again once it locks near its home, 4,743 cycles after the enable in the
short_resets run (run fault-start-1).

Disabling a stream in ``CONTROL`` keeps the alignment decision. The
disabled stream's lateness becomes zero, and every other stream's delay is
taken again against the latest stream still enabled, so it can move by two
samples for each symbol by which the disabled stream was the latest.

The register port
-----------------

An access is a four-phase handshake on ``cfg_clk``. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The
block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
after a read. The master then lowers ``reg_req``, and the block lowers
``reg_ack``. The master raises ``reg_req`` again only after ``reg_ack`` is
low. Accesses are performed one at a time in the order in which they are
requested, so a read that follows a write to one address returns the
written value.

A coefficient access waits for a free memory cycle in every partition.
While the core domain is in reset the port accepts no access: ``reg_ack``
stays low, and the access is performed after the core reset ends.
