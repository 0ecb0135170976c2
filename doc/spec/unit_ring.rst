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
0.699 s. Block ``b`` holds ticks ``128 b`` to ``128 b + 127``, and its
number has 41 bits, so it wraps with the tick count. Slot ``s`` holds the
linear rows ``3 s`` to ``3 s + 2``,
and linear row ``i`` is row ``i >> 2`` of bank ``i mod 4``, so the three rows
of a block are in three different banks. Rows 32,766 and 32,767 are unused.

A block goes to the slot after that of the block before it in the tick
stream, wrapping at 10,922. When the block before it was not block
``b - 1`` (after a reset of clk_dsp or a jump of the tick count), block
``b`` goes to slot ``b mod 10,922`` instead. Both rules give
``b mod 10,922`` until the block number wraps at 2^41. From there on the
slots go on counting, because 2^41 is not a multiple of 10,922 and the
slots of consecutive blocks must stay consecutive.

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
incremented. A block is therefore written whole or not at all. The read side
of the crossing is held in reset until the controller has loaded the mode
register, so every block that starts during the power-up sequence is dropped
and counted. The block number is taken from the tick count. The slot is
counted on from the previous block, or, for a block that does not follow it,
found from the block number by a restoring division of one bit a cycle,
which ends 41 cycles after the first tick and long before the block is
committed.

A tick is acted on one cycle after its strobe, when its compares with the
previous tick and block and its place in the block are already in
registers. Its samples are held and
written one channel a cycle, and the last word of a block is committed two
cycles after it is picked. Ticks must therefore be at least 14 clk_dsp
cycles apart, or the next block start changes the block number and slot
before the commit takes them (the aligner issues ticks 38 or more apart).
A commit still on its way to the crossing is not yet counted there, so a
block that starts during one is claimed only when both entries are free.

A tick whose count is not one after that of the previous tick ends the block
being filled, which is then given up without being counted. A block is only
filled from its first tick, so the rest of a block that was running when
clk_dsp left reset is skipped without being counted. A block that was being
filled when the crossing went into reset is dropped and counted. The
descriptor of an entry is written together with its last word.

SDRAM controller
----------------

The controller issues one command a cycle and chooses work in this order:
refresh when due, the pending block, a capture read burst. Work is chosen at
the end of a row write or a burst, so a refresh falls between two rows of a
block. A block is written as three full rows, and every row is activated,
written with bursts of 8 and precharged. Capture reads never interleave with
the rows of one block. A capture read is one burst of 8 words with its own
activate and precharge.

Every job starts one cycle after the cycle in which it is chosen. The
commands of each job are issued at fixed cycles from its activate or refresh,
which is cycle 0.

The choice is made from registers of the controller only. The pending flag
of the block crossing, the reader's request and its readable flag each reach
it through one flop, and the crossing registers the descriptor of its read
entry. A block is therefore chosen at the earliest one cycle after the
crossing shows it pending, and an entry released in one cycle is not seen
pending in the next. The descriptor and the burst address are taken in every
choosing cycle, and the continuity rules are formed from them ahead of the
cycle in which they are applied.

===============  ==================================================  ======
Job              Commands                                            Cycles
===============  ==================================================  ======
Block start      none, the continuity rules are applied              4
Row write        ACTIVATE at 0, WRITE at 3 + 8k for k = 0 to 63,     519
                 PRECHARGE at 516
Capture burst    ACTIVATE at 0, READ at 3, PRECHARGE at 11           14
Refresh          AUTO REFRESH at 0                                   8
===============  ==================================================  ======

The cycles include the choosing cycle, so the next activate follows a
precharge after exactly 3 cycles. Write data is on the bus from cycle 3 to
514 of a row, and the output enable of every DQ bit has its own flop. After
a reset the controller holds CKE high with NOP and DQM high for 13,334
cycles, then issues PRECHARGE with A10 high, two AUTO REFRESH 3 and 11
cycles later, and LOAD MODE REGISTER (0x033, burst of 8, sequential, CAS
latency 3) 8 cycles after the second refresh. Work is chosen from 2 cycles
after the mode register is loaded. CKE is low while clk_sdram is in reset.

A refresh falls due 512 cycles after the previous one. A row write already
chosen can then delay it by 521 cycles at most, so refreshes are at most
1,033 cycles apart.

Every SDRAM output and every DQ output enable leaves from the output or
tristate register of its I/O cell, which copies a fabric register of the
sequencer. The pins therefore follow the sequencer's cycles above by one
cycle, CKE falls one cycle after clk_sdram enters reset, and the read
capture edge counts from the edge at which READ reaches the pins.

Read data is captured by the input register of each DQ pin's I/O cell, at
the fourth edge after the edge at which the READ command leaves its I/O
registers, which is the fifth after the sequencer issues it (Pin plan, SDRAM
clock bank). The controller's capture register takes the word at the sixth
edge and its read register at the seventh (``CAPTURE_EDGE`` is 6). The words
of a burst are then handed to the reader one a cycle.

When the block crossing is flushed while a block is being written, the row
in progress runs to its end with whatever the entry holds, the entry is not
released and ``expected`` becomes unknown. The block does not become
readable, because the continuity rules were applied at its start.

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
written, and ``expected``, the block that continues the ring, with the slot
that it must have. Block ``c`` is readable when
``0 <= c - first < written_end - first``, the differences taken modulo
2^41. After a reset of clk_sdram ``expected`` is unknown and
``first = written_end = 0``, so nothing is readable.

When the controller issues the first command of block ``n``:

1. If ``expected`` is unknown, or ``n`` or its slot differs from it, a block
   was dropped or the tick count restarted or jumped. The ring restarts
   there with ``first = written_end = n``.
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

A block that continues the ring always has the number ``written_end``, so
rule 2 is built as a count of the readable blocks. When the count is already
10,922, ``first`` moves up by one block. ``written_end - first`` therefore
never exceeds 10,922 blocks (1,398,016 ticks).

Block numbers wrap at 2^41 and ticks at 2^48, and the ring never compares
either by size. Every test takes a difference modulo the wrap, from
``first`` or from the burst's block, and the readable part is at most 10,922
blocks long. The one difference that can be large is that of a requested
start tick from ``RING_CONT_TICK``. It is read as a signed 48-bit number,
so a start is judged correctly while it lies within 2^47 ticks of
``RING_CONT_TICK`` (Time base, Wrap).

Capture reader
--------------

A capture command reaches clk_sdram through the request and acknowledge
handshake with the start tick, the tick count, the channel mask, and the
session, sequence number and source address of the request. The reader takes
``first``, ``written_end`` and the last slot in one cycle, through its own
flops a cycle after the controller, and checks over the next four that the
range lies inside the readable blocks. It acknowledges with a result of the
result table (Interface, Register request and response) and the two ticks. A
capture that is refused ends there.

=======  ===========================================================
Result   Condition, tested in this order
=======  ===========================================================
0x13     a capture is running
0x14     a tick count of zero or above 1,398,016, or an empty mask
0x11     ``start - RING_CONT_TICK`` is negative
0x12     ``start + count - RING_CONT_TICK`` exceeds
         ``RING_END_TICK - RING_CONT_TICK``
0x10     otherwise
=======  ===========================================================

The differences are taken modulo 2^48 and read as signed numbers. A range
that spans the wrap of the tick count is therefore accepted like any other.
The newest 1,398,016 ticks need no test of their own, because a range that
starts at or after ``RING_CONT_TICK`` and ends by ``RING_END_TICK`` lies
inside them (Continuity).

An accepted capture reads its range burst by burst in tick order and keeps
the words of the masked channels. Every burst is asked for by raising
``read_request`` with its row and column, and the controller answers in a
choosing cycle with ``read_grant``, or with ``read_refused`` when the
reader's readable flag for the burst's block is clear. A refusal means that
the writer has overtaken the capture, which is then truncated at the last
tick read. The check is made for every burst, not once per block, because
the rate-limited bursts of one block are spread over more than 60 µs and
whole blocks are written between them.

Both sides take the other's signals through one flop, so no path runs from
the reader's request through the controller and back into the reader in one
cycle. Counted from the cycle in which ``read_request`` is first high, a
burst chosen at once runs as follows.

=====  =========================================================================
Cycle  Event
=====  =========================================================================
0      ``read_request`` high, with the row, column and readable flag held
1      the controller's copy of the request is high, first possible choice
2      ``read_grant`` or ``read_refused``, for one cycle
3      the reader's copy of the answer is high, the reader moves to the next
       column and spends a credit
4      ``read_request`` low
11     first word of the burst in the input registers of the DQ pins
12     first word in the controller's capture register
13     first word at the reader
20     last word at the reader
23     next ``read_request``, when the reader asks again at once
=====  =========================================================================

The controller answers a request once, and answers again only after its
copy of the request has been low, so the two cycles after an answer in which
the copy is still high never give a second answer. The reader holds a request until
its copy of the answer is high, also across an abort, so every grant is met
by exactly one request and its eight words are always taken. A capture that
is accepted after an abort waits until the last of those words is in.

The readable flag that the controller sees was formed from ``first`` and
the restart pulse of up to four cycles before. This is safe because the slot
of a block is only overwritten by the rows that follow its start, and no
burst is chosen between the start of a block and its rows. A block that is
abandoned before its rows, when the crossing is flushed, leaves its slot as
it was.

The reader keeps the burst's block as its distance above ``first``. The
distance is taken at the check, falls by one whenever rule 2 moves ``first``
and rises by one when the capture moves to its next block. The block is
readable while the distance is not negative and no restart (rule 1) has
occurred since the check. This is the same test as ``first <= c <
written_end``, because ``c`` was below ``written_end`` at the check and
``written_end`` only falls at a restart. A negative distance also clears the
reader's intact flag, so the block stays unreadable for the rest of the
capture. Without this, a capture whose frames cannot leave would see its
15-bit distance wrap back to a positive value after 2^14 further block
starts (1.05 s) and read a later lap as its own. A truncated capture ends at
its last whole tick, so a tick of which only some channels were read is not
sent.

Read bursts are paced by credits. The reader gains one credit every 45
cycles, holds at most 36 and spends one on every burst granted, in the cycle
after the grant. Credits start at zero when a capture is accepted. The
long-run rate is therefore 8 x 2 bytes x 133.33 MHz / 45 = 47.4 MB/s, and no
window of ``T`` cycles holds more than ``36 + T / 45`` bursts. The limit of
36 covers the bursts held back while the controller writes a block and
refreshes twice, (1,561 + 2 x 8) / 45 = 35.0 rounded up. The reader makes
them up afterwards at one burst every 23 cycles, the burst spacing of the
table above, while it still gains one credit every 45, so 35 credits are
spent in 35 / (1 / 23 - 1 / 45) = 1,647 cycles, well inside the 8,533
cycles of a block. The kept words of a frame are first collected in a
frame buffer, because the tick count and flags of its header are only known
when the frame ends or the capture is truncated. A finished frame is then
written into the capture data FIFO, header first (Interface, Capture request
and capture data), and committed with its last byte, so the transmitter only
sees whole frames. A frame is started in the capture FIFO only while at most
one earlier frame is still in it, so the FIFO always has room for the whole
frame. The reader stops reading while the frame buffer lacks room for a
burst or two finished frames wait to be sent.

==================  ===============  =====  ===================================
Buffer              Size             EBR    Contents
==================  ===============  =====  ===================================
Block crossing      2 x 2,048 words  4      two blocks of 1,536 words
Frame buffer        1,024 words      1      kept samples of up to two frames
Frame queue         2 entries        none   tick count, word count and flags
Capture data FIFO   4,096 bytes      3      two frames of up to 1,514 bytes
==================  ===============  =====  ===================================

Each entry of the block crossing is padded to 2,048 words, so that its four
block RAMs are 4 bits wide each and their outputs need no multiplexer. The
capture data FIFO is cut the same way into slices of 4, 4 and 1 bits at the
full depth. The ring takes 8 EBRs in all.

A reset of clk_sdram or of clk_tx aborts a running capture. The reader sees
a reset of clk_tx as the capture FIFO showing not-ready. A frame that was
cut by the flush leaves the FIFO discarding bytes until a last byte, so the
reader writes one last byte after the flush, which the FIFO drops.

``CAPTURE_STATE`` is kept in clk_dsp from the status and the capture answers.

=====================================================  ==============
Event                                                  State
=====================================================  ==============
capture accepted (result 0x10)                         1 running
last frame taken by the transmitter                    2 complete
last frame, flagged truncated, taken                   3 truncated
reset of clk_sdram or clk_tx while running             4 aborted
=====================================================  ==============

A state holds until the next capture is accepted. The sequence number in
bits 31:16 is that of the capture the state belongs to.

Bandwidth
---------

=====================================  ============  =============
Use                                    MB/s          Share of bus
=====================================  ============  =============
Raw, 16 bits at 133.33 MHz             266.7         100%
Usable at 70%                          186.7         70%
Ring writes, 12 x 2 MS/s x 2 bytes     48.0          18%
Capture reads, capped and reached      47.4          31%
Refresh                                none          1.6%
=====================================  ============  =============

A block takes 4 + 3 x 519 = 1,561 cycles to write out of the 8,533 cycles
of its 64 µs. A read burst takes 14 cycles, and one is allowed every 45 on
average. A refresh takes 8 cycles and comes at most once every 513 cycles.
The bus is therefore busy 18.3% + 31.1% + 1.6% = 51% of the time during a
capture, under the 70% figure. Rows of a block write are not overlapped with
the next activate, which the figures above do not count on.

No read burst is issued while a block is written. The credits saved in
that time are spent after it, so a capture of 12 channels reads
8,533 / 45 = 190 bursts in the time of one block, and a capture of 10,000
ticks of all twelve channels (15,000 bursts) takes 5.06 ms.

The writer drops a block only when an entry is not free 64 µs after the
previous block was handed over. The worst case before an entry is free is
a read burst already running (14 cycles), a refresh (8), the block (1,561),
two refreshes between its rows (16) and the flop on the pending flag (1),
1,600 cycles or 12.0 µs, plus six cycles of pointer synchronization. The
margin is more than five times, so blocks are dropped only around a reset of
clk_sdram.

The reader always reads whole ticks of all twelve channels, 1.5 bursts or
67.5 cycles a tick, whatever the mask. The writer takes 66.67 cycles a tick,
so while the reader covers ``N`` ticks the oldest tick of a full ring moves
on by 67.5 / 66.67 ``N = 1.0125 N`` ticks, and the reader loses ``0.0125 N``
ticks on it. The oldest block is dropped 128 ticks at a time, which adds up
to two blocks. A capture of ``N`` ticks is therefore not overtaken when it
starts more than about ``0.0125 N + 256`` ticks after ``RING_CONT_TICK`` of
a full ring, unless the transmitter holds it back.

Crossings
---------

The ring writes, the capture commands, the ring and capture status and the
capture data cross between domains as listed in Clock-domain crossings. The
clk_dsp side requests a new status as soon as the previous one has arrived,
about every 10 clk_dsp cycles, so a status follows every block and every
capture command. The status carries ``first``, ``written_end``, and the
reader's state and sequence number. The ring keeps no count of capture
frames, because ``CAPTURE_FRAMES_SENT`` is counted at the transmitter (Host
link and register bridge, Transmit). A status request that was in flight
when a capture was accepted is not used for ``CAPTURE_STATE``, because it
may show the previous capture.

The response of each handshake is registered on the clk_sdram side in every
cycle while that side is armed and has not yet answered, so the answer and
a reset both hold it until the clk_dsp side has taken it. That enable is a
flop set from the next values of the two flags, because it reaches about a
hundred flops.

The clk_sdram side of both handshakes stays disarmed after its reset until
it has seen the request low, so a request from before the reset is refused
and never executed twice. While clk_sdram is in reset, clk_dsp answers a
capture request at once with result 0x11 and both ticks zero, reads
``RING_CONT_TICK`` and ``RING_END_TICK`` as zero, and turns a running
capture into aborted. A running capture also turns aborted when a status
shows the reader idle, which covers a reset too short for clk_dsp to see.
A reset of clk_sdram alone is described in Domain resets.

Model
-----

``formal/murphi/ring.m`` models the writer, the two-entry FIFO with
pointers that reach the other side after any delay, the controller (block
start with the continuity rules, block writes row by row, capture read
bursts), the capture reader, and resets of clk_sdram and clk_dsp. Timing is
not modelled, so the writer, controller and reader run at every ratio of
speeds, which covers the read cap, drops from a full FIFO and overtaking.

The slot and block numbers are handled as in the RTL, with every width
scaled down.

=====================================  ========  =====
Quantity                               RTL       Model
=====================================  ========  =====
Slots                                  10,922    3
Rows per block                         3         3
Wrap of the block number               2^41      32
Reader's distance below the newest     14 bits   2 bits
Reader's distance above ``first``      15 bits   3 bits
=====================================  ========  =====

The writer counts the slot on from the previous block, wrapping at 3, and
gives a block that does not follow the previous one the slot of its number
modulo 3. The numbers start at 28, so the 8 blocks of a run (2.7 laps of the
ring) cross the wrap at 32, after which the counted slot and the number
modulo 3 differ, as they do past 2^41 in the RTL. The controller continues
the ring only when both the number and the slot of a block are the expected
ones, and counts ``span`` as the RTL does. The reader tests the range with
the sign, far and end tests of the RTL on differences of those widths, finds
the slot of the first block by counting back from the slot of the newest
block, steps through the linear rows with their wrap, and follows its block
as a distance above ``first``, clearing its intact flag when the distance
turns negative. A reset of clk_dsp flushes the crossing and
restarts the tick count at the next block or up to three blocks behind it,
which gives every remainder of the slot division and the number that the
ring expects. Captures are 1 to 3 whole blocks, and each domain is reset
once.

Every row carries the serial number of the write that filled it, and an
accepted capture keeps the writes of its blocks. A read of a row never
written, of another lap, of a dropped block or of an earlier write of the
same block number therefore fails an assertion. So do an accepted range that
reaches beyond the readable blocks, a slot or row out of range, and a
handover of an entry that the controller has not yet released. A liveness
property requires that the writer can always finish and the FIFO and capture
drain.

The model puts no bound on how long a running capture waits for its next
burst. It found that an earlier version of the reader, whose distance above
``first`` could wrap back to a positive value, reads a later lap. A capture
of the oldest block of a full ring waits while five more blocks start, and
its read then returns the block that a later lap wrote into the same slot.
The reader now keeps the overtaken state (Capture reader). The model clears
the flag in the step that moves ``first`` and the RTL one cycle later, which
is equivalent because ``first`` moves at most once per block write (1,561
cycles).

The model leaves out partial blocks and the tick within a block, the channel
mask and frame assembly, a reset of clk_tx, and the cycles by which the
reader's readable flag lags ``first``. Refresh is left out because, with no
timing, it only delays the controller. A second reset of clk_sdram and
restarts of the tick count at any other block were cut to keep the run
short. The model checks neither the bandwidth figures nor the timing of
the SDRAM interface.

``make model`` runs it in 93 s on two threads (4,714,315 states) with no
error, and plants five bugs that it must catch (run record of the protocol
models).

=====================  ==========================================================
Planted bug            Counterexample
=====================  ==========================================================
no restart on a gap    Block 28 is written into slot 1. A reset of clk_dsp
                       restarts the count at block 26, which continues the ring
                       with both compares gone, although neither its number
                       nor its slot follows. ``written_end`` falls behind
                       ``first``, and a capture of block 0, never written, is
                       accepted
check once per block   A capture of block 28 reads its first row. A reset of
                       clk_dsp restarts the count at block 28, which restarts
                       the ring in the same slot, and the second read returns
                       a row of the new block 28
full test off by one   The writer takes a third entry while the pointer it sees
                       is two behind, and block 30 lands on block 28 before the
                       controller has written it
slot from the number   Blocks 28 to 31 are dropped around a reset of clk_sdram.
                       Block 0, the first after the wrap of the numbers, is
                       written into slot 2, counted on from block 31. The reader
                       maps block 0 to slot 0, which was never written
overtaken not kept     A capture of block 28 is accepted at the oldest block of
                       a full ring. Blocks 31 to 3 start with no burst of it, so
                       its distance falls to -1 and wraps to 3, and its read of
                       slot 1 returns block 2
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
ring_rate                  a capture of 12 channels of 10,000 ticks reads at no more than
                           47.4 MB/s, ends within 4.9 to 5.3 ms of the request and drops no
                           ring block
ring_tick_wrap             start the tick count 35,328 ticks before the wrap, then capture
                           across the wrap with all channels and with two masks, and ask for
                           a range before ``RING_CONT_TICK`` and one past ``RING_END_TICK``.
                           The captures match, and the two requests are refused with 0x11
                           and 0x12
=========================  ======================================================================
