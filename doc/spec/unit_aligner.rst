Sample aligner
==============

``sample_aligner`` runs in clk_dsp and issues the tick stream. It owns the
tick count and a flywheel that predicts when the next word of the live ADCs
will arrive. A word that arrives inside a fixed acceptance window around the
prediction belongs to that prediction's tick, and the tick is issued when the
window has closed. Words are therefore paired with ticks by their arrival
time, never by counting them. Because the three ADCs share one sampling
oscillator, the words of one sampling instant arrive within the skew of each
other and always land in the same window.

Crossing
--------

Each ADC's ``frame_toggle`` and ``activity_toggle`` pass a two-flop
synchronizer (``sync_bits``) and an edge detector. An edge of the frame toggle
is a delivery, and its cycle is the delivery's arrival time. One cycle later
the aligner copies that ADC's 64-bit holding register, which by then has been
stable for at least three clk_dsp edges. The holding register is not
synchronized. Its routed delay is bounded like every other crossing.

``sync_bits`` is a generic synchronizer of ``WIDTH`` independent bits with a
synchronous reset to ``RESET_VALUE``. Only single toggles or slow levels may
pass it, because its bits are not sampled coherently.

Flywheel
--------

The flywheel keeps ``phase``, the time since the last predicted arrival, and
``period``, the predicted time between arrivals, both in clk_dsp cycles with
16 fraction bits. ``phase`` grows by one every cycle. The cycle in which it
reaches ``period`` holds the prediction, and ``period`` is then subtracted, so
the fraction carries over and the average tick period equals ``period``
exactly.

A delivery is accepted when its error, the arrival time minus the nearest
prediction, lies between -10 and +10 cycles. The tick of a prediction is
issued once ``phase`` has passed 13 cycles, three cycles after the window
closed, so that the last accepted error has reached the loop. The issue test
is made on the flywheel's next state and kept in a flop, because it enables
every tick output register. It compares the phase before its step with edges
formed from ``period`` in registers, so no adder precedes a compare. The
prediction's test is also taken a cycle ahead, on the phase's plain step of
one cycle, and kept in a flop, because it selects every bit of the next
phase. After a re-set, a prediction or a tick the phase lies far below that
edge, and ``period`` has settled long before the phase comes near it again,
so the flop always equals the compare. The aligner's testbench checks this in
every cycle, and ``make formal`` proves it by k-induction in every reachable
state (``formal/aligner``). The proof assumes only that every reset is asserted
in the first cycle and holds eight invariants of the flywheel, which are proven
with it. At each tick
the errors of the admitted ADCs that delivered are summed into ``E``, and

* ``phase`` is lowered by ``E / 32``, which moves the next prediction later
  when words arrive late,
* ``period`` is raised by ``E / 2048`` and clamped to the period limits.

This second-order loop has no steady-state error for a constant frequency
offset and settles on the mean arrival of the admitted ADCs. With one ADC
its damping is 0.71, with three 1.22. When no ADC is admitted, ``E`` is
zero and the flywheel runs on at its trained period.

Each tick carries the samples of the admitted ADCs that delivered exactly
once in its window. The channels of every other ADC are zero and their valid
bits are clear. ``tick_adc_live`` shows which ADCs delivered for the tick.
A lost ADC never delays a tick, because ticks come from the flywheel alone.

Admission and loss
------------------

An ADC is active while its activity toggle has changed within the last 64
cycles. The rules below decide which ADCs are admitted.

1. An admitted ADC that does not deliver exactly once inside a window loses
   its admission at that tick, and its channels are invalid for it.
2. An ADC that stops being active loses its admission at once, and all its
   counts restart.
3. While some ADC is admitted, another active ADC is admitted at the tick at
   which it completes 64 consecutive windows with exactly one delivery each.
   Its channels are valid from the next tick.
4. While no ADC is admitted (``all_lost``), the ADCs are acquired together
   by rules 5 and 6. An ADC is qualified when its last 64 delivery intervals
   were each 48 to 52 cycles and their sum lay between 3,182 and 3,218
   cycles. Acquisition starts once every active ADC is qualified, or 64
   ticks after the first ADC qualified, whichever comes first. An active ADC
   that is not qualified by then joins later through rule 3.
5. At a tick during acquisition at which every qualified ADC delivered
   exactly once in the window, all of them are admitted, and that tick
   carries their samples. The flywheel keeps its phase and period.
6. Once a tick during acquisition has missed a qualified ADC, the next
   delivery of a qualified ADC whose last interval was 48 to 52 cycles
   re-sets the flywheel. The flywheel takes that delivery as a prediction,
   numbered as the nearer prediction of the running flywheel (Tick count
   across a holdover), sets ``period`` to the ADC's interval sum divided by
   64 and admits every qualified ADC. Every other ADC starts its count of
   rule 3 again. On a tie the lower ADC number re-sets the flywheel.

Because every ADC that is qualified at acquisition is admitted at the same tick,
identical inputs give every channel the same valid history after a clk_dsp
reset and after a holdover, so a preamble on all twelve channels is reported
at one time. After reset the flywheel starts at the nominal period with no
ADC admitted, so the first admission goes through rules 4 to 6.

Tick count across a holdover
----------------------------

``tick_count`` rises by exactly one at every tick, wrapping from 2^48 - 1 to 0
(Time base, Wrap), and never skips or repeats a number. In holdover the
flywheel issues a tick for every prediction, so the count advances once per
trained period whether or not an ADC delivers.

When the ADCs come back inside the windows of the running flywheel (rule 5),
no phase step is made and their deliveries take the tick whose window holds
them. The count then stays with the sampling instants exactly, and every
tick remains 48 to 52 cycles long.

A re-set (rule 6) moves the phase to the re-setting delivery, which takes
the number of the nearer of the two predictions around it. With ``phase``
taken in the cycle of the delivery, as for its error, the delivery takes the
number of the next prediction when 2 ``phase`` >= ``period``, and the number
of the latest prediction otherwise. The compare is exact at the flywheel's
resolution of 2^-16 cycle, so a delivery exactly half a period from both
predictions takes the later one.

* If that tick has not been issued yet, it is issued 14 cycles after the
  re-setting delivery. This is always the case for the next prediction, and
  for the latest one when the delivery came at most 12 cycles after it. The
  tick carries no samples, and no ADC loses its admission for it.
* If that tick has already been issued, it went out in holdover without
  samples, and the next tick follows one new period after the delivery.

In both cases the admitted ADCs are valid from the first tick after the one
that the re-setting delivery took, whose window is centred one period after
that delivery.

The count therefore stays with the sampling instants across a re-set when
the re-setting delivery lies less than half a period from its own
prediction, or exactly half a period before it. A delivery further off
cannot be told from one of the neighbouring instant. One that arrives more
than half a period early takes the tick before its own, so the count is one
tick behind the instants from then on. One that arrives half a period late or
more takes the tick after its own, and the count is one tick ahead.

Only a long holdover can move the re-setting delivery that far. Before the
loss the flywheel follows the mean arrival of the admitted ADCs, and every ADC
arrives within 9 cycles of it (7 of skew, 1 of synchronizer and 1 of loop
error, as in the acceptance window). In holdover the flywheel keeps the period trained before
the loss, while the ADC clock can move anywhere within its drift of +-100
ppm. The two then differ by at most 200 ppm, or 0.01 cycles per tick, and a
delivery reaches half the shortest period (24.875 cycles) from its own
prediction only after (24.875 - 9) / 0.01 = 1,587.5 ticks. A holdover of at
most 1,587 ticks (0.79 ms), counted from the loss of the last ADC to the
re-set, always keeps the count with the instants.

Numbers
-------

=========================  ==============  =====================================================
Quantity                   Value           Reason
=========================  ==============  =====================================================
Nominal period             50 cycles       2 MS/s at 100 MHz
ADC drift                  +-100 ppm       assumed, 0.005 cycles per tick
ADC skew                   70 ns           assumed worst difference in arrival between two ADCs,
                                           from lane and output delays and a word phase of up to
                                           one bit time (31.25 ns)
Acceptance window          +-10 cycles     skew (7) + synchronizer (1) + loop error (1) + margin (1)
Tick issue                 13 cycles       window close + 3 cycles for the error sum
Period limits              49.75 to 50.25  50 times the drift, so every admissible ADC clock fits
                                           and a bad re-set cannot move far
Admission count            64 deliveries   above the 20-sample pipeline plus two deframing words
Acquisition time-out       64 ticks        ADCs that return up to 64 ticks apart are still
                                           admitted together
Interval limits            48 to 52        period limits +-1 cycle of synchronizer and +-1 of
                                           quantization
Sum limits                 3,182 to 3,218  64 x period limits, +-2 cycles
Activity timeout           64 cycles       2.5 toggle intervals of 25 cycles
Phase and period gains     1/32, 1/2048    per ADC, damping 0.71 to 1.22
=========================  ==============  =====================================================

The window spans 21 cycles, which is under half a tick. A word of the
neighbouring instant arrives about 50 cycles from the prediction and would
have to be 40 cycles early or late to fall inside it. The loop error is the
distance between the prediction and the mean arrival of the admitted ADCs.
After a re-set the period is wrong by at most 2/64 of a cycle, and the loop
pulls that in with a peak phase error below one cycle. A returning ADC
arrives at most the full skew from that mean, because the mean lies between
the arrivals of the admitted ADCs.

Within the period limits, with one cycle of quantization and a loop
correction of at most 30/32 of a cycle, every tick is 48 to 52 cycles after
the previous one. The tick that spans a re-set lasts 25 to 76 cycles. A
re-setting delivery that takes the next prediction comes at least half the
shortest period (24.875 cycles) after the latest prediction, whose tick left
at most 14 cycles after it, and the new tick leaves 14 cycles after the
delivery. That tick therefore lasts at least 24.875 cycles, which is 25 whole
cycles. A re-setting delivery that takes an issued tick comes less than
25.125 cycles after the prediction of that tick, which left more than 13
cycles after its prediction, and the next tick leaves at most 50.25 + 14
cycles after the delivery. The tick that spans the re-set then lasts less
than 12.125 + 64.25 = 76.375 cycles, which is at most 76 whole cycles. The
overlap scheduler's margins use these bounds.

Rejoin time
-----------

A returning clock gives its first whole word within two words of its return.
While another ADC is admitted, the returning ADC is admitted after 64
deliveries, so its channels are valid at most 67 ticks after the clock's
return. After every ADC was lost, an ADC is qualified at most 66 ticks after
its return. Acquisition is decided at the next tick, and a re-set adds at
most one delivery and the tick that the re-setting delivery takes, so ADCs
that return together are valid at most 70 ticks after their return. An
active ADC that never qualifies holds the others back by the time-out of 64
ticks, so they are valid at most 134 ticks after their return. An ADC that
qualifies only after acquisition joins through rule 3 within the same bound.
Both bounds are well within one window of 1,024 ticks. Every word that an ADC
delivers during those counts is still in its pipeline latency or just past
it, so no stale sample is marked valid.

Latency
-------

A tick is issued 13 to 14 cycles after the predicted arrival, and
``tick_strobe`` follows one cycle later. From the sampling instant the word
needs the ADC latency (20 samples, 10 µs), its own transmission (500 ns),
three cycles of clk_adc in the deserializer (188 ns) and four cycles of
clk_dsp to the arrival (40 ns). The tick therefore follows its sampling
instant by about 21.7 ticks (1,085 in 1/50 tick) plus the ADC's output delay.

Ports
-----

===================  =====  ====  =====================================================
Port                 Width  Dir   Meaning
===================  =====  ====  =====================================================
clk, rst             1      in    clk_dsp and its reset
adc_samples          192    in    holding registers, ADC ``a`` at ``[64 a + 63 : 64 a]``,
                                  clk_adcN
adc_frame_toggle     3      in    frame toggles, clk_adcN
adc_activity_toggle  3      in    activity toggles, clk_adcN
tick_strobe          1      out   tick stream (unit boundaries)
tick_count           48     out
tick_samples         192    out
tick_valid           12     out
tick_adc_live        3      out
all_lost             1      out   no ADC is admitted, the flywheel is in holdover
===================  =====  ====  =====================================================

``all_lost`` is a level. It is set from reset until the first admission and
whenever every admitted ADC has been dropped.

The first tick after a reset carries count 0. The design has no way to start
the count elsewhere. To run the count across its wrap, the top-level
testbench writes ``tick_count`` and the flag ``ticked`` of the aligner in the
cycle after the first clk_dsp reset, before the first tick is issued.
