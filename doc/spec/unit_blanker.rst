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
``m``       13     block mean, in half magnitude units
``h``       6      hold count, samples still to be blanked
``armed``   1      the channel has had one fully valid hop since the reset
``u``       10     samples blanked in the current hop
``sum``     21     clipped magnitudes of the current hop so far
``full``    1      every sample of the current hop so far was valid
==========  =====  ==========================================================

A hop is a half window of 512 positions. At the start of every hop the
threshold is formed once from the mean and the settings,

``T = armed ? min(4095, max(m << BLANK_K, BLANK_T_MIN)) : 4095``

and ``u``, ``sum`` and ``full`` are cleared. Because ``m`` counts half units,
the threshold is ``K`` times the mean with ``K = 2^(BLANK_K + 1)``, which is
2, 4, 8 or 16. A threshold of 4,095 is never exceeded. An unarmed channel is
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

At the end of a hop, when ``full`` is set, ``m`` becomes
``(sum + 384) >> 8`` and ``armed`` is set. This is the mean of the 512
clipped magnitudes in half units, rounded to nearest. Of the 384, 256
allow for the truncation of every magnitude, which stands for the middle of
its 8 LSB step, and 128 round the result. When the hop held an invalid
sample, ``m`` and ``armed`` keep their values, so a channel whose ADC
returns is blanked again at once against the mean from before its loss,
within the budget. A disabled channel keeps its state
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
``BLANK_T_MIN``    12     statistics   threshold floor, magnitude units of 8 LSB, 0 to
                                       4,095
``BLANK_HOLD``     6      statistics   ``H``, samples blanked after the last one over
``BLANK_BUDGET``   10     statistics   ``B``, blanked samples per channel and hop (512 or
                                       more never limits)
=================  =====  ===========  ======================================================

The five settings are taken together when a hop's first window starts to be
read, and all twelve windows of the hop use them. A write therefore acts from
the next hop. Its first halves are decided again under the new settings, so
the two reads of one half can differ across a write. The model takes a write
at the same window (Blanker in the model).

The settings are taken at the clock edge that ends the cycle of ``next_hop``,
which is also the edge that presents the hop's first buffer read address. A
register stored at that edge is not seen by the hop and acts from the next
one. The writes of one request are stored a cycle apart, so a hop can take
its settings between two of them. That hop then runs all twelve windows with
the values stored before the edge and the old values of the others, and the
next hop takes the whole set.

The threshold rises from every floor when a background returns after a
silent spell, so every value of ``BLANK_T_MIN`` is usable (Default
settings). The blanker uses the value as written.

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

Default settings
----------------

=================  =====  ===================================================
Register           Reset  Effect
=================  =====  ===================================================
``BLANK_ENABLE``   0xFFF  every channel blanked
``BLANK_K``        2      ``K = 8``, threshold 6.4 sigma in Gaussian noise
``BLANK_T_MIN``    4      floor of 32 LSB
``BLANK_HOLD``     32     32 samples blanked after the last one over
``BLANK_BUDGET``   64     at most 1/8 of a hop blanked
=================  =====  ===================================================

The values were chosen from the statistics run (Bit-exact model and
detection statistics, Statistics method) with the blanker off and on, on a
reduced set of 1,200 preambles, 480 channels of white noise with impulses,
240 with jammers added and 360 preambles under trains. The figures of every
candidate are kept with the run record.

In Gaussian noise of rms ``sigma`` the mean magnitude is ``0.80 sigma``, so
the threshold stands at ``6.4 sigma`` for ``K = 8`` and ``3.2 sigma`` for
``K = 4``. A sample exceeds ``3.2 sigma`` with probability 1.4e-3, about
0.7 times a hop, and every such sample starts a hold of ``H`` more samples.
When the defaults were chosen the mean was rounded down to whole units of
8 LSB, which brought the threshold of ``K = 4`` nearer ``3.15 sigma``. In
the reduced run, at ``H = 16`` and in white noise of 500 to 3,000 LSB rms,
``K = 4`` blanked 2.8% of the samples. At the default hold of 32 the model
blanked 4.7% with ``K = 4``, and 7.9% at 100 LSB rms, where the rounding
lowered the threshold further. At ``6.4 sigma`` the probability is 2e-10,
and no white-noise sample was blanked. ``K = 4`` also catches impulses
whose peaks lie between the two thresholds, and it cut the false detections in white
noise with impulses to 8.9e-4 against 2.1e-3 at the same hold and budget.
Agreement then fell to 99.42%, below the target, and detection under trains
dropped by 11.7 points instead of 6.4. ``K = 8`` is therefore the default.

The generator's impulses are damped sines of 50 to 500 kHz with a decay
constant of 5 to 50 ticks. After the last sample over ``6.4 sigma`` the
envelope takes about 1.9 decay constants to fall to ``sigma``, and the
ringing of a 50 kHz impulse leaves 20 samples between its peaks. A hold of
32 bridges those gaps, so that one impulse gives one blanked stretch, and it
covers the tail of decays up to 17 ticks. A hold of 63 covers 34 ticks but
gained nothing significant (1.4e-3 against 1.5e-3 false detections),
because a long impulse then runs into the budget.

The budget bounds what the blanker cannot tell from an impulse. A train
whose impulses stand near the threshold is blanked in part of every hop,
which spreads its lines so that the tone masker no longer removes them. The
onset of a strong preamble is blanked until the mean has followed it
(Following the background). With a budget of 64, detection under trains
fell by 5.0 points and 2.7% of the samples in the hops of preambles above
20 dB were blanked. A budget of 128 cut the false detections only from
1.5e-3 to 1.3e-3, blanked 4.4% of the strong preambles and lost 6.4 points
under trains.

The floor keeps a quiet channel from a threshold near zero (B-2), and it
must also let the threshold rise when a background returns. Under a
background far above the threshold every magnitude is clipped to it, and a
few samples lie below it. Their shortfall ``d`` against ``512 T`` is small,
and the mean becomes ``2 T + 1`` half units for ``d`` up to 128 and ``2 T``
for ``d`` up to 384. The next threshold is then at least ``K T``, which is
above ``T`` for every ``T`` from 1 and every ``K``. A silent channel sums
zeros, and the rounding gives it a mean of one half unit and a threshold of
``2^BLANK_K`` even with a floor of 0. The threshold therefore rises from
every floor, and the model confirms it for ``BLANK_T_MIN`` 0 to 5 under
every ``BLANK_K`` after silence and after 5 and 20 LSB rms. With the mean
rounded down, as first built, ``K (BLANK_T_MIN - 1) > BLANK_T_MIN`` was
needed, which excluded floors below 2, and below 3 with ``K = 2``.

The default of 4 lies two orders of magnitude below the threshold of the
quietest background that the constants are set for (400 at 500 LSB rms). It
equals the threshold of a silent channel at ``BLANK_K`` 2, so it binds only
at ``BLANK_K`` 0 and 1. A floor of 16 would reach the threshold of
500 LSB rms one hop sooner after silence.

Following the background
------------------------

For a Gaussian background of rms ``sigma`` LSB the ADC rounds and the
magnitude folds ``y <= -8 j - 1`` to ``a >= j``, so

``P(a >= j) = Q((8 j - 0.5) / sigma) + Q((8 j + 0.5) / sigma)``

and a hop under the threshold ``T`` gives the mean

``m = floor(2 (P(a >= 1) + ... + P(a >= T)) + 3/2)``

in half units, up to the spread of a mean of 512 magnitudes, about 3% of
``m``. The next hop's threshold is ``max(K m / 2, BLANK_T_MIN)``. A
threshold far above the background clips nothing, so the mean is the mean
magnitude and the threshold follows a fall in one hop. A threshold far below
it clips nearly every sample, so the threshold rises by a factor of about
``K`` per hop. The steady threshold solves ``T = K m(T) / 2`` and is
``6.4 sigma / 8`` for ``K = 8``.

The table iterates the recurrence for the defaults. Hop 0 is the first hop
wholly at the new level, whose threshold still comes from the old one, and
the follow time is the number of hops until the threshold is within 10% of
its steady value. A step inside a hop adds that hop. The silent channel
holds exact zeros, so its threshold sits at the floor, and the new
background is chosen so that its steady threshold is about 100 times the
floor (40 dB).

==========================  ===============  ======================  ======  ======
Step                        Background,      Thresholds of hops      Steady  Follow
                            LSB rms          0, 1, 2, 3                      (hops)
==========================  ===============  ======================  ======  ======
20 dB up                    300 to 3,000     240, 1,448, 2,392,      2,392   2
                                             2,392
20 dB down                  3,000 to 300     2,392, 240, 240, 240    240     1
40 dB up from silence       0 to 501         4, 36, 224, 400         400     3
==========================  ===============  ======================  ======  ======

The model gives the same thresholds within 2% (the mean of twelve
channels of white noise, 241, 1,463, 2,387, then 2,426, 237, then 4, 36,
226, 399), and every channel follows in the derived number of hops. During
a rise every hop whose threshold lies below the background is blanked up to
the budget, and the hold that runs at its end carries into the next hop. The
20 dB rise blanked 64 and 31 samples per channel in hops 0 and 1, and the
rise after silence 64 in each of hops 0 and 1 and 31 in hop 2, on average. A
fall blanks nothing, but impulses between the new and the old threshold
pass in hop 0.

Hardware
--------

The blanker is the module ``impulse_blanker`` inside ``overlap_scheduler``.
It takes the selected sample from the scheduler's stage c register with its
valid bit and a flag for the first half of a window, and hands it to the
window multiplier 515 cycles later, replaced by zero where it is blanked.
The delay lets the rule run in two passes over each window. The sum pass
sees the stream 256 cycles after the select and accumulates the first half
under the first-half threshold ``T1``. The decision pass sees it 512 cycles
after the select, compares every sample with the threshold of its half and
runs the hold count and the budget. The second-half threshold ``T2`` is
formed while the decision pass is still in the first half.

Cycles are counted from the buffer read, the cycle in which ``rd_addr``
presents the position. Position ``n`` of a window is presented at slot ``n``
of a grid period, so cycle ``c`` of the table falls at slot ``n + c``, in the
next period once that passes 1,023.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
3      select register, written to the delay line
261    sum register, compare with ``T1``
262    excess register
263    accumulator, the sum through this sample
517    decision register, compare with ``T1`` or ``T2``, hold and budget
518    output register, the sample or zero, into the multiplier
521    ``win_valid``, ``win_sample``, ``win_blanked`` and ``blank_counted``
=====  ===================================================================

The delay line is 512 words of 18 bits in one EBR (the flag, the valid bit
and the sample), written every cycle at ``slot[8:0]``. The decision pass
reads the address being written and must get the word from before the
write, 512 cycles old. The memory therefore carries no ``no_rw_check``, so
synthesis has to keep the read before the write, and it places the read on
the write port in ``READBEFOREWRITE`` mode. The sum pass reads
``slot[8:0]`` with bit 8 inverted on the other port, which gives 256 cycles
and never meets the write. The window stream's valid bit, first flag,
position and channel are not stored. They are those of the read stream 512
cycles earlier, which is half a grid period, so the position is ``slot``
with bit 9 inverted and the valid bit is ``busy`` of the current or the
previous half period.

Both passes compare in carry chains of CCU2C cells instantiated for
synthesis, with behavioral equivalents for simulation. Each compare adds
``a`` and ``4095 - T`` with the magnitude's sign fold inside the cells, so
the carry out is ``a > T``. The sum pass keeps the chain's sum bits,
``a - T - 1`` when ``a <= T``, as the excess, or all ones for a sample over
``T`` or invalid. The accumulator adds the complement of the excess,
``T - min(a, T)``, to a start value of ``512 (4095 - T1) + 127`` loaded in
the cycle before position 0. The start value carries the rounding offset,
because ``512 x 4095 + 127 + 384 = 256 x 8192 - 1``. After position 511 its
bits 20 to 8 are ``8191 - m`` for the new mean ``m`` in half units. An
invalid sample clears the accumulator for the rest of the hop.

The snapshot memory is one EBR with an 18-bit write port and a 1-bit read
port. It holds per channel one word of 16 lanes. Lane ``q`` holds bit
``10 - q`` of ``8191 - m`` for ``q`` up to 10, so lane 10 holds the half
unit, and lanes 14 and 15 hold bits 12 and 11. Lanes 11 to 13 are ones.
They stand for zero bits of the shifted mean, either above its top bit,
where they fall into the saturation check, or below its half unit. The
word is written two cycles after the sum pass has taken position 511
(slot 774 of the grid period in which the window is read) when the hop was
fully valid, and also when the hop started from the reset state, in which
case the cleared accumulator writes ``m = 8191``. No armed bit is stored.
The threshold of ``m = 8191`` is 4,095 under every setting, the same as that
of an unarmed channel, and a fully valid hop replaces the mean in both
cases, so an unarmed channel is kept as ``m = 8191``.

The hold count of a channel is a 7-bit register holding ``h - 1``, so its
sign bit says that nothing is held. The counts of the twelve channels sit
in a ring of registers. The ring rotates when the decision pass takes
position 512 of a window (slot 5 of the period after the window's reads)
and takes the count after position 511 at its tail. The budget is an 11-bit
counter holding ``B - u - 1``, loaded with ``B - 1`` for the half that
follows, or with -1 for a disabled channel, and a sample is blanked only
while its sign is clear. These counters and the decision compare form a
second chain.

The decision pass loads the state of a window's first half at slot 516 of
the grid period in which the window is read, the cycle before it decides
position 0. The budget, with the channel's enable bit, and ``T1`` are loaded
at slot 516 of every period, busy or not, and the hold count is loaded from
the head of the ring only in a period that reads a window. The second half
is loaded at slot 4 of the next period, the budget and ``T2`` only. A hop's
first window is read in the period after ``next_hop``, so every load of the
hop comes after its settings, its reset state and the clearing of the ring.
The loads of an idle period meet only invalid samples, which are never
blanked.

A threshold is formed in every block of 16 cycles aligned to
``slot[3:0]``, from the snapshot of the channel now read, one lane per
cycle. In the cycle of slot ``s`` the memory is read at lane ``s[3:0]`` of
the word of ``channel`` as it was in the cycle before, and the bit arrives
one cycle later.
It then passes one register and a delay of ``3 - BLANK_K`` cycles, so that
in the cycle with ``slot[3:0] = t`` the lane stream carries bit ``15 - t``
of ``m << BLANK_K``, read ``5 - BLANK_K`` cycles earlier. The first
lanes of a block are therefore read at the end of the block before it. The
cycles with ``t`` from 0 to 3 look for a set bit above bit 11, which
saturates the threshold. The cycles with ``t`` from 4 to 15 compare the
shifted mean with bit ``15 - t`` of ``BLANK_T_MIN`` from the top and shift
the complement of the larger bit into a register. The complement of the
threshold is complete after ``t = 15`` and holds until the register shifts
again at the end of the cycle with ``t = 4``.

Blocks with ``slot[9]`` clear form a first-half threshold, forced to 4,095
in a hop that starts from the reset state, and blocks with ``slot[9]`` set
form a second-half threshold from the word written at slot 774. Three blocks
are used. The others can read a word while it is written, which the
snapshot memory's ``no_rw_check`` allows, because their results are
discarded.

==========================  ==========  ==========================================
Block ends at slot          Threshold   Taken by
==========================  ==========  ==========================================
255                         ``T1``      sum pass, in every cycle in which it holds
                                        no first-half sample, last at slot 260,
                                        before it compares position 0 at 261
511                         ``T1``      decision pass, at slot 516, before it
                                        decides position 0 at 517
1,023                       ``T2``      decision pass, at slot 4 of the next
                                        period, before it decides position 512
                                        at slot 5
==========================  ==========  ==========================================

The five settings are registered at the edge that ends the cycle of
``next_hop`` (slot 1,023 of the period before the hop's first window). A hop
starts from the reset state after the clk_dsp reset and after
``hop_overrun``. Its first-half thresholds are then 4,095, the ring of hold
counts is cleared at the same edge as the settings are taken, and every
channel's snapshot is written at the end of its first half.

The design relies on one timing fact of the scheduler. A hop is accepted
only while the grid is idle and starts at the following grid boundary, so
``next_hop`` comes at least 1,024 cycles after the last read of the
previous hop. The decision pass, 517 cycles behind the reads, has then
finished with that hop before the settings, the reset state and the turn
of the channels change. Within a hop the windows follow each other without a
gap, so the decision pass of one window starts in the cycle after that of
the previous one ends.

The window stream leaves the scheduler 515 cycles later than without the
blanker. The header is loaded with the delayed ``win_first``, which falls
in the same grid period as the window's reads, while the grid is still busy.

================  =====  ====  ==============================================
Port              Width  Dir   Meaning
================  =====  ====  ==============================================
clk, rst          1      in    clk_dsp and the scheduler's reset
slot              10     in    grid position
busy              1      in    the grid streams a hop
channel           4      in    channel now read
next_hop          1      in    a hop's first window starts, settings taken
hop_overrun       1      in    a ready hop was dropped
blank_enable      12     in    settings, as the registers
blank_k           2      in
blank_t_min       12     in
blank_hold        6      in
blank_budget      10     in
read_sample       16     in    selected sample, zero if invalid
read_valid        1      in    valid sample of a streamed window
read_first_half   1      in    position below 512 of a streamed window
out_valid         1      out   window stream, stage a, 515 cycles late
out_first         1      out
out_channel       4      out
out_position      10     out   window ROM address
out_sample        16     out   stage c, the sample or zero
out_blanked       1      out   stage c, the sample was blanked
out_counted       1      out   stage c, blanked and counted
================  =====  ====  ==============================================
