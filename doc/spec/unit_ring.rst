SDRAM ring and capture reader
=============================

The ring keeps the raw samples of all twelve channels in the SDRAM, tick by
tick, so that the host can pull the samples of any frame it wants to
demodulate. The ring writer packs samples into blocks in clk_dsp. The SDRAM
controller writes the blocks, refreshes the part and serves the capture
reader, all in clk_sdram.

Layout
------

A block is 128 ticks of twelve 16-bit samples, 1,536 words, stored tick by
tick with channel ``c`` of tick ``t`` at word ``12 (t mod 128) + c``. That is
exactly three rows of 512 words. The part has 4 banks of 8,192 rows, so it
holds ``floor(32,768 / 3) = 10,922`` blocks, which is 1,398,016 ticks or
0.699 s. Block ``b`` (ticks ``128 b`` to ``128 b + 127``) always goes to slot
``b mod 10,922``. Slot ``s`` holds the linear rows ``3 s`` to ``3 s + 2``,
and linear row ``i`` is row ``i >> 2`` of bank ``i mod 4``, so the three rows
of a block are in three different banks. Rows 32,766 and 32,767 are unused.

The ring stores no valid bit. The writer stores an invalid sample as 0x8000
and a valid sample of 0x8000 as 0x8001.

Ring writer
-----------

The writer takes the tick stream and fills one block at a time into a
double buffer. The double buffer is the ring-write crossing, an asynchronous
FIFO of two block entries in EBR, with Gray-coded entry pointers of two bits
and a descriptor per entry that holds the block number (41 bits) and its
slot. An entry is handed over when its last tick has been written.

The writer never stalls the tick stream. At the first tick of every block
(``t mod 128 = 0``) it claims a free entry. When both entries are still
taken, as seen through the synchronized read pointer, or the crossing is in
reset, the whole block is dropped and ``RING_BLOCKS_DROPPED`` is
incremented. A block is therefore written whole or not at all. The writer
keeps the block number and the slot (which wraps at 10,922) as counters
beside the tick count, and both restart with it.

SDRAM controller
----------------

The controller issues one command a cycle and chooses work in this order:
refresh when due, the pending block, a capture read burst. Work is chosen at
the end of a row write or a burst, so a refresh falls between two rows of a
block. A block is written as three full rows, and every row is activated,
written with bursts of 8 and precharged. Capture reads never interleave with
the rows of one block. A capture read is one burst of 8 words with its own
activate and precharge.

=========================  ============  ================
Figure                     Value         Cycles of 7.5 ns
=========================  ============  ================
Clock                      133.33 MHz    1
CAS latency                3             3
Burst length               8 words       8
Activate to command, tRCD  20 ns         3
Precharge, tRP             20 ns         3
Active time, tRAS          42 ns         6
Row cycle, tRC             60 ns         8
Bank to bank, tRRD         14 ns         2
Write recovery, tWR        15 ns         2
Mode register, tMRD        2 cycles      2
Refresh cycle, tRFC        60 ns         8
Refresh interval, tREFI    7.8 µs        1,040
Power-up wait              100 µs        13,334
=========================  ============  ================

Every figure of the table except the clock is an assumed figure of a
256-Mbit part of speed grade 7 and must be checked against the part fitted.

Continuity
----------

The controller keeps three block numbers in clk_sdram: ``first``, the
oldest block that may be read, ``written_end``, one after the newest block
written, and ``expected``, the block that continues the ring. Block ``c``
is readable when ``first <= c < written_end``. After a reset of clk_sdram
``expected`` is unknown and ``first = written_end = 0``, so nothing is
readable.

When the controller issues the first command of block ``n``:

1. If ``expected`` is unknown or ``n`` differs from it, a block was dropped
   or the tick count restarted. The ring restarts there with
   ``first = written_end = n``.
2. Otherwise the slot of block ``n - 10,922`` is being overwritten, so
   ``first`` becomes ``n - 10,921`` when that is larger.

When its last row is written, ``written_end = expected = n + 1`` and the
entry is released. ``RING_CONT_TICK`` is ``128 first`` and ``RING_END_TICK``
is ``128 written_end``. They are sent to clk_dsp after every block through
the status handshake.

A dropped block thus discards the whole ring behind it, because the slot
of the dropped block still holds a sample of the previous lap. Rule 2 acts at
the first command of the block, and not when the block is released, so that
it never depends on the order in which the controller chooses work.

Capture reader
--------------

A capture command reaches clk_sdram through the request and acknowledge
handshake with the start tick, the tick count, the channel mask, and the
session, sequence number and source address of the request. The reader
checks in one cycle that the range lies inside the readable blocks and
inside ``RING_CONT_TICK`` to ``RING_END_TICK - 1``. It acknowledges with a
result of the result table (Interface, Register request and response) and
the two ticks. A capture that is refused ends there.

An accepted capture reads its range burst by burst in tick order and keeps
the words of the masked channels. Before it issues each read burst, in the
cycle of the read command, the reader checks again that the burst's block
is readable. When it is not, the writer has overtaken the capture, and the
capture is truncated at the last tick read. The check is made for every
burst, not once per block, because the rate-limited bursts of one block are
spread over more than 60 µs and whole blocks are written between them.

The reader issues at most one read burst every 45 cycles, which caps
capture reads at 8 x 2 bytes x 133.33 MHz / 45 = 47.4 MB/s. It also waits
while the capture data FIFO has no room for a whole frame. It builds each
capture data frame (Interface, Capture request and capture data) in the
capture data FIFO and commits the frame when its last sample is written, so
the transmitter only sees whole frames.

Bandwidth
---------

=====================================  ============  =============
Use                                    MB/s          Share of bus
=====================================  ============  =============
Raw, 16 bits at 133.33 MHz             266.7         100%
Usable at 70%                          186.7         70%
Ring writes, 12 x 2 MS/s x 2 bytes     48.0          18%
Capture reads, capped                  47.4          38%
Refresh                                none          0.8%
=====================================  ============  =============

A block takes 3 x (3 + 512 + 2 + 3) = 1,560 cycles to write out of the
8,533 cycles of its 64 µs. A read burst takes 3 + 3 + 8 + 3 = 17 cycles of
every 45. Refresh takes 8 of every 1,040. The bus is busy 57% of the time at
the read cap, under the 70% figure. Rows of a block write are not
overlapped with the next activate, which the figures above do not count on.

The writer drops a block only when an entry is not free 64 µs after the
previous block was handed over. The worst case before an entry is free is
a read burst already running (17 cycles), a refresh (11), the block (1,560)
and two refreshes between its rows (22), 1,610 cycles or 12.1 µs, plus six
cycles of pointer synchronization. The margin is more than five times, so
blocks are dropped only around a reset of clk_sdram.

A capture at the read cap reads 12 channels of one tick in 67.5 cycles,
0.506 µs, while the writer writes one tick every 0.5 µs. A capture of ``N``
ticks at the read cap is therefore not overtaken when it starts more than
about ``0.0125 N + 256`` ticks after ``RING_CONT_TICK`` of a full ring, unless the
transmitter holds it back.

Crossings
---------

The ring writes, the capture commands, the ring and capture status and the
capture data cross between domains as listed in Clock-domain crossings. The
clk_dsp side requests a status update after every block and after every
capture command. ``CAPTURE_FRAMES_SENT`` is counted in clk_sdram from the
capture FIFO's synchronized read pointer and travels with the status. A
reset of clk_sdram alone is described in Domain resets.

Model
-----

``formal/murphi/ring.m`` models the writer, the two-entry FIFO with
pointers that reach the other side after any delay, the controller (refresh,
block writes row by row, capture read bursts), the continuity registers, the
capture reader and resets of clk_sdram, one rule per cycle of either domain.
It uses 3 slots, 3 rows per block, 8 blocks (more than two laps), captures of
1 to 3 blocks and up to two resets. Every row carries the number of the block
written into it, so a read of another lap, a dropped block or a never
written row fails an assertion. Handing over an entry that the controller
has not yet released also fails one. Timing is not modelled, so the writer and
controller run at every ratio of speeds, which covers the read cap, drops
from a full FIFO and overtaking. A liveness property requires that the writer
can always finish and the FIFO and capture drain.

The model leaves out the tick count restart of a clk_dsp reset (rule 1
covers it the same way as a drop), the channel mask and frame assembly,
partial blocks at the ends of a range, the wrap of slot numbers at 10,922,
and a reset of clk_tx. It checks neither the bandwidth figures nor the
timing of the SDRAM interface.

``make model`` runs it in 11 s (1,090,996 states) with no error, and plants
three bugs that it must catch (run record of the protocol models).

=====================  ==========================================================
Planted bug            Counterexample
=====================  ==========================================================
no restart on a gap    Blocks 0 and 1 fill the FIFO, so block 2 is dropped, and
                       block 3 is written into slot 0. ``first`` only moves to 1,
                       and a capture of block 2 reads slot 2, which was never
                       written (in a longer run it holds the previous lap)
check once per block   A capture reads the first row of block 0. Block 2 was
                       dropped, block 3 is then written whole into slot 0, and
                       the second read returns a row of block 3
full test off by one   The writer takes a third entry while the pointer it sees
                       is two behind, and block 2 lands on block 0 before the
                       controller has written it
=====================  ==========================================================

Test plan
---------

Ring tests run in the top-level testbench with the SDRAM model and compare
every capture frame with the samples of the tick stream.

=========================  ======================================================================
Test                       Case and expected result
=========================  ======================================================================
ring_drop_gap              hold clk_sdram in reset for three blocks, then capture across the gap,
                           just after it and wholly after it. The first two are refused with
                           result 0x11, the third matches
ring_slow_sdram_drop       run clk_sdram slow enough that blocks are dropped for lack of a free
                           entry (counterexamples no restart on a gap and full test off by
                           one), then capture before, across and after the last drop. Only
                           the range after it is accepted, and it matches
ring_block_overtaken       start a capture near the oldest tick and stall the transmitter until
                           the writer passes it (counterexample check once per block). The
                           capture ends truncated, and every sample sent matches its tick
ring_sdram_reset_capture   reset clk_sdram during a capture. ``CAPTURE_STATE`` reads aborted,
                           no later frame of it is sent, and the next capture is accepted only
                           after ``RING_CONT_TICK``
ring_reset_first_cycle     send a capture request in the first cycle after clk_sdram leaves
                           reset. It is refused with result 0x11 or 0x12, never accepted
ring_busy                  a second capture request while one runs is refused with 0x13 and the
                           first one completes
ring_invalid_marking       lose an ADC during a capture. Its channels read 0x8000, and a valid
                           full-scale sample of 0x8000 reads 0x8001
ring_rate                  a capture of 12 channels runs at no more than 47.4 MB/s of reads and
                           no ring block is dropped
=========================  ======================================================================
