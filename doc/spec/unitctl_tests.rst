Unit testbenches of the acquisition and reporting control units
===============================================================

Five testbenches in ``sim/unitctl`` check the sample aligner with its
deserializers, the event arbiter with the zero-crossing unit, the report path,
the MAC addresses from the register file to the framer and the dual-clock
FIFO against the specification. The SDRAM ring's testbench,
whose cases are listed at the end, runs with ``make sim-ring``. ``make sim-unitctl`` runs
every test, ``make sim-unitctl-<bench>`` the tests of one bench, and both
exit non-zero when a test fails. A test passes only when its simulation ends
with its own pass line, so a crash, a time-out, a missing input file or an
unparsed line fails it. Outputs are written into ``build/unitctl/``. The
aligner and arbiter benches run under Verilator. The report path, MAC address
and FIFO benches run under Icarus, which also checks that the RGMII outputs are never
unknown and that the FIFO outputs are known after the first reset.

Aligner
-------

Three ``adc_deserializer`` instances, each on its own bit clock, feed one
``sample_aligner``. The testbench drives the bit pairs that the IDDRX1F cells
would present, with the earlier bit in bit 1. The three ADCs share one
sampling grid, as they share one oscillator, and their bit clocks run 100 ppm
fast or slow against clk_dsp with skews of 0, 35 and 65 ns. ADC 1 starts its
words on the falling edge. Word ``n`` carries ``{adc, lane, n[11:0]}`` on every
lane, so each tick sample names its ADC, its lane and its instant. After a
clock returns, the first 20 words carry an instant 1,000 below the true one,
as the ADC pipeline would, so that a sample admitted too early is seen.

Every delivery and every tick is checked.

* A word of an unbroken run is whole, is the word that has just ended, and
  toggles ``frame_toggle`` at the third rising edge after the pair holding its
  last bit. No word is delivered while the deserializer is in reset.
* Tick numbers start at 0 after a clk_dsp reset and rise by one. Ticks are 48
  to 52 cycles apart, or 25 to 76 cycles across a return out of holdover.
* Every live ADC of a tick carries the instant it delivered 50 to 300 ns
  before the strobe, all live ADCs carry the same instant, and an ADC keeps its
  instant offset for as long as it stays live. A word paired with the wrong
  tick is 500 ns older and fails.
* A non-live ADC has clear valid bits and zero samples. An admitted ADC whose
  clock runs is never dropped, so the other channels never stall.
* A returning ADC is valid within 1,024 ticks of the first edge of its clock,
  and within the rejoin times of Sample aligner, Rejoin time, both beside a
  live ADC and after every ADC was lost.
* With every clock stopped, ``all_lost`` is set, no ADC is live and the mean
  tick period over the holdover is within 0.03 ns of the sampling period.
* No tick is issued during a clk_dsp reset, and no ADC is admitted earlier
  than 64 intervals of 48 cycles after the reset ends.

``all_lost_long_return`` stands for a long stop by construction. The
sampling grid returns at ten offsets from the flywheel's prediction, 5 cycles
apart, which covers any phase drift of the stop, and the ADC rate changes
from one end of the drift range to the other at every return. The first
holdover lasts 20,000 ticks.

``all_lost_return_phases`` keeps the instant numbers across each stop of all
three clocks and brings the grid back so that every instant arrives a set
number of cycles from the flywheel's prediction of its own tick, aimed from
the flywheel's phase and period during the holdover. The phases are 11, 15,
20, 24, 25, 26 and 30 cycles early and late, and 6 cycles early and late. The
three ADCs have no skew and one word phase in this test, so the re-setting
delivery has the aimed phase. The bench reads the flywheel's phase in the
cycle of the re-setting delivery and requires that delivery within 1.5 cycles
of the aimed phase. After the return every ADC must carry the instant offset
it had before the stop when the delivery was less than half a period from its
own prediction or exactly half a period early, one more when it was further
early, and one less when it was half a period late or more. The two returns
inside the window must be admitted without a re-set, and the others with
exactly one.

Arbiter
-------

``event_arbiter`` and ``zero_crossing`` are driven through ``tick_register``
with a tick every ``TICK_CYCLES`` cycles, the detection records of the four
correlators in lockstep (one ``det_done`` per window and correlator, channel
``c`` at 40 ``TICK_CYCLES`` + 1,024 ``c`` cycles after the hop tick), the
zero-crossing pins and the ADC-live level. ``TICK_CYCLES`` is a parameter of
the bench. It is 50 in the main build and 25 in a second build that runs
only the 25-cycle case below. The stimulus states the tick period it was
written for, and a bench of another period stops with a failure. A pin
rises in cycle ``k = s + f - ZC_GLITCH - 3``, where ``s`` is the strobe
cycle of tick ``t``, so that the rule of the zero-crossing unit stamps it
``(t, f)``. Crossings of the same cycle on several phases rise together.
The bench compares the stamps it sees with the model's list.
Records are taken with a random delay of 0 to 220 cycles.

In every case the bench also logs each hop strobe of the tick stream and
each cycle with ``hop`` of the registered set, together with the stamps,
valid bits and missing flags that the arbiter copies in that cycle. Every
hop tick of the stream, tick 511 after reset included, must be decoded
exactly one cycle after its strobe with its own count, and the corrected
stamps and flags of the copy must equal those of the model's snapshot for
that tick.

``arbiter_vectors.py`` writes the stimulus and the expected records. For a
case of ``tests/cases`` it reads ``det.txt``, ``tick.txt`` and
``report.txt`` of the model's vectors, and first reruns the model's own event
arbiter from ``det.txt`` to confirm that the stimulus gives the model's
``report.txt``. The directed cases are built from the event rule and their
expected records come from the same model code. Every record field is
compared bit for bit with the report payload, with the record index as the
sequence number. The holds must follow the model's hits in order, the drop
count must match, and every record must leave between the last detection of
the window that closes it and the first detection of the next window.

A directed case can also change ``merge_tol`` a set number of cycles after a
given hit leaves the queue. The bench reads ``queue_pop`` 1 ns into every
cycle, counts the hits taken and drives the new value from the cycle that
lies that many cycles after the pop, so a delay of 0 puts it on
``merge_tol`` in the pop cycle itself. The model takes the new value before
that hit when the delay is 0 and after it otherwise. The check requires
every change on its cycle and ahead of the pop of the next hit. The
generator refuses a change whose records would stay the same if it applied
from one hit later or, when it comes after the pop, from its own hit.

==========================  =================================================================
Directed case               Contents
==========================  =================================================================
two_modes_200_ticks         mode 0 on channels 2 and 9 and mode 2 on channel 2, 200 ticks
                            later, two events
repeats_across_channels     mode 3 over three windows, channels peaking on repeats -3 to 4 of
                            the first detection, a tie in metric, matches at exactly
                            ``MERGE_TOL`` and at one more, a repeat span of ``R``, three events
one_symbol_then_continuous  one symbol on channel 4, then a detection every hop on channel 7
                            half a symbol off, the first event closes one hop after its
                            detection
table_full                  eleven unrelated detections in one window, eight events, three
                            drops, eight records at one close with flag bit 2 on the first
zc_before_after             events 41 ticks before, 10 ticks after, exactly at and one unit
                            before the corrected crossing, 38 ticks after, and on the other
                            phases
missing_mains_boundary      crossings 50,000 and 49,999 ticks before the close, a phase
                            without any crossing, an event before any crossing
all_lost_close              no ADC live from before a hop tick to after its close
tick_wrap                   ticks numbered from 4,096 before the wrap, events that merge,
                            close and reach back a repeat across it, relative times to
                            crossings on either side, a missing-mains boundary 50,000 ticks
                            after a crossing before it, and ADCs lost at three hop ticks
merge_tol_mid_hit           ten mode-3 episodes, each with two events a quarter and a half
                            symbol off the repeats of a third, so that the third is scanned
                            last and a hit is tested on it about 60 cycles after its pop.
                            One hit lies 600 after its repeat 4 and the next 600 before its
                            repeat 3. ``MERGE_TOL`` changes between 1,000 and 300 at 0, 1, 2,
                            3, 5, 8, 13, 21, 30 and 40 cycles after the pop of the first, so
                            that the first merges or opens by the old value and the second
                            by the new one
zc_hop_step_50              each phase steps its crossing one cycle per hop over the hop tick
                            ``h`` of windows 2 to 53, from ``(h - 1, 49)`` through ``(h, 0)``
                            to ``(h, 49)`` and ``(h + 1, 0)``, the three phases 17 steps
                            apart. An event on each phase in window ``w - 1`` lies between
                            the crossings of the two hops before ``h``. Only the crossing at
                            ``(h - 1, 49)`` belongs to the copy, and the event closed with it
                            carries flag bit 0. Every other event is referred to the crossing
                            two hops back
zc_hop_step_25              the same with 25-cycle ticks over windows 2 to 28, the phases 9
                            steps apart. The cycles field then runs from 0 to 24 and never
                            reaches its saturation at 49, so the steps are ``(h - 1, 24)``,
                            ``(h, 0)`` to ``(h, 24)`` and ``(h + 1, 0)``. Times stay in 1/50
                            tick, so a stamp of cycle 24 is taken as 24/50 of a tick
==========================  =================================================================

Report path
-----------

``report_framer``, ``async_fifo`` (framed, 2,048 bytes) and ``mac_tx`` run on
clk_dsp and on a clk_tx of 8.0008 ns with its own phase. Random records are
offered back to back and then with gaps. A receiver at the RGMII outputs
takes the low nibble from ``txd_rise``, TX_EN from ``txctl_rise`` and TX_ER
from the two control bits. A whole frame has seven bytes 0x55, 0xD5,
``HOST_MAC``, ``DEVICE_MAC``, 0x88B5, the 188-byte payload of the record with
its sequence number and the FCS, computed by the bench. Frames come in
sequence order, each after its last byte was queued, and at least 12 idle
bytes apart. clk_tx pauses for 30 µs once, so that whole frames queue up and
leave back to back.

Twelve resets of each domain fall on frames already on the wire, each
asserted and released on its own clock. A cut frame must end with TX_ER, and
TX_EN may stay up for at most that byte. No record and no byte may be taken
from one cycle after a clk_dsp reset is asserted, or from one clk_tx cycle
plus three clk_dsp cycles after a clk_tx reset is asserted, until the reset
ends, and the framer offers no byte during its own reset. No frame queued
before a clk_tx reset is sent after it. A record offered in the first cycle
after the reset ends must be taken within 210 cycles, the 8 cycles in which
the FIFO's write side accepts again and the record's 202 bytes, and its frame
must arrive whole. After a clk_dsp reset the sequence numbers restart at 0.

MAC addresses
-------------

``register_file`` and ``report_framer`` run on one clk_dsp, with the framer's
addresses taken from the register file and its output always ready. The
bench drives the register file's access port as the register bridge does, one
operation a cycle, and offers a record to the idle framer in a chosen cycle,
so the edge that frames byte 0 is known exactly. It checks that edge against
the framer itself. Every frame's destination and source are compared with the
pair that the interface rule gives. A pair that holds one word of the old
address and one of the new is reported as such.

A write taken at the access port at edge ``A`` is stored at edge ``A + 1``,
and the address is in use from the second cycle after that edge. A frame whose
byte 0 is framed at edge ``F`` therefore carries the new address exactly when
``F - A`` is 3 or more.

================  =========================================================================
Test              Stimulus and check
================  =========================================================================
mac_sweep         22 frames, each with a request of four writes, ``HOST_MAC`` as a pair and
                  then ``DEVICE_MAC`` as a pair, in alternating word order. The write that
                  completes ``HOST_MAC`` is taken from 12 edges before to 9 edges after the
                  framing edge, one edge further each time, and that of ``DEVICE_MAC`` two
                  edges later. Each address must change from old to new exactly once over
                  the sweep, at ``F - A`` = 3, and the next frame must carry both new pairs
mac_word_alone    the low word of ``HOST_MAC`` written alone, with a frame at ``F - A`` = 3
                  and two later ones, the waiting word read back beside the old high word
                  and written again while it waits. The high word then completes it, with
                  a frame at ``F - A`` = 2 that keeps the old address and a later one that
                  carries the new. The high word of ``DEVICE_MAC`` alone, then its low word
                  300 cycles later with a frame at ``F - A`` = 3. A low word left waiting
                  across a clk_dsp reset, then the high word alone, which must wait and
                  read back beside the reset low word
================  =========================================================================

FIFO
----

``async_fifo`` with 17-bit words, 16 entries and frame marks is written and
read with random valid and ready at 10 and 8.0008 ns, with a slow reader at
23.3 ns and with a slow writer at 31.7 ns. Every word carries a sequence
number and the writer's epoch, which moves on when the write side must have
been cleared by a reset of either side, so loss, duplication and reordering
are seen. Forty resets of 2 to 10 cycles are applied to each side, asserted
and released on that side's own clock. The reset side must show not-ready
from its first clock edge in reset, and the other side from one cycle of the
reset side's clock plus three of its own, until the reset ends. Words of an
older epoch may still be read until the read side must be cleared, and never
after. After a read-side reset inside a frame the rest of that frame is
dropped by the FIFO, and the bench expects exactly that. ``rd_frame_ready``
must never be asserted while no frame mark is among the words written and not
yet read. A write offered in the first cycle after a reset must be taken
within 8 cycles. At least 1,000 words must be compared.

Results
-------

Run times are single-core wall times on a build machine that ran other
jobs. The model vectors of the nine arbiter cases take 4 to 6 s each, and
11 s when the machine is loaded. ``make sim-unitctl`` took 56 s with two jobs, 104 s of CPU
time, including the builds and the vectors.
With the two hop-step cases and the 25-cycle build,
``make sim-unitctl-arbiter`` alone took 45 s with three jobs.

=======  ===========================  ===============================================  ======  ======
Bench    Unit                         Checked                                          Time    Status
=======  ===========================  ===============================================  ======  ======
aligner  sample_aligner,              steady +100 ppm and -100 ppm, mean period        0.4 s   pass
         adc_deserializer, sync_bits
aligner                               adc_stop_restart, each ADC stopped and back      0.2 s   pass
aligner                               adc_return_every_phase, ADC 2 (latest) back at   1.0 s   pass
                                      50 phases of the tick, 1 cycle apart
aligner                               adc_return_every_phase_early, the same for       1.1 s   pass
                                      ADC 0 (earliest)
aligner                               all_lost, 3,000 ticks of holdover and return     0.6 s   pass
aligner                               all_lost_long_return, ten returns at any phase   2.5 s   pass
aligner                               all_lost_return_phases, 16 returns out of        0.5 s   pass
                                      holdover, each checked against its own tick
aligner                               adc_reset, each ADC domain reset alone           0.2 s   pass
aligner                               dsp_reset, clk_dsp reset in mid-traffic          0.1 s   pass
arbiter  event_arbiter,               nine directed cases above                        0.4 to  pass
         zero_crossing                                                                 2.2 s
arbiter                               model vectors of two_modes,                      1.1 to  pass
                                      one_symbol_continuous, repeats, zero_crossing,   2.3 s
                                      missing_mains, partial_invalid, all_channels
arbiter                               model vectors of own_frame_hold and jammers      1.1 to  pass
                                                                                               2.8 s
arbiter                               zc_hop_step_50, 52 hops, 156 records             2.8 s   pass
arbiter                               zc_hop_step_25 on the 25-cycle build, 27 hops,   1.6 s   pass
                                      81 records
report   report_framer, async_fifo,   frames, back to back and with gaps               2.7 s   pass
         mac_tx, crc32
report                                tx_reset, clk_tx reset on frames on the wire     2.9 s   pass
report                                dsp_reset, clk_dsp reset on frames on the wire   2.5 s   pass
mac      register_file,               mac_sweep, 44 frames, both addresses new from    2.4 s   pass
         report_framer                ``F - A`` = 3
mac                                   mac_word_alone, 10 frames and 4 reads            0.9 s   pass
fifo     async_fifo                   random, slow_read, slow_write                    0.2 to  pass
                                                                                               0.7 s
fifo                                  wr_reset, rd_reset, 40 resets each               0.5 s   pass
=======  ===========================  ===============================================  ======  ======

``all_lost_long_return`` failed on the specification's earlier figure of
132 ticks for the rejoin after every ADC was lost, at 132.1 to 132.4 ticks.
After the aligner admits every qualified ADC together it passes, with a worst
rejoin of 68.5 ticks.

Each bench was seen to fail on a planted change in a scratch copy of the RTL.

==============================================================  ============================  ==========================================
Planted change                                                  Test                          Failure
==============================================================  ============================  ==========================================
admission after 2 windows instead of 64                         adc_return_every_phase        pipeline instant -576 paired with 424
no tick while no ADC is admitted                                all_lost                      no tick for 100 µs
holdover period set to the nominal 50 cycles                    all_lost                      holdover period 500.0000 against 499.9500
word end on the odd bit never matched                           steady                        ADC 1 not back in 1,024 ticks
merge tolerance made exclusive                                  repeats_across_channels       masks and first times differ
tolerance bounds taken from ``merge_tol`` instead of the copy   merge_tol_mid_hit             records of the nine episodes with a delay
                                                                                              of 1 or more differ, 40 records for 41
copy of ``MERGE_TOL`` taken one cycle after the pop             merge_tol_mid_hit             records of the episode with delay 1 differ
copy taken from ``merge_tol`` registered once more              merge_tol_mid_hit             records of the episode with delay 0 differ
missing mains after 50,001 ticks                                missing_mains_boundary        flag bit 0 and relative time differ
arbiter and zero-crossing unit of the previous commit           tick_wrap                     6 records for 8 reports, 84 field errors
zero-crossing unit that skips tick 0 as the reset crossing      tick_wrap                     flag bit 0 and relative time differ
crossing input without its delay register                       zc_hop_step_50,               report 3 flag bit 0 set, relative 0 for
                                                                zc_hop_step_25                0x3677, and a relative time one unit
                                                                                              high on most other reports
crossings stamped with the unregistered tick count (bench       zc_hop_step_50                copy at tick 2047 holds 103468 for
wiring)                                                                                       103418, a tick late
``hop`` decoded from the registered count, a cycle late         zc_hop_step_25                hop decode of tick 511 two cycles after
                                                                                              its strobe, and report 3 flag bit 0 set
live channel mask with the ADC order reversed                   tick_wrap                     live mask of two reports differs
gap of 9 instead of 12 bytes                                    frames                        gap of 10 bytes
live channel mask one bit to the left in the frame              frames                        payload differs from its record
FCS sent without inversion                                      frames                        every frame is not a whole report
no drop of the rest of a flushed frame                          tx_reset                      frame of 191 bytes without TX_ER
each MAC address word in use from the edge that stores it       mac_sweep                     ``HOST_MAC`` 0a10c0de0011 has one word of
                                                                                              each pair at ``F - A`` = 1, both
                                                                                              addresses new from ``F - A`` = 2
each MAC address word in use from the edge that stores it       mac_word_alone                the waiting low word ffffa1b2c3d4 framed
                                                                                              3 edges after its write, and 5 more
Gray code of ``v ^ (v >> 2)``                                   random                        20 words compared, then stuck
write side not cleared by a read-side request                   rd_reset                      word of an older epoch after the flush
==============================================================  ============================  ==========================================

Not covered
-----------

The aligner's ADCs keep one frequency for a whole run, with no wander, and
the bit pairs reach the deserializer one bit-clock cycle after they are
sampled. The arbiter bench runs the ticks at exactly 50 or exactly 25 cycles
and does not reset clk_dsp. ``ZC_ADC_LATENCY`` and ``ZC_GLITCH`` keep their reset values
in every case, and ``MERGE_TOL`` changes only in merge_tol_mid_hit, never
while a close is running. The report path bench carries report frames
only, and the MAC address bench frames only from an idle framer, so a record
that waits for room in the report FIFO is left to the top level. Responses and capture frames through the transmitter are checked by
the host link's testbench, the ring's testbench and the top level.

SDRAM ring testbench
--------------------

``sim/unitctl/ring/tb_ring.sv`` runs ``sdram_ring`` under Verilator with the
SDRAM model of the top-level testbench at its pins and a receiver on clk_tx
that takes the capture bytes and stalls a set share of cycles at random.
Ticks come every 50 clk_dsp cycles unless a case sets another spacing. A
sample is a hash of its tick, its channel and the number of restarts of the
tick count, with a full-scale sample at a fixed place every 97 ticks.
``make sim-ring`` runs every case, ``RING_JOBS`` at a time, and a case passes
only on its own pass line. In every case the bench checks:

* each ring write at the SDRAM pins against the layout and the samples of a
  recent block, and the continuity rules from the blocks seen written
* each capture frame byte for byte, the header fields and every sample
  against the tick stream
* each capture result against the ring seen at the pins, and
  ``CAPTURE_STATE`` after each capture
* the read pacing, at most ``36 + T / 45`` bursts in any ``T`` cycles
* that no capture byte is offered while clk_tx or clk_sdram is in reset, that
  no frame is taken before it is whole, and that the SDRAM model reports no
  violation
* that every registered decode equals the terms it stands for in every cycle:
  the crossings' response enables, the reader's request decode and frame tick
  carry, and the writer's block position and divider flag
* that the writer never takes a tick while it still sends the one before.

========================  ==================================================================
Case                      Contents
========================  ==================================================================
ring_drop_gap             clk_sdram in reset for three blocks, then captures across the
                          gap and just after it (refused with 0x11) and wholly after it
ring_slow_sdram_drop      clk_sdram at 20 MHz until four blocks are dropped and the ring
                          has restarted three times, then captures before, across and
                          after the last restart at full speed
ring_block_overtaken      on a full ring, a capture 20 blocks above the oldest with the
                          receiver held until the writer passes it, which ends truncated
ring_overwritten          on a full ring, requests before ``RING_CONT_TICK`` refused and
                          a capture with mask 0x0F3
ring_sdram_reset_capture  clk_sdram reset for 2 µs during a capture, which ends aborted,
                          then the old ticks refused and a capture after the reset
ring_reset_first_cycle    requests during a clk_sdram reset and in the first cycle after it
ring_busy                 a second request while a capture runs, refused with 0x13
ring_invalid_marking      ADC 1 lost for 270 ticks of a capture with mask 0x8B4
ring_rate                 10,000 ticks of twelve channels at the read cap
ring_refresh_traffic      captures back to back for 3 ms, a refresh every 7.8 µs
ring_slot_wrap            captures across the wrap of the slot number at 10,922
ring_empty_request        counts of 0 and 1,398,017 and an empty mask, then a capture of
                          one frame
ring_dsp_reset_capture    clk_dsp reset during a capture, the tick count restarting
ring_tx_reset_capture     clk_tx resets during two captures, and a request in the first
                          cycle after the second
ring_powerup_drop         blocks started during the power-up sequence dropped and
                          counted, at power-up and after a clk_sdram reset
ring_tick_wrap            captures across the wrap of the tick count at 2^48
ring_fast_ticks           ticks 14 cycles apart, the shortest spacing the writer takes
ring_capture_skid         every order of the reader's skid buffer, below
ring_held_capture_lap     captures held back by the receiver until the writer is one block
                          short of their next block, one block past it and 16,500 blocks
                          past it, below
========================  ==================================================================

ring_overwritten and ring_block_overtaken share one run of 210 ms with a
tick every 15 cycles, so that the ring is full.

The capture reader hands its bytes to the capture FIFO through a skid buffer
of two entries, the port entry (``fifo_valid``) and the spare
(``spare_valid``). The reader starts a frame in the FIFO only while at most
one earlier frame is still in it, so the FIFO never fills. Its ready falls
only while a reset of clk_tx or clk_sdram flushes it, and a running capture
is aborted two cycles later. The spare therefore fills only in those two
cycles. ring_capture_skid brings about each order of the two entries and
counts it by hierarchical reference into the reader.

The case first runs a capture of 900 ticks of all channels while the
receiver is held for 30 µs out of every 36 µs. It then makes 24 captures of
600 ticks and resets clk_tx for 64 clk_dsp cycles during each, after its
first frame has arrived, when the reader drains byte 0, 2, ... 14 of a frame
or one of the 16 bytes up to its last one. Next, a capture is accepted while
clk_tx is still in reset, so that it is aborted while the last byte for the
frame cut before it is still owed. Last, clk_sdram is reset in the cycle in
which the FIFO's ready falls during a clk_tx flush, and a capture of 700
ticks closes the case. Every capture after an abort must send its frames
from index 0, and a frame of one byte fails, so a last byte that is missing
or extra after a flush is seen.

The case fails when an order of the table was never seen, when the FIFO
refuses a byte more than 200 clk_sdram cycles after the last reset, or when
the spare is full while the port entry is empty. The counts are those of the
run given at the end of this section, and the run on top of commit be85362
gave the same.

==============================================  ===========================================  =======
Order                                           Made by                                      Cycles
==============================================  ===========================================  =======
port entry alone                                every frame                                  112,008
port entry alone, FIFO not ready                clk_tx resets with no byte behind it         28
last byte of a frame alone in the port entry,   clk_tx resets swept over the end of a frame  3
FIFO not ready
both entries full                               clk_tx resets while a frame is drained       49
last byte of a frame in the spare               clk_tx resets swept over the end of a frame  4
clk_tx abort with both entries full             every clk_tx reset in mid-frame              24
clk_sdram reset with both entries full          the clk_sdram reset of the case              1
abort while a last byte is owed                 the capture accepted during a clk_tx reset   1
two frames waiting in the FIFO                  the held receiver                            146,970
==============================================  ===========================================  =======

The spare never moves on to the FIFO port while a capture runs, because the
abort empties both entries first. The case reports that count, which was 0 in
every run. The spare's data (``spare_data`` and the spare side of the
``fifo_data`` and ``loaded_open`` selects) therefore never reaches a port, and
a fault there is equivalent. Tying ``byte_ready`` high is equivalent too,
because the drain does not wait for it and the byte it would hold back is
dropped by the abort.

Each change below was made in a copy of the reader and run twice. All 18
cases ran on commit bcd3e43 with an earlier version of ring_capture_skid,
which read the FIFO's full flag, and the final ring_capture_skid ran alone on
the working tree on top of commit 968dcdd. ring_capture_skid failed on the
same changes in both runs, and in the first every case not named passed.

===============================================  =========================  ==================================
Planted change in ``capture_reader``             Failing cases              Failure
===============================================  =========================  ==================================
``fifo_data`` always from ``byte_data``          none, equivalent
``spare_data`` loaded in every cycle             none, equivalent
``spare_valid`` never set                        ring_capture_skid          spare never set, and three more
                                                                            orders never seen
``previous_open`` held at 0                      ring_capture_skid,         frame index 1 where 0 was expected
                                                 ring_tx_reset_capture
``loaded_open`` always from ``byte_data``        none, equivalent
``byte_ready`` tied high                         none, equivalent
``frame_open`` always ``loaded_open``            ring_capture_skid          frame index 1 where 0 was expected
``loaded_open`` cleared by an abort              ring_capture_skid          frame index 1 where 0 was expected
spare not emptied by an abort                    ring_capture_skid,         spare full with the port entry
                                                 ring_tx_reset_capture      empty, a capture frame of 1 byte
port entry not emptied by an abort               ring_capture_skid          a capture frame of 1 byte
===============================================  =========================  ==================================

Only the coverage count of ring_capture_skid sees ``spare_valid`` never set,
because the byte that the spare would hold is dropped by the abort either
way. That change is row F7 of the planted faults, drawn from the lines of the
skid buffer alone with ``faults.py draw --seed 11 --from-anchor "// skid
buffer by the fifo"``. ``faults.py run --only F7`` on the working tree on top
of commit be85362 found it caught in 265 s, after the clean copy passed.
Rows F5 and F7 are now checked by ring_capture_skid alone, which caught
them in 153 s and 130 s with the RTL and table of commit 7e3f69f.

A capture whose frames cannot leave waits with its next burst pending while
the writer goes on. ring_held_capture_lap holds the receiver, so that the
capture FIFO is not read, and runs the ticks 14 cycles apart. The reader
then stops with two frames waiting, and the bench finds the block of its next
burst from the bursts read at the SDRAM pins, 192 to a block, counted from
the block of the start tick.

The first capture of 20 blocks starts 24 blocks below the newest of a ring
that is still filling. It is held until its next block is the oldest of the
ring, a lap less one block after that block was written. It is then released
with a tick every 1,000 cycles, so that the writer cannot reach the block
while the reader catches up, and it must send the whole block untruncated.
It is held again until the writer has passed its new next block by one
block, and must then end truncated. The second capture of 20 blocks starts
20 blocks above the oldest of the full ring and is held until the writer has
passed its next block by 16,500 blocks. This is more than the 2^14 blocks
that the reader's 15-bit distance above ``first`` can follow (SDRAM ring and
capture reader, Model), and the capture must end truncated as well. A
truncated capture must send exactly the whole ticks of the bursts read before
the hold, and no burst may be read after it. Every sample sent is checked
against its tick, as in all cases, so a sample of a later lap sent under an
earlier tick fails.

The case simulates 494 ms, nearly all of it in the lap that fills the ring
and the 16,500 blocks of the second hold, and took 281 to 293 s on one core.
It therefore has a time-out of 1,200 s and is started ahead of the other
cases. Each run below was ``tb_ring +test=ring_held_capture_lap
+tick_period=14 +time_limit=650e6`` with the testbench of the working tree on
top of commit 31f51bd. The planted changes were made in copies of
``capture_reader`` of commit 31f51bd.

==============================================  ===============================================
RTL                                             Result
==============================================  ===============================================
commit 31f51bd                                  fail, the second capture reads bursts of a
                                                later lap and completes untruncated
working tree on top of commit 31f51bd, with     pass
``ring_intact`` cleared by a negative distance
readable flag without the distance test         fail, both captures held past their next
                                                block read a later lap and complete
block at distance 0 refused                     fail, the first capture ends truncated while
                                                its next block is still the oldest, and the
                                                second fails as on commit 31f51bd
==============================================  ===============================================

On the working tree on top of commit 968dcdd, ``make sim-ring
RING_JOBS=3`` passed all 18 cases in 3 min 45 s, the Verilator build
included, on a machine that ran other jobs. The shared run of
ring_overwritten and ring_block_overtaken took 141 s, ring_rate 7.3 s,
ring_tick_wrap 5.5 s, ring_capture_skid 3.0 s for 6 ms of simulated time with
59 frames, and every other case 2.6 s or less.

With ring_held_capture_lap added, ``make sim-ring RING_JOBS=3`` on the working
tree on top of commit 31f51bd passed all 19 cases in 6 min 13 s, the
Verilator build included, and ring_held_capture_lap took 293 s of it.
