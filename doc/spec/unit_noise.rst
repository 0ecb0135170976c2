Noise estimator and tone masker
===============================

``noise_estimator`` weights the spectrum stream into the weighted stream with
the arithmetic of the noise estimator section. It takes one bin a cycle with
no back-pressure. A window first passes a 64-cycle delay line, during which
the window header is worked out, and then a pipeline that reads the noise
memory, forms the weight and writes the updated averages back ten cycles
after the read. ``noise_ram`` and ``noise_rom`` are its block RAM and table
wrappers.

Ports
-----

==================  ===  =====  ==========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ==========================================================
clk, rst            in   1      clk_dsp and its reset
fft_valid           in   1      spectrum stream (unit boundaries), a window is
fft_first           in   1      1,024 consecutive cycles from ``fft_valid & fft_first``
fft_re, fft_im      in   18     bin ``bitrev(t)`` at position ``t``
fft_channel         in   4      with ``fft_first``, 0 to 11
fft_start           in   48     with ``fft_first``, a multiple of 512
fft_inv_first       in   11     with ``fft_first``, 1,024 when the window is all valid
fft_inv_end         in   11     with ``fft_first``, passed through
hold_strobe         in   1      a detection, one cycle
hold_channel        in   4      its channel
hold_mode           in   2      its mode
alpha               in   3      with ``fft_first``, ``ALPHA`` of the window
epoch_hops          in   8      with ``fft_first``, ``EPOCH_HOPS`` of the window
mask_ratio          in   12     with ``fft_first``, ``MASK_RATIO`` of the window
hold_hops           in   12     with ``fft_first``, ``HOLD_HOPS`` of the window
y_valid, y_first    out  1      weighted stream, same order as the input
y_re, y_im          out  18     ``Y``, zero outside the bands and for masked bins
y_channel           out  4      header with ``y_first``
y_start             out  48
y_inv_first         out  11
y_inv_end           out  11
y_done              out  1      the cycle after position 1,023
y_norm              out  192    ``D`` of mode ``m`` at bits ``[48m+47:48m]``, with ``y_done``
==================  ===  =====  ==========================================================

The four configuration inputs are part of the window header. In the core
they come from the forward transform's ``fft_alpha``, ``fft_epoch_hops``,
``fft_mask_ratio`` and ``fft_hold_hops``, which carry the registers as the
window took them when its first sample entered the transform, and never from
the register file directly. The estimator captures them at ``fft_first`` and
uses them for that whole window. A hold takes ``hold_hops`` of the channel's
next window, the window in which it begins.

Timing
------

``y_first`` follows ``fft_first`` by exactly 74 cycles, and ``y_done`` follows
it by 1,098 cycles. Windows may arrive back to back in any channel order,
including two windows of one channel in a row. Successive ``fft_first``
strobes must be at least 1,024 cycles apart.

======================  ===================================================
Cycles after fft_first  Step
======================  ===================================================
0 to 39                 header captured, ``H mod (2 EPOCH_HOPS)`` by a
                        restoring divider one bit a cycle
40 to 44                hold state of the channel read, hops since its
                        last window, detections applied, hold and release
                        decided, update step chosen, state written
64                      position 0 leaves the delay line (stage 0)
65 to 66                noise memory, band and ``PQ`` tables read
67                      reference and restore values selected, floor read
68 to 70                mask test, normalized reference, ``RECIP`` read,
                        ``sh``, bit lengths of ``P`` and ``R`` and their
                        difference
70                      flood state of the channel loaded
71                      flood mask applied
71 to 73                products, ``V``, ``V PQ``, coarse and fine shifts,
                        update sum and ``PACK``
74                      ``Y`` rounded to even and saturated (``y_first``),
                        noise memory written for position 0
======================  ===================================================

Window state
------------

The epoch parity and the snapshot refresh come from ``r = H mod (2
EPOCH_HOPS)``: the epoch is odd when ``r >= EPOCH_HOPS``, and a refresh is due
when ``r`` is 0 or ``EPOCH_HOPS``. ``EPOCH_HOPS = 0`` is read as epoch 0 with
no refresh.

Each channel keeps a 110-bit row in distributed RAM: the window index of its
last window, the count of all-valid windows up to ``WARMUP_HOPS``, and per
mode the hops left in the hold or the guard, a hold-or-release-pending bit, a
guard bit, the recorded snapshot and the reference index used in the last
window. While the count is below ``WARMUP_HOPS`` every bin of the channel is
masked, the update step is ``min(bitlength(count), ALPHA)`` instead of
``ALPHA``, and every updated bin also writes its new average into both
snapshots. The step is chosen with the hold decision and replaces ``alpha``
in the update for the whole window. A detection sets a pending bit per
channel and mode, and the channel's next window applies it before it decides
its own hold, so the recorded snapshot is the reference of the detected
window. The
detection is dropped when the row of the detected window has its pending or
guard bit set. A release sets the guard bit and loads ``GUARD_HOPS`` into the
hops left. The hops left are reduced by the difference of window
indices, saturated at 8,191, so a hold ends at window ``H + HOLD_HOPS`` and a
guard at the release window plus ``GUARD_HOPS`` even when hops are skipped.
The difference is taken modulo 2^39, so the wrap of the window index does not
end a hold or a guard early.

A detection of window ``H`` must arrive before ``fft_first`` of that channel's
window ``H + 1``. In the system the correlator's ``det_done`` comes 2,344
cycles after ``fft_first`` of window ``H`` (74 cycles here, 2 in the
registered fan-out to the correlators and 2,268 in the correlator), and
window ``H + 1`` of the channel starts at least 14,336 cycles after window
``H`` (a hop is 25,600 cycles and at most eleven other
windows of 1,024 cycles come between), so the arbiter's detection queue has
11,992 cycles. A strobe that arrives 40 cycles or more after that
``fft_first`` applies to the channel's following window instead.

The floors and gain exponents are kept as noise float codes with ``g``, one
96-bit row per channel. The minimum of the reference codes of each band is
written two cycles after position 1,023 leaves stage 3, which is three cycles
before the first band bin of a back-to-back window of the same channel reads
it. ``F`` is compared as a code, which orders like its value because every
stored code is normalized. After a reset the floor is the code with all bits
set rather than a 44-bit value of all ones, which makes no difference because
the start masks the channel's first window.

Flood test
----------

The bit length of ``P`` is formed from 4-bit groups over two stages, and that
of ``R`` from the reference's exponent and the length of its mantissa, which
the normalization needs anyway. Their difference (7 bits, signed) is summed
per mode in four 14-bit accumulators while the window streams. When position
1,023 leaves stage 6 the sums are compared with ``FLOOD_EXCESS n_m`` and the
channel's four flood counts (3 bits each, a 16 x 12 distributed RAM) are
written back. When position 0 of the channel's next window reaches stage 6,
the counts are read and every held mode whose count is ``FLOOD_HOPS`` is
masked from stage 7 on. For two windows of one channel back to back the read
comes one cycle after the write. Positions 0 to 3 hold no band bin, so the
mask loaded with position 0 is in place for the first band bin. A fresh bit
per channel makes the counts read as zero after a reset.

Noise memory
------------

=============================  ==================  ====  ===========================
Memory                         Size                EBR   Contents
=============================  ==================  ====  ===========================
live average, two snapshots    3 x 3,072 x 18      9     ``{channel, bin[7:0]}``, in
                                                         three banks by channel/4
delay line                     64 x 36             1     ``fft_re``, ``fft_im``
``RECIP``, ``PQ``, band        1,024 x 16, 18, 3   3     from ``rtl/generated``
hold rows, floor rows          16 x 110, 16 x 96   0     distributed RAM
flood counts                   16 x 12             0     distributed RAM
=============================  ==================  ====  ===========================

Each bin of a window is read once, when it leaves the delay line, and
written once, ten cycles later. A window of another channel uses other
addresses. The next read of the same address is a window later, at least
1,014 cycles after the write, so no forwarding is needed, neither for back to
back windows nor for the restore at a release, which writes the same slots.

A reset cannot clear the memories, so each (channel, mode) of each array has
a fresh bit. A fresh group reads as zero, and the bit clears when a window
has written every bin of the group, which every writing window does. Fresh
hold and floor rows read as zero and as ``F`` all ones with ``g = 0``. The
first window after a reset is therefore exact, even in the first cycle after
``rst`` falls.

Mask test
---------

The mask test ``R >= (F MASK_RATIO) >> 4`` uses the fields of both codes
instead of their values. With ``Q = m_F MASK_RATIO`` (one multiplier),
``d = e_R - e_F + 4`` and ``j = max(0, 4 - e_F)``, the bin is masked when
``d >= 13``, when ``(m_R << d) | (2^j - 1) >= Q`` for ``0 <= d <= 12``, and
when ``m_R >> -d >= Q`` for ``d < 0``. The low ones stand for the bits that
the shift by 4 discards, because ``R >= floor(x / 2^j)`` is the same as
``R 2^j + 2^j - 1 >= x``. A zero reference and every bin of a channel that
is still starting are masked as well.

Verification
------------

The unit testbench passes its nine cases. In addition the unit was simulated
in Icarus and compared bit for bit with the bit-exact model. For every case
in ``tests/cases`` the spectrum vectors were replayed with the window headers
of the window vectors, every hit of the detection vectors was strobed after
the last window of its hop, and ``Y``, the headers,
the latency and ``D`` matched the weighted and norm vectors. Random windows
(one to twelve channels, back-to-back windows of one channel, invalid
windows, skipped hops, a reset followed by a window in the first cycle,
changing configuration, held and released modes, and spectra that make exact
halves common) matched the model's noise estimator run window by window.
These runs are not yet part of the repository's test targets, and they were
made before the guard, the start and the flood test were added, which only
the testbench cases cover (``hold_guard``, ``warmup_loss``,
``own_frame_hold``, ``own_frame_all`` and ``release_short_hold``).
``own_frame_all`` is the only case in which the flood count changes between
two windows of one channel back to back. Each of twelve
faults planted one at a time was caught except one: reading a group that the
previous window of the same channel has just written as fresh, whose effect
has died away by the end of the start in the runs made.

Resources
---------

Out of context, after ``synth_ecp5 -nowidelut``, the unit uses 13 DP16KD and
6 MULT18X18D (two for ``P``, two for ``Y``, one for ``V PQ`` and one for the
mask product). nextpnr counts 5,068 LUT4 before packing (3,510 logic, 1,210
carry, 348 distributed RAM) and 3,569 flip-flops, well above the 2,500 LUTs
of the first estimate. The shifters of ``Y``, ``VAL`` and ``PACK``, the four
48-bit sums of ``D`` and the fresh bits take most of them. The start and the
flood test add 442 LUT4 and 139 flip-flops, mostly for the bit length of
``P`` and the four excess sums.

Several paths were shortened so that the unit meets the 133 MHz target of a
unit alone. The compare and the difference of the hold update are taken with
``hold_current``, one cycle ahead of the decision. ``Y`` tests its limits on
the value before the halving, so the increment runs beside the compare. The
floor row, the fresh bit of the hold row and the detection and fresh slices
are read or written through registered copies of the channel (one-hot where
a slice is chosen), and the floor row read a stage early takes a row written
on that edge from ``floor_store``. None of this moves a stage.

===========  ===========  =================================================
Seed         Fmax         Worst path
===========  ===========  =================================================
1            135.23 MHz   ``s9_exponent`` into the packed snapshot
2            141.58 MHz   sum of ``D`` into ``y_norm``
3            145.43 MHz   ``slot_start`` into ``hold_delta``
===========  ===========  =================================================

The runs used ``flow/ooc.sh`` (``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --freq 133``, static placer, router2). Before
these changes the unit reached 124.94 MHz (seed 1, ``Y`` rounding) and
121.51 MHz (seed 2, selection of the restore value).
