Bit-exact model and detection statistics
========================================

The bit-exact model (``model/plcmodel``, Python with NumPy ``int64``) computes
every value of the fixed-point arithmetic section with the same integer
operations as the RTL, from the tick stream to the report payload. It is the
reference of the unit-boundary vectors and of the top-level testbench. A
floating-point reference of the same algorithm runs beside it, and the
detection statistics compare the two on generated preambles. The parameter
generator (``model/gen_params.py``) writes ``rtl/generated/``.

Model
-----

=================  ==========================================================
Module             Contents
=================  ==========================================================
``consts``         constants, band plan, symbol and ROM contents
``fixed``          ``RND``, ``SAT``, complex product, forward and inverse
                   transforms, vectorised over channels
``bitexact``       conditioner, window, noise estimator, correlators, hop loop
``blanker``        impulse blanker of both models, settings per window
``events``         registers, event arbiter, zero-crossing stamps, payload
``floatref``       floating-point reference
``siggen``         symbol at fractional positions, noise, tones, impulses
``cases``          case files to tick streams
``runner``         runs a case and writes its vector files
``vectors``        vector file writer
``stats``          detection statistics
``thresholds``     noise-only metric of the reference, used for ``THRESH``
=================  ==========================================================

The model runs the conditioner over the whole tick stream, then processes one
hop at a time. In hop ``H`` the windows of channels 0 to 11 pass the
impulse blanker, the transform and the noise estimator in channel order, and the four correlators
then give one record per channel and mode. The arbiter takes the hits in
channel order and, for each channel, in mode order. A hit sends its hold to
the noise estimator, which applies it from window ``H + 1``. Events are closed
after the hits of window ``H``.

The event and zero-crossing rules of the model are exactly those of the
Events and Zero crossings sections. The first tick of a run is numbered 0
unless ``BitExactModel`` is given another multiple of 512 as ``start_tick``.
Ticks, window indices and times are then numbered and compared as the Wrap
section of the time base states. The top-level checker and the wrap test use
this to run across the wrap.

The blanker follows the Impulse blanker section exactly. For every window
it decides the first half from the channel's snapshot and the second half
from the state at position 512, and a window without a predecessor in the
run (window 0) starts from the reset state. The hold is computed for a whole
half at once, because within a half the threshold is fixed, so a sample is
wanted when it is over or lies at most ``BLANK_HOLD`` valid samples after
one, and the first ``BLANK_BUDGET`` wanted samples are blanked.
``BitExactModel`` takes an optional list ``blank_writes`` of
``(window, {field: value})``, each change applying from its window on, and
after ``run`` holds ``blank_count`` (the ``BLANK_COUNT`` register) and
``blank_counted``, the counted samples of every window and channel. A slow
per-sample copy of the rule in ``model/tests`` checks the fast one.
``BitExactModel`` also takes an optional list ``settings_writes`` of
``(window, channel, {field: value})`` with the fields ``thresh0`` to
``thresh3``, ``mask_ratio``, ``alpha``, ``epoch_hops`` and ``hold_hops``.
Each change is taken by that channel's window and by every window that
enters the transform after it, and a hold started by a detection in window
``H`` takes the ``hold_hops`` of the channel's window ``H + 1``.

Vector files
------------

``make vectors`` runs every case in ``tests/cases`` and writes one file per
unit boundary into ``build/vectors/<case>/``. The files are plain text with
one record a line and no header. Fields are written in the order of the
table below, as hexadecimal numbers zero-padded to the field width and
separated by single spaces, with negative values in two's complement and
complex values real part first. Records of one window follow the hop and
channel order above.

======================  ==============================================================
File                    Line
======================  ==============================================================
``tick.txt``            one tick: count (48), twelve samples packed as
                        ``tick_samples`` (192), valid (12), ADC live (3)
``cond.txt``            one tick: count (48), twelve conditioned samples packed as
                        above (192), valid (12)
``win.txt``             one position: first, channel, start, inv_first, inv_end,
                        ``xw`` (16)
``fft.txt``             one position: first, re, im (18 each)
``y.txt``               one position: first, re, im (18 each), zero outside the bands
                        and in masked bins
``norm.txt``            one window: ``D`` of modes 0 to 3 (48 each)
``det.txt``             one window and mode, channel-major: mode, hit, channel, start,
                        lag (10), frac (6), metric (32)
``report.txt``          one report: the 188 payload bytes
``blank.txt``           one window and channel: channel (4), start (48), counted
                        samples of the window (12), mask of blanked positions (1024)
                        with position 1,023 in the most significant bit
``blank_settings.txt``  one window: window number (39, start tick / 512),
                        ``BLANK_ENABLE`` (12), ``BLANK_K`` (2), ``BLANK_T_MIN``
                        (12), ``BLANK_HOLD`` (6), ``BLANK_BUDGET`` (10), the
                        settings that the window was decided with
======================  ==============================================================

A blanked sample enters ``win.txt`` as 0, like an invalid one.

Cases
-----

A case is a JSON file. The tick stream holds ``512 (hops + 1)`` ticks, so the
last window is ``hops - 1``. Detections start at window ``WARMUP_HOPS``, so a
case places its preambles after tick 9,216, and most cases after tick 33,792.

===============  =============================================================
Key              Meaning
===============  =============================================================
hops, seed       length and noise seed
noise            ``sigma`` (total rms in LSB, one value or twelve), ``corner_hz``
                 of the background shape, ``same`` for one noise record on
                 every channel
steps            ``channel`` or ``channels``, ``tick``, ``gain_db``: the
                 background is scaled from that tick on
preambles        ``mode``, ``channel`` or ``channels``, start ``tick``
                 (fractional allowed), ``repeats`` (``R`` by default),
                 ``snr_db`` or ``amplitude``
tones            ``bin`` or ``hz``, ``amplitude``, ``phase``, ``start``, ``stop``
impulses         ``tick``, ``amplitude``, ``hz``, ``decay`` (ticks)
bursts           band-limited noise in the band of ``mode`` from ``start`` to
                 ``stop``, standing in for the data of a frame
loss             ``adc``, ``start``, ``stop``: samples zero and invalid, ADC not
                 live
trains           ``channels``, ``hz``, ``width`` (samples), ``amplitude``,
                 ``start``, ``stop``: rectangular pulses every ``FS / hz``
                 ticks from ``start``, of alternating sign so that the train
                 has no DC
zeros            ``channels``, ``start``, ``stop``: samples exactly 0 after
                 quantization and still valid
zero_crossings   per phase, stamps as ``[tick, cycles]`` before correction
mains            ``period_ticks`` and ``offset``, a crossing train per phase
registers        register values other than the reset values
blank_writes     ``tick`` and ``registers``: blanker settings written during
                 the run
settings_writes  ``window``, ``channel`` (0 if absent) and ``registers``: window
                 settings taken from that channel's window on
===============  =============================================================

A write at tick ``t`` acts from the first window ``w`` with ``512 w + 1023 >=
t``, which is the next hop whose first window has not been read. The
hardware takes the settings when the first window of a hop starts to be
read, up to about 21 ticks after its ready tick ``512 k + 511``, so a case
keeps every write at least 32 ticks before and 64 ticks after a ready tick,
where the model and the RTL cannot differ.

=========================  ===================================================
Case                       What it shows
=========================  ===================================================
``all_channels``           one preamble and one noise record on all twelve
                           channels, so every channel reports the same time
``two_modes``              mode 0 and mode 2 transmissions 200 ticks apart, two
                           events
``one_symbol_continuous``  a one-symbol preamble, then a continuous same-band
                           signal on another channel
``repeats``                channels peak on different repeats, one joins with an
                           earlier repeat (``lo = -1``)
``partial_invalid``        ADC 1 lost for 300 ticks inside a window, a preamble
                           starting 20 ticks after its return
``zero_crossing``          events 41 ticks before and 38 ticks after a crossing
``missing_mains``          phase 1 without a crossing for 50,000 ticks
``jammers``                tones up to 20,000 LSB on band bins and impulses
``own_frame_hold``         a strong frame, then a preamble of the same mode 5 ms
                           after the frame ends
``release_short_hold``     ``HOLD_HOPS`` 8, a strong preamble, a same-band
                           burst that outlasts the hold, and a second
                           preamble after the release, which the learned
                           burst hides
``other_registers``        ``THRESH``, ``MASK_RATIO``, ``ALPHA``,
                           ``EPOCH_HOPS`` and ``HOLD_HOPS`` away from their
                           reset values, with tones and impulses
``long_loss``              ADC 2 lost for 1,800 ticks, more than a window,
                           and ADCs 0 and 1 for 5 and 2 ticks, with
                           preambles of modes 0 and 3 around the losses
``background_step``        the background of channels 0 to 5 rises by 6 dB,
                           and the hits that it causes end within
                           ``HOLD_HOPS + GUARD_HOPS + 1`` windows
``hold_guard``             ``HOLD_HOPS`` 8 and a 6 dB rise on channels 1 and
                           6, hits ignored in holds and guards, a preamble
                           in a guard and a new hold after one
``warmup_loss``            ADC 1 lost from 4.5 ms to 10 ms after the reset,
                           after its channels have started, and preambles
                           on two of its channels 40 ticks after its
                           return, found in the window of the return
``own_frame_all``          a strong preamble and a 4 ms frame on all twelve
                           channels, so that the flood count starts and
                           ends on windows that follow one another back to
                           back in the noise testbench
=========================  ===================================================

``make model-test`` runs the tests in ``model/tests``: transforms against
``numpy.fft``, metric normalization, the own-frame hold and the events of
the own frame, the end of the hits after a rise of the background, the
rejoin of an ADC lost while its channels start, the earlier-repeat merge, the
zero-crossing sign, the event cases of design review finding DR-1, a run
across the tick wrap, which must give the detections and reports of the same
run from tick 0 with only the numbering changed, and the blanker: the fast
rule against the per-sample copy on random streams with impulses, invalid
stretches, setting changes and full-scale samples, the count of each sample
once (B-4), the budget under a 125 kHz train (B-1), the follow times of
Following the background after silence (B-2) and steps of 20 dB, equal
decisions of the two reads of a half, and the window from which a write
acts. They take about a minute.

Floating-point reference
------------------------

The reference repeats the algorithm in ``float64``. The conditioner has no
rounding, the window is the exact Hann window and the transform is
``numpy.fft`` scaled by ``2^-8``. The noise average, snapshots, holds,
release, floor, start, flood test and mask follow the same rules without
packing or rounding, and the flood test takes the binary exponents of the
floating-point powers as their bit lengths. The weight is exactly ``1/R``, ``D = sum |P|^2 / R`` over the
unmasked band bins with the unscaled template ``P``, and the metric is
``2^5 A / D``, which is the fixed-point metric with the scale factors removed
(``M_SHIFT + PQ_SHIFT - 2 Z_SHIFT - 2 sum(S_I) = 5``). The interpolation uses
the same neighbours and no rounding, and the time is ``50 (S + n*)`` plus the
unrounded offset. Both models take the same ADC samples, so ADC quantization and clipping
are part of the input and not a difference.

The blanker of the reference uses the real magnitude ``|y|`` in LSB, the
threshold ``max(K m, 8 BLANK_T_MIN)`` when armed and no blanking with
unclipped sums before, and the mean ``m = sum / 512`` without rounding
(Impulse blanker, Blanker in the model). The fixed-point mean counts every
magnitude as the middle of its 8 LSB step and is rounded to the nearest half
step, ``(S + 384) >> 8`` with ``S`` the sum of clipped magnitudes. Its
threshold therefore moves in steps of ``4 K`` LSB (32 LSB at the defaults)
and stays within about ``2 K`` LSB of the reference's for the same mean, and
the compare itself works in 8 LSB steps. The two models can blank different
samples near the threshold.

Constants
---------

The constants are set for a background at the ADC of 500 to 3,000 LSB rms,
18 to 33 dB below the rms of a full-scale sine. Below about 400 LSB rms the
bin noise at the transform output falls to a few LSB, and the rounding of the
noise average and of the transform starts to move the metric.

``Y_GAIN`` 8 places the noise of a bin at the floor between 128 and 256 LSB
at ``Y``, depending on the rounding of ``g``. ``Z_SHIFT`` 17 and
``S_I`` of 1 on the last four stages (``S_I[0..3]``) set the scale of the
correlation. The first six inverse stages combine bins 512 to 16 apart, which
are mostly zero outside a band, and carry no shift. At that scale the noise
at the correlator output is 24 to 50 LSB rms. ``PQ_SHIFT`` 17 is the smallest
that keeps ``PQ`` in 18 bits.

A preamble at +40 dB per-bin SNR does not stay in range. The model was run
on 20 draws of twelve channels at +40 dB, three per mode, with backgrounds,
corners and echoes drawn as in the statistics run, no jammers or impulses
and the blanker off. The largest values were 51,663 at ``Y``, 48,419 at
``Z`` and 69,929 at the inverse transform's output. After stage pair 2 (the
sixth stage, the last without a shift) the inverse transform saturated at
-131,072 in 6 of the 20 draws, five on mode 3 and one on mode 2, where
unsaturated arithmetic reaches 164,113. On the channels concerned the metric
fell by up to 6.1% and the interpolated time moved by up to 26/50 of a
sample, both against the same transform without saturation. The metric
stays about 10^4 times above ``THRESH``, so detection is unchanged, but
saturation can use half of the one-sample timing agreement with the
reference on a strong preamble.

With these shifts, ``M = 32 A / E[A]`` when ``D`` is exact. The mean of the
noise-only peak over the valid lags is 6.1 to 10.1 times ``E[A]``, so
``M_SHIFT`` 30 gives a noise-only mean ``M`` of 205 to 345.

``THRESH`` is the 1 - 10^-4 quantile of the noise-only metric of the
floating-point reference, with white Gaussian noise, holds off and the noise
average in its steady state, over windows 48 to 559 of 2,000 channels
(1,024,000 windows per mode). The estimated average makes the tail heavier
than that of an exactly known noise level, for which the quantiles are 788,
807, 938 and 1,006. ``make thresholds`` repeats the run with other noise
(windows 72 to 599, 1,056,000 windows per mode), and the statistics run
checks both models on 134,784 windows per mode of white noise.

=====  ============  =======  ====================  ======================
Mode   Mean noise M  THRESH   Rate, ``thresholds``  Rate, fixed point
=====  ============  =======  ====================  ======================
0      213           858      0.75e-4               1.5e-4 (20 hits)
1      206           877      1.16e-4               0.9e-4 (12 hits)
2      310           1,000    0.88e-4               1.5e-4 (20 hits)
3      342           1,084    0.98e-4               0.9e-4 (12 hits)
=====  ============  =======  ====================  ======================

Signal generator
----------------

Every statistics run has twelve channels, each with its own preamble, noise,
jammers and impulses, drawn from the distributions below. The run lasts 80
hops, so the preamble starts after the warm-up and ends before the last
window.

==================  ==========================================================
Quantity            Distribution
==================  ==========================================================
mode                uniform over the four modes
start               uniform over ticks 33,792 to 36,864, fractional
per-bin SNR         preamble power over the background power in the band,
                    90% uniform within 10 dB of the reference's 50% point
                    (-1, +1, -3 and -4 dB for modes 0 to 3), 10% uniform from
                    10 dB above it to +40 dB
echo                half the channels, one echo 1 to 30 samples late with a
                    gain uniform in -0.5 to 0.5
background          Gaussian, total rms log-uniform 500 to 3,000 LSB, first-order
                    low-pass shape with corner log-uniform 30 to 300 kHz over a
                    white floor 10 dB down
jammers             Poisson, mean 1.2 per channel, each a tone on a band bin (of
                    the preamble's band half of the time), amplitude log-uniform
                    300 to 25,000 LSB, on from the start, or in 10% of cases
                    switching on at a random tick
impulses            Poisson, mean 3 per channel in 41 ms, damped sine at 50 to
                    500 kHz, peak log-uniform 1,000 to 30,000 LSB, decay 5 to 50
                    ticks, at a random tick
==================  ==========================================================

The sum is rounded and clipped to 16 bits.

Three further sets measure the blanker. The impulse set has twelve channels
of white Gaussian noise per run, with the rms of the background and the
impulses drawn as above and no preamble. The jammer set adds the jammers
above to it, with the band of a random mode in place of the preamble's. The
train set draws every channel as above without jammers and impulses, and
adds a train of 2-sample pulses of alternating sign at 10 times the mean
magnitude of the background (``8.0 sigma``), at a frequency log-uniform from
20 to 200 kHz and a random phase, for the whole run.

Statistics method
-----------------

``make stats`` runs every set twice, with the blanker off (``BLANK_ENABLE``
0) and at its reset values: 250 runs of the standard set (3,000 preambles),
twelve runs of 1,000 hops of white noise, 40 runs of the impulse set, 40 of
the jammer set and 50 of the train set (600 preambles). It takes about 9.5
minutes on five processes and 12 on the four of the make target. A model
detects a preamble when it has a hit of the preamble's mode, on its channel,
at a time between half a symbol before the first repeat and half a symbol
after the start of the last one. The fixed-point decision agrees with the
reference when both detect or both miss, and when both detect, when they hit
in a common window and, in the common window where the reference metric is
largest, their times differ by at most 50 (one sample). The timing error
against the injected start is taken from each model's strongest hit, reduced
to the nearest repeat. Hits outside the span count as false alarms, and
in the sets without preambles every hit is one. The target is 99.5%
agreement with the blanker on, and ``make stats`` fails below it.

The blanked fraction is the count of the blanker per sample of a set, and on
strong preambles per sample of the hops from the one of a preamble's start
to the one of its end, for preambles above 20 dB. Detection with the blanker
off and on is measured on the same preambles, so the run states how many
preambles were lost and gained, the standard error of the paired difference,
and that of two independent sets of 3,000 (1.3 points), which is the
resolution against which a drop is judged.

Result
------

========================================  =======  =========  =======  =========
Figure                                    Blanker off          Blanker on
----------------------------------------  ------------------  ------------------
\                                         Fixed    Reference  Fixed    Reference
========================================  =======  =========  =======  =========
agreement with the reference              99.93%              99.83%
preambles detected                        58.97%   58.93%     58.90%   58.80%
timing error within one sample            46.01%   45.93%     45.95%   45.75%
median timing error, modes 0 to 3, no     1.94     1.95       1.98     2.09
echo (samples)                            2.47     2.47       2.62     2.49
                                          0.59     0.59       0.61     0.63
                                          0.64     0.65       0.65     0.65
events per detected preamble              1.12     1.12       1.12     1.12
false alarms per window and mode,         1.4e-2   1.4e-2     1.1e-2   1.1e-2
standard set
false alarms, white noise                 0.9 to   0.85 to    0.9 to   0.85 to
                                          1.5e-4   1.4e-4     1.5e-4   1.4e-4
false alarms, impulse set                 6.4e-3   6.4e-3     1.6e-3   1.6e-3
false alarms, jammer set                  1.5e-2   1.5e-2     1.4e-2   1.4e-2
false alarms, jammer set without a        6.6e-3   6.6e-3     4.2e-3   4.2e-3
jammer switching on
preambles detected, trains at 3 times     50.67%   50.67%     50.67%   50.67%
preambles detected, trains at 10 times    47.83%   47.67%     43.83%   44.00%
preambles detected, trains at 30 times    40.33%   40.33%     26.00%   25.67%
agreement, trains at 3 times              100%                100%
agreement, trains at 10 times             99.83%              99.50%
agreement, trains at 30 times             100%                99.17%
samples blanked, white noise              0        0          0        0
samples blanked, impulse set              0        0          1.4e-3   1.4e-3
samples blanked, trains at 3 times        0        0          1.8e-4   1.8e-4
samples blanked, trains at 10 times       0        0          6.1e-2   6.2e-2
samples blanked, trains at 30 times       0        0          8.8e-2   8.8e-2
samples blanked, hops of the 201          0        0          2.7e-2   2.7e-2
preambles above 20 dB
========================================  =======  =========  =======  =========

With the blanker on, 13 preambles of the standard set were lost and 11
gained in fixed point, a change of -0.07 points against a standard error of
0.16 points paired and 1.3 points for independent sets. Under trains at 10
times the background 25 were lost and 1 gained (-4.00 points, standard error
0.83 paired), and at 30 times 89 were lost and 3 gained (-14.33 points,
standard error 1.49). The blanker adds three disagreements on the standard
set (runs 65, 109 and 237 of the run's list), which were not traced one by
one. Every disagreement under trains is traced to its stage by
``plcmodel.trace_disagreement``. The figures are those of the release 1.2
run, with the blanker's half-step mean. A time-domain
blanker cannot see an impulse below a strong jammer, which raises the mean,
so the jammer set gains little (design review finding B-5).

Modes 0 and 1 span only 29 and 23 bins, so their correlation peak is 70 to 90
lags wide, and their timing error stays near two samples even at high SNR.
Modes 2 and 3 reach a few tenths of a sample at high SNR. Impulses, jammers
that switch on during a run and preambles far above the threshold cause the
false alarms above the white-noise rate.
