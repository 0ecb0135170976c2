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
closed, so that the last accepted error has reached the loop. At each tick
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
4. While no ADC is admitted (``all_lost``), the flywheel is re-set by the
   first steady ADC. An ADC is steady when its last 64 delivery intervals
   were each 48 to 52 cycles and their sum lay between 3,182 and 3,218
   cycles. On its next delivery the flywheel takes that delivery as a
   prediction, sets ``period`` to the sum divided by 64 and admits the ADC.
   A tick whose window is still open is dropped, and every other ADC starts
   its count of rule 3 again. On a tie the lower ADC number wins.

A re-set never shortens a tick and never repeats a tick number. The next
prediction is one period after the steady delivery, so the tick that spans
the re-set lasts at least one period and at most two periods plus 14
cycles. A dropped tick
takes no number, so ``tick_count`` still rises by one at every tick.

After reset the flywheel starts at the nominal period with no ADC admitted,
so the first ADC is admitted through rule 4.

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
the previous one, except the tick that spans a re-set, which lasts at most
2 x 50.25 + 14 = 115 cycles. The overlap scheduler's margins use these
bounds.

Rejoin time
-----------

A returning clock gives its first whole word within two words of its return.
While another ADC is admitted, the returning ADC is admitted after 64
deliveries, so its channels are valid at most 67 ticks after the clock's
return. After every ADC was lost, the first steady ADC re-sets the flywheel
at its 65th delivery, and the others follow 64 deliveries later, so all are
valid at most 132 ticks after the return. Both are well within one window of
1,024 ticks. Every word that an ADC delivers during those counts is still in
its pipeline latency or just past it, so no stale sample is marked valid.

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

``all_lost`` is a level. It is set from reset until the first re-set and
whenever every admitted ADC has been dropped.
