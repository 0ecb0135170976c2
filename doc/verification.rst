Top-level verification
======================

The top-level testbench drives ``plc_top`` at its pins and checks what the
design does against the bit-exact model. Three ADCs, the zero-crossing
inputs, the board reference, the PHY's receive side and the SDRAM are
driven from ``sim/top`` and ``sim/models``. The testbench logs the tick stream, the zero-crossing stamps,
the correlator records and the report handshakes from inside the design by
hierarchical reference, and a receiver at the RGMII transmit pins logs every
frame. ``scripts/check_top.py`` then checks the logs, running the bit-exact
model on the tick stream that the design itself produced.

Testbench
---------

=====================  ===================================================================
Part                   Function
=====================  ===================================================================
``tb_top``             clocks, board reset, scenario file, ADC stops, zero-crossing edges,
                       domain resets, logs
``adc_source``         one ADC at the pins: lanes MSB first, FCO high for the first 8 bit
                       times, DCO centred in the bit and rising on even bit slots, sample
                       latency of 20 instants
``rgmii_sink``         receiver at ``rgmii_txc``, ``rgmii_tx_ctl`` and ``rgmii_txd``: bytes,
                       TX_ER, unknown values, first and last cycle and end time of each
                       frame
``rgmii_source``       the PHY's receive side at ``rgmii_rxc``, ``rgmii_rx_ctl`` and
                       ``rgmii_rxd``: preamble, FCS and gap of every request frame, RXC
                       2 ns after the data, and the faults bad FCS, RX_ER, runt,
                       oversize, other destination, other EtherType and link drop.
                       While ``phy_reset_n`` is low (or unknown) RXC runs, RX_DV stays
                       low, the frame on the wire is cut and every frame that would start
                       is dropped
``sdram_model``        the SDRAM part, which checks every command against the timing
                       table of the specification (SDRAM ring and capture reader)
``ecp5_sim.v``         the project's models of the PLLs and I/O cells
=====================  ===================================================================

``clk_ref`` runs at 25 MHz, so the PLL models give clk_dsp, clk_sdram,
clk_tx and clk_tx90. ``rgmii_rxc`` runs at 125 MHz, 30 ppm slow. ``reset_n``
is released at 1 µs. The bidirectional control pins have the board's
pull-ups. Between the SDRAM pins and the part every output is delayed by
3.0 ns and read data by 1.5 ns, the output, board and input delays that the
pin plan's read-capture budget assumes. While clk_sdram is in reset, and
until the second refresh after it, the part may go without refresh, and its
old contents then count as lost.

All three ADCs sample on one oscillator, as the requirements state. Instant
``i`` lasts ``P_i = 500 ns (1 - 1e-6 (ppm + wander sin(2 pi i / W)))``, and
every ADC computes the same instant times from this law and adds its own
skew. Delays are taken to absolute times, so rounding to 1 ps never adds up.
A stopped ADC freezes its pins while the instants run on, so it restarts at
whatever phase of the instant its return falls on. A reset of one domain is
made by forcing both flops of that domain's reset synchronizer high and
releasing them, so the reset ends on the domain's own clock as in the
design.

The logs are written into ``build/top/<scenario>/``.

=====================  ===================================================================
Log                    Contents
=====================  ===================================================================
``ticks.txt``          every tick of ``sample_aligner``: time, count, samples, valid,
                       ADC live
``stamps.txt``         every new stamp of ``zero_crossing``: time, phase, tick, cycles
``detections.txt``     every ``det_done`` of the correlators, all four modes
``events.txt``         event records offered to and taken by the framer, each cycle in
                       which the report FIFO becomes ready, with ``report_valid``, each
                       cycle in which the response FIFO becomes ready, with
                       ``response_valid``, the clk_tx edge at which the core's copies of
                       ``rst_tx`` rise and every change of ``HOST_MAC`` or ``DEVICE_MAC``
                       at the framer's inputs
``frames.txt``         every frame at the pins
``info.txt``           reset release, ADC stops, domain resets, board resets, request
                       frames handed to the PHY, their first and last byte on the wire and
                       those that the PHY dropped or cut in reset,
                       edges of ``phy_reset_n``, changes of the ADC soft resets, edges of
                       ``rst_dsp``, ``rst_tx``, ``rst_rx`` and ``rst_sdram``, the first
                       active edge of the aligner, the crossing unit and the receive MAC
                       after each reset with what their input registers take there,
                       placed crossing edges, SDRAM model violations, end of the run
=====================  ===================================================================

Scenario files
--------------

A scenario is a JSON file in ``tests/cases/top``. Its keys are those of the
model's case files (hops, seed, noise, preambles, tones, impulses, bursts),
from which ``cases.build`` of the model makes the samples of every instant.
The keys ``loss``, ``mains`` and ``zero_crossings`` are refused, because
these are driven at the pins. The section ``bench`` holds the rest.

=====================  ===================================================================
Key of ``bench``       Meaning
=====================  ===================================================================
``sim_ms``             simulated time
``clock``              ``ppm``, ``wander_ppm`` and ``wander_instants`` of the oscillator
``skew_ns``            skew of each ADC
``adc_stops``          ``adc`` or ``adcs``, ``stop`` and ``start`` instants (fractional,
                       which sets the phase of the return)
``zc``                 ``rising`` instants per phase (the input falls half a mains period
                       later) and ``glitches`` as phase, instant and width in ns
``resets``             ``domain`` (``tx``, ``sdram``, ``rx``, ``adc0`` to ``adc2``) with
                       ``instant`` and
                       ``us``, or with ``frame``, ``byte`` and ``us`` to start when a frame
                       has that many bytes on the wire
``board_resets``       ``at_us`` and ``us`` of a pulse on ``reset_n``, with ``report`` to
                       wait from ``at_us`` for that report frame (counted from 0) to be on
                       the wire, ``toggles_high`` to start the pulse so that the reset takes
                       hold while the frame toggle of every ADC is high, and ``zc_edge``
                       (``phase``, ``high_us``) for a rising crossing edge in the crossing
                       unit's first cycle after the reset
``host``               request frames sent at ``at_us``: ``request`` (session, sequence,
                       ``ops`` as read or write, register name and data) or ``capture``
                       (session, sequence, ``start`` tick or ``start_instant``, count,
                       mask, and ``result`` when a refusal is expected), each with
                       ``fault``, ``lost`` for a frame cut at the pins, ``expect``
                       (mask and value of a status register read) and
                       ``dropped_in_phy_reset`` for a request that the PHY must drop or
                       cut. With ``after`` set to
                       ``rx_reset`` the frame waits for the next end of the receive reset
                       and its first byte is taken by the MAC in the MAC's first cycle,
                       and with ``board_reset`` it is sent as the next board reset pulse
                       starts
``start_tick``         number of the first tick, a multiple of 512 (0 when absent), which
                       the testbench writes into the aligner after the first clk_dsp reset
=====================  ===================================================================

The section ``expect`` asks for report fields: ``same_times`` (every report
has all twelve channels at one time), ``relative`` (mode, range of the first
symbol in instants and range of the relative time in ticks) and
``missing_mains`` (mode and range of the first symbol of a report that must
carry the missing-mains flag with a relative time of zero), and
``report_during_capture`` asks that a report leave between two capture
frames. ``resync_early`` gives the range, in clk_dsp cycles, by which every
return out of holdover must come early. ``mac_write`` gives, under
``reports``, the destination and source address that named reports must
carry. A preamble with ``"report": false`` needs no report.

Checks
------

Every check counts ticks from the first one, whatever its number, so a
scenario that runs the count across its wrap is checked like any other. The
sample offset ``d`` is the instant that the first tick carries, found from the
first ticks and then required of every tick. Ticks before all three ADCs are
first admitted take no part in the outage check. A clk_dsp reset after
power-up, which only the board reset gives, splits the run at that reset. The
part after it is checked as a run of its own, with ticks numbered from 0, its
own offset ``d`` and its own model run from the reset on.

=============  ============================================================================
Check          Rule
=============  ============================================================================
ticks          tick numbers start at ``start_tick`` (at 0 after a clk_dsp reset) and rise
               by exactly one, modulo 2^48
dsp-reset      one clk_dsp reset per board reset pulse, no tick while clk_dsp is in
               reset, and every ADC admitted again within 1,024 ticks of the reset's end
tick-rate      ticks 45 to 55 clk_dsp cycles apart. The gaps around the first
               admission after reset are free, and those around a later return out of
               holdover may be 25 to 76 cycles, a phase step of at most half a tick
samples        every live ADC's four samples equal the driven samples of instant
               ``tick + d``, the same ``d`` for every ADC and every tick
valid          the valid bits of an ADC's channels equal its live bit, and invalid
               samples are zero
outage         an ADC is invalid on every tick whose word it was shifting out while
               stopped or in reset, valid again within 1,024 ticks of its return and
               never invalid otherwise
crossings      one stamp per rising edge at the pin and none for a glitch. The stamp,
               corrected by ``ZC_ADC_LATENCY`` and the deglitch delay as the
               specification states, lies within 50/50 tick of the edge on the
               sample time base. An edge stamped before the first tick after a reset
               reads tick 0 and 49 cycles. After every clk_dsp reset, power-up
               included, the checker steps the crossing unit's deglitch from its
               first cycle (``zc_active``) on the driven levels. A rise sampled
               before the first level has held for ``ZC_GLITCH`` cycles, and an
               input high when the reset ends, give no stamp
detections     every correlator record equals the model's, for every window the
               model runs. The model runs with the blanker settings and the window
               settings written at the pins (below)
settings       each write of ``THRESH0`` to ``THRESH3``, ``MASK_RATIO``, ``ALPHA``,
               ``EPOCH_HOPS`` or ``HOLD_HOPS`` is placed before, after or on either
               side of every window's entry edge, 1 + 521 cycles after its hop's
               ``next_hop`` plus 1,024 for each channel before it, with one cycle
               undecided on each side. The records must equal one model run of an
               allowed placement, and the scenario's expected landing must hold
report-mask    (when asked) the channel mask of the named report, read from the frame
               at the pins, is one of the listed values
random-init    (when asked) the run started from random initial state, with the seed
               that the scenario gives
rxc-stop       every RXC stop had its clk_rx reset asserted while RXC was stopped,
               and a request cut by the stop is counted nowhere and never executed
tx-stop        a frame on the wire when clk_tx stopped never leaves whole with a good
               FCS, and the report that it carried may be lost
blank-count    every read of ``BLANK_COUNT`` lies between the model's count at the
               earliest cycle in which the read can execute and its count at the
               latest, and equals it where the two are the same. One grid phase must
               fit every read between two clk_dsp resets, and the count restarts with
               clk_dsp
frames         preamble 7 x 0x55 and SFD 0xD5, the ``HOST_MAC`` and ``DEVICE_MAC``
               in use in the cycle that ends at the record's open edge, EtherType
               0x88B5, 188-byte payload, FCS, no TX_ER and no unknown value. When
               the framer waited for room in the report FIFO, a pair in use up to
               201 edges before the edge that took the record is also accepted
gap            at least 12 byte times between frames
reports        payloads equal the model's reports in order, no frame missing and none
               unexpected. A report may be missing only when the framer took it
               before the end of a transmit reset, or when a clk_dsp reset began
               before it was due: within 2 ms of its last sample and, once the framer
               had taken it, within 30 µs of that (the worst wait at the transmitter,
               26.8 µs, and the framing)
latency        the end of each report frame is at most 2 ms after the sampling instant
               of the last sample of its preamble (of its last symbol when no
               preamble of the scenario matches)
tx-error       a transmit reset (forced, soft or board) first sampled by clk_tx one or
               more edges before the edge at which TX_EN falls at the pins cuts the
               frame, which ends with a TX_ER byte one edge after that sample. A reset
               first sampled at the edge at which TX_EN falls leaves the frame whole,
               and the frame is then checked like any other. No frame starts while
               clk_tx is in reset
tx-reset       a report offered during a forced transmit reset waits and is taken in the
               first cycle the report FIFO is ready, and a report after the reset is
               checked. The response to a request that sets ``SOFT_RESET`` bit 4 is
               taken in the first cycle the response FIFO is ready after that reset
               and leaves after it, and no frame starts during the reset
preambles      every preamble of the scenario has a report in the model
same-times     (when asked) every report has all twelve channels at one time
relative       (when asked) relative time or missing-mains flag of the named reports
resync         (when asked) every return out of holdover re-sets the flywheel early.
               The earliest ADC's delivery comes before its own prediction by an
               amount within the range, and the first live tick moves against the
               holdover's tick grid by an amount within the same range. The
               delivery's error is taken from the clock law two ticks before the
               return, with the pipeline delay measured on the ticks before the loss
response       one response for every request that the model of the bridge answers,
               in order and after its request, with the session, sequence number,
               result, flags, count, operation codes, statuses and addresses of the
               model's response, the data of every configuration register, and the
               step's expectation for a status register. A request gets none when
               its start delimiter or a later byte reaches the MAC while the receive
               side is in reset, or when the PHY drops or cuts it in reset (a cut
               after the delimiter counts in ``RX_FCS_ERRORS`` unless the MAC is in
               reset too). The last request before a clk_dsp reset may lose its
               response, and the model of the bridge is reset with clk_dsp. A
               request with ``expect`` that gets no response fails, unless its step
               has ``dropped_in_phy_reset``, which fails when the request is not
               dropped. A response carries the ``DEVICE_MAC`` that its own request
               left
capture        every accepted capture sends frames with consecutive indices, the
               first tick of each frame, ``floor(738 / m)`` ticks in every frame but
               the last, one last frame, the whole count unless truncated, and every
               sample equal to the tick stream's (0x8000 for an invalid sample, 0x8001
               for a valid 0x8000), taken between the same two clk_dsp resets. No
               frame of a capture that was never accepted. A capture may stop without
               its last frame only at a reset of clk_dsp, clk_tx or clk_sdram, and
               sends nothing after it
frame-count    every read of ``FRAMES_SENT`` (reports and responses) and
               ``CAPTURE_FRAMES_SENT`` (capture data) lies between two counts of the
               frames of those types at the pins, taken since the last clk_dsp reset
               before the request. The lower count holds the frames without a TX_ER
               byte that ended more than 60 ns before the last byte of the request on
               the wire, and the upper one those that ended before its response
               started. The bench does not log when the bridge executes the read, so
               a frame that ends between the two bounds may or may not be counted, as
               may one that ends during a clk_dsp reset or in the 100 ns after it. A
               replayed response is held to the bounds of the request's first
               execution
first-cycle    a request sent on the receive reset has its first byte 17.5 to 18.5 ns
               ahead of the MAC's first active edge, where the MAC takes RX_DV and
               0x55. After a board reset placed on the frame toggles, the aligner's
               first cycle takes a high toggle of every ADC, and a placed crossing edge
               arrives within the clk_dsp cycle before the crossing unit's first edge
sdram          no violation reported by the SDRAM model
phy-reset      ``phy_reset_n`` released 10 ms (within 1 ms) after the reset release and
               10 ms (within 100 µs) after every later clk_dsp reset and every later
               fall. A start within the 10 ms of the one before restarts them. No
               request frame starts on the receive wire while ``phy_reset_n`` is low.
               Frames that the device sends then are noted, because a host does not
               receive them, and are checked at the pins like the others
mac-write      (when asked) the addresses in use change only to whole pairs, in the
               order in which the requests complete them under the rule of the
               interface (a word waits until the other word of its address is
               written), and the named reports carry the given addresses
run            logs present and parsed, the run reached its end and finished
               enough windows for the warm-up
=============  ============================================================================

The model runs on the logged tick stream (samples, valid bits and ADC live
bits) with the logged crossing stamps as its own stamps before correction,
so it sees exactly what the design saw. It runs up to the last window whose
channel 11 record was logged at least 100 µs before the end of the run, so
every report that it expects has had time to leave. Before a clk_dsp reset it
runs up to the last window logged before the reset, and the reports rule
decides which of its reports may be lost. The checker uses the
model's ``cases.build``, ``BitExactModel.run`` and ``payload``, and records
the counted positions of every window by wrapping the blanker's ``window``.

The blanker is checked from the pins and the register names of the
Interface. The testbench logs neither the settings that a hop takes nor the
samples that the blanker counts. After every clk_dsp reset the model starts
from the reset values, and every ``BLANK_*`` write that a response at the pins
reports as done is applied with the value that the response returns. A
request executes no earlier than 18 ns and 6 clk_dsp cycles after its last
byte on the wire (the MAC, the two synchronizer flops and the bridge's check
and decision), and no later than 30 + 8 n cycles before its response starts
at the pins, where n is the number of operations, because the response is
written into the response FIFO one byte a cycle before it can be sent. A
replayed response is held to the span of the request's first execution.

=============================  ===========================================================
Step                           Cycles of clk_dsp
=============================  ===========================================================
ready tick of window ``w``     tick ``512 w + 1023`` in the logged tick stream
hop pending                    2 to 6 after the ready tick
``next_hop``                   the next slot 1,023 of the grid, which runs freely from the
                               clk_dsp reset
position ``n`` of channel      read 1 + 1,024 ``c`` + ``n`` after ``next_hop``, leaves the
``c``                          blanker 521 later
counted in ``BLANK_COUNT``     1 to 3 after it leaves the blanker
=============================  ===========================================================

The grid phase cannot be seen at the pins, so all 1,024 phases are tried,
and one phase must explain every read between two clk_dsp resets. A write
whose span allows it to land on either side of a hop start gives one model
run for each placement. More than 16 placements stop the check as unable to
run. The tick times still come from the design's tick stream, because the
ADC pins place a tick only to within the aligner's latency.

The stamp limit of one tick covers the skews (up to 95 ns), the
synchronizer's cycle and the difference between ``ZC_ADC_LATENCY`` (a
nominal 22 ticks) and the bench's pipeline. The runs stay within 10/50 tick.

Scenarios
---------

Every scenario but early_return drifts its oscillator by 35 to 40 ppm, fast
or slow, with a wander of 10 to 25 ppm, and has different skews on the three
ADCs. early_return has no fixed drift and a wander of 100 ppm, so the rate
sweeps the whole drift of the specification. The skews
differ by up to 95 ns between two ADCs, which is more than the worst skew
assumed in the specification (Sample aligner, Numbers).

The bench's PHY sends nothing while ``phy_reset_n`` is low, so a host reaches
the device only once the PHY reset of 10 ms after the device reset has ended
(Interface, Bring-up). Every host step therefore starts after 10.0 ms, or 10 ms
after a board reset or a ``SOFT_RESET`` bit 6 request, and a request that the
host sends during a PHY reset is resent after it, as the host's retry rule
requires. Reports and responses that leave while the PHY is in reset are
still checked at the pins.

=========================  ===================================================================
Scenario                   Case
=========================  ===================================================================
all_channels               one preamble and one noise record on all twelve channels, identical
                           times required, glitches on the zero-crossing inputs
two_modes                  mode 0 and mode 2 transmissions 200 ticks apart, separate events
one_symbol_continuous      a one-symbol preamble, then a same-band signal of 16 symbols on
                           another channel, report within 2 ms
adc_stop_restart           ADC 1 stopped for 390 instants, returning 0.6 of an instant into
                           its period, then a preamble on all channels 40 instants later
all_lost_open_event        all three ADCs stopped for 800 instants while an event is open,
                           report within 2 ms, ticks at the trained rate
zero_crossing              events 41 ticks before and 38 ticks after a crossing of phase 0,
                           relative times from the model and their expected ranges
domain_resets              clk_tx reset for 300 µs from byte 100 of the first report frame,
                           ADC 2 domain reset for 20 µs, later reports checked, and the frame
                           counters read at the end
adc_return_phases          ADC 2 stopped for 150 instants and returned sixteen times, once in
                           every bit slot of the instant, alternately 6 instants after and
                           before a hop boundary, then a preamble on all channels
missing_mains              phase 1 without a crossing for over 25 ms, then an event on phase 1
                           (flag and zero relative time) and one on phase 0
tick_wrap                  the count starts 35,328 ticks before its wrap, a mode 3 preamble on
                           all channels is open across the wrap, and a mode 1 preamble after
                           it is referred to a crossing before it. The run lasts 93 hops, so
                           the holds that span the wrap reach a new snapshot epoch. A capture
                           of 3,000 ticks of all channels spans the wrap
capture_preamble           a capture of 10,000 ticks of all channels at the read cap, which
                           covers a loss of ADC 1, while a preamble on channels 2 and 9 is
                           reported, a second capture refused as busy, then a capture around
                           the preamble. A request cut by a clk_rx reset at 10.8 ms and its
                           retry, status reads during the loss. The frame counters are read before
                           the captures, by a request that ends 260 ns after a capture frame
                           and after both captures
host_bridge                register requests with a bad FCS, RX_ER, a runt, an oversize
                           frame, another destination and EtherType, a duplicate, a lost and a
                           late request, a restarted host and an old session's replay (the
                           bridge model's counterexamples), sixteen operations, counts of 0
                           and 17, busy control ports, SOFT_RESET bits 0, 3, 4, 5 and 6
                           each followed by a request, captures refused across the clk_sdram
                           reset and accepted after it, all from 10.1 ms on. The bit 4
                           request is placed so that its transmit reset cuts the first frame
                           of a capture of all channels in its FCS, and the frame counters
                           are read after that reset and at the end. The response to the
                           bit 6 request leaves while the PHY is in reset, and the host's
                           retry after the PHY reset is answered from the cache
dsp_reset_traffic          the count starts at 2^40. From 10.05 ms a receive soft reset with a
                           request placed on its end and a transmit soft reset whose response
                           waits for it, two preambles on all channels, then a board reset of
                           5 µs that takes hold while the second report is on the wire, a
                           capture of 8,000 ticks streams, a request of sixteen writes is on
                           the receive wire (the PHY cuts it) and the frame toggle of every
                           ADC is high. A crossing edge reaches the crossing unit in its first
                           cycle after the reset and is not stamped. ``BLANK_K`` and
                           ``BLANK_HOLD`` are written before the reset. A read of the
                           registers and counters that restart (the two blanker settings and
                           ``BLANK_COUNT`` among them) is lost in the PHY reset and resent
                           after it, then a preamble on all channels after the ADCs are
                           admitted again, and a request and a capture after ``phy_reset_n``
                           is released. The frame counters are also read while the first
                           capture streams and after the last one
early_return               all three ADCs stopped for 3,250 instants while the drift rises from
                           -100 to +64 ppm, so the re-setting delivery of ADC 0 comes about
                           15 cycles before its prediction. A mode 3 preamble on all channels
                           2,500 instants after the return, with identical times and a
                           relative time within half a tick of the true 12,500 ticks to a
                           crossing before the loss, and a crossing stamped after the return
zc_reset_levels            a board reset at 1.3 ms with phase 0 high across it and phases 1
                           and 2 low. Phase 1 rises 9 cycles into the crossing unit's first
                           level (no stamp), phase 2 rises at cycle 26 (a stamp before the
                           first tick), then real edges on every phase. Reports on phases 0
                           (missing mains, since no crossing was stamped after the reset), 1
                           and 2 (relative times)
tx_reset_frame_end         four reports one hop apart. Forced transmit resets of 300 µs start
                           when the sink has 212, 213 and 214 bytes of the first three
                           reports, so clk_tx first samples them two edges, one edge and
                           no edge before TX_EN falls. The first report is cut inside its
                           FCS, the second ends with TX_ER after its complete FCS, the third
                           leaves whole, and the report offered during each reset is taken
                           in the first ready cycle after it
mac_write_report           after the PHY reset a request writes the low word of ``HOST_MAC``
                           alone and ``DEVICE_MAC`` whole, and a second request replaces the
                           waiting word. The first report must carry the old ``HOST_MAC``
                           and the new ``DEVICE_MAC``. A third request between the two
                           reports writes the high word, so the second report carries
                           02:00:00:00:aa:01. A last request reads them back. The sweep of a
                           completing write over a frame start is in the unit testbench
                           (Unit testbenches of the acquisition and reporting control units,
                           MAC addresses), because a write cannot be placed at one clk_dsp
                           cycle from the pins
blank_all_channels         one preamble and one noise record on all twelve channels with eight
                           impulses of 22,000 to 30,000 LSB on every channel from 4 ms on, the
                           blanker at its reset settings, identical times required. Without
                           the blanker the model reports eleven events of the impulses
blank_settings_traffic     24 impulses on channels 4, 7 and 10 from 8.2 ms on and a preamble on
                           channel 4. A request placed on the end of a receive soft reset
                           writes all five settings (channel 8 off, factor 4, floor 40, hold
                           8, budget 100), a later one turns the blanker off and a last one on
                           again. ``BLANK_COUNT`` and the settings are read between the writes
blank_count_reads          nine impulses of 18,000 to 24,000 LSB on all twelve channels, 430
                           ticks apart from tick 20,150, and 260 requests that each read
                           ``BLANK_COUNT`` once, 7.5 µs apart from 10.05 ms and through the
                           hops in which the count rises
blank_count_reset          impulses of 20,000 LSB every 40 samples over 700 LSB rms on every
                           channel and a board reset of 2 µs at 5,438.3 µs, while the scheduler
                           streams hop 19. Silence on every channel for 1,150 ticks after it,
                           then noise and a mode 1 preamble. One read of ``BLANK_COUNT`` 11 ms
                           after the reset, placed where the count cannot change, must equal
                           the model's count from the first hop after the reset exactly
thresh_write_entry         silence from tick 9,362 on, ``THRESH0`` 858, and one write of
                           ``THRESH0`` = 0 landing 26.18 to 27.01 µs after the ready tick of
                           window 39, then 858 again. Channels 0 and 1 have entered the
                           transform before the write and keep 858, so the mode 0 report of
                           window 39 has channel mask 0xFFC, or 0xFF8 if channel 2 entered too
mask_ratio_write_entry     white noise of 600 to 1,200 LSB rms, ``THRESH0`` = 0 from window 38,
                           and one write of ``MASK_RATIO`` = 0 landing 27.98 to 28.81 µs after
                           the ready tick of window 39, then 160 again. Channels 0 and 1 keep
                           160 in window 39
rx_stopped_power_up        random initial state (seed 92), RXC stopped while ``phy_reset_n`` is
                           low, a board reset of 2 µs at 5.5 ms before RXC has run, no frame on
                           the receive pins, and RXC starting when ``phy_reset_n`` rises. The
                           first request must read 0 in ``RX_FCS_ERRORS`` and ``RX_DISCARDED``
rx_stop_mid_frame          RXC stops for 5 µs at byte 76 of a request, after its FCS with RX_DV
                           high, while a receive soft reset is asserted. The cut request is
                           counted nowhere and never executed, and its retry is answered
                           normally. It also passed on the design before the stopped-clock
                           resets were asserted asynchronously
tx_stop_mid_frame          PLL B stops for 3 µs at byte 212 of report 1, with the board's
                           clk_tx reset asserted through its unlock. The report does not leave
                           whole, and the next frames leave whole
counters_power_up          random initial state (seed 2), no board reset, ADC stop or other
                           disturbance, and a mode 0 preamble on channel 3 at tick 12,000. The
                           first request after the PHY reset reads the twelve counters 0x0040
                           to 0x004B. ``RING_BLOCKS_DROPPED`` must read 2 (Interface,
                           Bring-up), ``FRAMES_SENT`` 1 for the report, ``BLANK_COUNT`` the
                           model's count and every other counter 0
long_traffic               62 ms, 20 preambles of every mode on one to five channels, two
                           jammer tones, one ADC, then all three, then another stopped
short_smoke                350 µs for the four-state run
=========================  ===================================================================

Targets and run times
---------------------

The times below are those of ``make ci`` on a clean clone of commit d48e9d9
(``sim-top``) and of the release run of commit fab266c (the other two), both
on a machine that ran other jobs at the same time. The Verilator build takes
about 30 s of the ``sim-top`` time.

==================  ==============================================================  =========
Target              Action                                                          Wall time
==================  ==============================================================  =========
``sim-top``         Verilator build, the CI scenarios (all but                      7 min 48 s
                    long_traffic, short_smoke and rates_full_lost_adc) four at
                    a time, then the checker self-test
``sim-top-long``    long_traffic                                                    4 min 42 s
``sim-top-icarus``  short_smoke in Icarus with the unknown-output monitor, then a   1 min 14 s
                    60 µs run with ``led[2]`` forced unknown, which must be seen
==================  ==============================================================  =========

``make ci`` runs ``sim-top``, blank_count_reads among its scenarios, and
``sim-top-icarus``. Each CI scenario but
early_return (13 ms) simulates 20.5 to 27.5 ms in 34 to 46 s (0.45 to 0.65 ms a second with
three runs at once), and its check takes 5 to 10 s. The self-test takes
about 45 s. The ``sim-top`` time above is that of the working tree on top of
commit ef81a0a, with dsp_reset_traffic added, while place-and-route runs and
other simulations filled the machine. Every scenario then ran at 0.13 to
0.16 ms a second, dsp_reset_traffic (20.5 ms) in 126 s like the others of
its length. That time was taken with fourteen scenarios. zc_reset_levels
(8.8 ms), tx_reset_frame_end (7.9 ms), mac_write_report (10.8 ms),
blank_all_channels (7.2 ms) and blank_settings_traffic (13.2 ms) were added
later, and host_bridge and dsp_reset_traffic grew to 25.0 and 24.0 ms,
because their host steps wait for the PHY reset. This adds 54.9 ms to the
298.6 ms of the set. Alone, the five new scenarios took 40, 41, 46, 80 and
100 s with their checks, and the whole ``sim-top`` took 11 min 21 s at three
jobs while other simulations ran.

The unknown-output monitor (``-DXCHECK``) watches every output of
``plc_top`` from the end of its domain's reset: clk_dsp for the ADC control
port, MDIO, MDC, the PHY reset and the LEDs, clk_tx for the RGMII pins and
clk_sdram for the SDRAM pins. An SDRAM data pin counts only while its output
enable is set, and the enable itself must be known.

Checker self-test
-----------------

``check_top.py selftest`` copies the logs of the CI scenarios, plants one
fault in each copy and requires the named check to fail. ``sim-top`` runs it
after the scenarios, on whatever logs they left.

=====================  ======================  ==========================================================
Fault                  Logs of                 Planted
=====================  ======================  ==========================================================
samples                all_channels            one bit of a live ADC word
skipped tick           all_channels            one tick line removed
stalled tick           all_channels            3 µs added to every tick from the 20,000th on
valid bits             all_channels            valid bits that disagree with the live bits
live ADC dropped       all_channels            ADC 0 invalid for ten ticks while its clock runs
late rejoin            adc_stop_restart        ADC 1 held invalid for 1,100 more ticks after its return
stamp moved            all_channels            a stamp two ticks late
glitch stamped         all_channels            one stamp repeated
metric                 all_channels            one bit of a correlator metric
fcs                    all_channels            one payload bit, FCS unchanged
preamble               all_channels            first preamble byte 0x54
payload                all_channels            one payload bit, FCS recomputed
missing report         all_channels            last frame removed
extra frame            all_channels            last frame repeated
short gap              two_modes               second frame starts 5 byte times after the first
late report            all_channels            first frame ends 2 ms later
times differ           two_modes               ``same_times`` asked of reports that differ
relative time          zero_crossing           expected range moved to 60 to 80 ticks
start tick             tick_wrap               ``start_tick`` raised by 512 (ticks)
sdram violation        capture_preamble        three SDRAM model violations reported
phy released early     all_channels            first release of ``phy_reset_n`` 1 ms earlier
capture sample         capture_preamble        one sample bit of a capture frame, FCS recomputed
capture tick           capture_preamble        first tick of a capture frame changed
response result        host_bridge             result byte of a response changed
response data          host_bridge             read data of a configuration register changed
cut frame counted      host_bridge             the ``CAPTURE_FRAMES_SENT`` read after the transmit
                                               reset one higher, as if the capture frame that it cut
                                               were counted (frame-count)
frame counted late     capture_preamble        the ``CAPTURE_FRAMES_SENT`` read whose request ends
                                               260 ns after a capture frame one lower, as if that
                                               frame were not yet counted (frame-count)
unreported preamble    all_channels            a preamble of zero amplitude added to the scenario
no TX_ER               domain_resets           TX_ER removed from every frame (tx-error)
nothing waiting        domain_resets           ``report_valid`` cleared in the ready lines
blanker off            blank_all_channels      the model's reset ``BLANK_ENABLE`` set to 0, as a model
                                               without the blanker (detections)
model hold shorter     blank_settings_traffic  the model's reset ``BLANK_HOLD`` set to 31 against the
                                               design's 32 (blank-count)
blank count high       blank_settings_traffic  the ``BLANK_COUNT`` read at 11.5 ms one higher
                                               (blank-count)
missing log            all_channels            ``frames.txt`` removed
unparsed line          all_channels            a line of text appended to ``ticks.txt``
no end                 all_channels            the end line removed from ``info.txt``
tick count kept        dsp_reset_traffic       ticks after the reset numbered on from those before (ticks)
tick in reset          dsp_reset_traffic       a tick line 1 µs into the clk_dsp reset (dsp-reset)
late readmission       dsp_reset_traffic       every ADC invalid for 1,100 ticks after the reset
                                               (dsp-reset)
report dropped early   dsp_reset_traffic       the first report, sent long before the reset, removed
                                               (reports)
cut without TX_ER      dsp_reset_traffic       TX_ER removed from the report cut by the board reset
                                               (tx-error)
response dropped       dsp_reset_traffic       the first response after the reset removed (response)
capture after abort    dsp_reset_traffic       a frame of the aborted capture repeated after the reset
                                               (capture)
no delivery offered    dsp_reset_traffic       the aligner's first cycle takes a low toggle of ADC 2
                                               (first-cycle)
crossing edge early    dsp_reset_traffic       the placed crossing edge 10 ns earlier (first-cycle)
request late           dsp_reset_traffic       the first byte of the request placed on the receive
                                               soft reset 8 ns earlier, so the MAC takes it a cycle
                                               late (first-cycle)
response not waiting   dsp_reset_traffic       ``response_valid`` cleared in the first ready line after
                                               the transmit soft reset (tx-reset)
early stamp            zc_reset_levels         the stamp taken before the first tick reads 48 cycles
                                               (crossings)
held level stamped     zc_reset_levels         a stamp of phase 0, which is high across the board
                                               reset, just before the first stamp after it
                                               (crossings)
threshold taken late   thresh_write_entry      the mode 0 records of channels 0 and 1 in window 39 as
                                               if they had taken the new ``THRESH0`` (settings)
report mask            thresh_write_entry      the mask of window 39's report set to 0xFFF
                                               (report-mask)
whole frame cut        tx_reset_frame_end      TX_ER added to the report that a reset first sampled
                                               at its end leaves whole (tx-error)
cut frame whole        tx_reset_frame_end      TX_ER removed from the report cut after its complete
                                               FCS (tx-error)
mixed address          mac_write_report        the low word of the first report's destination set to
                                               that of the new ``HOST_MAC``, FCS recomputed (frames)
address word alone     mac_write_report        a change of the low word of ``HOST_MAC`` alone added
                                               a cycle before the first change (mac-write)
address a cycle late   mac_write_report        the last address change moved onto the open edge of
                                               the next report (frames)
request in phy reset   dsp_reset_traffic       a request frame started on the receive wire while
                                               ``phy_reset_n`` was low (phy-reset)
phy hold kept          dsp_reset_traffic       ``phy_reset_n`` left high through the board reset, as if
                                               the reset had not restarted the hold (phy-reset)
ordinary return        early_return            ticks from the one before the first live tick after the
                                               holdover moved 15 cycles later, onto the holdover's grid
                                               (resync)
=====================  ======================  ==========================================================

Results
-------

The runs below were made by ``make sim-top`` and ``make sim-top-icarus`` on
the RTL of commit a4999ee. Every scenario's correlator records and report
payloads equal the model's.

=====================  ======  ==================================================================
Scenario               Result  Figures
=====================  ======  ==================================================================
all_channels           pass    all twelve channels at 1,763,050/50 tick, latency 647 µs
two_modes              pass    two reports, latency 620 µs
one_symbol_continuous  pass    latency 1,543 µs, the largest of the suite
adc_stop_restart       pass    rejoin after 64 ticks, latency 723 µs
all_lost_open_event    pass    ticks keep their rate across the return, latency 718 µs
zero_crossing          pass    relative times 32,979.50 and 38.64 ticks
domain_resets          pass    the report cut by the clk_tx reset is lost, the next two are
                               correct
adc_return_phases      pass    every one of the sixteen returns rejoins after 64 ticks
missing_mains          pass    the second report flags missing mains
tick_wrap              pass    first symbol before and last after the wrap at 35,328, relative
                               times 755.88 and 3,301.16 ticks, a capture of 3,000 ticks across
                               the wrap in 50 frames equal to the tick stream
capture_preamble       pass    10,000 ticks of 12 channels in 164 frames and 1,000 ticks of 2
                               channels equal to the tick stream, the report left between
                               capture frames 656 µs after its preamble, 8 responses equal to
                               the model's
host_bridge            pass    26 responses equal to the model's, a capture after the clk_sdram
                               reset equal to the tick stream, ``phy_reset_n`` released 10 ms
                               after the reset and after the bit-6 request
short_smoke (Icarus)   pass    no unknown output, and the planted unknown was seen
self-test              pass    31 of 31 planted faults caught
dsp_reset_traffic      pass    board reset from 7,586.9 to 7,591.9 µs: the second report cut
                               with TX_ER, the capture ended by it after 1,281 ticks in 21
                               frames, the request on the wire lost. Ticks numbered from 0
                               again, the ADCs admitted at tick 67, the preamble after the
                               reset at one time on all twelve channels and equal to the model,
                               13 responses equal to the model's, a capture of 3,000 ticks
                               after the reset. The request, crossing edge and frame toggles
                               reached their units in the first cycle
self-test              pass    44 of 44 planted faults caught, the 13 new ones included
=====================  ======  ==================================================================

The last two rows come from ``make sim-top`` on the working tree on top of
commit ef81a0a, in which the other twelve scenarios passed as well. The
four-state run with the same bench passed on the RTL of commit be85362.

Before the aligner was corrected, all_channels gave two different times
(ADC 0 was admitted 64 ticks before the other two, so its channels had a
different history), and all_lost_open_event and long_traffic lost a tick when
the clocks returned. Both are rows of the design review table.

early_return was added later and run alone (``make
BUILD=<dir> <dir>/top/early_return/verdict.txt``) on the working tree on top
of commit be85362, where it passes. ADC 0 came 15.3 cycles before its own
prediction (ADC 1 10.8 and ADC 2 5.8 cycles), the tick that spans the re-set
lasted 35 cycles, and the ticks after the return lie 15.0 cycles earlier
than the holdover's grid. The report gives all twelve channels one time,
12,500.00 ticks after the crossing, 678 µs after the preamble. With the
re-setting delivery taking the latest prediction again, as before the
aligner was corrected, in a copy of the working tree on top of commit
ef81a0a, the scenario fails four checks: tick-rate (a tick of 85 cycles),
samples (every live word after the return belongs to the instant after
``tick + d``), crossings (the phase 1 edge stamped -55/50 tick off) and
relative (12,499.00 ticks). The resync check passes on that run, because
the return was still early.

The frame counter reads were added later. capture_preamble, host_bridge,
domain_resets and dsp_reset_traffic were run alone, as above, on the RTL of
commit 968dcdd with the scenarios and checker of this page, and all four
pass. all_channels, two_modes, adc_stop_restart, zero_crossing, tick_wrap
and early_return were checked again on their logs from the same RTL and
pass, and the self-test caught 47 of 47 faults. The other four CI scenarios
send no request and were not run.

=================  ===========  ===============  ===================
Scenario           Request      FRAMES_SENT      CAPTURE_FRAMES_SENT
=================  ===========  ===============  ===================
capture_preamble   12,650 µs    3                0
capture_preamble   17,386.2 µs  6                5
capture_preamble   23,500 µs    9                167
host_bridge        4,102 µs     24 (23 to 24)    2
host_bridge        10,600 µs    26               2
domain_resets      20,300 µs    2                0
dsp_reset_traffic  2,600 µs     6                not read
dsp_reset_traffic  7,000 µs     9                2
dsp_reset_traffic  7,100 µs     0                0
dsp_reset_traffic  19,800 µs    4                50
=================  ===========  ===============  ===================

Every read but one had a single allowed value and read it. At 4,102 µs in
host_bridge the response to the transmit reset request ended between the
two bounds, so 23 and 24 both pass. The capture frame that this reset cut
right after its complete FCS (1,515 bytes, the last with TX_ER) is counted
in neither register, and neither is the report that domain_resets cuts at
byte 100.

Two faults were planted in copies of the same RTL. With
``CAPTURE_FRAMES_SENT`` taken again from the ring's count of frames released
by the capture FIFO, host_bridge fails frame-count at both reads (3 against
2), because the FIFO had released the cut frame, while capture_preamble and
dsp_reset_traffic pass. With the transmitter also counting frames that end
with TX_ER, host_bridge reads ``FRAMES_SENT`` one too high at both reads (25
against 23 to 24, and 27 against 26) while its ``CAPTURE_FRAMES_SENT`` stays
at 2, and domain_resets reads 3 against 2.

The PHY reset at the bench's PHY, the crossing rule after a reset, the
transmit-reset rule, the address check and the blanker checks came later.
``make sim-top`` was run with the bench, checker and scenarios of this page on
the working tree above commit fbaffef, which holds the impulse blanker, the
framer that takes both addresses when a report's framing starts and the
SDRAM outputs in I/O registers. All nineteen scenarios pass in 11 min 21 s at
three jobs while other simulations ran, and the self-test catches 56 of 56
faults. Before the blanker, the seventeen scenarios of the time were run on
the RTL and model of commit 372fc37, where all but mac_write_report passed.

With the SDRAM input registers, the registered tick set, the MAC shadows and
the checks of every ``BLANK_COUNT`` read, ``make sim-top`` on commit 189215b
passes all twenty CI scenarios at six jobs, and the self-test catches 57 of
57 faults.

======================  ======  ==================================================================
Scenario                Result  Figures
======================  ======  ==================================================================
zc_reset_levels         pass    phase 0 high across the board reset and the phase 1 rise 9
                                cycles into the first level give no stamp, the phase 2 rise at
                                cycle 26 is stamped at tick 0 and 49 cycles, relative times
                                3,700.06 and 10,286.76 ticks, the phase 0 report flags missing
                                mains
tx_reset_frame_end      pass    the reset first sampled 3 edges before TX_EN falls cuts report 0
                                after its complete FCS (215 bytes, the last with TX_ER), those
                                sampled 2 and 1 edges before leave reports 1 and 2 whole, and
                                both equal the model's
mac_write_report        pass    two changes of the addresses in use, at 10,021.4 and
                                10,251.4 µs. Report 0 carries ff:ff:ff:ff:ff:ff and
                                02:00:00:00:00:42, report 1 02:00:00:00:aa:01 and
                                02:00:00:00:00:42 (64 s alone with its check)
host_bridge             pass    the bit 4 request cuts the first capture frame in its last FCS
                                byte (1,514 bytes, the last with TX_ER), the response to the bit 6
                                request leaves in the PHY reset and its retry is answered from
                                the cache (``REQUESTS_REPLAYED`` 3)
dsp_reset_traffic       pass    board reset at 11,946 µs, the second report cut at 159 bytes and
                                the capture after 1,403 ticks in 23 frames, the read at
                                21,900 µs dropped by the PHY and its retry at 22,000 µs executed
                                as the first request of a session, with the blanker settings
                                back at their reset values and ``BLANK_COUNT`` 0
blank_all_channels      pass    4,716 samples blanked, each channel window's count equal to the
                                model's, two reports with all twelve channels at one time
blank_settings_traffic  pass    the writes are taken from the hop at 10,251.9 µs (window 38),
                                the blanker is off from 11,531.9 µs and on again from
                                12,043.9 µs, 1,469 samples blanked as the model counts them,
                                eight reports equal to the model's, five ``BLANK_COUNT`` reads
                                within the model's bounds, one of which (849 to 858) was not
                                exact
======================  ======  ==================================================================

The three new scenarios fail on the units they were written against. With
the crossing unit of commit 4dd9a13 built into the bench, zc_reset_levels
fails three checks: phase 0 is stamped when the reset ends, the phase 1 rise
inside the first level is stamped, and the phase 0 report is referred to the
false crossing (9,889.46 ticks) instead of flagging missing mains. On the
logs of tx_reset_frame_end the checker of commit 372fc37 fails reports 1 and 2
as frames cut without TX_ER. With the framer of commit 372fc37, which reads
each header byte as it frames it, and the write placed on that framer's
timing (request at 10,142.42 µs), report 0 of mac_write_report carries the
old destination and the source 02:00:00:00:00:42, so the frames, reports and
mac-write checks fail. With the shadows removed from a scratch copy of the
register file, so that each word is in use from the edge that stores it, the
present case fails mac-write twice. The addresses in use pass through
ff:ff:00:00:12:34 and ff:ff:00:00:aa:01, and report 0 carries
ff:ff:00:00:aa:01 instead of the old ``HOST_MAC``. A model with the blanker off fails blank_all_channels on 432
correlator records and 108 channel counts, and settings taken a hop late fail
blank_settings_traffic on 130 records and 18 channel counts.

=================  ===========  ===============  ===================
Scenario           Request      FRAMES_SENT      CAPTURE_FRAMES_SENT
=================  ===========  ===============  ===================
capture_preamble   12,650 µs    3                0
capture_preamble   17,386.2 µs  6                5
capture_preamble   23,500 µs    9                167
host_bridge        13,702 µs    24 (23 to 24)    2
host_bridge        24,650 µs    28               2
domain_resets      20,300 µs    2                0
dsp_reset_traffic  11,100 µs    7                not read
dsp_reset_traffic  11,300 µs    9                2
dsp_reset_traffic  22,000 µs    1                0
dsp_reset_traffic  23,900 µs    4                50
mac_write_report   10,500 µs    5                not read
=================  ===========  ===============  ===================

counters_power_up was run alone (``make BUILD=<dir>
<dir>/top/counters_power_up/verdict.txt``) on the RTL of commit bc3273a and
passed. Every counter read its expected value, and ``BLANK_COUNT`` read 0 as
the model counts. The run simulates 10.28 ms, so that the model has run
window 37, whose hop starts before the read, and took 123 s with its check.
The request leaves 8.3 µs after ``phy_reset_n`` rises. A request whose step
gives ``expect`` fails the check when it is not answered, whether the PHY
dropped it or a reset caught it.

The seed was chosen on a copy of the same RTL whose clk_dsp reset leaves
``adc_lost_edge`` of the register file alone, so each ADC's loss counter
adds the power-up value of its edge flop once. Seeds 1 to 8 pass on the RTL.
The counts on the copy below were decoded from its response frames, because
the check stops at the first counter that differs.

====  ====  ==========  ===========  ===========  ===========
Seed  RTL   Copy        ADC0_LOSSES  ADC1_LOSSES  ADC2_LOSSES
====  ====  ==========  ===========  ===========  ===========
1     pass  fail        0            0            1
2     pass  fail        1            1            1
3     pass  fail        0            0            1
4     pass  fail        1            0            1
5     pass  fail        1            0            0
6     pass  pass        0            0            0
7     pass  fail        1            0            0
8     pass  fail        1            1            1
====  ====  ==========  ===========  ===========  ===========

Seed 2 sets the edge flop of every ADC, and the copy fails with
``request at 10010.0 us: ADC0_LOSSES reads 0x1, expected 0x0 under mask
0xffffffff``. Verilator draws each power-up value from the seed and a hash
of the variable's scope and name, so seed 2 keeps these values while
``adc_lost_edge`` keeps its name and place in the hierarchy. The host
testbench covers the same flop without a random seed (adc_loss_before_reset,
and every case in four states).

Not covered
-----------

The board reset is the only clk_dsp reset that the top level runs, because
the design has no other (specification, Domain resets). A reset of clk_dsp
while the other domains run is left to the unit testbenches. A board reset
also resets the ADC domains, which then need their word alignment, so no
fresh ADC word can reach the aligner in its first cycle. dsp_reset_traffic
offers that cycle the frame toggles held through the reset instead, and the
samples check shows that no word from before the reset reaches the tick
stream. After the reset of an ADC domain alone no sample can be taken in the
first cycle either, because the ADC needs its word alignment and 64 steady
ticks, so that case checks the readmission within 1,024 ticks. Nothing can
start at the transmit pins in the first clk_tx cycle after a transmit reset,
because every queue has been flushed, so the first transfer after it is
checked where the response and report FIFOs take it. No request can reach
the MAC in its first cycle after a board reset, because the PHY is then held
in reset for 10 ms, so the receive side's first cycle is run after the
receive soft reset only. For the same reason no request can read or write a
blanker register in the first cycle after a clk_dsp reset. dsp_reset_traffic
writes two blanker settings before its board reset and reads them in the
first request after the PHY reset. The model of the part after the reset
starts from the reset values, so a hop that kept a written setting is seen
only where it changes a correlator record or the count. The bench's PHY
delivers again as soon as ``phy_reset_n`` rises, without the link
negotiation of a real PHY. A
return is placed at a slot boundary of the returning ADC (1/16 of an
instant), so only sixteen phases of the tick period can be reached, and CI
runs all of them. Events that fill the event table, and detections dropped
while it is full, are not run. A return half a period or more from its
prediction, after which the count is one tick off by the specification's
rule (Sample aligner, Tick count across a holdover), is not run at the top
level.

The 60 ns counting delay of the frame counters is not measured. A read is
bounded only by the last byte of its request and the start of its response,
and the bridge started the transmit reset of host_bridge 0.80 µs after the
last byte of its request, so a counter that lags TX_EN by less than about a
microsecond would still pass. The bit 4 request of host_bridge is placed on
the capture timing of commit 372fc37. A soft reset moves in steps of 10 ns
against the 8 ns of clk_tx, so at that phase it reaches the edge four before
TX_EN falls (a cut in the last FCS byte) or the edge two before it (a whole
frame), never the edge three before it. tx_reset_frame_end covers that edge
with a forced reset.
