# Noise hold, merge tolerance and crossing latency

The bit-exact model showed three weaknesses of the detection algorithm. Two
are fixed in the specification, the model and the RTL together. The third, the
events that our own frames cause during a hold, is left as a known issue. The
statistics keep 99.93% agreement.

    make params-check model-test sim-unit sim-unitctl-arbiter lint stats

## Hold lock-up

When the background of a channel rises by 6 dB, the old reference is too low
and the metrics of every mode are about four times too high, so most windows
hit. Each hit restarted the hold of its (channel, mode), a held band never
updates its average, and the average therefore never learned the new level.
In the background_step case (channels 0 to 5 rise by 6 dB at tick 35,000,
window 68) the hits went on to the end of the run.

A hold is now never restarted or extended. Its release is followed by a guard
of `GUARD_HOPS` (48) windows in which a detection starts no hold, so the
average learns between two holds. The restore at the release is kept, so the
weights after a hold are still those from before the preamble. The guard
length follows from the lag of the older snapshot (up to 16 windows) and the
time constant of 16 windows, and the arithmetic section derives the bound of
`HOLD_HOPS + GUARD_HOPS + 1` (149) windows from the first hit to the last.
The noise estimator keeps a guard bit per (channel, mode) in its hold row (110
bits instead of 106) and counts the guard in the field of the hops left.

Hits per 20 windows of background_step (windows 0 to 239, 384 reports after
the fix against 539 before):

| Rule | 60-79 | 80-99 | 100-179 | 180-199 | 200-239 | Last hit |
|---|---|---|---|---|---|---|
| hold restarted by every hit | 163 | 284 | 269 to 299 | 273 | 257, 288 | 239 (end of run) |
| `HOLD_HOPS` 0, no hold | 149 | 28 | 0 | 0 | 0 | 98 |
| hold never restarted, guard of 48 | 163 | 284 | 269 to 299 | 74 | 0 | 196 |

Per (channel, mode) the last hit came 112 to 128 windows after the first. On
a 320-hop copy of the case with the step at tick 40,000, guards of 0 and 16
left the lock-up in place (the restore resets the average at every release),
24 left sporadic hits up to window 275, and 32, 48 and 64 all ended the hits
at window 207. 48 was taken because it still leaves at most 13% of any rise
after the guard.

The own-frame purpose holds: in own_frame_hold the second preamble, 5 ms
after the frame, is still reported (metric 3,590). A hold is no longer
stretched by the frame's own hits, so in release_short_hold (`HOLD_HOPS` 8)
the burst outlasts the hold, is learned, and the second preamble is now
missed. A preamble detected during a guard gets no hold.

The model test `test_background_step_hits_end_within_bound` failed with the
old rule (`assert (238 - 68) <= 149` for channel 0, mode 1). The new unit
case hold_guard (`HOLD_HOPS` 8, a rise on channels 1 and 6, a preamble in a
guard and a new hold after one) failed in the noise testbench against the
previous `noise_estimator` with 35,923 of 1,843,200 `Y` records and 186 of
1,800 `D` records wrong, first at hop 88, and passes with the new one.

## Events of our own frames

In own_frame_hold the frame's data (band noise 23 dB above the background
in band 2) hits in every one of windows 69 to 85. The weights come from the
held snapshot, which is what lets the next preamble through, and the metric
is normalized by the noise expected from that snapshot, so the data alone
reaches metrics of 47,000 to 121,000 against a threshold of 1,000. Each hit
peaks at a random lag, matches no repeat of an open event, and opens its own
event: 16 events during the 4 ms frame before, 12 with the new merge
tolerance. The strong preamble also gives six events in modes 1 and 3.

No sound fix fitted this change. Letting only hits that repeat at a symbol
spacing open an event during a hold would need the hold state in the arbiter
(a new port), and with 17 hits at random lags two of them match a repeat
spacing of mode 2 by chance with about 12% per pair. Normalizing by the
measured band power during a hold changes the metric that the thresholds
were set for. The issue is listed in the README.

## Reset values

`MERGE_TOL` 150 was far below the spread of the times of one preamble's
detections in modes 0 and 1 (90th percentile 457 and 684), so repeats failed
to merge. Beyond 1,000 the spread flattens into detections on another part of
the symbol (Sizes and margins, Merge tolerance). The reset value is now 1,000.

`ZC_ADC_LATENCY` 1,100 was above the delay from a sampling instant to the
`tick_strobe` of its tick, which the aligner's latency puts at 1,087 to 1,088
with the assumed 20-sample ADC latency. The reset value is now 1,088. The
logged tick times of the top-level scenarios zero_crossing, all_channels,
two_modes and missing_mains give 1,090.3 to 1,093.1, which includes the
bench's ADC skews. An earlier figure of 1,080 to 1,088 could not be traced
to a run and was not reproduced. The crossing check of the top-level
testbench, which compares every stamp with its edge on the sample time base:

    1,100:  zero_crossing: ok    crossings    4 edges stamped within 8.0/50 tick
            missing_mains: ok    crossings    4 edges stamped within 10.0/50 tick
    1,088:  zero_crossing: ok    crossings    4 edges stamped within 4.0/50 tick
            missing_mains: ok    crossings    4 edges stamped within 2.0/50 tick

Over the nine scenarios the worst stamp error fell from 7 to 10 to 2 to 5
(1/50 tick).

`MERGE_TOL`, `ZC_ADC_LATENCY`, `ZC_GLITCH`, `HOST_MAC` and `DEVICE_MAC` now
come from the model's constants through `plc_params.vh`, as the others did.
The arbiter bench's tolerance case now places its hits at `MERGE_TOL` and
one more from the register value instead of at 150 and 151.

`EPOCH_HOPS = 0` is now defined in the arithmetic as epoch 0 with no
refresh, which the RTL already did and the model did not (it divided by
zero). The warm-up rule was already in the arithmetic.

## Statistics

| Figure, 3,000 preambles | Before | After |
|---|---|---|
| agreement with the reference | 99.93% (2) | 99.93% (2, the same) |
| preambles detected, fixed point | 57.6% | 57.6% |
| events per detected preamble, fixed / float | 1.44 / 1.45 | 1.09 / 1.09 |
| events per detected preamble, modes 0 to 3 | 1.69 1.86 1.14 1.16 | 1.11 1.11 1.07 1.08 |
| false alarms, white noise, per window and mode | 0.9e-4 to 1.5e-4 | unchanged |

The statistics runs end 8 to 14 hops after their preambles, so no release or
guard falls inside them, and the hold rule does not move a decision.

## Other checks

`make sim-top` passed its nine scenarios and caught its 24 planted faults
with these changes (reports equal to the model's, worst latency 1,543 µs).
The noise estimator alone, synthesized and placed out of context on seed 1,
grew from 3,199 to 3,203 LUT4, 51 to 52 distributed RAMs and 3,706 to 3,718
flip-flops, and reached 136.91 MHz against 133 (137.91 before), on `Y`
rounding as before.

    Info: Max frequency for clock 'clk': 136.91 MHz (PASS at 133.00 MHz)

The long scenario, the netlist smoke test, the other seeds and the Icarus
runs with random windows of the noise estimator, which are not a make
target, were not repeated.

## Open

The events of our own frames during a hold remain, as above. The cost of the
guard, a frame after a preamble detected within 48 windows of a release being
learned, is not measured, because neither the statistics nor any case has
two exchanges that close together. Nor is the chance merging of two
overlapping transmissions of one mode at the wider tolerance. The crossing
latency on the board depends on the ADC's output delay and the board's
skews, which are not known yet.
