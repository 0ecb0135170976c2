Sizes and margins
=================

Rates
-----

Each lane carries 16 bits at 2 MS/s, which is 32 Mb/s, or two bits per
cycle of the 16 MHz bit clock. A tick is nominally 50 clk_dsp cycles and a
hop of 512 ticks is 25,600 cycles (256 µs). The forward transform takes
twelve windows of 1,024 samples per hop, 12,288 samples in 256 µs, which is
the 48 MS/s of the requirements. At one sample per cycle it is busy 48% of
the time, and each correlator likewise. The aligner keeps ticks 48 to 52
cycles apart, so a hop lasts at least 24,576 cycles, against the 13,318 cycles
that the scheduler needs at most for the grid wait and twelve windows.

Overlap buffer
--------------

The buffer holds 2,048 samples. Window ``H`` becomes ready at tick
``512 H + 1023`` and its first sample, at address ``512 H mod 2048``, is
overwritten by tick ``512 H + 2048``, 1,025 ticks and so at least 49,200
cycles later. The last read of the window comes at most 13,313 cycles after
it became ready, which leaves a margin of about 35,900 cycles.

Noise memory
------------

Every band bin lies below 256, so each of the three arrays (live average and
two snapshots) is addressed by channel and bin, 12 x 256 entries of 18 bits.

Report latency
--------------

==========================================================  ===========
Step                                                        Worst case
==========================================================  ===========
ADC latency (20 samples, assumed) and deframing, alignment  11 µs
Window holding the last symbol completes, then the next     512 µs
Grid wait and twelve windows through the scheduler          133 µs
Forward transform, noise estimator, inverse transform,
peak search and dividers of the last window                 32 µs
Event close and report framing                              2 µs
One capture frame already on the wire, then eight reports   27 µs
Total                                                       717 µs
==========================================================  ===========

The limit is 2 ms after the preamble's last sample reaches the ADC inputs,
so the margin is about 1.28 ms for a preamble whose last symbol is also the
event's latest detection.

An event can stay open longer when later detections of the same mode still
match it. They must fall within ``R - 1`` symbols of the event's first
detection, so the longest case is a preamble detected only on its first
symbol, followed by matching detections up to ``(R - 1) L`` ticks later.
That adds at most 1,792 ticks (mode 3, ``7 x 256``), or 896 µs, for a worst
case of about 1.61 ms against the 2 ms limit. The top-level scenario of a
one-symbol preamble followed by a continuous same-band signal measured
1,543 µs.

SDRAM ring
----------

Twelve channels of 16-bit samples at 2 MS/s are 48 MB/s. The 16-bit SDRAM at
133.33 MHz moves 266.7 MB/s, about 186 MB/s of which is usable at 70%
efficiency. Ring writes (48 MB/s) and capture reads capped at 48 MB/s use
96 MB/s, which leaves 90 MB/s for refresh, row changes and bursts that the
70% figure does not cover.

Host link
---------

A report frame is 206 bytes (14 of header, 188 of payload, 4 of FCS), 226
byte times on the wire with preamble and gap, or 1.8 µs at 1 Gb/s. A capture
frame of at most 1,518 bytes takes 12.3 µs. Capture data at 48 MB/s uses
under 40% of the link.
