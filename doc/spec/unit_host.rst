Host link and register bridge
=============================

The host link is one gigabit RGMII port. The MAC receive side in clk_rx
checks frames and passes good ones to the register bridge in clk_dsp. The
bridge executes register and capture requests and queues its responses. The
transmitter in clk_tx sends reports, responses and capture data. Frame
layouts, registers and the rules seen by the host are in the Interface.

MAC receive
-----------

``host_receive`` contains ``mac_rx`` in clk_rx and the received-commands FIFO
(``rx_fifo``), which carries frames and error records into clk_dsp. The two
IDDRX1F outputs of one clk_rx edge form one byte, bits 3:0 from ``rxd_rise``
and bits 7:4 from ``rxd_fall``, with RX_DV in ``rxctl_rise`` and RX_DV xor
RX_ER in ``rxctl_fall``. ``mac_rx`` registers the pair, accepts any number of
preamble bytes 0x55 before the start delimiter 0xD5, and passes every byte
after the delimiter while RX_DV stays high. A preamble that holds another
byte or RX_ER is ignored until RX_DV falls and leaves no trace. Each byte is
held for one cycle, so the last one is written with its mark in the cycle in
which RX_DV is seen low, together with the status of the frame.

==========  =======  ==============================================================
Status      Record   Condition, checked in this order
==========  =======  ==============================================================
FCS error   kind 1   RX_ER in any byte after the delimiter, or the CRC-32 over the
                     frame and its FCS differs from the residue 0xDEBB20E3
discarded   kind 2   EtherType (bytes 12 and 13) other than 0x88B5, more than 1,518
                     bytes, fewer than 64 bytes, or no room in the FIFO
good        none     none of the above, the frame is committed
==========  =======  ==============================================================

Lengths run from the destination address through the FCS, and VLAN tags are
not recognized. Once a frame is known to carry another EtherType or to be
longer than 1,518 bytes, its further bytes are not written.

The FIFO holds 4,096 words of 10 bits in three EBR. A word is one frame byte
or one error record, as it appears at ``rx_data``.

=====  ====================  =============================================
Bits   Frame byte, [9] = 0   Error record, [9] = 1
=====  ====================  =============================================
8      last byte of frame    zero
7:2    byte                  zero
1:0    byte                  kind, 1 FCS error or RX_ER, 2 discarded
=====  ====================  =============================================

A frame is written at a work pointer from its first byte on. A good frame is
committed by moving the committed pointer to the work pointer with its last
byte. Any other frame is rolled back by moving the work pointer back to the
committed pointer, and its record is written at the committed pointer and
committed in the same cycle. The write side counts the FIFO full one word
early, when the work pointer is 4,095 words ahead of the read pointer as seen
in clk_rx, because the flag is registered. A byte that finds the FIFO full
marks its frame, which then ends as discarded. A record needs one free word.
When even that word is missing, the frame is dropped without a record and
flips one of two toggles in clk_rx, one for frames with the FCS error status
and one for all others. Each toggle passes two flops into clk_dsp, and each
of its edges gives a one-cycle pulse (``rd_dropped_fcs_error`` or
``rd_dropped_discarded``) that the register file adds to ``RX_FCS_ERRORS`` or
``RX_DISCARDED``. The toggles and their synchronizers take no reset and are
never flushed, so a reset never looks like a drop, and a drop that has
flipped its toggle is counted even if either side is reset afterwards.

The committed pointer reaches clk_dsp through a published copy that follows
it by one word per clk_rx cycle. Its Gray code therefore changes in one bit
at a time, and it passes two flops into clk_dsp like the write pointer of
``async_fifo``. A committed frame becomes readable word by word at the line
rate, at most its own length in clk_rx cycles after its commit (12.1 µs for
1,518 bytes) when nothing before it is still being published. The read
pointer crosses back in Gray code through two flops. The read side is the one
of ``async_fifo``, first-word-fall-through with a fabric register after the
EBR output register.

Resets follow the four-level handshake of ``async_fifo``. Both sides show
not-ready while either is in reset, and the whole FIFO is flushed. The
request, ``wr_held`` and ``rd_held`` of both sides and ``rd_stop`` are set
asynchronously by their side's reset and power up set, so the clk_dsp side
stops while clk_rx is in reset also when RXC is absent. Because the reset
sets the held flop at once, each side's clear is that flop alone. A frame
that is arriving when the flush begins, or that starts during it, is dropped
to its end without a record. When that end comes after the flush, the frame
flips a drop toggle like a frame that found no room. A reset of clk_rx also
clears ``mac_rx``.

Register bridge
---------------

The clk_dsp side of the host link (``host_link``) contains the register bridge
and the register file. The bridge reads one committed frame at a time from the
received-commands FIFO, one byte per cycle. Header fields are taken into flops
at their byte offsets as they pass, and the operations of a register request
are written into a 16-entry distributed RAM, one entry of code, address and
data per operation. Every word is registered once before it is decoded, and
the offset of the byte in that register is held as one flag per field, so a
field is taken by an enable from flops. The destination is taken whole after
its sixth byte and compared with ``DEVICE_MAC`` and with the broadcast address
in the following cycles. The code of an operation is checked in the cycle
after the operation is stored. The session and sequence numbers are compared
in serial-number order in every cycle, because they cannot change between
their bytes and the decision. After the last byte has been registered, the
bridge checks the lengths in one cycle, combines the checks and comparisons
in the next and decides in the third. A frame that fails a check
is counted in ``RX_DISCARDED`` and never answered. An error record counts
``RX_FCS_ERRORS`` (kind 1) or ``RX_DISCARDED`` (kind 2). ``frame_received``
pulses once for every frame and every error record read, because both stand
for a frame on the wire.

The operations of a request are executed one per cycle with no gap and no
other access between them. Each operation is fetched from the RAM and
presented to the register file, which returns its result four cycles later.

==========  ===============================================================
Stage       Action
==========  ===============================================================
fetch       the operation is read from the RAM into flops, with a flag,
            set when it was stored, for an address below 0x0080
decode      the address is decoded into its class and one select per
            register
access      status is decided, and a write with status 0 is stored at the
            end of the cycle
read        the select picks a value within each of four register groups
merge       the groups are merged into the returned value
==========  ===============================================================

The value is sampled in the read cycle, after the write of the same operation
and before the write of the next, which is stored at the same edge. A read
therefore returns the writes of the operations before it, and a write returns
the register after the write (bits above the width read as zero). A read of
the lower word of ``TICK_COUNT``, ``RING_CONT_TICK`` or ``RING_END_TICK``
copies its upper word into that value's hold register in the same cycle.

A capture request raises ``capture_valid`` with the request's start, count,
mask, session, sequence and source address, and holds them until
``capture_done``. The result and the two ticks of ``capture_done`` go into the
response. While clk_sdram is in reset the ring answers at once with 0x11, so
the bridge never waits on a domain in reset. ``CAPTURE_STATE`` is read from
the ring's capture state and sequence number, so a capture aborted by a reset
of clk_sdram or clk_tx reads aborted there.

The response is written into the response FIFO byte by byte, with
``response_last`` on its final byte and no FCS. The Ethernet header and the
first 16 payload bytes are taken from flops. The operations, or the two ticks
of a capture response, come from a second 16-entry distributed RAM of 8-byte
entries (code, status, address and data, 144 payload bytes with the header).
This RAM is the response cache. The bytes leave from a shift register that
holds one 8-byte group, and the next group is fetched from the flops or the
cache up to three cycles ahead, so it is ready before the last byte of the
current group is sent. The session and sequence numbers, the result,
the flags and the operation count of the cached response are kept in flops. A
replay reads the same RAM and flops and sets flag bit 0. A refused request
(result 0x01 or 0x02) is answered from flops alone and leaves the cache
untouched. The bridge holds the first byte of a response while
``soft_reset_tx`` is set, because the response FIFO drops a frame that is
flushed part way, and it reads no frame while ``soft_reset_rx`` is set, so no
frame is ever cut by the flush of the received-commands FIFO. While the
response FIFO shows not-ready the bridge waits and reads no further frame.

=========================  ==============================================
Step                       clk_dsp cycles
=========================  ==============================================
read a frame of ``L``      ``L`` while the FIFO has bytes
bytes (with FCS)
check and decide           4
execute ``n`` operations   ``n + 5``
capture request            until ``capture_done``, then 1
send the response          one per byte while the FIFO accepts them,
                           ``30 + 8n`` bytes, 46 for a capture
=========================  ==============================================

The register file decodes each address into its class. A status register
(read-only) gives status 2 to a write, an address outside every table gives
status 1 and reads zero, and a write to ``ADC_SPI_COMMAND`` or
``MDIO_COMMAND`` gets status 3 while its transfer runs. A transfer counts as
running from the cycle after the command write, when ``spi_start`` or
``mdio_start`` is asserted, until the unit drops ``busy``. The unit must
therefore raise ``busy`` in the cycle after ``start``. The event inputs of
the counters are registered once before they are counted, so a counter
shows an event two cycles after its pulse. ``RX_FCS_ERRORS`` and
``RX_DISCARDED`` add two when a pulse of the bridge and one of the
received-commands FIFO come in the same cycle. The
``ADCn_LOSSES`` counters count every cycle in which ``adc_live`` falls.

``SOFT_RESET`` bits 0 to 3 drive their reset outputs straight from the
register. Bits 4 and 5 each run their own 6-bit counter for 64 cycles, and
bit 6 shares the 20-bit counter that holds ``phy_reset_n`` low for 1,000,000
cycles after the clk_dsp reset. Every soft reset output and ``phy_reset_n``
comes straight from a flop.

The session and sequence rules were decided with the bridge model (below):

1. A session is opened only by a newer session number, never by a different
   one.
2. A request of the open session is executed only when its sequence number
   is newer than the last one. An equal number is answered from the cache,
   and an older one is refused as stale and never executed.
3. A request of an older session is refused, and the response carries the
   bridge's own session number.
4. Opening a session clears the cache before the request is executed, so the
   first request of a new session is always executed, whatever its sequence
   number.

Transmit
--------

The transmitter takes frames from three FIFOs: reports (clk_dsp to clk_tx,
2,048 bytes, which hold ten report frames), register responses (clk_dsp to
clk_tx, two frames) and capture data (clk_sdram to clk_tx, two frames of
1,518 bytes). Every FIFO commits a frame when its last byte is written and
releases it when the frame has been sent, so the transmitter starts a frame
only when the whole frame is in the FIFO and never underruns. The report and
response FIFOs carry the frame without its FCS, which the transmitter
appends.

``host_transmit`` contains the source select and ``mac_tx``. The select
registers the ``_frame_ready`` and ``_valid`` of every queue once, and a queue
is waiting when both were asserted in the cycle before. ``mac_tx`` asserts
``pick`` in the last cycle of its gap and in every idle cycle in which the
selected queue is not waiting. At each edge with ``pick`` the select registers
the first waiting queue, in the order reports, responses, capture data, and
routes it to ``mac_tx``. ``mac_tx`` starts the frame in an idle cycle in which
that queue is still waiting and its ``_valid`` is asserted. A queue whose
``_valid`` falls before the start is therefore dropped from the select one
cycle later. A frame that finds the transmitter idle enters its preamble at
the third edge after its ``_frame_ready`` rises. The select is frozen from
the start of a frame to the end of its gap, so a frame is always taken whole
from one queue. A frame starts 13 byte times after the
previous one at the earliest, the 12 bytes of the gap and one idle cycle, so
each frame ahead of a report adds 8 ns to the wait derived in the Interface,
Transmit order.

``frame_toggle`` flips when TX_EN falls after a byte without TX_ER, so a
frame cut by a flush or a reset never flips it. ``frames_sent_toggle`` flips
at the same moment when the frame came from the report or response queue,
and ``capture_sent_toggle`` when it came from the capture queue. The select
still holds that queue then, because it changes only at the end of the gap.
The detector and both counting toggles take no reset and start from their
power-up values, so a frame that ended whole just before a reset is still
counted and the reset itself never looks like a frame. The register file
passes ``frames_sent_toggle`` through two flops and counts each edge in
``FRAMES_SENT``, and ``plc_core`` does the same with ``capture_sent_toggle``
for ``CAPTURE_FRAMES_SENT``. The unit copies ``rst``
once more for each of its three consumers (``mac_tx``, the select and the
toggle), because one copy that reached the transmitter's enables was the
worst clk_tx path of the device. The transmitter therefore enters reset
with the FIFO read sides and leaves it one cycle after them. A frame that is
on the wire ends with the TX_ER byte that ``mac_tx`` sends at its first edge
in reset. At that edge the detector still takes the byte before it, so a
frame cut by a reset, also one whose clock stopped and returns under the
reset, never flips a toggle.

Every ``async_fifo`` gives ``wr_frame_released``, a one-cycle pulse in the
write clock for every frame whose last word the read side has taken. The
read side counts those frames in Gray code, the count passes two flops into
the write clock and is decoded into a register, and the write side steps its
own copy by one at most every other cycle, because its compare is
registered. Two frames released within one write cycle still give two
pulses. A frame is not pulsed when the handshake of a reset starts before
its count has passed the write side's compare, which takes up to five write
cycles. The pulses of the report and response FIFOs are not used, because a
frame whose last word has been taken can still be cut on the wire.

Control ports
-------------

``mdio_master`` and ``adc_spi`` run in clk_dsp. Each takes its command when
``start`` is asserted while it is idle and asserts ``busy`` from the next
cycle until the transfer has ended. A ``start`` while ``busy`` is ignored.
Both clocks idle low, and every output comes from a flop.

``mdio_master`` sends the clause 22 frame of ``MDIO_COMMAND`` at 2.5 MHz. A
bit takes 40 clk_dsp cycles, with ``mdc`` low for the first 20. The master
changes ``mdio_o`` with the falling edge and the PHY samples it on the
rising edge, 200 ns later. For a read (operation 10) the master releases
``mdio`` from bit 46, the first turnaround bit, to the end of the frame, and
samples each data bit on the rising edge from a two-flop synchronizer, which
shows the pin about 20 ns before that edge. ``read_data`` is updated when a
read ends. Bits 29:26 of the command are not sent. Operations other than 10
are sent as a write, with the master driving every bit.

==========  ======  ============================================================
Bits        Count   Content
==========  ======  ============================================================
0 to 31     32      preamble, all ones
32 to 33    2       start, 01
34 to 35    2       operation, command bits 31:30
36 to 40    5       PHY address, command bits 25:21
41 to 45    5       register, command bits 20:16
46 to 47    2       turnaround, 10, released on a read
48 to 63    16      data, command bits 15:0, from the PHY on a read
==========  ======  ============================================================

``adc_spi`` sends the 24 bits of ``ADC_SPI_COMMAND`` MSB first at 10 MHz. A
bit takes 10 clk_dsp cycles, with ``sclk`` low for the first 5. The chip
select of the ADC in command bits 25:24 falls with the first bit, 50 ns
before the first rising edge, and rises 50 ns after the last falling edge.
The value 3 selects no ADC. ``sdio_o`` changes with the falling edge. The
port is assumed to be the usual three-wire ADC control port: a 16-bit
instruction whose first bit (command bit 23) is set for a read, followed by 8
data bits, which the ADC drives on a read from the falling edge that starts
the first of them. For a read the FPGA releases ``adc_sdio`` from that edge
to the end of the transfer and takes each data bit in the last cycle before
the next falling edge, from a two-flop synchronizer, so the ADC must drive
its bit within 70 ns of the falling edge (assumed) and hold it to the next.
``read_data`` holds the 8 data bits of the last read and does not change on
a write.


Resets
------

What a reset of clk_rx, clk_tx or clk_dsp alone does to the host link is
given in Domain resets, and what the host sees in the Interface, Resets.

Model
-----

``formal/murphi/bridge.m`` models the host and the bridge over a link that
loses, duplicates and reorders frames in both directions. The host has one
request outstanding, resends it until it is answered, and may restart with a
new session number at any time, having lost everything else. Every request
writes a value unique to its session and sequence number into one register,
and the response returns the register after the write. The model uses four
session numbers, three requests per session, two frames in flight per
direction and up to two restarts. It checks that no request is executed
twice, that no request of an older session is executed after a newer one,
that a response matches its request, that the register always holds the
host's last or outstanding write, that no state is stuck, and, as a liveness
property, that the host can always finish. A response to a request that was
never sent, or a refusal of the outstanding request, is an error, because
the host cannot expect it.

The model leaves out the wrap of the 16-bit and 32-bit serial numbers
(numbers only grow in it), more than one operation per request, capture
requests (which follow the same rules) and resets of clk_dsp, after which the
bridge forgets its session by design. Resets of clk_rx and clk_tx are covered
as frame loss. ``make model`` runs it in 9 s (915,214 states) with no error.
An earlier size with three frames in flight per direction did not finish and
was cut down (run record of the protocol models).

=======================  =========================================================
Planted bug              Counterexample
=======================  =========================================================
no session check         Session 0 executes sequence numbers 0 and 1. The host
                         restarts with session 1 and sends sequence number 0,
                         which the bridge refuses as stale. The restarted host's
                         write is never executed
any other session opens  The host sends (0, 0) and restarts with session 1, whose
                         (1, 0) is executed first. The delayed (0, 0) then
                         reopens session 0 and is executed after the newer write
=======================  =========================================================

Test plan
---------

These run in the host testbench (``make sim-host``, cases in
``tests/cases/host``) with a PHY model at the RGMII pins that can drop,
repeat and delay frames. In every case the bench also fails when
``wr_held`` or ``rd_held`` of the received-commands FIFO is low at an edge
of its clock while that side's reset copy is set. ``make sim-host-icarus``
runs every case but phy_reset again in Icarus, where each flop without an
initial value starts unknown, so a flop that its reset leaves alone shows
as unknown bits in a response. Each of the counters' eight event flops
(``adc_live_seen``, ``adc_lost_edge``, ``replayed_seen``, ``stale_seen``,
``frame_sent_seen``, ``blank_seen``, ``fcs_error_step`` and
``discarded_step``) was left out of the clk_dsp reset in turn on the tree of
commit 7e3f69f. ``make sim-host-icarus`` failed on every one (1 to 34 of its
36 tests), and ``make sim-host`` only on ``adc_live_seen`` and
``adc_lost_edge``, both in adc_loss_before_reset.

==========================  =====================================================================
Test                        Case and expected result
==========================  =====================================================================
bridge_session_restart      two requests in session 1, then a new session 2 whose first request
                            uses sequence number 0 and writes a new value (counterexample no
                            session check). It is executed, and the response has flag bit 1 set
bridge_old_session_replay   a copy of a session 1 write arrives after session 2 has written the
                            same register (counterexample any other session opens). It is
                            refused with result 0x02 and the register keeps the session 2 value
bridge_retry                the response to a write is dropped and the host resends. The second
                            response has flag bit 0 set, ``REQUESTS_REPLAYED`` counts one and
                            the write is applied once (a SOFT_RESET pulse is seen once)
bridge_stale                a copy of sequence number 4 arrives after 5 was executed. Result
                            0x01, nothing executed
bridge_capture_retry        a capture request is sent twice. One capture is sent, and both
                            responses carry result 0x10
host_report_behind_capture  a report closes while a capture frame of 1,518 bytes has just
                            started. The report leaves right after it, before the next capture
                            frame, within the wait of a single report (Interface,
                            Transmit order)
host_eight_reports          eight events close in one hop during a capture. All eight reports
                            leave in opening order within the worst-case wait (Interface,
                            Transmit order)
host_rx_reset               a receive reset in mid-frame and a request in the first cycle after
                            it ends. The cut frame is lost, the next one is executed once
host_tx_reset               a transmit reset during a capture frame. That frame ends with TX_ER,
                            the capture reads aborted, the response to the resetting request
                            arrives after the reset, and a report queued in the first cycle
                            after the reset is sent
host_fcs_error              a request with a bad FCS is counted in ``RX_FCS_ERRORS`` and not
                            executed
adc_loss_before_reset       each ADC's live bit falls and a board reset follows 0, 1 or 2
                            clk_dsp edges later. After the reset the three ``ADCn_LOSSES``
                            read 0, and a second fall then reads 1. With 1 edge the register
                            file first samples its reset in the cycle in which it has taken
                            the fall in but not counted it, and the bench fails if the reset
                            is not yet seen there
blank_settings_readback     the five blanker settings and ``BLANK_COUNT`` are read at their reset
                            values. Three requests then write the settings and read them back:
                            at the ends of their ranges (``BLANK_ENABLE`` 0, the others at their
                            largest), with words whose bits above the register width are set,
                            and with ordinary values read back in reverse order. A last request
                            reads them all again. ``BLANK_COUNT`` reads 0, because the bench
                            ties ``blank_counted`` low, and a write to it gets the read-only
                            status and changes nothing
blank_t_min_range           ``BLANK_T_MIN`` written 0, 1, 2, 3, 4, 200, 4,095, 4,096 and 4,099,
                            one or two writes a request, each read back. Every write and read
                            must give the value written in 12 bits, so 4,096 gives 0 and
                            4,099 gives 3 because bits above the width are ignored. The case
                            lists these values itself, so they are checked apart from the model
==========================  =====================================================================
