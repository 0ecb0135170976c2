# Agreement under periodic trains

Periodic impulse trains of 20 to 200 kHz are impulsive noise, so the 99.5%
agreement bar holds for them at every train level. The statistics now run
the train set at 3, 10 and 30 times the background's mean magnitude. Every
level draws the same preambles, noise and train times, so the set at 10
times is the one of release 1.1. Release 1.1 missed the bar at 10 times
with the blanker on, and the new level at 30 times missed it as well.

    make BUILD=<dir> model-test sim-unit-conditioner_scheduler sim-unit-netlist cost
    make BUILD=<dir> stats
    cd model && python3 -m plcmodel.trace_disagreement RUN CHANNEL --level 30

## Tracing

`plcmodel.trace_disagreement` runs one train preamble through the bit-exact
model and then through the reference five more times. Each time the
reference takes over one more fixed-point stage in signal order:
conditioner output, blanker masks, forward transform, noise-average state
and weighted spectrum with its norm. The deciding quantity is the metric
against its threshold in the window that decides a detection, or the time
in the window that `compare` uses for timing. The stage that closes the
largest part of the gap is the cause. What remains after the weighted
spectrum belongs to the correlator, and is named a metric near the
threshold or a peak interpolation. For a blanker cause the tracer also gives
the first sample decided differently, the two thresholds, and whether the
threshold or the magnitude step decided it. `make stats` traces every
disagreement under trains and lists its cause.

Before the fix, 15 preambles disagreed under trains. This table gives the
first stage at which the reference agreed with the fixed-point result:

| Level | Blanker | Disagreements | Causes |
|---|---|---|---|
| 3 times | off, on | 0, 0 | |
| 10 times | off | 1 | metric near the threshold (877 against 877, mode 1) |
| 10 times | on | 7 | blanker decision 6, peak interpolation 1 |
| 30 times | off | 0 | |
| 30 times | on | 7 | blanker decision 3, conditioner saturation 1, forward transform rounding 1, metric near the threshold 1, peak interpolation 1 |

## Cause and fix

The blanker's threshold was `K` times the mean rounded down to whole
magnitude steps, where each magnitude is the sample truncated to a step of
8 LSB. Both roundings go down, so the fixed-point threshold sat about 55 LSB
under the reference's and moved in steps of 64 LSB at `K` 8. A train at 10
times the mean puts its pulses about 1.6 sigma above the threshold, and
most hops have pulse samples inside that gap. In run 26, channel 10, for
example, the thresholds were 11,016 and 11,047.6 LSB in window 70, one
more pulse was blanked in fixed point, and the metric of the reference
(1,339) was lost.

The mean now keeps one bit below its step. The hop sum gets 384 before the
shift, 256 because a truncated magnitude stands for the middle of its step
and 128 to round the half-step mean to nearest, so the threshold is
`min(4095, max(((S + 384) >> 8) << k, T_MIN))` for the clipped sum `S` and
`K = 2^(k+1)`. In `rtl/impulse_blanker.v` lane 10 of the snapshot memory
now holds sum bit 8 instead of a constant one, and the accumulator starts
at `512 (4095 - T) + 127` instead of `+ 511`, which changes the init of two
sum-chain cells and the behavioral start value. Lanes 11 to 13 stay ones,
because at `K` 2 and 4 they fall into the saturation check. The blanker
stays at 117 LUTs:

    PASS  impulse_blanker: 117 LUTs of 121 allowed, 2 EBRs, no multiplier

Offsets of 0, 128 and 256 were also run on the train sets and left 4 or 5
disagreements at 10 times and 5 at 30 times.

| Level | Blanker | Agreement before | Agreement after | Detected, fixed / reference, after |
|---|---|---|---|---|
| 3 times | off | 100.00% | 100.00% | 50.67% / 50.67% |
| 3 times | on | 100.00% | 100.00% | 50.67% / 50.67% |
| 10 times | off | 99.83% | 99.83% | 47.83% / 47.67% |
| 10 times | on | 98.83% | 99.50% | 43.83% / 44.00% |
| 30 times | off | 100.00% | 100.00% | 40.33% / 40.33% |
| 30 times | on | 98.83% | 99.17% | 26.00% / 25.67% |

After the fix three preambles disagree at 10 times and five at 30 times,
so the 30-times level misses the bar by two preambles. `make stats` took
16 min 39 s on four processes (999 s in the run itself) and exits with 1
for that miss. On the standard set agreement with the blanker on rose from
99.77% (7) to 99.83% (5), with 99.93% (2) off, and detection (58.90%) and
false alarms with impulses (1.6e-3 against 1.5e-3) stayed within the
previous run's figures.

    train level  blanker  agreement  disagreements  detected, fixed  detected, reference  causes
    10 times          on     99.50%              3           43.83%               44.00%  blanker decision 2, peak interpolation 1
    30 times          on     99.17%              5           26.00%               25.67%  blanker decision 1, conditioner saturation 1, metric near the threshold 2, peak interpolation 1
    30 times on 4 9 1 +3.62 32885 detection detection in window 67: conditioner saturation (889 samples clipped to 16 bits, up to 333 LSB at tick 23750)
    10 times on 36 4 0 -2.54 28435 detection detection in window 74: blanker decision (sample 117 of window 69, y -4584 against 572 (fixed, 4584 LSB) and 4562.1 (reference), mean rounding, 66 samples of the window differ, the window alone does not decide)

The three blanker decisions left are a negative sample one magnitude step
from the threshold (9,254 and 14,821 LSB against 9,247.6 and 14,820.7) and
one threshold 22 LSB apart, each several windows before the decisive one.

## What is left

At 30 times a train on a background above about 1,370 LSB rms drives the
ADC to full scale. The fixed-point conditioner saturates its output to 16
bits and the reference does not, so up to 333 LSB of a pulse differ
before the blanker. Removing that cause needs a 17-bit path from the
conditioner through the scheduler and the window multiplier, or a
magnitude path of 13 bits in the blanker, which the blanker's LUT bar does
not allow. The correlator causes come from the inverse transform's
rounding, on metrics within a few tenths of a percent of the threshold and on broad peaks of modes 0 and 1 (peak powers near 12,600, where
the fixed-point peak moves by one to two samples within a flat top), and
would need fewer shifts in the inverse transform. The conditioner cause
was not attempted, and the correlator causes were attempted twice
(Attempts two and three).

## Checks

`make model-test` (79 tests) and the conditioner and scheduler bench ran
with the change. The bench matched the model on every record of its eleven cases,
and the netlist run of blank_impulses and blank_hop_start, the only
simulation of the carry chains, passed. blank_settings failed one of its
own expectations:

    FAIL  blanked 36 samples, every read blanked; 20 broken, first: channel 5 tick 5420 read [0, 0]

The expectation rests on a noise sample of magnitude 409 against a
threshold of 408 just before the loss of ADC 1, which the new mean now
puts at 412. An impulse on channel 5 at tick 5195 (10,000, 200 kHz, decay
10) in the case restores the carried hold and keeps the other expectations,
checked on the model only.

`make sim-top` did not run to a verdict. Every scenario stopped in the
checker with `unparsed line 6 in events.txt` on a `blank_hop` line that the
bench now writes, a change of the shared checkout outside these files. The
transform, noise and correlator benches were not run.

The new tests in `test_trace.py` failed against copies of the tracer with
the conditioner stage left out (the saturation case then reads as a
forward transform cause) and with the norm's template scale dropped (three
tests), and the blanker tests failed against a copy of the model with the
offset set to 0.

## Inverse-transform rounding

The correlator's output was compared with the reference's correlation of
the same weighted spectrum and norm, on 170 peaks of the 30-times set
(runs 0 to 11, windows 64 to 77, every channel at its own mode, reference
metric 600 or more). The fixed-point metric was 0.41% rms off, with a bias
of +0.13%, and the interpolated time moved by more than a sample on 57
peaks. A weak peak is only 110 to 280 LSB high at the output, and the four
shifted stages at the end round it there. The bias comes from the flat
tops of modes 0 and 1, where the largest of several lags equal within the
rounding is taken. With 40-bit words, no shifts and `Z_SHIFT` 8 the
transform moved no peak, so the product and stage roundings at 18 bits are
the whole error. The same number of shifts placed on earlier stages gave a
larger error (0.43% to 1.29%, against 0.29% and 0.41% with the shifts at
the end), and so did a coarser product (`Z_SHIFT` 18, 0.47%).

Both attempts take shifts off the last stages, so that the output keeps
more bits, and lower `M_SHIFT` by two per shift. The sum
`M_SHIFT + PQ_SHIFT - 2 Z_SHIFT - 2 sum(S_I)` stays 5, so the reference is
unchanged. They were run on the model only, with the train levels and the
standard set of `make stats` (same seeds, 50 train runs per level and 250
standard runs).

| Design | `S_I[0..3]`, `M_SHIFT` | Metric error rms, bias | Peaks moved over a sample |
|---|---|---|---|
| attempt one | 1 1 1 1, 30 | 0.41%, +0.13% | 57 of 170 |
| attempt two | 0 1 1 1, 28 | 0.29%, +0.07% | 52 |
| attempt three | 0 0 1 1, 26 | 0.22%, +0.02% | 36 |

The range left for strong preambles is small. Twelve channels at +40 dB
saturated the fixed-point transform after stage pair 2 in one of two draws
already with attempt one, and its output reached 66,000. With attempt two
that output reached full scale in the same draw, and with attempt three it
did so in both.

## Attempts two and three

Attempt two (`S_I[0]` 0, `M_SHIFT` 28) left 30 times at five
disagreements. It settled run 9 and lost run 43 (mode 0, +7.51 dB, peak
interpolation), and it lost one preamble at 3 times (run 10, channel 11,
mode 0, metric near the threshold). Attempt three (`S_I[0]` and `S_I[1]`
0, `M_SHIFT` 26) brought 30 times to four, but its saturated peaks cost
the timing of strong mode 2 and 3 preambles at 3 and 10 times and in the
standard set:

    3 times off 13 10 3 +38.86 22320 timing timing in window 73: peak interpolation
    3 times off 32 10 2 +39.80 110765 timing timing in window 72: peak interpolation

| Set | Blanker | Attempt one | Attempt two | Attempt three |
|---|---|---|---|---|
| 3 times | off | 100.00% | 99.83% (1) | 99.50% (3) |
| 3 times | on | 100.00% | 99.83% (1) | 99.50% (3) |
| 10 times | off | 99.83% (1) | 100.00% | 99.83% (1) |
| 10 times | on | 99.50% (3) | 99.50% (3) | 99.50% (3) |
| 30 times | off | 100.00% | 100.00% | 100.00% |
| 30 times | on | 99.17% (5) | 99.17% (5) | 99.33% (4) |
| standard | off | 99.93% (2) | 99.97% (1) | 99.90% (3) |
| standard | on | 99.83% (5) | 99.90% (3) | 99.90% (3) |

Detection in the standard set stayed between 58.80% and 58.97% in every
column, and false alarms at 1.4e-2 off and 1.1e-2 on per window and mode. Neither
attempt improved 30 times without losing another figure, so neither was
made in the RTL, and `S_I`, `M_SHIFT` and the generated parameters are as
they were.

## Result after three attempts

Agreement under trains at 30 times with the blanker on stays under 99.5%
after three attempts. The design reaches 99.17% (five of 600), and the
best figure seen was 99.33% (four) with attempt three, which was not kept.
What is left at 30 times is the conditioner's saturation (run 4), one
magnitude step of the blanker (run 27, -14,821 LSB against a reference
threshold of 14,820.7) and two metrics at the threshold. Those two need
more precision than 18 bits give. Run 17's reference metric is 1,000.24
against 1,000 and run 40's is 873.64 against 877, while the fixed-point
metrics are 1,002 and 879. A 40-bit transform with `Z_SHIFT` 12 still
gave 1,001.79 for run 17, and only the unshifted transform agreed.
Closing the bar needs a 17-bit path from the conditioner to the window
multiplier, a finer blanker magnitude, which the blanker's LUT bar does not
allow, and an inverse transform wider than 18 bits, whose twiddle and power
products would no longer fit one multiplier each.

The model tests (99) passed with the blanker's floor test added. The RTL
benches, `cost`, the top-level testbench and the out-of-context seeds were
not run, because no RTL changed.

# Impulse blanker

The bit-exact model and the floating-point reference now blank as the
Impulse blanker section of the specification states, and the statistics run
every set twice, with the blanker off (`BLANK_ENABLE` 0) and at its reset
values. With the chosen defaults (`K` 8, `T_MIN` 4, `H` 32, `B` 64)
agreement stays at 99.77%, detection on the standard set moves by -0.07
points against a resolution of 0.16 points, and false detections in white
noise with impulses fall 4.3 times, short of the tenfold aim.

    make BUILD=<dir> params params-check model-test
    make BUILD=<dir> stats
    cd model && OMP_NUM_THREADS=1 python3 -m plcmodel.stats --runs 250 --jobs 5 --out <dir>/stats

The run took 562 s on five processes, and `make stats` (four processes)
took 709 s and gave the same figures. The standard set keeps its seeds, and
its blanker-off figures are those of the previous runs (the same two
disagreements). The new sets were run at full size, since the whole run
stays under 12 minutes.

| Figure | Off, fixed | Off, reference | On, fixed | On, reference |
|---|---|---|---|---|
| agreement with the reference | 99.93% (2) | | 99.77% (7) | |
| preambles detected, standard set | 58.97% | 58.93% | 58.90% | 58.80% |
| timing error within one sample | 46.01% | 45.93% | 46.01% | 45.75% |
| median timing error, modes 0 to 3, no echo | 1.94 2.47 0.59 0.64 | 1.95 2.47 0.59 0.65 | 1.98 2.55 0.61 0.65 | 2.09 2.49 0.63 0.65 |
| events per detected preamble | 1.12 | 1.12 | 1.12 | 1.12 |
| false alarms per window and mode, standard set | 1.4e-2 | 1.4e-2 | 1.1e-2 | 1.1e-2 |
| false alarms, white noise | 0.9 to 1.5e-4 | 0.85 to 1.4e-4 | 0.9 to 1.5e-4 | 0.85 to 1.4e-4 |
| false alarms, white noise with impulses | 6.4e-3 | 6.4e-3 | 1.5e-3 | 1.6e-3 |
| false alarms, impulses and jammers | 1.5e-2 | 1.5e-2 | 1.4e-2 | 1.4e-2 |
| same, channels without a jammer switching on | 6.6e-3 | 6.6e-3 | 4.2e-3 | 4.2e-3 |
| preambles detected under trains of 20 to 200 kHz | 47.83% | 47.67% | 44.00% | 44.00% |
| samples blanked, white noise | 0 | 0 | 0 | 0 |
| samples blanked, white noise with impulses | 0 | 0 | 1.4e-3 | 1.4e-3 |
| samples blanked, trains | 0 | 0 | 6.3e-2 | 6.2e-2 |
| samples blanked, hops of the 201 preambles above 20 dB | 0 | 0 | 2.7e-2 | 2.7e-2 |

    resolution, standard set, fixed: detection -0.07 points with the blanker on, 13 lost and 11
      gained of 3000, standard error of the difference 0.16 points paired, 1.27 points for two
      independent sets
    resolution, train set, fixed: detection -3.83 points with the blanker on, 25 lost and 2
      gained of 600, standard error of the difference 0.85 points paired, 2.88 points for two
      independent sets
    agreement: 99.77% with the blanker on (7 disagreements), 99.93% off (2), target 99.5%

The white-noise set has 141,696 windows per mode, the impulse and jammer
sets 480 channels of 64 windows each, and the train set 600 preambles.

## Defaults

Seven settings were tried on a reduced set (1,200 preambles, 480 channels
with impulses, 240 with jammers, 360 preambles under trains), each for a
stated reason, with

    cd model && OMP_NUM_THREADS=1 python3 -m plcmodel.stats --runs 100 --noise-runs 2 \
        --noise-hops 200 --impulse-runs 40 --jammer-runs 20 --train-runs 30 --jobs 4 \
        --on k=2,hold=32,budget=64 --out <dir>

The blanker-off figures of that set are 99.92% agreement, 58.83% detected,
6.4e-3 false alarms with impulses and 46.39% detected under trains.

| `K` | `H` | `B` | Agreement | Detected | False alarms, impulses | Detected under trains | Blanked, white noise | Blanked, strong preambles |
|---|---|---|---|---|---|---|---|---|
| 4 | 16 | 64 | 99.42% | 58.67% | 8.9e-4 | 34.72% | 2.8e-2 | 4.4e-2 |
| 8 | 16 | 64 | 99.75% | 59.00% | 2.1e-3 | 40.00% | 0 | 2.3e-2 |
| 8 | 32 | 64 | 99.83% | 58.83% | 1.5e-3 | 41.39% | 0 | 2.7e-2 |
| 8 | 63 | 64 | 99.83% | 58.92% | 1.4e-3 | 40.83% | 0 | 3.5e-2 |
| 8 | 32 | 128 | 99.83% | 58.83% | 1.3e-3 | 40.00% | 0 | 4.4e-2 |
| 8 | 63 | 128 | 99.67% | 58.83% | 1.1e-3 | 39.72% | 0 | 5.2e-2 |
| 8 | 63 | 256 | 99.67% | 58.83% | 1.1e-3 | 39.44% | 0 | 8.0e-2 |

`K` 4 puts the threshold at 3.2 sigma of Gaussian noise, where 0.7 samples
of a hop are over it, and blanked 2.8% of white noise at `H` 16 (the
white-noise set, 500 to 3,000 LSB rms). The bit-exact conditioner and
blanker alone, on 200 hops of twelve channels, give 2.7% for the same
settings and 4.7% at `H` 32, rising to 7.9% at 100 LSB rms, because the mean
rounded down to whole units lowers the threshold. It caught more
impulses, but agreement fell below the target and detection under trains
fell by 11.7 points. `K` 8 (6.4 sigma) blanked no white-noise sample.

`H` 32 bridges the 20 samples between the peaks of a 50 kHz impulse and
covers the tail of a decay of up to 17 ticks, and it took the false alarms
from 2.1e-3 to 1.5e-3. 63, the largest, gained nothing significant at the
same budget.

`B` 64 keeps a train or a strong onset to 1/8 of a hop. 128 and 256 took
the false alarms to 1.3e-3 and 1.1e-3 but doubled and tripled the blanked
share of strong preambles, and lost a little more under trains.

`T_MIN` 4 was set from the rule rather than the run. The threshold rises
from the floor only if `K (T_MIN - 1) > T_MIN`, because under a loud
background the mean of magnitudes clipped to the floor rounds down to one
below it. With `T_MIN` 1 the model held a channel that went from silence to
500 LSB rms at the floor for good, with 64 samples blanked in every hop
(1,280 in 20 hops), while 2, 4 and 16 followed in 4, 3 and 2 hops after
blanking 204, 161 and 140 samples (at `H` 16). 4 rises under every `K`, and
it binds only below about 15 LSB rms of background. The derivation of the follow
times is under Following the background in the specification, and
`test_threshold_follows_a_step_in_the_derived_hops` checks it.

## What missed

False detections in white noise with impulses fell from 6.4e-3 to 1.5e-3,
4.3 times instead of ten. Of the 188 that remained in fixed point, 109 came
in windows in which no sample was blanked, after impulses whose peak stood
4 to 7 sigma over a background of which the threshold is 6.4 sigma, 44 in
hops that used the whole budget, 22 after an impulse blanked within the
budget, where the tail after the hold was left, and 13 were noise hits with
no impulse near. Catching the first group needs a threshold near 3 sigma,
which is `K` 4 and failed agreement. The figure is listed as a known issue.

Detection under trains fell by 3.8 points (25 preambles lost, 2 gained, of
600). A train that stands near the threshold is blanked in part of every
hop, which spreads its lines past the tone masker, and trains of 20 to
50 kHz lost the most (47% to 40%). No target is set for it. The jammer set
gained little (1.5e-2 to 1.4e-2), because a strong jammer raises the mean
and hides the impulses under it, as design review finding B-5 expected.

The blanker adds five disagreements, all after impulses blanked in both
models: three mode 1 hits of 878 to 905 against a threshold of 877 on
backgrounds near 500 LSB rms, one mode 3 metric moved from 1,207 to 903 by
a blanked stretch one sample longer in fixed point (1,231 in the
reference), and one timing difference of 1.4 samples on the residue of a
blanked impulse.

    65 4 1 +2.92 35956.125 512 1 0 2 False detection fixed={71: (1835767, 905)} float={}
    109 10 1 -3.15 35558.206 506 0 0 3 True detection fixed={71: (1835318, 881)} float={}
    182 1 1 +2.38 35744.839 558 1 0 1 False detection fixed={70: (1806530, 878)} float={}
    211 7 3 -4.18 34912.663 1588 0 0 1 True detection fixed={} float={69: (1783891.78, 1230.82)}
    237 0 2 -12.80 36616.342 559 1 0 3 True timing fixed={73: (1892724, 3002)} float={73: (1892793.89, 2705.94)}

## Tests

`make model-test` passed, 72 tests in 77 s. Every new test failed against
a copy of the model with one fault planted, and passed without it:

| Planted fault | Tests that failed |
|---|---|
| hold of `H - 1` samples (`<` for `<=`) | the six random streams and the case against the per-sample copy |
| both halves counted | the three count tests |
| no budget | `test_train_blanks_at_most_the_budget_per_hop` |
| no hold | `test_train_without_budget_blanks_the_channel` |
| no floor | the follow test after silence |
| `K` halved | the three follow tests |
| snapshot after the whole window | `test_two_reads_of_a_half_decide_alike` |
| a write one tick later | two of the five write-tick tests |
| a write one window late | `test_setting_change_acts_from_its_window` |

## Not run

The RTL of the blanker is not built yet, so no unit or top-level bench ran
against the new vectors. `make thresholds` and the pilot run were not
repeated. The thresholds run the reference with the blanker at its reset
values, which blanked no sample in white noise here. The train amplitude
was only tried at 10 times the mean magnitude.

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

# Start of the average and floods of our own frames

Two further weaknesses of the detection algorithm are fixed in the
specification, the model and the RTL together, and the noise estimator stays
bit-exact with the model. The statistics keep 99.93% agreement.

    make BUILD=<dir> params-check model-test sim-unit lint
    cd model && python3 -m plcmodel.stats --runs 250 --jobs 2 --out <dir>/stats
    flow/ooc.sh noise_estimator 133 <dir>/ooc rtl/noise_ram.v rtl/noise_rom.v \
        rtl/noise_estimator.v rtl/dsp_mult18.v

The statistics were run as `make stats` runs them, with two processes
instead of four.

## Rejoin after a loss during the start

The average started from zero, so every channel was masked for 64 valid
windows after a reset. A loss paused the count, and an ADC lost within those
64 windows had its channels searched only after the rest of them had passed
after its return, up to 16.4 ms later. The requirement is a rejoin within one
window of the return.

A starting channel now updates its average with the step
`min(bitlength(n), ALPHA)` after `n` valid windows, so the first window sets
the average and the next ones form a running mean with shifts only. Both
snapshots follow the average while the channel starts, and the start
(`WARMUP_HOPS`) is 16 windows. An ADC that returns after its channels have
started is searched from the window of its return. An ADC lost within the
first 16 windows after a reset still waits for the rest of them, up to
4.1 ms, and that case stays listed.

The length of the start was chosen from the false detections in white
noise, floating-point reference, 300 runs of 64 windows on twelve channels,
holds off, with a short script around the reference that is not in the
repository:

| Start | Windows 8-15 | 16-23 | 24-31 | 32-63 |
|---|---|---|---|---|
| 4 windows | 2.1e-2 | 2.0e-3 | 2.7e-4 | 0.7e-4 to 1.3e-4 |
| 8 windows | 1.2e-3 | 1.2e-3 | 2.1e-4 | 0.7e-4 to 1.2e-4 |
| 16 windows | masked | 2.1e-4 | 2.1e-4 | 0.7e-4 to 1.2e-4 |

Every figure is per window and mode. A start of 16 doubles the rate for 16
windows, and shorter starts raise it ten to a hundred times. The arithmetic
behind this is in the noise estimator section.

In the new case warmup_loss, ADC 1 is lost from tick 9,000 to 20,000 and
preambles start on channels 5 and 6 at tick 20,040. Both are found in window
38, whose hop tick is 479 ticks after the return (metrics 5,210 and 3,320).
The model test `test_adc_lost_in_warmup_rejoins_within_a_window` failed on
the previous model (`assert None is not None` for channel 5, mode 3). The
noise testbench failed on the previous `noise_estimator` with the new
vectors:

    FAIL  y         589824 records compared; 68385 mismatches, first at record 196612
          (model line 199685, hop 16 channel 3 position 4)

The reference is no longer low after the start, so every metric of the
cases falls by 2% to 4% (all_channels 2,874 to 2,782), because the old
average from zero still lacked 3% to 4% at window 66. Channels are now
searched from window 16, and a few cases gain a false detection there: an
impulse in jammers (mode 3, metric 12,686), a noise hit of 946 in long_loss
and partial_invalid, and eight hits in other_registers, whose thresholds are
700 to 900.

## Events of our own frames

During a hold the band keeps its old weights, and the data of our own frame
in the same band is 23 dB above them in own_frame_hold. Its metric is
normalized by the noise expected from the held reference, so every window of
the frame hit at a random lag (metrics 47,000 to 121,000) and opened an event
of its own.

Every window now forms, per mode, the summed excess `bitlength(P) -
bitlength(R)` over the band's bins, and a window is flooded when the mean
excess is at least `FLOOD_EXCESS` (2, about 8.5 dB). A held band whose channel
was flooded in each of its last `FLOOD_HOPS` (6) windows is masked. A
preamble alone floods at most six windows, so it is never masked by its own
power, and the flood test does nothing outside a hold. In own_frame_hold the
preamble floods windows 65 to 68, the frame hits in windows 69 and 70, and
windows 71 to 85 are masked. The hit of window 69 joins the preamble's event.
No arbiter change was needed.

| own_frame_hold, mode 2 | Before | After |
|---|---|---|
| events opened during the 4 ms frame | 12 | 1 |
| second preamble, 5 ms after the frame | found, metric 3,590 | found, metric 3,475 |
| other events of the strong preamble, modes 1 and 3 | 6 | 6 |

The model test `test_own_frame_opens_few_events` (at most two) failed on the
previous model with `assert 12 <= 2`. With the flood mask removed from a
copy of the RTL, the noise testbench failed on own_frame_hold:

    FAIL  y        1351680 records compared; 1155 mismatches, first at record 880644
          (model line 880645, hop 71 channel 8 position 4)

and with the mask applied outside holds too, on release_short_hold (hop 74,
channel 8). With the flood counts read one cycle early, which misses the
write of a back-to-back window of the same channel, every case passed. The
new case own_frame_all, a strong preamble and a frame on all twelve channels,
puts the end of the flood on back-to-back windows and caught it (hop 89,
channel 11, 77 `Y` records). A preamble that starts within about one window
of the end of a flood is masked in its first window. In release_short_hold
the frame
outlasts the hold of 8 windows, so its later windows are not held, still hit
and open 12 events, as before.

## Statistics and size

| Figure, 3,000 preambles | Before | After |
|---|---|---|
| agreement with the reference | 99.93% (2) | 99.93% (2, other preambles) |
| preambles detected, fixed / float | 57.6% / 57.6% | 59.0% / 58.9% |
| events per detected preamble | 1.09 | 1.12 |
| false alarms, white noise, per window and mode | 0.9e-4 to 1.5e-4 | 0.9e-4 to 1.5e-4 |
| false alarms, late-switching jammer | 4.5e-2 | 6.8e-2 |

    agreement: 99.93% (2 disagreements), target 99.5%
    43 11 2 -3.04 35057.097 1402 3 0 1 True detection fixed={68: (1752766, 1000)} float={}
    103 4 1 -1.23 34215.745 1585 1 0 3 False timing fixed={66: (1710555, 975), ...}

The false alarms are now counted from window 16 instead of 64. The
white-noise rate is unchanged over the longer span. Jammers that switch on
early in a run now meet channels that are already searched. The extra hits
in the preamble spans at low SNR (mode 0, -12 to -8 dB, from 4% to 8% in
both models) are most likely of that kind, which was not checked run by run.

Out of context (`flow/ooc.sh`, nextpnr 133 MHz target, `OOC_SEED` 1 and 2):

| noise_estimator | Before | After |
|---|---|---|
| LUT4 (logic, carry, RAM) | 4,626 (3,232, 1,082, 312) | 5,068 (3,510, 1,210, 348) |
| flip-flops | 3,430 | 3,569 |
| DP16KD, MULT18X18D | 13, 6 | 13, 6 |
| Fmax, seed 1 | 117.94 MHz, hold row update | 124.94 MHz, `Y` rounding |
| Fmax, seed 2 | 115.65 MHz, `Y` rounding | 121.51 MHz, restore value select |

    before: ERROR: Max frequency for clock 'clk': 117.94 MHz (FAIL at 133.00 MHz)
    after:  ERROR: Max frequency for clock 'clk': 124.94 MHz (FAIL at 133.00 MHz)

Every run misses the 133 MHz target of a unit alone, and none of the worst
paths runs through the new logic. The before runs did not reproduce an
earlier figure of 130.5 MHz.

## Other checks

`make sim-top TOP_JOBS=3` passed nine of its eleven scenarios, with every
correlator record and report equal to the model's, and caught its 24 planted
faults. capture_preamble failed on a capture response (result 0x13, expected
0x10) and host_bridge on one SDRAM protocol check. Both scenarios had their
detections and reports equal to the model, and both failures lie in the
capture and SDRAM paths, which were being changed at the same time. Neither
scenario was run without these changes.

The last `make lint` of the top level failed on a port of `event_arbiter`
(`adc_none_live`) that `plc_core` does not match yet, from the arbiter's live
mask, which was being changed at the same time. An earlier run of the same
target with these changes passed. The committed RTL with only the new
`noise_estimator.v` and `plc_params.vh` in place lints clean with the same
command, and so does `noise_estimator` alone.

## Not run

The long scenario, the netlist smoke test and the Icarus runs with random
windows of the noise estimator were not run. The statistics were run with two
processes instead of four. `FLOOD_EXCESS` and `FLOOD_HOPS` follow from the
arguments above and were not swept. The start rates were measured with the
floating-point reference and holds off only. A preamble that starts within
about one window of the end of a flood loses that window, which no case
measures, and an ADC lost within the first 16 windows after a reset still
rejoins late. The run times in the unit testbench section were not measured
again.
