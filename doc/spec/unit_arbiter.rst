Event arbiter and zero crossings
================================

``event_arbiter`` turns the detection records of the four correlators into
event records, one per event, for the report framer. ``zero_crossing`` stamps
the mains crossings that the arbiter refers the reports to. Both run in
clk_dsp and use no multiplier. All times are 56-bit numbers in 1/50 tick
below ``W = 50 x 2^48`` (Time base, Wrap). Because ``W = 25 x 2^49``, a sum
that has crossed the wrap once in either direction is brought back into range
by changing bits 55 to 49 alone (-1 becomes 24, and 25 becomes 0). A
difference is formed on the low 49 bits only, which is all that its
comparisons need.

Detection input
---------------

The four ``det_done`` strobes of a window coincide, so the arbiter takes the
window's channel and start tick from mode 0 and the hit, lag, fraction and
metric of every mode. The hits are moved into a detection queue of 16
entries, one per cycle in mode order, and each one gives a ``hold_strobe``
with its channel and mode in the same cycle, whether or not the queue takes
it. A window of channel 11 also queues a close marker behind its hits. A hit
that finds the queue full is dropped and counted like a hit that finds the
event table full. The queue cannot fill in operation, because a window brings
at most four hits every 1,024 cycles and serving one takes at most 163 cycles
(below).

A hit of window ``H`` (``H = S / 512``) with the refined lag ``n`` and
fraction ``f`` has the time ``T = 50 (512 H + n) + f``, with ``512 H + n``
taken modulo 2^48 and ``T`` reduced into 0 to ``W - 1``.

Merging
-------

Every open event of the hit's mode is tested in turn. The difference
``T - A`` from the event's anchor is tested against the repeats
``j = -(R - 1) .. R - 1`` that keep ``max(hi, j) - min(lo, j) <= R - 1``.
Because ``MERGE_TOL`` is at most 4,095 and ``50 L`` is at least 12,800, at
most one ``j`` of an event can lie within the tolerance, so the rule of the
smallest ``|j|`` never has to choose. When the hit matches more than one
event, it joins the one opened first.

A matched hit sets ``lo`` and ``hi`` to include ``j`` and makes its window
the event's latest. It replaces the channel's stored detection when the
channel had none in the event or when its metric is strictly larger. The
stored detection keeps its metric and its offset ``d = T - A - 50 j L``
(13 bits, signed). A hit that matches nothing opens an event in the lowest
free slot with ``A = T``, ``lo = hi = 0`` and ``d = 0``. When all eight slots
are in use the hit is dropped, ``drop_count`` is incremented and the next
report carries flag bit 2.

The tolerance of a hit is the value on ``merge_tol`` in the cycle in which
the hit is taken from the queue (``queue_pop``). The arbiter keeps a copy of
it, and every slot and repeat tested for that hit uses the copy. A
``MERGE_TOL`` write stored by the register file in cycle ``n`` is on
``merge_tol`` from cycle ``n + 1``, so it applies to every hit taken in
cycle ``n + 1`` or later, and a hit taken in cycle ``n`` or earlier is
tested with the old value alone. Open events keep no tolerance of their own.
A hit taken after the write is tested against every open event with the new
value, including the events opened before it.

Closing
-------

A close marker of window ``H`` closes every event whose latest window is
before ``H`` (the 39-bit difference is negative), that is, whose following
window has now been finished by every correlator on every channel. The
marker is served after the hits of the same window, so a hit of channel 11
in window ``H`` keeps its event open. Events closed by one marker are issued
in the order in which they were opened. For each one the arbiter forms:

==================  ============================================================
Field               Value
==================  ============================================================
evt_first           ``F = A + 50 lo L``
evt_last            ``A + 50 hi L``
evt_times           ``F + d`` of every channel in the mask, zero elsewhere
evt_metrics         the stored metric of every channel in the mask, zero elsewhere
evt_channel         the channel with the largest metric, the lower one on a tie
evt_time            ``F + d`` of that channel
evt_phase           that channel modulo 3
evt_relative        below
evt_live            bits ``4a`` to ``4a + 3`` set when ADC ``a`` is live in the hop
                    copy below
evt_flags           bit 0 missing mains or no reference crossing, bit 1 no ADC
                    live, both from the hop copy below, bit 2 a detection dropped
                    since the last record
==================  ============================================================

Registered tick set
-------------------

``tick_register`` registers the aligner's tick stream once for the arbiter
and the zero-crossing unit, because the aligner is placed apart from both.
Its outputs are one set, all taken at the same edge, so the strobe, the count
and the phase always belong to the same tick. The conditioners and the ring
keep the unregistered stream.

======  =====  ===============================================================
Output  Width  Value in cycle ``s + 1 + i`` after a strobe in cycle ``s``
======  =====  ===============================================================
strobe  1      1 for ``i = 0``
count   48     ``tick_count`` of cycle ``s``
phase   6      ``min(i, 49)``
hop     1      1 for ``i = 0`` when ``tick_count[8:0] = 0x1FF`` in cycle ``s``
======  =====  ===============================================================

After a reset count is 0 and phase is 49 until the first strobe.

Crossing copy
-------------

The hop tick of window ``H`` is the one with ``tick_count[8:0] = 0x1FF``,
and the arbiter sees it as ``hop`` of the registered set, one cycle after the
strobe. At that cycle the arbiter copies the last two raw stamps of every
phase, their valid bits, the missing flags and ``adc_live``. ``adc_live``
changes only with a strobe, so the cycle of delay does not change the copy.
Tick 511 after a reset gives a
copy too, because tick 511 after the wrap is the hop tick of window
2^39 - 1. That copy is never read, because the copy of window 1 replaces it
before any marker that uses it. Two copies are kept, indexed by the parity of
``H``, and a marker of window ``H`` uses the copy of ``H``. The copy stays
valid until the marker arrives as long as the marker comes within two hops.

At the close the two raw stamps of the winning phase are corrected as the
Zero crossings section states, with the values of ``ZC_ADC_LATENCY`` and
``ZC_GLITCH`` in force at that moment, and ``evt_relative`` and flag bit 0
follow from them by the same section. A stamp qualifies when the low 49 bits
of the winning time minus the corrected stamp are not negative, and
``evt_relative`` is the low 32 bits of that difference. The stamp is
corrected from its wrapped tick without a reduction, because only the low
49 bits are used.

Zero-crossing unit
------------------

Each input passes ``sync_bits`` and a deglitch counter that accepts a new
level when it has been seen for ``ZC_GLITCH`` consecutive cycles (0 acts as
1). The synchronizer is followed by one more register, which delays the
input by the cycle that the registered tick set lags the tick stream. An
input that rises in cycle ``k`` is therefore stamped with the tick and cycle
count that the aligner's stream had in cycle ``k + ZC_GLITCH + 3``, and the
stamp is written at the end of cycle ``k + ZC_GLITCH + 4``. The tick is the
one whose strobe was last seen, the strobe cycle counting as cycle 0, and the
cycle count saturates at 49. A stamp is kept raw, as 48 bits of tick and
6 bits of cycles, and the previous stamp moves to ``zc_previous``.

After a reset the deglitch counter has no level of its own. The synchronizer
and the delay register hold their reset value for the first three cycles.
From cycle 3 after the reset the counter reads the input as sampled from
cycle 0 on, and takes its level, without a stamp, once that level
has been seen for ``ZC_GLITCH`` consecutive cycles. Only a rising edge after
that is stamped. An input held high across a reset therefore gives no
crossing, and neither does an edge in the first ``ZC_GLITCH + 2`` cycles
after the reset.

``zc_missing`` of a phase is set from the tick ``t + 50,000`` on, where
``t`` is the stamp tick of its last crossing, or the first tick after reset
when it has had none. The flag comes from a saturating count of the ticks
after ``t``, so it never compares tick numbers and is not disturbed by the
wrap. The flag counts the strobe of the registered set and already includes
the tick being issued, so the copy of window ``H`` carries exactly the
missing flags of the Zero crossings rule.

Ports
-----

==================  =========  =====  ================================================
Port                Direction  Width  Meaning
==================  =========  =====  ================================================
det_*               in                detection records of modes 0 to 3, mode ``m``
                                      at the ``m``-th field of each bus
tick_hop            in         1      ``hop`` of the registered tick set
tick_count          in         48     ``count`` of the registered tick set
zc_latest           in         162    last raw stamp of each phase, 54 bits each
zc_previous         in         162    the stamp before it
zc_latest_valid     in         3      per phase
zc_previous_valid   in         3      per phase
zc_missing          in         3      per phase
adc_live            in         3      ``tick_adc_live`` of the aligner
merge_tol           in         12     ``MERGE_TOL``
zc_adc_latency      in         16     ``ZC_ADC_LATENCY``
zc_glitch           in         8      ``ZC_GLITCH``
hold_strobe         out        1      one detection for the noise estimator
hold_channel        out        4      its channel
hold_mode           out        2      its mode
drop_count          out        32     ``DETECTIONS_DROPPED``, wraps
evt_valid           out        1      record valid, held with its fields until
                                      ``evt_ready``
evt_ready           in         1      record taken
evt_*               out               record fields of the table above, and evt_mode,
                                      evt_mask and evt_metric of the winner
==================  =========  =====  ================================================

Timing and size
---------------

A hit takes 5 cycles for its time, 4 cycles for each of the eight slots and
up to ``2R - 1`` more for every open event of its mode, and ends with the
decision and the write. A close scans the slots, steps the first and
last offsets and reads the twelve channel entries in 5 cycles each. The
worst cases are:

========================================================  ======
Operation                                                 Cycles
========================================================  ======
Hit against eight mode-3 events, every repeat tried       163
Close, from the marker to ``evt_valid``                   101
========================================================  ======

A second event closed by the same marker takes 100 cycles more after
``evt_ready``. The fourth ``SCAN`` cycle and the third ``CHANNEL_WAIT``
cycle below add 8 cycles to a hit and 12 to a close, about 0.4 µs for the
four hits and the close of the last window, which the report latency budget
(Derivations, Report latency) absorbs.

The slot fields (anchor, ``lo``, ``hi``, latest window, mode, opening
number, mask) are kept in distributed memory and read through a register,
and the per-slot channel entries (metric and ``d``) are kept in EBR. The
stamps of a crossing copy are held in flops at the hop tick and written over
the next six cycles into a distributed memory addressed by parity, phase and
age, so that a close reads its stamp without a wide multiplexer. The
record's channel fields are flops without a reset, because they are always
written before ``evt_valid`` rises. Each is written in the cycle after its
channel's entry is loaded, from a registered copy of the sum, the metric and
the mask bit, so that one decode does not have to reach all twelve fields in
one cycle. The sums of the record are kept unreduced, at most one wrap out,
and are reduced in the cycle that raises ``evt_valid`` and, for the channel
fields, on their way from that registered copy. This keeps the reduction off
the 56-bit adder. With the reduction after the adder the unit reached only
98 MHz out of context (127.9 MHz without).

The winner's fields (``evt_channel``, ``evt_metric``, ``evt_time``) are
written the same way, in the cycle after the entry is loaded, and
``REFERENCE``, which can follow the last load at once, takes the winning
phase past them.

Both operands of the shared offset adder are flops, so no select sits in
front of its carry chain. The base follows the slot anchor one cycle behind
the slot read and holds ``evt_first`` during ``CHANNEL_WAIT``. The added
value steps through the first offset in ``CLOSE_FIRST``, takes the last
offset as ``evt_first`` is written, and takes the channel's ``d`` in the
third ``CHANNEL_WAIT`` cycle. That cycle is needed because ``d`` is taken
from the registered copy of the EBR output, which itself has 4.1 ns from
clock to output.

The slot decision of ``SCAN`` (valid, mode and ``near``), the test of the
first repeat and the starting values of ``TRY`` are registered in the third
``SCAN`` cycle and used in the fourth. ``TRY`` tests the next repeat on its
offset plus the tolerance, kept in a register beside ``distance``, so one
unsigned compare against twice the tolerance replaces two signed ones. The
bounds are registered from the hit's copy of ``MERGE_TOL`` and its mode,
which change only when a hit is taken, so they are settled three cycles
later, during ``TIME_WAIT``, and six cycles before the first test.

The unit is timed out of context at 133 MHz:

===============================================  ======  ======  ======
Version (MHz)                                    Seed 1  Seed 2  Seed 3
===============================================  ======  ======  ======
Three ``SCAN`` and two ``CHANNEL_WAIT`` cycles   127.0   129.8   127.8
Four ``SCAN`` and three ``CHANNEL_WAIT`` cycles  156.3   148.6   141.6
Registered phase and stamp flags                 122.1   135.6   146.0
``MERGE_TOL`` copied as a hit is taken           153.8   138.8   127.5
===============================================  ======  ======  ======

The last two rows were run with ``flow/ooc.sh`` and ``OOC_SEED`` 1 to 3, on
commit bcd3e43 and on the working tree on top of it. Each misses 133 MHz on
one seed. The failing paths are routing of the state decode into the slot
write data (122.1 MHz) and of the ``TRY`` control into the enables of the
best match (127.5 MHz), and neither passes through the tolerance.
