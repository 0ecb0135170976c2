Host link and register bridge
=============================

The host link is one gigabit RGMII port. The MAC receive side in clk_rx
checks frames and passes good ones to the register bridge in clk_dsp. The
bridge executes register and capture requests and queues its responses. The
transmitter in clk_tx sends reports, responses and capture data. Frame
layouts, registers and the rules seen by the host are in the Interface.

MAC receive
-----------

The receive side takes ``rgmii_rxd`` and ``rgmii_rx_ctl`` from IDDRX1F cells
on clk_rx, finds the preamble and start delimiter, and checks the FCS. It
passes a frame only when its EtherType is 0x88B5 and it is at most 1,518
bytes long. The frame is written into the received-commands FIFO (clk_rx to
clk_dsp, 4 KB in EBR) as it arrives and committed after its FCS has been
checked. A frame with a bad FCS is rolled back and a one-word error record
is committed in its place, so that the bridge can count ``RX_FCS_ERRORS``
without another crossing. A frame that does not fit into the free space is
dropped and an error record of the other kind counts it in
``RX_DISCARDED``. A frame with RX_ER asserted counts as an FCS error.

Register bridge
---------------

The bridge reads one committed frame at a time. It checks the destination
(``DEVICE_MAC`` or broadcast), version, type and length, and applies the
session and sequence rules (Interface, Sessions and sequence numbers) before
it executes anything. It executes the operations of a request in consecutive clk_dsp
cycles, with no other register access between them, and writes the response
into the response FIFO. When the FIFO has no room for the response, the
bridge waits and reads no further frame. The response cache is an EBR of 144
bytes, the largest response, with the session and sequence number held in
flops.

A capture request is executed by sending the capture command to clk_sdram
and waiting for the acknowledge. The result, ``RING_CONT_TICK`` and
``RING_END_TICK`` of the acknowledge go into the response. ``CAPTURE_STATE``
follows the capture status. While the handshake shows that clk_sdram is in
reset the bridge answers a capture request with result 0x11 without waiting,
and a running capture reads aborted.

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
2,048 bytes, which hold ten report frames), register responses (clk_dsp to clk_tx, two frames) and capture
data (clk_sdram to clk_tx, two frames of 1,518 bytes). Every FIFO commits a
frame when its last byte is written and releases it when the frame has been
sent, so the transmitter starts a frame only when the whole frame is in the
FIFO and never underruns. The report and response FIFOs carry the frame
without its FCS, which the transmitter appends. ``FRAMES_SENT`` is counted in
clk_dsp from the synchronized frame read pointers of these two FIFOs.

At the end of every inter-frame gap the transmitter takes the first queue
with a committed frame, in the order reports, responses, capture data. The
worst-case wait of a report is derived in the Interface, Transmit order.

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

These run in the top-level testbench with a PHY model at the RGMII pins that
can drop, repeat and delay frames.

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
==========================  =====================================================================
