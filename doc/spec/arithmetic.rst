Fixed-point arithmetic
======================

The bit-exact model and the RTL compute every value below with the same
integer operations. Constants named in capitals are listed in the constant
table at the end of this section, and are emitted by the model's parameter
generator into ``rtl/generated/plc_params.vh`` and the ROM images in
``rtl/generated/``.

Operators
---------

========================  =====================================================
Notation                  Meaning
========================  =====================================================
``RND(v, s)``             ``(v + 2^(s-1) - 1 + b) >> s`` for ``s > 0``, where
                          ``b`` is bit ``s`` of ``v`` (``(v >> s) & 1``), so
                          halves round to the even neighbour.
                          ``RND(v, 0) = v``.
``SAT(v, b)``             clamp ``v`` to ``[-2^(b-1), 2^(b-1) - 1]``
``USAT(v, b)``            clamp ``v`` to ``[0, 2^b - 1]``
``bitrev(t)``             the 10-bit reversal of ``t``
``>>``                    arithmetic shift right, floor
========================  =====================================================

Halves must round to even. Rounding them upwards in the butterflies, where
half the values are halves, leaves a fixed pattern of about one LSB rms in
every in-band bin, and the correlators detect that pattern on quiet channels.

A complex product ``(a + jb)(c + jd)`` with rounding shift ``s`` to width
``b`` is ``SAT(RND(ac - bd, s), b) + j SAT(RND(ad + bc, s), b)``. The two
partial products are summed exactly before rounding.

Conditioner
-----------

Each channel keeps a 32-bit signed accumulator ``acc`` (DC estimate times
2^16, reset to zero). For a valid input sample ``x`` (16-bit signed)::

    y   = SAT(x - (acc >> 16), 16)
    acc = acc + (((x << 16) - acc) >> HP_SHIFT)

``y`` uses ``acc`` before the update. An invalid sample leaves ``acc``
unchanged and gives ``y = 0`` with its valid bit clear. ``HP_SHIFT`` is 10,
which places the corner near 311 Hz at 2 MS/s.

Window
------

The window is the periodic Hann window ``w[n] = 0.5 - 0.5 cos(2 pi n / 1024)``,
stored as ``WIN[n] = min(floor(w[n] 2^17 + 0.5), 2^17 - 1)`` (18-bit signed,
non-negative). The windowed sample is ``xw[n] = SAT(RND(y[n] WIN[n], 17), 16)``,
where an invalid sample enters as ``y = 0``.

Forward transform
-----------------

The forward transform is a 1,024-point radix-2^2 decimation-in-frequency
transform with natural-order input and bit-reversed output. It is defined on
an array ``a[0..1023]`` of complex values, initially ``a[n] = xw[n] + j0``,
processed in place by five stage pairs ``p = 0 .. 4`` with block size
``M = 1024 / 4^p``. Every block of ``M`` consecutive positions is processed
as follows, with ``i`` the position inside the block.

1. First butterfly (stage ``2p``), for ``i < M/2``:
   ``a[i], a[i+M/2] = SAT(RND(a[i] + a[i+M/2], S_F[2p]), 18),
   SAT(RND(a[i] - a[i+M/2], S_F[2p]), 18)``, real and imaginary parts alike.
2. Trivial rotation: positions ``3M/4 <= i < M`` are multiplied by ``-j``
   (``re, im = im, -re``, exact, then ``SAT(., 18)`` on the negated part).
3. Second butterfly (stage ``2p+1``), for each half ``h`` in {0, 1} and
   ``i < M/4``: the pair ``h M/2 + i`` and ``h M/2 + i + M/4`` is combined as
   in step 1 with shift ``S_F[2p+1]``.
4. Twiddle, for ``p < 4``: position ``i = (M/2) k1 + (M/4) k2 + n3`` (with
   ``n3 < M/4``) is multiplied by ``TW[e (1024/M)]`` where
   ``e = n3 (k1 + 2 k2)``, as a complex product with shift 16 to 18 bits.

``TW[q] = floor(65536 cos(2 pi q / 1024) + 0.5) - j floor(65536 sin(2 pi q / 1024) + 0.5)``
for ``0 <= q < 768``, both parts 18-bit signed. After the last stage pair,
position ``t`` holds bin ``X[bitrev(t)]``, and the transform streams its
output in position order. With the shift schedule ``S_F`` of the constant
table, a real sine of amplitude ``A`` at a bin centre gives ``|X| = A``.

Inverse transform
-----------------

The inverse transform of each correlator is the transpose of the forward one
with conjugate twiddles: a 1,024-point radix-2^2 decimation-in-time transform
with bit-reversed input and natural-order output, computing
``r[n] = sum_k Z[k] exp(+j 2 pi k n / 1024)`` scaled by ``2^-sum(S_I)``.
Position ``t`` of its input array holds ``Z[bitrev(t)]``, which is exactly the
order in which the forward transform emits its bins. The stage pairs run
``p = 4 .. 0`` (``M = 4, 16, 64, 256, 1024``), and each block of ``M`` is
processed as follows.

1. Twiddle, for ``p < 4``: position ``i = (M/2) k1 + (M/4) k2 + n3`` is
   multiplied by ``conj(TW[e (1024/M)])``, ``e = n3 (k1 + 2 k2)``, shift 16,
   18 bits.
2. Second butterfly for each half, pairs ``h M/2 + i`` and
   ``h M/2 + i + M/4`` (``i < M/4``), shift ``S_I[2p+1]``.
3. Trivial rotation: positions ``3M/4 <= i < M`` are multiplied by ``+j``
   (``re, im = -im, re``, then ``SAT(., 18)``).
4. First butterfly, pairs ``i`` and ``i + M/2`` (``i < M/2``), shift
   ``S_I[2p]``.

Position ``n`` then holds ``r[n]``, lag ``n`` of the cross-correlation.

Noise estimator
---------------

Only bins inside a mode band take part (the band table is in the mode
section). The noise memory holds, for every channel ``c`` and band bin ``k``,
three 18-bit values in the noise float format: the live average ``NL`` and
two snapshots ``NS0`` and ``NS1``.

Noise float format: bits 17..13 exponent ``e`` (0 to 31), bits 12..0
mantissa ``m``, value ``m 2^e``. A value is normalized when
``m >= 4096`` or ``e = 0``. ``PACK(v)`` of a non-negative integer ``v`` gives
``e = max(0, bitlength(v) - 13)``, ``m = v >> e`` (truncating), and
saturates at ``m = 8191, e = 31``. ``VAL(f) = m 2^e``.

For every bin of a window, in the transform's output order:

1. Power: ``P = X.re^2 + X.im^2`` (37-bit unsigned, exact).
2. Reference selection. The channel's epoch is ``E = floor(H / EPOCH_HOPS)``,
   where ``H`` is the window index (start tick divided by 512). ``H`` wraps at
   2^39 with the tick, so the epoch that holds the wrap is cut short unless
   ``EPOCH_HOPS`` is a power of two. The older
   snapshot is ``NS[(E + 1) mod 2]``. If the bin's (channel, mode) is held,
   the reference is the held snapshot instead (hold below).
   ``EPOCH_HOPS = 0`` is read as ``E = 0`` with no refresh, so the reference
   is ``NS1`` and the snapshots change only while the channel starts (step 4)
   and at a release.
3. Weight. ``R = VAL(reference)``. The bin is masked when the reference
   exceeds ``MASK_RATIO`` times the channel's floor ``F[c][mode]``, tested
   as ``R >= (F * MASK_RATIO) >> 4`` with ``MASK_RATIO`` in 1/16 units, and
   also when ``R = 0``, while the channel starts and while the band is
   flooded (both below).
   A masked bin and a bin outside every band give ``Y = 0`` and contribute
   nothing to ``D``. Otherwise, with
   ``(e, m)`` the reference's fields and ``g`` the gain exponent of the
   channel and mode (below), a denormal reference is first normalized: when
   ``m < 4096``, ``z = 13 - bitlength(m)``, ``m`` becomes ``m << z`` and
   ``e`` becomes ``-z`` (so ``e`` ranges from -12 to 31). Then::

       RECIP = RECIP_ROM[m >> 3]                 (16-bit unsigned)
       sh    = clamp(e + 27 - Y_GAIN - g, 0, 63)
       Y     = SAT(RND(X * RECIP, sh), 18)       (real and imaginary parts)
       V     = USAT(RECIP << (27 + e - 2 sh), 18), a right shift (floor)
               when the amount is negative
       D[mode] += V * PQ[k]                      (exact, 48-bit unsigned)

   ``RECIP_ROM[i] = floor(2^27 / (8 i + 4) + 0.5)`` for ``512 <= i < 1024``.
   Entries below 512 are never addressed, because the reference is
   normalized first, and hold the value of entry 512. ``PQ[k]`` is
   ``|PM[mode][k]|^2 >> PQ_SHIFT``, an 18-bit unsigned ROM value, for the mode
   owning bin ``k``. ``V`` is the
   expected noise power of ``Y`` at bin ``k``, so ``D`` is the expected noise
   power of the correlation.
4. Update, only for a window whose samples are all valid. A held bin leaves
   every memory unchanged. Otherwise
   ``NL' = PACK(VAL(NL) + RND(P - VAL(NL), a))`` (signed difference,
   result clamped at zero), where the step ``a`` is ``ALPHA`` once the
   channel has started. While the channel starts, both snapshots are
   overwritten with ``NL'``. After that, if ``EPOCH_HOPS > 0`` and
   ``H mod EPOCH_HOPS = 0``, the younger snapshot ``NS[E mod 2]`` is
   overwritten with ``NL`` as read (before this update).
5. Release. In the first valid window of a (channel, mode) after its hold
   ends, every bin of that mode is restored: ``NL`` and both snapshots are
   written with the held snapshot, and the update of step 4 is skipped for
   that window.

Start-up. Every channel counts its windows whose samples are all valid,
saturating at ``WARMUP_HOPS``, and the count is cleared by a reset. While the
count ``n`` is below ``WARMUP_HOPS`` the channel starts. Every bin of a
starting channel is masked, and its update uses the step
``a = min(bitlength(n), ALPHA)``. The first valid window therefore sets ``NL``
to ``P``, and the next ones enter with the weights 1/2, 1/4, 1/4, four times
1/8 and eight times 1/16, so ``NL`` is an unbiased mean of the valid windows
so far that needs shifts only. After 16 windows its variance is that of an
exact mean of 14.8 windows, against 31 for the average in its steady state
with ``ALPHA = 4``. Both snapshots follow ``NL'`` while the channel starts,
so the first searched window takes the mean of the first ``WARMUP_HOPS``
valid windows as its reference, and the epoch refresh takes over from there.

A window that is not all valid leaves the count unchanged. A channel whose
count has reached ``WARMUP_HOPS`` is searched in every window, a partly
valid one included, so the channels of an ADC that returns after they have
started rejoin in the first window that holds valid lags, within one window
of the return. The channels of an ADC lost while they still start are
searched only after ``WARMUP_HOPS - n`` more valid windows, at most 16
windows (4.1 ms) for a loss right after a reset. That part of the rejoin
requirement is not met, because a shorter start raises the false-alarm rate.
With a reference that is the mean of ``n`` windows, every bin's weight
``1/R`` is random, with a mean of ``n / (n - 1)`` times the inverse noise
power, and the expected noise-only metric grows by about ``n / (n - 2)``. That
is 2.0 for ``n = 4``, 1.33 for ``n = 8`` and 1.16 for the 14.8 equivalent
windows after a start of 16. ``THRESH`` lies only 3 to 4 times above the mean
noise-only metric, so the rate of false detections, about ``10^-4`` per
window and mode in the steady state, rises steeply with that factor. In white
noise a start of 16 windows doubles it for the first 16 searched windows, and
starts of 8 and 4 windows raise it about ten and a hundred times.

Floor. While a window streams, the estimator keeps, per mode band, the
minimum of ``VAL(reference)`` over the band's bins. At the end of the window
it becomes ``F[c][mode]`` (44 bits) for the channel's next window, together
with the gain exponent ``g = max(0, floor((bitlength(F) - 1) / 2))``, which
scales the weights so that a bin at the floor gives noise near ``2^Y_GAIN``
at ``Y``. After a
reset, ``F`` is all ones and ``g = 0`` until the first window of the channel
completes.

Hold. A detection of mode ``m`` on channel ``c`` in window ``H`` holds
windows ``H + 1`` to ``H + HOLD_HOPS`` of that channel on the bins of band
``m``, and records which snapshot was the reference in window ``H``. The
hold and the guard count windows by their wrap-safe difference from ``H``
(Time base, Wrap). From the
end of the hold up to and including the release window, the recorded snapshot
stays the reference. A hold is never restarted or extended. A detection starts
no hold when the recorded snapshot was its reference (a held window, or a
window between the end of the hold and the release), nor when its window is
the release window of that (channel, mode) or one of the ``GUARD_HOPS``
windows after it (the guard). While ``HOLD_HOPS = 0`` no hold starts.

The guard lets the average learn a rise of the background. A rise of a few
decibels gives hits in most windows of the bands that it covers, and if each
of them restarted the hold, the average would never learn the new level and
the hits would go on for good. With the guard, every hold of a (channel,
mode) is followed by ``GUARD_HOPS`` windows in which the average learns, so
the hits that a rise causes end within ``HOLD_HOPS + GUARD_HOPS + 1`` windows
(149) of the first one. The older snapshot lags the live average by
``EPOCH_HOPS + 1`` to ``2 EPOCH_HOPS`` windows (9 to 16), so in the first
window after the guard
the reference has learned at least 32 windows of the new level. With
``ALPHA = 4`` that leaves at most ``(15/16)^32``, or 13%, of the rise, and the
metric is at most 1.15 times its value with an exact reference. Note that a
preamble detected during a guard gets no hold, so the frame that follows it
is learned.

Flood. A held band keeps its old weights while the data of our own frame,
which follows the preamble in the same band, is far above them, so every
window of the frame would hit at a random lag. Every window therefore forms,
per mode, the excess ``U = sum(bitlength(P) - bitlength(R))`` over the
``n_m`` bins of the band (29, 23, 77 and 97 for modes 0 to 3). For power that
is noise-like with ``rho`` times the reference, ``U / n_m`` is close to
``log2(rho) - 0.83``. The window is flooded when ``U >= FLOOD_EXCESS n_m``,
that is from about 7 times (8.5 dB) the reference up. Every (channel, mode)
counts its consecutive flooded windows up to ``FLOOD_HOPS``, and a window
that is not flooded clears the count. Every window takes part, whether its
samples are all valid or not. A held window whose count from the channel's
previous windows has reached ``FLOOD_HOPS`` masks every bin of its band.

A preamble lasts at most 2,048 ticks, so it overlaps at most six windows
(``ceil((1023 + 2048) / 512)``) and can never flood more than ``FLOOD_HOPS``
consecutive windows alone. A flood that has lasted longer than that comes
from a frame or an interferer, and the band is not searched until the count
is cleared. The window after the last flooded one is still masked, and the
next one is searched with the held weights, so a preamble that answers a
frame after a gap of two hops (0.5 ms) is found as before. A frame hits
only in its windows before the count is reached, that is in
``FLOOD_HOPS`` windows less those that its own preamble flooded. Outside a
hold the flood count has no effect.

Correlator
----------

Mode ``m`` multiplies the weighted spectrum by its stored template and
transforms it back::

    Z[t] = Y[t] * conj(PM[m][bitrev(t)])   complex product, shift Z_SHIFT, 18 bits
    r    = inverse transform of Z          shifts S_I
    A[n] = r[n].re^2 + r[n].im^2           (37-bit unsigned, exact)

``PM[m][k]`` is the 1,024-point DFT of the mode's zero-padded symbol,
restricted to the band, scaled by ``(2^17 - 1) / P`` and rounded with
``floor(v + 0.5)``, where ``P`` is the largest real or imaginary part in the
band. The ramp of the symbol is ``ramp(n) = 0.5 - 0.5 cos(pi (n + 0.5) / 16)``
for ``n < 16``, ``ramp(L - 1 - n)`` for ``n >= L - 16`` and 1 in between.

Valid lags for a symbol of ``L`` samples are ``0 <= n <= 1024 - L`` for which
``n + L <= INV_FIRST`` or ``n >= INV_END``, where ``INV_FIRST`` is the first
invalid position of the window (1,024 if none) and ``INV_END`` is one after
its last invalid position (0 if none). The peak lag ``n*`` is the valid lag
with the largest ``A``, the lowest lag on a tie. With ``d = INTERP_D[m]``,
``a = A[n*-d]``, ``b = A[n*]``, ``c = A[n*+d]`` (indices modulo 1,024)::

    den  = 2b - a - c
    q    = 0 if den <= 0, else min(25 d, floor((50 d |a - c| + den) / (2 den)))
    off  = -q if a > c, else q                (1/50 tick, -25 d .. 25 d)
    lag  = clamp(n* + floor((off + 25) / 50), 0, 1023)
    frac = clamp(off - 50 (lag - n*), -25, 25)
    M    = floor(b 2^(M_SHIFT) / max(D[m], 1)) saturated to 32 bits

The neighbours are taken ``d`` lags away because the correlation peak of the
narrow bands is up to 90 lags wide. Over one lag its curvature is so small
that the rounding of the inverse transform moves the fraction by more than a
sample. A neighbour can be an invalid lag and exceed ``b`` at the edge of the
valid range, which is why ``den`` can be negative and ``q`` is clamped. When
no lag is valid, ``n* = 0``, ``lag = 0``, ``frac = 0`` and ``M = 0``. A
detection is declared when ``M >= THRESH[m]``. The detection record carries
``lag``, ``frac`` and ``M`` whether or not it is a hit. Its time, in 1/50 tick
units, is ``T = 50 (S + lag) + frac``, where ``S`` is the window start tick.

Constant table
--------------

==============  ===========================================  ============
Constant        Meaning                                      Value
==============  ===========================================  ============
HP_SHIFT        conditioner high-pass shift                  10
S_F[0..9]       forward butterfly shifts                     0 0 1 1 1 1 1 1 1 1
S_I[0..9]       inverse butterfly shifts, by stage index     1 1 1 1 0 0 0 0 0 0
Z_SHIFT         weighted product shift                       17
Y_GAIN          weight gain exponent                         8
PQ_SHIFT        template power shift                         17
M_SHIFT         metric scale, chosen so that noise alone     30
                gives a mean ``M`` near 256
ALPHA           noise average time constant (2^-ALPHA)       4
EPOCH_HOPS      snapshot epoch, in hops                      8
MASK_RATIO      mask ratio, 1/16 units                       160 (10 dB)
HOLD_HOPS       hold after a detection, in hops              100
GUARD_HOPS      windows after a release in which no hold     48
                starts
WARMUP_HOPS     valid windows before a channel is searched   16
FLOOD_EXCESS    mean log2 excess of a flooded band           2
FLOOD_HOPS      flooded windows after which a held band is   6
                masked
INTERP_D[m]     interpolation neighbour distance per mode    8 8 3 2
THRESH[m]       detection threshold per mode                 858 877 1000 1084
==============  ===========================================  ============
