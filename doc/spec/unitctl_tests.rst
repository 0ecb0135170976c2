Unit testbenches of the acquisition and reporting control units
===============================================================

Four testbenches in ``sim/unitctl`` check the sample aligner with its
deserializers, the event arbiter with the zero-crossing unit, the report path
and the dual-clock FIFO against the specification. ``make sim-unitctl`` runs
every test, ``make sim-unitctl-<bench>`` the tests of one bench, and both
exit non-zero when a test fails. A test passes only when its simulation ends
with its own pass line, so a crash, a time-out, a missing input file or an
unparsed line fails it. Outputs are written into ``build/unitctl/``. The
aligner and arbiter benches run under Verilator. The report path and FIFO
benches run under Icarus, which also checks that the RGMII outputs are never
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

``event_arbiter`` and ``zero_crossing`` are driven with a tick every 50
cycles, the detection records of the four correlators in lockstep (one
``det_done`` per window and correlator, channel ``c`` at 2,000 + 1,024 ``c``
cycles after the hop tick), the zero-crossing pins and the ADC-live level.
The pins are changed so that each crossing is stamped with its listed tick and
cycle count, and the bench compares the stamps it sees with that list.
Records are taken with a random delay of 0 to 220 cycles.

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
report   report_framer, async_fifo,   frames, back to back and with gaps               2.7 s   pass
         mac_tx, crc32
report                                tx_reset, clk_tx reset on frames on the wire     2.9 s   pass
report                                dsp_reset, clk_dsp reset on frames on the wire   2.5 s   pass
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
live channel mask with the ADC order reversed                   tick_wrap                     live mask of two reports differs
gap of 9 instead of 12 bytes                                    frames                        gap of 10 bytes
live channel mask one bit to the left in the frame              frames                        payload differs from its record
FCS sent without inversion                                      frames                        every frame is not a whole report
no drop of the rest of a flushed frame                          tx_reset                      frame of 191 bytes without TX_ER
Gray code of ``v ^ (v >> 2)``                                   random                        20 words compared, then stuck
write side not cleared by a read-side request                   rd_reset                      word of an older epoch after the flush
==============================================================  ============================  ==========================================

Not covered
-----------

The aligner's ADCs keep one frequency for a whole run, with no wander, and
the bit pairs reach the deserializer one bit-clock cycle after they are
sampled. The arbiter bench runs the ticks at exactly 50 cycles and does not
reset clk_dsp. ``ZC_ADC_LATENCY`` and ``ZC_GLITCH`` keep their reset values
in every case, and ``MERGE_TOL`` changes only in merge_tol_mid_hit, never
while a close is running. The report path bench carries report frames
only. Responses and capture frames through the transmitter are checked by
the host link's testbench, the ring's testbench and the top level.
