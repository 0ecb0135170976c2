Interface
=========

This document gives what is seen at the device's ports and in its frames and
registers. Port pins and I/O standards are in the pin plan.

Ports
-----

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ==========================================================
clk_ref                in     1      25 MHz board reference of both PLLs (assumed figure)
reset_n                in     1      board reset, asserted low
adc0_dco_p, _n         in     1      ADC 0 bit clock, 16 MHz, LVDS
adc0_fco_p, _n         in     1      ADC 0 frame lane, LVDS
adc0_d_p, _n           in     4      ADC 0 data lanes, lane ``i`` carries channel ``i``, 32 Mb/s
adc1_dco_p, _n         in     1      ADC 1 bit clock
adc1_fco_p, _n         in     1      ADC 1 frame lane
adc1_d_p, _n           in     4      ADC 1 data lanes, channels 4 to 7
adc2_dco_p, _n         in     1      ADC 2 bit clock
adc2_fco_p, _n         in     1      ADC 2 frame lane
adc2_d_p, _n           in     4      ADC 2 data lanes, channels 8 to 11
adc_sclk               out    1      ADC control port clock, 10 MHz while a transfer runs
adc_sdio               inout  1      ADC control port data
adc_cs_n               out    3      ADC control port selects, one per ADC, asserted low
rgmii_txc              out    1      transmit clock, 125 MHz, 2 ns after the data edges
rgmii_tx_ctl           out    1      TX_EN on the rising edge, TX_EN xor TX_ER on the falling
rgmii_txd              out    4      transmit data, bits 3:0 rising, 7:4 falling
rgmii_rxc              in     1      receive clock from the PHY, 125 MHz
rgmii_rx_ctl           in     1      RX_DV rising, RX_DV xor RX_ER falling
rgmii_rxd              in     4      receive data, bits 3:0 rising, 7:4 falling
mdc                    out    1      PHY management clock, 2.5 MHz while a transfer runs
mdio                   inout  1      PHY management data
phy_reset_n            out    1      PHY reset, asserted low
sdram_clk              out    1      SDRAM clock, 133.33 MHz
sdram_cke              out    1      SDRAM clock enable
sdram_cs_n             out    1      SDRAM chip select
sdram_ras_n            out    1      SDRAM command
sdram_cas_n            out    1      SDRAM command
sdram_we_n             out    1      SDRAM command
sdram_ba               out    2      SDRAM bank address
sdram_a                out    13     SDRAM address
sdram_dq               inout  16     SDRAM data
sdram_dqm              out    2      SDRAM byte masks
zc                     in     3      zero-crossing detectors, a rising edge of ``zc[p]`` is a
                                     crossing of phase ``p``
led                    out    4      status, lit when high (below)
=====================  =====  =====  ==========================================================

``phy_reset_n`` is low from configuration and is held low for 10 ms after
the device reset ends and after every PHY reset request (10 ms is an assumed
PHY figure), then released.

===  ==============================================================
LED  Lit when
===  ==============================================================
0    clk_dsp, clk_sdram, clk_tx and clk_rx are all out of reset
1    a frame was sent or received in the last 50 ms
2    at least one ADC is lost
3    at least one phase flags missing mains
===  ==============================================================

Frame types
-----------

Every frame to or from the host is an Ethernet II frame with EtherType
0x88B5. Frames from the device carry ``DEVICE_MAC`` (reset value
02:00:00:00:00:01) as their source address, and reports go to ``HOST_MAC``
(reset value ff:ff:ff:ff:ff:ff). Multi-byte fields are big-endian. Every
payload starts with a type byte and a version byte (1).

=====  ==========  =================  ===================================================
Type   Direction   Destination        Frame
=====  ==========  =================  ===================================================
0x01   to host     ``HOST_MAC``       report
0x10   to device   ``DEVICE_MAC``     register request
0x11   to host     request's source   register response, also the answer to a capture
                                      request
0x12   to device   ``DEVICE_MAC``     capture request
0x21   to host     request's source   capture data
=====  ==========  =================  ===================================================

The device also accepts requests sent to the broadcast address, so that a
host that does not know ``DEVICE_MAC`` can reach it. A received frame is
discarded and counted in ``RX_DISCARDED`` when its EtherType, version, type
or destination does not match, or when it is shorter than its own count field
requires. A register request with an operation code other than 0 or 1 and a
capture request whose start tick has any of its upper 16 bits set are
discarded in the same way. A discarded frame is never answered, so the host
sees it only as a missing response and in the counter. Bytes after the fields
of a request are padding and are ignored, and so are the zero and status bytes
of a request. A frame with a bad FCS is discarded and counted in
``RX_FCS_ERRORS``. Responses and capture data go to the source address of the
request, so a host can set ``HOST_MAC`` from any address. A response sent
again from the cache goes to the source address of the copy that asked for it.

Report frame
------------

A report payload is 188 bytes.

======  ====  ===================================================================
Offset  Size  Field
======  ====  ===================================================================
0       1     type, 0x01
1       1     version, 0x01
2       2     report sequence number, +1 for every report, from 0 after reset
4       1     mode
5       1     winning channel
6       2     channel mask, bit ``c`` for channel ``c``
8       1     flags: bit 0 missing mains on the winning phase, bit 1 no ADC
              live at close, bit 2 detections dropped since the last report
9       1     phase of the winning channel
10      2     live channel mask, bit ``c`` set when the ADC of channel ``c``
              was live at close
12      4     winning metric ``M``
16      8     first symbol time, 1/50 tick
24      8     last symbol time, 1/50 tick
32      4     first symbol time on the winning channel minus the reference
              crossing, signed, 1/50 tick
36      8     winning channel's time referred to the first repeat, 1/50 tick
44      96    time of each channel 0 to 11 referred to the first repeat, 8 bytes
              each, zero for a channel outside the mask
140     48    metric of each channel 0 to 11, 4 bytes each, zero outside the mask
======  ====  ===================================================================

The tick count wraps at 2^48, after 4.46 years, and every time in a report
wraps with it at 50 x 2^48. A time lies in 0 to 50 x 2^48 - 1, and a host
must compare two times by their difference modulo 50 x 2^48. The first symbol
time of an event that spans the wrap can be larger than its last symbol time.

Register request and response
-----------------------------

A register request carries one to sixteen operations, which are executed in
order as one unit. No other request is executed between them, and a read
returns the writes of the operations before it. Requests are handled one at
a time in the order they arrive, and a request that arrives while another is
handled waits in the receive FIFO.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     type, 0x10
1       1     version, 0x01
2       4     session number
6       2     sequence number
8       1     operation count ``n``, 1 to 16
9       1     zero
10      8n    operations
======  ====  ==========================================================

An operation is 8 bytes: the operation code (0 read, 1 write), a status byte
that is zero in a request, the 16-bit word address and the 32-bit data (zero
for a read). A request with ``n`` outside 1 to 16 is discarded and counted.

The response repeats the operations with their status and data filled in.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     type, 0x11
1       1     version, 0x01
2       4     session number of the request
6       2     sequence number of the request
8       1     result (table below)
9       1     flags: bit 0 replayed from the cache, bit 1 this request
              opened its session
10      4     the bridge's current session number
14      1     operation count, ``n`` of the request for result 0x00,
              otherwise 0
15      1     zero
16      8n    operations: code, status, address, and for a read the value
              read, for a write the register's value after the write
======  ====  ==========================================================

=======  ================================================================
Result   Meaning
=======  ================================================================
0x00     executed
0x01     stale sequence number, not executed
0x02     older session, not executed
0x10     capture accepted
0x11     capture refused, the range starts before ``RING_CONT_TICK``
0x12     capture refused, the range ends after ``RING_END_TICK``
0x13     capture refused, a capture is running
0x14     capture refused, a tick count of zero or above 1,398,016, or an
         empty channel mask
=======  ================================================================

An operation status is 0 when the operation was done, 1 for an unknown
address (a read returns zero, a write is ignored), 2 for a write to a
read-only register (ignored), and 3 for a write to a command register whose
previous transfer is still running (ignored). The data of an ignored write
is zero for status 1, the register's current value for status 2, and the
command still running for status 3.

Sessions and sequence numbers
-----------------------------

The register bridge keeps one session number ``S``, one sequence number
``Q`` and a copy of its last response. Session numbers are compared in
32-bit serial-number order and sequence numbers in 16-bit serial-number
order, so ``a`` is newer than ``b`` when ``(a - b) mod 2^k`` lies in
1 to ``2^(k-1) - 1``. Any other number that is not equal counts as older,
including one exactly ``2^(k-1)`` away. A request ``(s, q)`` is handled as
follows.

============================================  ==================================================
Request                                       Outcome
============================================  ==================================================
no session open, or ``s`` newer than ``S``    the cached response is cleared, ``S = s``, the
                                              request is executed, ``Q = q``, and its response
                                              (flag bit 1 set) is sent and cached
``s = S``, ``q = Q``                          the cached response is sent again with flag bit 0
                                              set, and ``REQUESTS_REPLAYED`` is incremented.
                                              Nothing is executed
``s = S``, ``q`` newer than ``Q``             executed, ``Q = q``, response sent and cached
``s = S``, ``q`` older than ``Q``             not executed, answered with result 0x01, counted
                                              in ``REQUESTS_STALE``
``s`` older than ``S``                        not executed, answered with result 0x02, counted
                                              in ``REQUESTS_STALE``
============================================  ==================================================

A host therefore has at most one request outstanding and resends it
unchanged until its response arrives. It takes a session number that is
newer than every number it has used before, for example from a clock that
never runs back, and its first request in a session may use any sequence
number. A restarted host is then executed even when its first request reuses
sequence number 0. Session numbers must only ever increase, because a
delayed copy of a request from an earlier session would otherwise reopen
that session and be executed a second time. The bridge keeps its session
only while clk_dsp is out of reset. After a reset of clk_dsp the first
request of any session is executed, so a request still in the network from
before that reset can be executed again. A host that sees flag bit 1 in a
response to a request that did not open a session must assume that the
device was reset and write its configuration again. A response whose
session and sequence number match no outstanding request is a late copy and
must be ignored. The serial-number order requires that no copy of a request
stays in the network while the host issues 32,767 newer ones.

Capture request and capture data
--------------------------------

A capture request shares the session and sequence numbers of register
requests and follows the same rules, so a retried capture request is answered
from the cache and never starts a second capture.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     type, 0x12
1       1     version, 0x01
2       4     session number
6       2     sequence number
8       8     start tick (upper 16 bits zero)
16      4     tick count
20      2     channel mask, bit ``c`` for channel ``c``, bits 15:12 ignored
======  ====  ==========================================================

The request is answered by a register response with no operations, the
result of the result table and, after byte 16, the ring's state when the
request was checked.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
16      8     ``RING_CONT_TICK``, first tick of the continuous part
24      8     ``RING_END_TICK``, one after the last tick written
======  ====  ==========================================================

A capture is accepted only when every requested tick lies in
``RING_CONT_TICK`` to ``RING_END_TICK - 1`` and inside the newest 1,398,016
ticks. Ticks are compared modulo 2^48, so a range may span the wrap of the
tick count. Both ring ticks are multiples of 128, because the ring is written
in blocks of 128 ticks. While clk_sdram is in reset a capture request is refused with
result 0x11, and both ticks of the response read 0. A refused capture sends no capture data. An accepted capture sends
capture data frames in tick order.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     type, 0x21
1       1     version, 0x01
2       4     session number of the capture request
6       2     sequence number of the capture request
8       2     frame index, from 0
10      1     flags: bit 0 last frame of the capture, bit 1 truncated
11      1     zero
12      2     channel mask of the request, bits 15:12 zero
14      2     tick count ``k`` of this frame
16      8     first tick of this frame
24      2mk   samples, tick by tick, and in each tick the ``m`` channels of
              the mask in channel order, 16-bit signed
======  ====  ==========================================================

Every frame but the last carries ``floor(738 / m)`` ticks, so a frame is at
most 1,518 bytes with its header and FCS. A sample that was invalid (its ADC
lost) reads 0x8000. A valid sample of 0x8000 is stored as 0x8001, so the two
cannot be confused. A capture is truncated when the ring writer overwrites
a requested tick before it has been read, or when a dropped block moves
``RING_CONT_TICK`` past it. The capture then stops at the last
tick read, and its last frame carries flag bits 0 and 1 with the ticks read
so far, possibly none. Every capture that is not aborted ends with exactly one
frame that has flag bit 0 set. A reset of clk_sdram or clk_tx aborts a
running capture. No further capture frame is sent, and ``CAPTURE_STATE``
reads aborted.

Registers
---------

Registers are 32-bit words at 16-bit word addresses, in clk_dsp. Bits above
a register's width read as zero and are ignored on a write. A 48-bit value
takes two words, bits 31:0 at the lower address and bits 47:32 at the next.
Reading the lower word of a status value copies the upper word into a hold
register, and reading the upper word returns that copy, so the two reads of
one request give one consistent value. ``TICK_COUNT``, ``RING_CONT_TICK`` and
``RING_END_TICK`` each have their own hold register, which reads 0 until its
lower word is first read.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  =================  ========================================
Address  Name               Width   Reset              Meaning
=======  =================  ======  =================  ========================================
0x0000   THRESH0            32      model              detection threshold of mode 0
0x0001   THRESH1            32      model              detection threshold of mode 1
0x0002   THRESH2            32      model              detection threshold of mode 2
0x0003   THRESH3            32      model              detection threshold of mode 3
0x0004   MASK_RATIO         12      160                tone mask ratio, 1/16 units
0x0005   ALPHA              3       4                  noise average shift
0x0006   EPOCH_HOPS         8       8                  snapshot epoch, hops
0x0007   HOLD_HOPS          12      100                hold after a detection, hops
0x0008   MERGE_TOL          12      1000               event merge tolerance, 1/50 tick
0x0009   ZC_ADC_LATENCY     16      1088               ADC and deframing latency, 1/50 tick
0x000A   ZC_GLITCH          8       16                 zero-crossing deglitch length, cycles
0x000C   HOST_MAC           48      all ones           destination address of reports
0x000E   DEVICE_MAC         48      02:00:00:00:00:01  source address of every frame
0x0010   BLANK_ENABLE       12      0xFFF              impulse blanker on, bit ``c`` for channel ``c``
0x0011   BLANK_K            2       model              blanker threshold factor ``2^(BLANK_K + 1)``
0x0012   BLANK_T_MIN        12      model              blanker threshold floor, 8 LSB units
0x0013   BLANK_HOLD         6       model              samples blanked after the last one over
0x0014   BLANK_BUDGET       10      model              blanked samples per channel and hop
=======  =================  ======  =================  ========================================

Every reset value is the constant of the same name in the model's generated
parameter file, ``THRESH_0`` to ``THRESH_3`` for THRESH0 to THRESH3. A MAC address is stored with its first
byte in bits 47:40. ``THRESH``, ``MASK_RATIO``, ``ALPHA``, ``EPOCH_HOPS``
and ``HOLD_HOPS`` are taken with the window header at the clock edge at which
the window's first sample enters the transform, and the window carries them
to the noise estimator and the correlators, so one window is always
processed with one set. A hold started by a detection in window ``H`` of a
channel runs for the ``HOLD_HOPS`` taken by the channel's window ``H + 1``, in
which the hold begins. The five
``BLANK_`` settings are taken together when a hop's first window starts to be
read, and all twelve windows of that hop use them (Impulse blanker,
Settings). ``MERGE_TOL`` is
taken when the event arbiter starts on a detection, so a detection already
under test keeps the old value and the write applies from the next one
(Event arbiter and zero crossings, Merging). The other registers act from
the cycle after the write. Every value of ``BLANK_T_MIN`` is usable and is
stored as written, because the threshold of a silent channel is
``2^BLANK_K`` even at a floor of 0 and rises from every floor when a
background returns (Impulse blanker, Default settings).

A MAC address is written as a pair of words, in either order. Each word is
stored in a shadow, and the address in use takes the whole shadow at the clock
edge after the one that stores the second word of the pair. A read returns the
shadow, which differs from the address in use while one word waits for the
other. A word written alone waits, also across requests, until the other word
of the same address is written, and a word written again while it waits
replaces the waiting value. A clk_dsp reset drops a waiting word. Frames carry the
addresses in use, so a frame carries exactly the old or exactly the new
address (Colliding requests).

Control registers
~~~~~~~~~~~~~~~~~

=======  =================  ======  =========  ================================================
Address  Name               Width   Reset      Meaning
=======  =================  ======  =========  ================================================
0x0020   SOFT_RESET         7       0          domain resets, below
0x0024   ADC_SPI_COMMAND    26      0          write starts a 24-bit transfer: bits 23:0 sent
                                               first bit 23, bits 25:24 the ADC (3
                                               selects none)
0x0025   ADC_SPI_STATUS     32      0          read-only: bit 31 busy, bits 7:0 the last 8
                                               bits received
0x0026   MDIO_COMMAND       32      0          write starts a clause 22 frame: bits 31:30 the
                                               operation (01 write, 10 read), 25:21 PHY
                                               address, 20:16 register, 15:0 write data
0x0027   MDIO_STATUS        32      0          read-only: bit 31 busy, bits 15:0 read data
=======  =================  ======  =========  ================================================

=====  ============  ===============================================================
Bit    Domain        Action of SOFT_RESET
=====  ============  ===============================================================
0      clk_adc0      held in reset while the bit is 1
1      clk_adc1      held in reset while the bit is 1
2      clk_adc2      held in reset while the bit is 1
3      clk_sdram     held in reset while the bit is 1
4      clk_tx        a reset of 64 clk_dsp cycles, the bit clears itself
5      clk_rx        a reset of 64 clk_dsp cycles, the bit clears itself
6      PHY           ``phy_reset_n`` low for 10 ms, the bit clears itself
=====  ============  ===============================================================

The transmit, receive and PHY bits clear themselves because a host that held
either side of the link in reset could never send the request that releases
it. clk_dsp, which holds the register file, has no soft reset.

A write sets bits 0 to 3 to the written value. A 1 written to bit 4, 5 or 6
starts that reset only while the bit reads 0. While a self-clearing bit is 1,
a write of either value leaves it running to its end, so a repeated or retried
write can neither lengthen nor cut short a link reset. The bits of one write
act in the same cycle, and the operation returns the register with the bits
that were started.

``phy_reset_n`` is also held low for 10 ms after the clk_dsp reset ends, with
bit 6 reading 0. A request for bit 6 during that time sets the bit and starts
the 10 ms again. The response to a request that sets bit 6 is sent while the
PHY is in reset and is normally lost, so the host's retry is answered from the
cache. The response to a request that sets bit 4 is sent after the transmit
reset ends (Resets below).

Status registers and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All are read-only. Counters are 32 bits, count from zero after a reset of
clk_dsp and wrap, so a host works with differences.

=======  ====================  ===============================================================
Address  Name                  Meaning
=======  ====================  ===============================================================
0x0030   ADC_STATUS            bits 2:0 ADC live, bits 6:4 ADC lost, bit 8 all ADCs lost
0x0031   MAINS_STATUS          bits 2:0 missing mains per phase
0x0032   CAPTURE_STATE         bits 2:0 state (0 idle, 1 running, 2 complete, 3 truncated,
                               4 aborted), bits 31:16 sequence number of the capture
0x0033   CHANNEL_VALID         bits 11:0, bit ``c`` set when channel ``c`` was valid at the
                               last tick
0x0034   TICK_COUNT            48 bits, the current tick
0x0036   RING_CONT_TICK        48 bits, first tick of the ring's continuous part
0x0038   RING_END_TICK         48 bits, one after the last tick written to the ring
0x003A   SESSION               the bridge's current session number
0x0040   DETECTIONS_DROPPED    detections dropped because the event table was full
0x0041   RING_BLOCKS_DROPPED   ring blocks dropped by the writer
0x0042   FRAMES_SENT           report and register response frames sent whole (Frame
                               counters)
0x0043   CAPTURE_FRAMES_SENT   capture data frames sent whole (Frame counters)
0x0044   RX_FCS_ERRORS         received frames with a bad FCS or RX_ER (Frame counters)
0x0045   RX_DISCARDED          other received frames that are never answered (Frame
                               counters)
0x0046   REQUESTS_REPLAYED     requests answered from the cache
0x0047   REQUESTS_STALE        requests refused as stale or of an older session
0x0048   ADC0_LOSSES           times ADC 0 was declared lost
0x0049   ADC1_LOSSES           times ADC 1 was declared lost
0x004A   ADC2_LOSSES           times ADC 2 was declared lost
0x004B   BLANK_COUNT           samples replaced by zero by the impulse blanker, each sample
                               once (Impulse blanker, Count)
0x007F   DEVICE_ID             0x504C4301
=======  ====================  ===============================================================

``RING_CONT_TICK`` equals ``RING_END_TICK`` while the ring holds nothing
continuous, for example after a reset of clk_sdram and until the first block
is written.

Frame counters
~~~~~~~~~~~~~~

A received frame is what the MAC takes in from the start delimiter (0xD5) to
the fall of RX_DV. Activity without a delimiter is not a frame and is not
counted. Every frame is answered by the bridge (executed, replayed or
refused), counted in one of two counters, or lost in one of the three ways
given below.

=================  ============================================================
Counter            Frames counted
=================  ============================================================
``RX_FCS_ERRORS``  a CRC-32 over the frame and its FCS that differs from the
                   residue, or RX_ER in a byte after the delimiter, whatever
                   else is wrong with the frame and also when the receive FIFO
                   drops it
``RX_DISCARDED``   every other frame that is not answered: it fails a check of
                   Frame types, has fewer than 64 or more than 1,518 bytes,
                   finds no room in the receive FIFO, or arrives in part while
                   that FIFO is being flushed and ends after the flush
=================  ============================================================

A frame that the bridge reads, whole or as the error record that stands for
it, is counted before the bridge executes the next request. A frame that the
receive FIFO drops without a record, for lack of room or because of a flush,
is counted at most 100 ns after RX_DV falls at its end, so it can be counted
before requests that arrived ahead of it are executed.

The receive FIFO is flushed from the start of a reset of clk_rx or clk_dsp
until at most 80 ns after that reset ends. These losses are counted nowhere:

* a frame whose delimiter arrives while clk_rx is in reset, or that a reset
  of clk_rx cuts, because the MAC is cleared with it,
* a frame whose end arrives while the receive FIFO is being flushed,
* the frames and error records still in the receive FIFO when a flush
  starts.

A frame dropped before a reset of clk_rx starts is counted, whatever the
reset's timing.

``FRAMES_SENT`` counts the report and register response frames that leave
the pins whole, with no byte that carries TX_ER. A frame is counted at most
60 ns after TX_EN falls at its end. Capture data frames are counted only in
``CAPTURE_FRAMES_SENT``, by the same rule and with the same delay. A reset of clk_tx cuts the frame on the wire when
clk_tx first samples it one or more edges before the edge at which TX_EN
would fall at the pins. The frame then ends with a TX_ER byte one edge
after that sample, which follows its complete FCS when the reset is first
sampled exactly one edge before, and it is not counted. A reset first
sampled at the edge at which TX_EN falls leaves the frame whole, and the
frame is counted. A frame still queued when the reset flushes its FIFO is
never sent or counted.

Transmit order
--------------

The transmitter sends whole frames and never interrupts one. When a frame
and its gap of 12 bytes end, it starts the next frame from the first of these
queues that holds a complete frame: reports, register responses, capture
data. A report therefore waits for at most one frame already on the wire,
which is at most 1,518 bytes, and for the reports queued ahead of it.

=====================================================  ============
Wait of a report                                       Worst case
=====================================================  ============
Frame on the wire, 1,518 bytes with preamble and gap   12.3 µs
Up to seven earlier reports, 226 byte times each       12.7 µs
The report itself                                      1.8 µs
Total                                                  26.8 µs
=====================================================  ============

Seven earlier reports is the worst case because the event table holds eight
events, all of which can close in one hop. The report latency budget of the
specification (Sizes and margins, Report latency) counts 27 µs for this
step.

Bring-up
--------

Power-up
~~~~~~~~

The device starts by itself after configuration. The board reset ends once
PLL A has locked and ``reset_n`` has been high for 64 clk_dsp cycles. The
tick count then runs from 0 with every ADC lost, the SDRAM controller runs
its power-up sequence of 100 µs, and ``phy_reset_n`` is held low for 10 ms
(Ports). The ring blocks of ticks 0 to 255 start during the SDRAM power-up
and are dropped, so ``RING_BLOCKS_DROPPED`` reads 2 and ``RING_CONT_TICK``
reads 256 from the first block written. LED 0 lights once every domain has
left reset, which for clk_rx needs RXC from the PHY, and LED 2 stays lit
until every ADC is admitted.

The PHY then leaves reset with the settings of its straps and negotiates the
link. The MAC runs at 1 Gb/s only, so the host reaches the device once the
link is up at that speed. The straps must turn the PHY's RGMII receive delay
on and its transmit delay off (pin plan, Interface timing budgets). The
receive delay cannot be left to MDIO, because MDIO commands arrive as
requests through the receive path whose timing needs it. A request received
without the delay normally fails its FCS check and is discarded, never
executed.

First request
~~~~~~~~~~~~~

The host takes a session number newer than any it has used, and any
sequence number (Sessions and sequence numbers). It sends the first request
to ``DEVICE_MAC`` (02:00:00:00:00:01 after reset) or to the broadcast
address. No session is open after a reset, so the request is executed and
opens the session. The request below checks the device, holds the three ADC
domains in reset for their setup and sets ``HOST_MAC``. ``HOST_MAC`` is best
set here, before the ADCs deliver, so that no report goes to the broadcast
address of its reset value.

=========  =======  ====================  ==========================================
Operation  Address  Data                  Data in the response
=========  =======  ====================  ==========================================
read       0x007F   0                     0x504C4301 (``DEVICE_ID``)
read       0x0030   0                     0x00000170 while no ADC is admitted
write      0x0020   0x00000007            0x00000007, ADC domains held in reset
write      0x000D   host address 47:32    the value written
write      0x000C   host address 31:0     the value written
=========  =======  ====================  ==========================================

The response carries result 0x00, flags 0x02 (this request opened the
session), the request's session as the bridge's session, operation count 5
and status 0 in every operation. Every later request takes the next
sequence number and is resent unchanged until its response arrives. A
request in session 0x00000010 with sequence number 0 that reads
``DEVICE_ID`` alone, and its response, have these payloads (hexadecimal,
grouped by field)::

    10 01 00000010 0000 01 00  00 00 007F 00000000
    11 01 00000010 0000 00 02 00000010 01 00  00 00 007F 504C4301

PHY
~~~

The PHY part is not named, so only the standard registers of clause 22 are
given here. The PHY address ``p`` and the vendor registers are the board's.
An MDIO frame runs for 25.6 µs. A second command in the same request is
ignored with operation status 3, so every transfer needs a separate request,
and a later request reads ``MDIO_STATUS``, whose bits 15:0 hold the
data of a read once bit 31 reads 0. The values below are for PHY address 0,
and ``p x 0x00200000`` is added for another.

====  ===================  ===============================================================
Step  ``MDIO_COMMAND``     Action
====  ===================  ===============================================================
1     0x80020000           read register 2, the first identifier word, which reads 0xFFFF
                           where no PHY answers
2     the board's          read the PHY's RGMII delay setting and check that the receive
                           delay is on and the transmit delay off
3     0x40040001           write register 4, advertise no 10 or 100 Mb/s ability and no
                           pause
4     0x40090200           write register 9, advertise 1000BASE-T full duplex only
5     0x40001200           write register 0, enable and restart auto-negotiation
6     0x80010000           read register 1 until bit 2 (link up) and bit 5
                           (auto-negotiation complete) are set
====  ===================  ===============================================================

Steps 3 to 5 keep a later negotiation from settling at a speed, or with
pause frames, that the MAC does not support. Step 5 drops the link while the
PHY negotiates. Its response normally leaves before the MDIO frame ends,
and otherwise the retry after the link returns is answered from the cache.
A PHY reset by ``SOFT_RESET`` bit 6 restores the strap settings, so steps 3
to 5 are repeated after it.

ADCs
~~~~

The ADC part is not named either, so its register addresses and values are
the board's. The lane deserializer needs one lane per channel, 16-bit words
sent MSB first in two's complement, a 16 MHz bit clock centred in the data
and a frame lane high for the first 8 bit times of each word
(specification, ADC lane deserializer). ``ADC_SPI_COMMAND`` is
``a x 0x01000000`` for ADC ``a``, plus the 16-bit instruction times 0x100,
plus the data byte. Bit 15 of the instruction (command bit 23) is set for a
read. A transfer runs for about 2.5 µs, and ``ADC_SPI_STATUS`` bits 7:0 hold
the data of a read once bit 31 reads 0. As on MDIO, every transfer needs a
separate request, but one MDIO and one ADC transfer can share a request.

1. For each ADC, write every setting and read it back.
2. Write ``SOFT_RESET`` (0x0020) with 0x00000000 to release the ADC
   domains.
3. Read ``ADC_STATUS`` (0x0030) until it reads 0x00000007 and
   ``CHANNEL_VALID`` (0x0033) until it reads 0x00000FFF. The ADCs are
   valid at most 134 ticks after the release (specification, Sample
   aligner, Rejoin time).
4. Detection starts about 5 ms after the release, once every channel has
   collected the 16 windows of valid samples that start its noise average
   (specification, Noise estimator and tone masker).

While the ADC domains are held in reset their channels are invalid, so no
word of a format that is being changed updates a noise average.

First capture
~~~~~~~~~~~~~

1. Read ``TICK_COUNT``, ``RING_CONT_TICK`` and ``RING_END_TICK`` in one
   request (0x0034 to 0x0039, the lower word of each pair first).
2. Choose a start tick ``s``, a tick count ``k`` and a channel mask that
   meet the rule of Capture request and capture data. ``RING_END_TICK`` trails ``TICK_COUNT`` by up to
   about 150 ticks, a block and its write. A report leaves more than a hop
   after the end of its preamble, so the preamble is in the ring by the time
   the report arrives, while the frame after it may still have to be
   written. On a full ring a start less than about ``0.0125 k + 256``
   ticks after ``RING_CONT_TICK`` can be overtaken by the writer
   (specification, SDRAM ring and capture reader, Bandwidth).
3. Send a capture request with the session, the next sequence number,
   ``s``, ``k`` and the mask (0x0FFF for every channel).
4. The response carries result 0x10 and the two ring ticks that the check
   used. A refused capture sends no data. It is asked again with a new
   sequence number, because a resend with the same one returns the cached
   refusal.
5. The capture data frames follow, numbered from 0. With all twelve channels
   in the mask a frame carries 61 ticks (1,488 payload bytes), and a capture of 1,000
   ticks gives 17 frames, the last with 24 ticks and flag bit 0. It is read
   in about 0.5 ms at the read cap (specification, SDRAM ring and capture
   reader, Bandwidth).
6. Once the last frame has been sent, ``CAPTURE_STATE`` reads 2 in bits 2:0
   and the capture's sequence number in bits 31:16, and
   ``CAPTURE_FRAMES_SENT`` has grown by the number of frames.

Colliding requests
------------------

The table gives the outcome wherever two requests meet on one register or
resource, and the section that holds the rule.

=============================================  ==========================================================  ==============================
Case                                           Outcome                                                     Rule
=============================================  ==========================================================  ==============================
Two operations of one request, one address     executed in order, a read returns the writes of the         Register request and response
                                               earlier operations, and the last write stays
Configuration registers in one request         stored one cycle apart, so a window that enters the         Configuration registers
                                               transform between two writes takes the first new value and
                                               the second old one
``BLANK_`` registers in one request            stored one cycle apart, so a hop that takes its settings    Configuration registers
                                               between two of the writes runs all twelve windows with the
                                               values stored before it and the old values of the rest.
                                               The next hop takes the whole set
Configuration write while windows run          every window keeps the values it took, ``MERGE_TOL``        Configuration registers
                                               applies from the next detection, the ``BLANK_`` registers
                                               from the next hop that takes its settings after the write,
                                               any other register from the next cycle
``BLANK_`` write as a hop takes its settings   a value stored at the clock edge that takes the settings,   Configuration registers
                                               which presents the hop's first buffer read address 521
                                               cycles before its first windowed sample, is not seen by
                                               that hop and acts from the next
MAC address write while a report is framed     the report carries both addresses in use in the cycle in    Configuration registers
                                               which its first byte was framed, so it carries exactly the
                                               old or exactly the new address, never one word of each.
                                               The new address is in use from the second cycle after the
                                               edge that stores the second word. A report sent to an old
                                               ``HOST_MAC`` can be lost, which shows as a gap in the
                                               report sequence number. A response carries the
                                               ``DEVICE_MAC`` left by its own request
One word of a MAC address written alone        read back as written, while frames keep the old address     Configuration registers
                                               until the other word of the same address is written, in
                                               the same request or a later one
Retry of a request that set ``DEVICE_MAC``     a copy sent to the old address is discarded and counted in  Frame types
                                               ``RX_DISCARDED``. A copy sent to the new address or to the
                                               broadcast address is answered from the cache
Register write during a capture                the capture keeps the range, mask and addresses it was      Capture request and capture
                                               accepted with. ``SOFT_RESET`` bit 3 or 4 aborts it, and     data
                                               bits 0 to 2 make the samples of that ADC read 0x8000
Capture request while a capture runs           refused with result 0x13 until the last frame of the        Register request and response
                                               running capture has been sent, and the running capture
                                               goes on
Capture request while clk_sdram is in reset    refused with result 0x11 and both ticks 0                   Capture request and capture
                                                                                                           data
Capture response and first capture frame       the order is free. The response is normally queued first,   Transmit order
                                               and both carry the request's session and sequence number
Register request while a capture runs          executed at once, and its response is sent ahead of the     Transmit order
                                               remaining capture frames
Ring tick registers read during a check        ``RING_CONT_TICK`` and ``RING_END_TICK`` follow the ring    Capture request and capture
                                               after every block, while the check uses the values of the   data
                                               ring at that moment, which its response returns
Retried request or capture request             answered from the cache and never executed twice, a         Sessions and sequence numbers
                                               refusal included
Request while another is handled               waits in the receive FIFO. Requests are handled one at a    Register request and response
                                               time in the order they arrive
Frame while the receive FIFO is full           dropped whole and never executed, and counted in            Frame counters
                                               ``RX_FCS_ERRORS`` when its FCS is bad, otherwise in
                                               ``RX_DISCARDED``
Counter read while it counts                   the value in the cycle of the read. The operations of one   Status registers and counters
                                               request read one cycle apart, so two counters are never
                                               sampled together
Upper word of a 48-bit value read alone        the copy taken at the last read of the lower word, or 0     Registers
Command write while its transfer runs          ignored with operation status 3, and the running transfer   Control registers
                                               goes on. A second command of the same port in one request
                                               is such a write
MDIO and ADC transfers together                both run, because the two ports are independent             Control registers
Status read after its command in one request   bit 31 reads 1, and the data bits still hold the last read  Control registers
MDIO command while the PHY is in reset         the frame runs without effect, and a read returns 0xFFFF    Control registers
                                               from the pull-up on ``mdio``
``SOFT_RESET`` bits written together           they act in the same cycle. With bit 4 the response is      Control registers
                                               sent after the transmit reset, and with bit 6 it is
                                               normally lost and the retry is answered from the cache
``SOFT_RESET`` write while bit 4, 5 or 6 is 1  the running reset goes to its end. Bits 0 to 3 take the     Control registers
                                               written value, so every write repeats those of them that
                                               must stay set
Request during a receive reset                 lost, and its retry after the reset is handled as usual     Resets
Retry during a transmit reset                  waits in the receive FIFO while the bridge holds the        Resets
                                               response, then is answered from the cache, so the host
                                               receives the response twice
Retry after a clk_dsp reset                    executed again as the first request of a session, with      Sessions and sequence numbers
                                               flag bit 1 set
Report, response and capture frame ready       sent in that order, one whole frame at a time               Transmit order
Report ready while a capture frame is sent     sent right after that frame, ahead of further capture       Transmit order
                                               frames and responses
Two events closing on one tick                 two reports in the order the events were opened, with       specification, Events
                                               consecutive report sequence numbers
Two detections at one time                     one event for one mode, two events for two modes            specification, Events
Detection while the event table is full        dropped and counted in ``DETECTIONS_DROPPED``, and the      Report frame
                                               next report carries flag bit 2
Capture range being overwritten                the capture is truncated                                    Capture request and capture
                                                                                                           data
Requests from two hosts                        not supported, each new session locks out the older one     Sessions and sequence numbers
=============================================  ==========================================================  ==============================

Resets
------

A soft reset acts on one domain. No port of a crossing accepts a transfer while
the logic on either side is in reset, and every crossing is flushed whole.

=========  ==================================================================
Domain     What the host sees
=========  ==================================================================
clk_adcN   the ADC reads lost in ``ADC_STATUS``, its channels are invalid, and
           after the release it is readmitted as after a clock loss
clk_sdram  a running capture is aborted, the ring restarts empty, and the
           blocks that could not be written meanwhile count in
           ``RING_BLOCKS_DROPPED``. The first block written after the release
           sets ``RING_CONT_TICK``
clk_tx     a frame on the wire is ended with TX_ER, so the host discards it,
           queued reports, responses and capture frames are lost, and a
           running capture is aborted. None of them counts in
           ``FRAMES_SENT``, and every report and response that ended whole
           before the reset does (Frame counters). Lost reports show as a gap
           in the report sequence number. Reports of events closing later are
           sent normally
clk_rx     frames arriving during the reset and those still in the receive
           FIFO are lost, the host's retry recovers them. Frame counters gives
           which of them are counted
clk_dsp    (board reset or PLL unlock only) every register returns to its
           reset value, counters restart, and the bridge forgets its session.
           A frame that ends during the reset or in the 100 ns after it may or
           may not be counted
=========  ==================================================================

A request that resets clk_tx is answered after the reset ends, because the
bridge waits until the response queue accepts its response again.

A frame is lost when its start delimiter or a later byte arrives while the
receive side is in reset. One whose first byte reaches the pins after the
reset has ended is received normally, also when the MAC takes that byte in
its first cycle after the reset. Nothing is sent while clk_tx is in reset, and
its queues are empty afterwards, so the first frame after a transmit reset is
one queued after it and is sent whole.

A board reset acts on every domain at once. At the pins it shows as follows:

* a frame on the transmit wire ends with TX_ER, and every queued report,
  response and capture frame is lost, so a running capture sends nothing more
* a request on the receive wire, or one not yet answered, gets no response
* the tick count restarts at 0, and so do ``TICK_COUNT``, the times in reports,
  the ticks of the ring and the report sequence number
* the ADCs are admitted again within 1,024 ticks of the reset's end
* ``phy_reset_n`` stays low until 10 ms after the reset ends
* a zero crossing stamped before the first tick after the reset carries tick 0
  and 49 cycles, so it is up to two ticks late
