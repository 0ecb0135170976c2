Sizes and margins
=================

Rates
-----

Each lane carries 16 bits at 2 MS/s, which is 32 Mb/s, or two bits per
cycle of the 16 MHz bit clock. A tick is nominally 50 clk_dsp cycles and a
hop of 512 ticks is 25,600 cycles (256 µs). The forward transform takes
twelve windows of 1,024 samples per hop, 12,288 samples in 256 µs, which is
the 48 MS/s of the requirements. At one sample per cycle it is busy 48% of
the time, and each correlator likewise. The tick spacing that the aligner
guarantees is given in Sample aligner, Numbers, and the scheduler's margins
that follow from it in Conditioner, overlap buffer and scheduler, Margins.

Noise memory
------------

Every band bin lies below 256, so each of the three arrays (live average and
two snapshots) is addressed by channel and bin, 12 x 256 entries of 18 bits.

Report latency
--------------

The report leaves once the window after the one that holds the last symbol
has been processed on every channel. The steps in clk_dsp are counted from
the tick at which that next window becomes ready, and the last window of the
hop (channel 11) passes the forward transform, the noise estimator, the
fan-out and a correlator before its records reach the arbiter.

=========================================================================  ==========
Step                                                                       Worst case
=========================================================================  ==========
ADC latency (20 samples, assumed), deframing and alignment                 11 µs
Later window holding the last symbol, then the next (1,536 - L ticks)      640 µs
Grid wait and the first eleven windows (1,027 + 521 + 11 x 1,024 cycles)   128 µs
Last window to its records (1,074 + 74 + 2 + 2,268 cycles)                 34 µs
Its hits, event close and report framing (4 x 163 + 101 + 204 cycles)      10 µs
Capture frame on the wire, then eight reports (Interface, Transmit order)  27 µs
Total                                                                      850 µs
=========================================================================  ==========

The last symbol lies whole in up to two windows, and the later of them can
hold the event's latest detection, so the event closes when the window after
that one completes, up to ``1,536 - L`` ticks after the last sample (640 µs
for mode 3, the shortest symbol). The limit is 2 ms after the preamble's last
sample reaches the ADC inputs, so the margin is about 1.15 ms for a preamble
whose last symbol is also the event's latest detection.

An event can stay open longer when later detections of the same mode still
match it. They must fall within ``R - 1`` symbols of the event's first
detection, so the longest case is a preamble detected only on its first
symbol, followed by matching detections up to ``(R - 1) L`` ticks later.
That adds at most 1,792 ticks (mode 3, ``7 x 256``), or 896 µs, for a worst
case of about 1.75 ms against the 2 ms limit. The latency measured in the
top-level scenarios is listed in Top-level verification, Results.

The registered tick set delays the arbiter's hop decode and every
zero-crossing stamp by one clk_dsp cycle (10 ns), which the table's rounding
absorbs. The clk_sdram cycle that the I/O input registers add to every ring
read is not on the report path. A capture frame already on the wire when a
report is framed is sent from the capture FIFO at the link's rate, so its
row does not change either.

SDRAM ring and host link
------------------------

Twelve channels of 16-bit samples at 2 MS/s are 48 MB/s of ring writes. The
SDRAM bus budget, with the cap on capture reads, is derived in SDRAM ring and
capture reader, Bandwidth.

A report frame is 206 bytes (14 of header, 188 of payload, 4 of FCS). Its
time on the wire and its wait behind other frames are derived in the
Interface, Transmit order. Capture data at its read cap uses under 40% of
the link.

Merge tolerance
---------------

``MERGE_TOL`` must cover the spread of the times at which one preamble is
detected in successive windows, or a preamble becomes several events. The
statistics run gives the distance of every later detection of a preamble
from the nearest repeat of its first detection.

====  ==========  ===============  ===========  =============
Mode  Detections  90th percentile  Above 150    Above 1,000
====  ==========  ===============  ===========  =============
0     877         457              41.8%        5.5%
1     759         684              58.0%        7.5%
2     1,221       125              6.6%         2.9%
3     1,210       113              7.4%         3.4%
====  ==========  ===============  ===========  =============

The peaks of modes 0 and 1 are 70 to 90 lags wide, so their detections
spread most. Above about 1,000 the share falls slowly, because the remaining
detections peak on another part of the symbol or on an echo, and no
tolerance short of half a symbol would take them. ``MERGE_TOL`` resets to
1,000 (20 ticks). A separate transmission of the same mode that overlaps an
open event then matches it by chance with a probability of
``2 MERGE_TOL / (50 L)``, 9% for mode 0 and 16% for mode 3.

Crossing latency
----------------

The zero-crossing unit counts cycles from the ``tick_strobe`` of a tick, so
``ZC_ADC_LATENCY`` is the delay from a sampling instant to the strobe of its
tick. The aligner's latency (Sample aligner, Latency) gives 1,073 to the
arrival, 13 to 14 cycles to the tick and one more to the strobe, 1,087 to
1,088 in all with the assumed ADC latency of 20 samples. The reset value is
1,088. The ADC's own output delay and the board's skews come on top and are
not known, so the host can correct the register. The top-level testbench,
whose ADCs have skews of up to 95 ns, shows 1,090 to 1,093 in four
scenarios, and its crossing check allows 50.
