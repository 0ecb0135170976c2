Report path and register file
=============================

An event record leaves the arbiter through ``report_framer``, which writes the
whole Ethernet frame without its FCS into the report FIFO, one byte per
clk_dsp cycle. The FIFO (``async_fifo``) carries it into clk_tx, and
``mac_tx`` sends it on the RGMII port with preamble, padding and FCS.
``register_file`` holds the configuration registers in clk_dsp.

Report framer
-------------

The framer sends the frame out of a shift register of 202 bytes that holds
the whole frame: the destination ``HOST_MAC``, the source ``DEVICE_MAC``,
the EtherType 0x88B5 and the 188 payload bytes of the report frame. The
register is loaded from the arbiter's record and the register file in every
cycle between frames, and from the cycle in which byte 0 of a frame is issued
it only shifts, by one byte at the edge after each issue. Every byte
therefore comes from flops of the framer next to the output, with no byte
multiplexer. Byte 0 is issued in the first cycle in which ``evt_valid`` is
asserted and fewer than four bytes are in flight, normally the cycle in which
``evt_valid`` rises. The arbiter holds its fields stable while ``evt_valid``
is asserted, so the register holds the record that is released with
``evt_ready``.

A frame carries ``HOST_MAC`` and ``DEVICE_MAC`` as they were in the cycle in
which its byte 0 is issued. Byte 0 is read from ``host_mac`` itself in that
cycle, because that cycle's edge loads the register, and bytes 1 to 11 come
from the register.

A byte is issued only while fewer than four bytes are issued and not yet
taken. It passes two registered stages and then waits in a queue of four
ahead of ``out_data``, so neither ``evt_ready`` nor the shift register
depends on ``out_ready``.
The shift for a byte is made at the edge after its issue, so a byte issued in
the next cycle is read one place up. ``evt_ready`` is asserted when the last
byte is issued, so the record is released while its last bytes are still in
the stages and the queue. The report sequence number starts at 0 after a
clk_dsp reset and is incremented with every record taken.

The load and the shift enable of each eighth of the register come from kept
flops of their own. The framer holds about 1,680 flops, 1,616 of them in the
shift register, and about 1,530 LUTs, most of them the load multiplexer of
the shift register.

==========  =========  =====  ===============================================
Port        Direction  Width  Meaning
==========  =========  =====  ===============================================
host_mac    in         48     ``HOST_MAC`` of the register file
device_mac  in         48     ``DEVICE_MAC`` of the register file
evt_*       in                event record of the arbiter
out_valid   out        1      a frame byte is offered, never during reset
out_ready   in         1      the byte is taken
out_data    out        8      frame byte, destination address first
out_last    out        1      last byte of the frame
==========  =========  =====  ===============================================

The byte stream is the point at which other frame sources of clk_dsp can be
merged. A source must hold its choice from the first byte of a frame to
``out_last``. In the current design the stream is written straight into the
report FIFO.

Dual-clock FIFO
---------------

``async_fifo`` is a FIFO of ``2^ADDR_WIDTH`` words with Gray-coded pointers,
each passed through two flops into the other clock. Its memory is written in
the write clock and read with a registered read, so an EBR is inferred. The
read side prefetches through the EBR output register into ``rd_data``, a
fabric register, so that it delivers one word every cycle and the EBR's
clock-to-output delay ends at a flop. Above 2,048 words the memory is cut
into slices as wide as one EBR holds at the full depth (4 bits at 4,096
words), so that no multiplexer of two EBRs comes before that flop. The write side decodes the
synchronized read pointer into a register and registers the top bit of the
fill at the write pointer, one word ahead and two words ahead, so this
cycle's write and the last one only select between flops for the full flag.
The flag is exact at the write side but sees the read pointer five write
cycles late, so it can only show the FIFO fuller than it is. The clear of the write side is registered ahead from the
next values of its handshake flops, with only the reset itself added after
the register, and so are the write enable and ``wr_ready``, from the next
values of the clear, the full flag and the discard flag. The empty flag of
the read side is registered from the next read pointer, so it sees the
synchronized write pointer a cycle late and can only show the FIFO emptier
than it is.

===========  =======  ==========================================================
Parameter    Default  Meaning
===========  =======  ==========================================================
WIDTH        9        word width
ADDR_WIDTH   11       log2 of the depth
FRAMED       0        when 1, the top bit of a word marks the last word of a frame
===========  =======  ==========================================================

Each side uses only its own reset, which must be released synchronously to
its own clock. The read side's request, ``rd_held`` and ``rd_stop`` are set
asynchronously by ``rd_rst`` and power up set, so a read clock that returns
while its reset is held fetches nothing at its first edge. A reset of either side flushes the whole FIFO through a handshake of
four levels, each passed through two flops into the other clock.

==============  ======  ====================================================
Flop            Clock   Meaning
==============  ======  ====================================================
wr_request      write   set by ``wr_rst``, cleared when ``rd_acknowledge``
                        is seen and ``wr_rst`` is low
rd_acknowledge  read    ``wr_request`` as seen, one cycle later
rd_request      read    set by ``rd_rst``, cleared when ``wr_acknowledge``
                        is seen and ``rd_rst`` is low
wr_acknowledge  write   ``rd_request`` as seen, one cycle later
==============  ======  ====================================================

A side is cleared while its own reset, its own request or acknowledge, or
the other side's request or acknowledge as seen is asserted. While cleared it
shows ``wr_ready`` or ``rd_valid`` and ``rd_frame_ready`` low and holds its
copies of the other side's pointers at zero. The read side's pointer logic
takes the clear through a register, one cycle after its outputs, so that the
reset stays out of the clk_tx pointer paths. A word fetched in that cycle is
flushed with the rest. A side zeroes its own pointers only
while it sees the other side's request or acknowledge, because the other side
is then known to be cleared, so no running side ever sees a pointer move back.
The side that was reset leaves the handshake last. The other side shows
not-ready from at most one cycle of the reset side's clock plus three cycles
of its own after the reset is asserted. With a 100 MHz write clock and a
125 MHz read clock, the write side accepts again within 8 of its cycles after
the reset is released. The synchronizer flops take no reset, so that a reset
of one side never cuts a handshake that the other side started.

In framed mode the write side counts the frames written, and the count crosses
as a Gray code beside the pointer. ``rd_frame_ready`` is asserted while at
least one whole frame is in the FIFO and not yet read to its last word. A
flush that falls inside a frame would leave the rest of that frame to be
written after the release and sent as a frame of its own. To avoid this, the
write side accepts and drops the words that follow a mid-frame flush up to
and including the next marked word, unless its own reset came with the flush.

Transmitter
-----------

``mac_tx`` runs in clk_tx at 125 MHz and sends one byte per cycle. It leaves
its idle state only when ``in_frame_ready`` and ``in_valid`` are both
asserted, so every frame it starts is already whole in the FIFO. A frame
consists of seven bytes 0x55, the delimiter 0xD5, the FIFO's bytes, zero
padding up to 60 bytes, and the FCS (IEEE 802.3 CRC-32 of ``crc32``, sent
low byte first). At least 12 idle byte times follow every frame.

==========  =========  =====  ================================================
Port        Direction  Width  Meaning
==========  =========  =====  ================================================
clk, rst    in         1      clk_tx and its reset
in_*        in/out            read side of the FIFO chosen by ``host_transmit``
pick        out        1      the next frame's source may change at this edge
txd_rise    out        4      bits 3:0 of the byte, for the rising TXC edge
txd_fall    out        4      bits 7:4, for the falling edge
txctl_rise  out        1      TX_EN
txctl_fall  out        1      TX_EN xor TX_ER
==========  =========  =====  ================================================

The outputs are registered for the ODDRX1F cells of the top level.

The FIFO can run dry inside a frame only when it is flushed by a reset of
clk_dsp. The transmitter then sends one byte with TX_ER asserted and ends the
frame. A reset of clk_tx is taken synchronously by the output register, so a
frame on the wire at that moment also ends with one TX_ER byte. The outputs
have a power-up value of zero, so they are never unknown.

``pick`` is asserted in the last gap cycle and in every idle cycle that
starts no frame. ``host_transmit`` chooses the source at those edges (Host
link and register bridge, Transmit).

Register file
-------------

``register_file`` holds the configuration registers (Interface, Registers)
at their word addresses 0x0000 to 0x000F. A write with ``wr_en`` takes
effect in the next cycle. A read with ``rd_en`` returns the register in
``rd_data`` one cycle later, with unused bits as zero. Unknown addresses read
as zero and ignore writes, and the status of such an access is the bridge's
to report.

Every reset value comes from ``plc_params.vh``, so the register file and the
model cannot disagree on one.

Checks run
----------

The back end was first exercised by a scratch testbench, not kept in the
repository, that drives detection records, hop ticks and crossing inputs into
the arbiter, zero-crossing unit, framer, FIFO and transmitter, decodes the
RGMII output, checks preamble, FCS and gap, and compares every frame with a
Python reading of the Events and Zero crossings sections. A second bench
checks the transmitter with frames of 1 to 300 bytes, with stalls, and with
resets of either clock in mid-traffic. Neither is a unit testbench of the
project, and neither compares with the bit-exact model. The arbiter is
compared with the model, and the report path with the records it was given,
in Unit testbenches of the acquisition and reporting control units.
