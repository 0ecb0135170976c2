# Detection statistics of the bit-exact model

The statistics compare the decisions of the bit-exact model with those of the
floating-point reference on generated preambles under jammers, impulses and
coloured background noise. The method and the distributions are in the model
section of the specification. The target is 99.5% agreement with timing
within one sample.

    make stats

## Fixes found on the way

Five faults showed up while the constants were set. Each was fixed in the
arithmetic section before the final run.

A reference below 4,096 (a background below about 840 LSB rms) read the
reciprocal table at entry 512 whatever its mantissa, so quiet channels were
neither whitened nor normalized. At 300 LSB of background the weighted noise
came out at 16 LSB rms per part instead of about 100. Denormal references are now
normalized before the table is read, and the weighted noise is 93 to 101 LSB
rms from 100 to 1,500 LSB of background.

Rounding halves upwards in the butterflies left a fixed pattern in every
spectrum. In a stage with shift 1 half the values are halves, so every stage
adds a bias of a quarter LSB that the later stages rotate into the in-band
bins. Over 2,000 noise windows the mean error of the forward transform
against `numpy.fft` was 0.84 LSB rms, the same in every window, and on quiet
channels the correlators detected it. `RND` now rounds halves to even, and
the mean error fell to 0.015 LSB rms.

The noise average was updated with a floor shift, which biases it low by
about 7.5 in units of bin power. On a channel with 100 LSB rms of background
the reference was 20% low and the metric 25% high. The update now uses
`RND`. The ratio of the fixed-point to the floating-point metric over windows
17 to 29 of one 30-hop case, before the warm-up rule below:

| Background, LSB rms | Halves up, floor shift | Halves to even, floor shift | Halves to even, rounded update |
|---|---|---|---|
| 100 | 1.237 ± 0.359 | 1.248 ± 0.418 | 1.004 ± 0.059 |
| 400 | 1.011 ± 0.019 | 1.013 ± 0.017 | 1.002 ± 0.015 |
| 1,500 | not run | 1.003 ± 0.008 | 1.003 ± 0.008 |

The average starts from zero after a reset, so until window 60 or so the
reference is too low and every metric is inflated, by 2.5 times at window
16. The false detections then started holds, and each hold froze the low
reference and restarted itself with the next false detection. In a 100-hop
run of white noise on twelve channels the hits per ten hops were 0, 43, 141,
115, 122, 121, 125, 127, 130 and 131 in both models. A channel is now masked
until it has had `WARMUP_HOPS` (64) valid windows, and the same run gives no
hit.

The parabolic interpolation used the neighbours at one lag. The correlation
peak of modes 0 and 1 is 70 to 90 lags wide, so over one lag it is flat to
within a few tenths of a percent, and the rounding of the inverse transform
moved the fraction by more than a sample. The neighbours are now `INTERP_D`
lags away (8, 8, 3 and 2 for modes 0 to 3).

| Run | Preambles | Agreement | Disagreements |
|---|---|---|---|
| neighbours at one lag | 96 | 97.92% | 2, both timing |
| neighbours at `INTERP_D` | 576 | 99.83% | 1 |
| final run, below | 3,000 | see below | |

## Final run

The run took 368 s on four processes. Both disagreements are listed with
their case (run, channel and mode identify the generated channel with seed
2026).

    agreement: 99.93% (2 disagreements), target 99.5%
    81 3 1 -0.58 34425.078 2200 3 2 2 False timing fixed={67: (1734384, 20273), ...}
       float={67: (1734463.39, 20162.01), ...}
    215 4 2 -3.67 36134.100 1808 5 0 4 True detection fixed={71: (1838692, 1003)} float={}

The first is a mode 1 channel with two jammers that switch on during the run.
Its metric of 20,000 comes from the unmasked jammer, not the preamble, and the
flat peak puts the two times 1.6 samples apart. In the second the fixed-point
metric of 1,003 is 0.3% above the mode 2 threshold of 1,000 and the reference
stays below it.

| Figure | Fixed point | Reference |
|---|---|---|
| preambles detected | 57.6% | 57.6% |
| timing error within one sample of the injected start | 45.7% | 45.8% |
| median / 90th percentile of the timing error, mode 0, no echo | 1.94 / 5.51 samples | 1.89 / 5.47 |
| mode 1 | 2.47 / 7.80 | 2.48 / 7.65 |
| mode 2 | 0.54 / 2.39 | 0.54 / 2.39 |
| mode 3 | 0.65 / 2.20 | 0.66 / 2.23 |
| events per detected preamble | 1.44 | 1.45 |
| false alarms per window and mode, white noise only | 0.9e-4 to 1.5e-4 | 0.8e-4 to 1.6e-4 |
| false alarms, late-switching jammer | 4.5e-2 | 4.4e-2 |
| false alarms, impulses, no late jammer | 1.1e-2 | 1.1e-2 |
| false alarms, neither, preamble within 10 dB of the 50% point | 0 | 0 |

| Mode | 50% detection point, reference | Detected, 0 to +4 dB bin |
|---|---|---|
| 0 | -1 dB | 0.89 |
| 1 | +1 dB | 0.66 |
| 2 | -3 dB | 1.00 |
| 3 | -4 dB | 0.99 |

A detected preamble gives 1.44 events on average, because the timing of
modes 0 and 1 moves by more than `MERGE_TOL` (3 ticks) between windows and
the repeats then fail to merge. The model follows the specification here.
On the first 576 preambles a `MERGE_TOL` of 1,000 (20 ticks) gave 1.04
events per detected preamble against 1.41 with 150, with the same decisions.
The false alarms above the white-noise rate come from impulses, from jammers
that switch on while the average has not learnt them, and from preambles far
above the threshold, which also hit outside their span and in the
neighbouring mode.

## Not covered

The statistics have no ADC loss, so partly invalid windows are covered only by
the case files and tests. The false-alarm rate of 10^-4 per window and mode
holds for white Gaussian noise only. Under the generated impulses and
late-switching jammers it is about a hundred times higher, and no threshold
rule for impulsive noise was tried. The vectors have not yet been compared
with the RTL.
