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
---------

All channels share one tick counter (48 bits, one tick per sampling instant,
nominally 500 ns). A window ``H`` covers ticks ``512 H`` to ``512 H + 1023``
and becomes ready when tick ``512 H + 1023`` has been written, so every hop
of 512 ticks (256 µs) makes twelve windows ready at the same tick. The
window start tick is ``S = 512 H``.

Event and crossing times are given in 1/50 tick (10 ns nominal, one clk_dsp
cycle) as 56-bit unsigned numbers: ``T = 50 tick + f``. A detection's time is
``T = 50 (S + n*) + frac`` with the lag ``n*`` and the interpolated fraction
of the correlator.

Band-plan modes
---------------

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
each side (``1024 - 448 - 512 = 64``), so its peak and both neighbours are
valid lags in at least one window.

.. include:: spec/arithmetic.rst

.. include:: spec/modules.rst

Events
------

The event arbiter takes detections of one window in channel order and, for
each channel, in mode order. A detection of mode ``m`` at time ``T``
matches an open event of the same mode with anchor ``A`` when an integer
``j`` exists with ``|T - (A + 50 j L)| <= MERGE_TOL`` and
``max(hi, j) - min(lo, j) <= R - 1``, where ``lo`` and ``hi`` are the
smallest and largest repeat indices already matched (both 0 for the first
detection, whose time is the anchor). The smallest such ``|j|`` is taken,
the lower ``j`` on a tie. A detection that matches no event opens one.
Separate transmissions, even of one mode in one hop, are therefore separate
events, and a channel that peaks on an earlier repeat than the first
detection joins the same event.

Each channel keeps one detection per event, the one with the largest metric
(the earlier on a tie). An event closes when the window after its latest
matched detection has been finished on every channel by every correlator.
Its report carries the strongest detection (largest metric, the lower channel
on a tie), the channel mask, every detecting channel's own time referred to
repeat ``lo`` (``T - 50 (j - lo) L``), the first symbol time
``A + 50 lo L`` and the last symbol time ``A + 50 hi L``. Events that close
at the same hop are reported in the order they were opened. The event table
holds eight events. A detection that finds the table full is dropped and
counted.

Zero crossings
--------------

Each of the three zero-crossing inputs passes a two-flop synchronizer and a
deglitch filter that accepts a level after it has been stable for
``ZC_GLITCH`` cycles. A rising edge is stamped with the tick count and the
number of cycles since that tick (saturated at 49), giving ``50 tick + f``.
The stamp is then moved onto the sample time base: the ADC and deframing
latency ``ZC_ADC_LATENCY`` (1/50 tick, default 1,100) is added, because a
sample's tick is issued that long after the ADC took it, and the input's own
synchronizer and deglitch delay of ``ZC_GLITCH + 3`` cycles is subtracted.

Every phase keeps its last two stamps. At every hop tick the arbiter takes a
copy of them and of the missing flags, and every event closed in that hop's
processing uses the copy. A report gives the time of its first symbol on the
winning channel minus the latest stamp of that channel's phase that is not
after it, as a signed 32-bit number. A phase flags missing mains after
50,000 ticks (25 ms) without a crossing, and the report then carries the
flag with a relative time of zero.

Resets
------

===========  ==================================================================
Domain       What a reset of this domain alone does
===========  ==================================================================
clk_dsp      Clears the tick count, the flywheel, conditioners, overlap
             buffers' pointers, the scheduler, transforms, noise memory
             contents (all averages restart from zero), correlators, the
             event table and the report path. Every crossing into and out of
             the domain shows not-ready on both sides until it is released.
clk_adcN     Clears that ADC's deserializer and word alignment. The aligner
             sees the ADC as lost and readmits it as after a clock loss.
clk_tx       Clears the MAC transmitter and the read side of its FIFOs. A
             frame on the wire is cut short and the FIFOs are flushed whole.
===========  ==================================================================

.. include:: spec/units.rst
