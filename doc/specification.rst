=====================================================================
Specification of the twelve-channel power-line acquisition front end
=====================================================================

The front end samples twelve power-line channels (four feeders, three phases
each) from three four-channel serial-LVDS ADCs at 2 MS/s, finds the
preambles of the concentrator's own modems on every channel at once, and
reports each event to the host over gigabit Ethernet, timestamped against the
mains zero crossing of the winning channel's phase. Raw samples of all
channels run through a ring in SDR SDRAM from which the host pulls captures.
The device is an LFE5U-85F, speed grade 8, in the CABGA381 package.

Channel ``c`` belongs to feeder ``c / 3`` and phase ``c mod 3``. ADC ``a``
carries channels ``4a`` to ``4a + 3`` on its lanes 0 to 3.

.. contents::
   :local:
   :depth: 1

Time base
=========

All channels share one tick counter (48 bits, one tick per sampling instant,
nominally 500 ns). A window ``H`` covers ticks ``512 H`` to ``512 H + 1023``
and its start tick is ``S = 512 H``. It becomes ready when tick
``512 H + 1023``, the hop tick of window ``H``, has been written, so every
hop of 512 ticks (256 µs) makes twelve windows ready at the same tick.

Event and crossing times are given in 1/50 tick (10 ns nominal, one clk_dsp
cycle) as 56-bit unsigned numbers, ``T = 50 tick + f``. A detection's time
is ``T = 50 (S + lag) + frac``, where ``lag`` is the refined lag and
``frac`` the remaining fraction of the peak interpolation (Fixed-point
arithmetic, Correlator).

Wrap
----

The tick count wraps from 2^48 - 1 to 0 after 4.46 years, and the window
index ``H`` wraps with it at 2^39. The window that starts at tick
2^48 - 512 ends at tick 511 after the wrap. A raw crossing stamp (54 bits,
48 of tick and 6 of cycles) wraps with the tick. A time is formed from the
wrapped tick, so times wrap at ``W = 50 x 2^48`` and not at 2^56. Every time
in an event record or a report is reduced modulo ``W`` into 0 to ``W - 1``
and therefore fits in 54 bits.

Ticks, window indices and times are never compared by size. Two of them are
compared through their difference, taken modulo the wrap and read as a signed
number, which is exact while they are closer than the limit below.

============  =========  ==============================  ===========================
Quantity      Wraps at   Difference read as              Limit
============  =========  ==============================  ===========================
tick          2^48       48 bits, signed                 2^47 ticks (2.2 years)
window index  2^39       39 bits, signed                 2^38 windows (2.2 years)
time          ``W``      low 49 bits, signed             2^48 in 1/50 tick (32 days)
============  =========  ==============================  ===========================

Because ``W = 25 x 2^49``, the low 49 bits of a time difference do not depend
on the wraps between the two times, and no reduction is needed before a
comparison. Every comparison of the design is between values at most a few
windows or 25 ms apart, except the test for missing mains, which the
zero-crossing unit makes with a saturating count. The one value that can be
older than its limit is the older stamp of a phase after a mains outage of
more than 32 days. It may then be taken as after the event, and the report
carries flag bit 0 instead of a stale relative time.

After a reset the first hop tick (tick 511) makes no window ready, because
the samples before the reset were never written.

Band-plan modes
===============

A preamble is ``R`` contiguous repeats of its mode's symbol of ``L``
samples. The bands are disjoint, so every bin belongs to at most one mode.
Bin ``k`` is centred on ``k x 1953.125 Hz``.

====  ==============  ==========  ====  ====
Mode  Band, bins      Band, kHz   L     R
====  ==============  ==========  ====  ====
0     18 to 46        35 to 90    448   4
1     50 to 72        98 to 141   384   4
2     77 to 153       150 to 299  320   6
3     154 to 250      301 to 488  256   8
====  ==============  ==========  ====  ====

The symbol of mode ``m`` is a linear up-chirp from the lower to the upper
band edge over ``L`` samples, with a raised-cosine ramp of 16 samples at
each end and unit amplitude::

    s[n] = ramp(n) cos(2 pi (f0 n + (f1 - f0) n^2 / (2 L)) / 2e6)

where ``f0`` and ``f1`` are the band edges in hertz (lower edge of the first
bin and upper edge of the last, at half a bin from the centres). The template
``PM[m]`` is the 1,024-point DFT of ``s`` padded with zeros, kept inside the
band.

Because ``L <= 448``, every symbol that starts at tick ``t`` lies whole in a
window that starts at or before ``t`` with at least 64 samples to spare on
each side (``1024 - 448 - 512 = 64``). Its peak and both interpolation
neighbours, at most ``INTERP_D = 8`` lags away, are therefore valid lags in
at least one window.

.. include:: spec/arithmetic.rst

.. include:: spec/modules.rst

Events
======

The event arbiter takes the detections of one window in channel order and,
for each channel, in mode order. A detection of mode ``m`` at time ``T``
matches an open event of the same mode with anchor ``A`` when an integer
``j`` exists with ``|T - (A + 50 j L)| <= MERGE_TOL`` and
``max(hi, j) - min(lo, j) <= R - 1``. Here ``lo`` and ``hi`` are the
smallest and largest repeat indices matched so far, both 0 after the first
detection, whose time is the anchor. The smallest such ``|j|`` is taken, and
the lower ``j`` on a tie. A detection that matches several open events joins
the one opened first, and a detection that matches none opens a new event.
Transmissions of different modes are therefore always separate events, and
a channel that peaks on an earlier repeat than the first detection joins the
same event. Two transmissions of one mode merge when the second starts within
``MERGE_TOL`` of a whole number of symbols from the first and inside its
span of ``R - 1`` symbols. The second is then reported as part of the first,
with its channel's time referred to the first one's repeats.

Each detection is tested with the one value of ``MERGE_TOL`` that is in
force when the arbiter takes it, and a write applies from the next detection
taken (Event arbiter and zero crossings, Merging).

Every matched detection widens ``lo`` and ``hi`` to include its ``j``,
whether or not it is kept. Each channel keeps one detection per event, the
one with the largest metric, and the one kept first on a tie.

An event closes when the window after its latest matched detection has been
finished on every channel by every correlator. Events that close at the same
hop are reported in the order they were opened. A report carries the
following.

==================  ==========================================================
Field               Value
==================  ==========================================================
winning channel     the kept detection with the largest metric, the lower
                    channel on a tie
channel mask        every channel with a kept detection
live channel mask   every channel whose ADC has its bit of ``tick_adc_live``
                    set at the hop tick of the window whose completion closes
                    the event
channel times       every kept detection's time referred to repeat ``lo``,
                    ``T - 50 (j - lo) L``
first symbol time   ``A + 50 lo L``
last symbol time    ``A + 50 hi L``
relative time       see Zero crossings
flag bit 0          missing mains or no reference crossing (Zero crossings)
flag bit 1          the live channel mask is zero
flag bit 2          a detection was dropped since the previous report
==================  ==========================================================

The event table holds eight events. A detection that finds the table full
is dropped and counted.

Zero crossings
==============

Each of the three zero-crossing inputs passes a two-flop synchronizer and a
deglitch filter that accepts a level after it has been stable for
``ZC_GLITCH`` cycles. After a reset of clk_dsp the first stable level is
taken as it is, so an input that is high when the reset ends gives no
crossing (Zero-crossing unit). A rising edge is stamped with the tick count and the
number of cycles since that tick (saturated at 49), giving the raw stamp
``50 tick + f``. The stamp is then moved onto the sample time base. The ADC
and deframing latency ``ZC_ADC_LATENCY`` (in 1/50 tick) is added, because a
sample's tick is issued that long after the ADC took it. The input's own
synchronizer and deglitch delay of ``ZC_GLITCH + 3`` cycles is subtracted::

    stamp = 50 tick + f + ZC_ADC_LATENCY - (ZC_GLITCH + 3)

The input passes one register more on its way to the deglitch filter, and
the tick count and cycle count that it is stamped with are registered copies
that lag the tick stream by the same cycle. A crossing is therefore written
one clk_dsp cycle later than the synchronizer and filter alone would give,
with the same raw stamp.

Every phase keeps its last two stamps. At the hop tick ``h`` of every window
the arbiter takes a copy of them and of the missing flags, and every event
closed when that window completes uses the copy. A crossing belongs to the
copy when its raw stamp is before ``50 h``. A phase flags missing mains in
the copy when ``h - t >= 50,000`` (25 ms), where ``t`` is the tick of its
latest crossing in the copy, or the first tick after reset when it has none.

A report gives the time of its first symbol on the winning channel minus the
latest corrected stamp of that channel's phase that is not after it, as the
low 32 bits of the difference (signed). When the phase flags missing mains,
or neither kept stamp is at or before that time, the report carries flag
bit 0 and a relative time of zero.

Domain resets
=============

Every domain has its own reset, and the top level (Top level, clocks and
resets) states what asserts it. Every crossing shows not-ready on both of its
sides while either side is in reset and is flushed whole, so no port accepts
a transfer while the logic behind it is in reset. A side whose clock can stop
alone (the write side of the received commands on RXC, the read sides of the
FIFOs on clk_tx) raises its handshake request as soon as its reset is
asserted, so the other side also stops while that clock is stopped. The
table gives what a reset of one domain alone does.

===========  ==================================================================
Domain       What a reset of this domain alone does
===========  ==================================================================
clk_adcN     Clears that ADC's deserializer and word alignment. The aligner
             sees the ADC as lost and readmits it as after a clock loss.
clk_sdram    Clears the SDRAM controller, the capture reader and both sides of
             the ring and capture FIFOs. The writer's partly filled block is
             dropped, and every block that starts while the reset or the
             controller's power-up sequence lasts is dropped and counted,
             because the ring FIFO shows no free entry. A running capture is
             aborted, its frames still in the capture FIFO are discarded, and
             a frame on the wire is ended with TX_ER. The block that continues
             the ring (``expected`` in SDRAM ring and capture reader,
             Continuity) becomes unknown, so the first block written after
             the power-up sequence opens a new continuous part and no sample
             from before the reset is ever returned. No refresh is issued during
             the reset, and the old contents, which are never read again, can
             decay.
clk_tx       Clears the transmitter and the read sides of the report, response
             and capture FIFOs, which are flushed whole. A frame on the wire
             is ended with one TX_ER byte. The bridge waits while the response
             FIFO shows not-ready and then sends the response it holds. The
             capture reader aborts a running capture when the capture FIFO
             goes not-ready.
clk_rx       Clears the receive side and the write side of the
             received-commands FIFO, which is flushed whole. A frame that was
             arriving is lost, and so is a committed frame not yet read by the
             bridge. The bridge keeps its session and cache.
clk_dsp      Clears the tick count, the flywheel, the conditioners, the
             overlap buffers' pointers, the scheduler, the transforms, the
             noise estimator (every average restarts from zero), the
             correlators, the event table and the report path, whose sequence
             number restarts at 0. The aligner readmits the ADCs as after a
             loss of every clock. The register file returns to its reset
             values, the counters restart, and the bridge forgets its session
             and cache.
===========  ==================================================================

A reset of clk_dsp comes only from the board reset or from PLL A losing
lock, and both reset every other domain as well.

.. include:: spec/units.rst
