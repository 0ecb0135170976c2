Impulse blanker
===============

The impulse blanker replaces by zero every conditioned sample whose magnitude
exceeds its channel's threshold, and the ``H`` samples that follow the last
sample over it, before the window multiplier. The decision is causal. Raw
samples in the SDRAM ring and in capture frames are never blanked, because the
host demodulates from them. One blanker serves all twelve channels. It sits
in the overlap scheduler's read stream after the channel select, where one
channel's samples pass at a time, and a blanked sample enters the multiplier
as zero exactly like an invalid one. A blanked sample stays valid, so the
window bounds ``win_inv_first`` and ``win_inv_end`` do not change.

Decision rule
-------------

All quantities are integers. For a conditioned sample ``y`` (16 bits, two's
complement) the magnitude is the ones' complement fold of its top bits,

``a = (y XOR 16 x y[15])[14:3]``

a 12-bit number from 0 to 4,095 in units of 8 LSB (``y = 8`` gives 1,
``y = -8`` gives 0, and both 32,767 and -32,768 give 4,095).

Every channel has a state that is read and written only by its own samples.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
``m``       12     block mean, in magnitude units
``h``       6      hold count, samples still to be blanked
``armed``   1      the channel has had one fully valid hop since the reset
``u``       10     samples blanked in the current hop
``sum``     21     clipped magnitudes of the current hop so far
``full``    1      every sample of the current hop so far was valid
==========  =====  ==========================================================

A hop is a half window of 512 positions. At the start of every hop the
threshold is formed once from the mean and the settings,

``T = armed ? min(4095, max(m << (BLANK_K + 1), BLANK_T_MIN)) : 4095``

so ``K = 2^(BLANK_K + 1)`` is 2, 4, 8 or 16, and ``u``, ``sum`` and ``full``
are cleared. A threshold of 4,095 is never exceeded. An unarmed channel is
therefore never blanked, and its magnitudes are summed unclipped.

Each valid sample of the hop is then taken in order:

1. ``over = a > T``.
2. ``want = over or h > 0``.
3. ``h`` becomes ``BLANK_HOLD`` if ``over``, else ``h - 1`` if ``h > 0``,
   else 0.
4. The sample is blanked when ``want``, the channel's bit of
   ``BLANK_ENABLE`` is set and ``u < BLANK_BUDGET``. ``u`` counts it.
5. ``sum`` gains ``min(a, T)``.

An invalid sample is already zero. It is neither blanked nor summed, it
leaves ``h`` and ``u`` unchanged and it clears ``full``.

At the end of a hop, when ``full`` is set, ``m`` becomes ``sum >> 9`` (the
mean of the 512 clipped magnitudes, rounded down) and ``armed`` is set. When
the hop held an invalid sample, ``m`` and ``armed`` keep their values, so a
channel whose ADC returns is blanked again at once against the mean from
before its loss, within the budget. A disabled channel keeps its state
running and only its samples are passed, so enabling it later needs no new
start.

The reset state is ``m = 0``, ``h = 0`` and ``armed = 0``. The first fully
valid hop after a reset is summed unclipped and arms the channel for the hop
after it.

Two reads of one sample
-----------------------

Window ``H`` covers hops ``H`` and ``H + 1`` of the channel, and every sample
is read twice, as positions 512 to 1,023 of window ``H - 1`` and as positions
0 to 511 of window ``H``. Only ``m``, ``h`` and ``armed`` cross a hop
boundary, so the state at position 0 of window ``H`` is the state at position
512 of window ``H - 1``. The blanker keeps a snapshot of ``m``, ``h`` and
``armed`` for every channel, writes it when position 511 of the channel's
window has been taken (after the end-of-hop update) and starts the channel's
next window from it. The first half of every window is then decided again
from the same state and the same samples, and gets the decisions that the
second half of the previous window got. The sum of the second half is not
needed, because the same hop is summed again as the next window's first half.

A window starts from the reset state instead of its snapshot when the
previous window of its channel was not made, which is the first window after
a reset of clk_dsp and the first window after a dropped hop
(``hop_overrun``). All twelve windows of a hop start from the reset state
together.

Settings
--------

=================  =====  ===========  ======================================================
Register           Bits   Reset        Meaning
=================  =====  ===========  ======================================================
``BLANK_ENABLE``   12     0xFFF        bit ``c`` lets channel ``c`` be blanked
``BLANK_K``        2      statistics   threshold factor ``K = 2^(BLANK_K + 1)``
``BLANK_T_MIN``    12     statistics   threshold floor, magnitude units of 8 LSB
``BLANK_HOLD``     6      statistics   ``H``, samples blanked after the last one over
``BLANK_BUDGET``   10     statistics   ``B``, blanked samples per channel and hop (512 or
                                       more never limits)
=================  =====  ===========  ======================================================

The five settings are taken together when a hop's first window starts to be
read, and all twelve windows of the hop use them. A write therefore acts from
the next hop. Its first halves are decided again under the new settings, so
the two reads of one half can differ across a write. The model takes a write
at the same window (Blanker in the model).

The reset values come from the constants ``BLANK_ENABLE``, ``BLANK_K``,
``BLANK_T_MIN``, ``BLANK_HOLD`` and ``BLANK_BUDGET`` of the model's generated
parameter file. Their reasons are given under Default settings.

Count
-----

``BLANK_COUNT`` counts blanked samples, each sample once: those of positions
512 to 1,023 of every window, and those of positions 0 to 511 of a window
that starts from the reset state. Repeated decisions of a first half are not
counted. The count is a 32-bit counter of the register file that wraps and is
cleared by the clk_dsp reset. A first half that starts from the reset state
is unarmed and has no blanked sample with the rule above, so in practice the
count is of positions 512 to 1,023.

Blanker in the model
--------------------

The bit-exact model applies the rule above to the conditioned samples of each
window before the window multiplier, channel by channel, with the snapshot
and the count as described. Settings are given per window index, each set
applying from its window on. The floating-point reference follows the same
rule in real arithmetic: ``a = |y|`` in LSB, ``T = armed ? max(K m, 8
BLANK_T_MIN) : infinity``, ``over = a > T``, ``sum`` of ``min(a, T)`` and
``m = sum / 512``, with the same hold, budget, enable and arming rules and no
rounding or saturation.
