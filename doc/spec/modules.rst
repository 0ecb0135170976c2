Unit boundaries
===============

Every unit in the signal-processing domain runs on ``clk`` (clk_dsp) with an
active-high reset ``rst``, which the top level asserts asynchronously and
releases synchronously, and which every unit takes synchronously. Strobes are
one cycle long. Multi-channel buses pack channel ``c`` at bits
``[W c + W - 1 : W c]``. Every record below is a unit boundary at which the
RTL is compared with the bit-exact model, and the model writes one vector
file per boundary (Bit-exact model and detection statistics, Vector files).

Tick stream
-----------

The sample aligner issues one tick per sampling instant. Ticks are at least
25 cycles apart.

==================  =====  =======================================================
Signal              Width  Meaning
==================  =====  =======================================================
tick_strobe         1      a tick is issued
tick_count          48     tick number, starting at 0 after reset, never repeated
tick_samples        192    twelve 16-bit signed samples
tick_valid          12     per-channel valid bit (0 while its ADC is lost)
tick_adc_live       3      ADC admitted at this tick
==================  =====  =======================================================

Conditioned stream
------------------

``channel_conditioner`` (one per channel) turns the tick stream into the
conditioned stream one cycle later: ``cond_strobe``, ``cond_count[47:0]``,
``cond_sample[15:0]``, ``cond_valid``.

Overlap buffer
--------------

``overlap_buffer`` (one per channel) writes ``{cond_valid, cond_sample}`` at
address ``cond_count[10:0]`` and has one read port with a registered output
(``rd_addr[10:0]`` in, ``rd_data[16:0]`` one cycle later).

Window stream (scheduler to forward transform)
----------------------------------------------

A window is 1,024 consecutive cycles of ``win_valid``. ``win_first`` marks
position 0, and the window header is valid with it. Consecutive windows start
a multiple of 1,024 cycles apart, counted from the first window after reset.

==================  =====  =======================================================
Signal              Width  Meaning
==================  =====  =======================================================
win_valid           1      sample present
win_first           1      position 0 of a window
win_sample          16     windowed sample ``xw``
win_channel         4      channel 0 to 11, with win_first
win_start           48     start tick ``S`` of the window (a multiple of 512)
win_inv_first       11     first invalid position, 1,024 if none
win_inv_end         11     one after the last invalid position, 0 if none
win_blanked         1      the sample was blanked, meaningful with win_valid
blank_counted       1      the sample was blanked and counted in ``BLANK_COUNT``
==================  =====  =======================================================

The forward transform uses only the first seven signals. ``win_blanked`` is a
status for the testbenches, and ``blank_counted`` goes to the register file.

Spectrum stream (forward transform to noise estimator)
------------------------------------------------------

``fft_valid``, ``fft_first``, ``fft_re[17:0]``, ``fft_im[17:0]`` in position
order (position ``t`` is bin ``bitrev(t)``), one window in 1,024 consecutive
cycles, and the window header (channel, start, inv_first, inv_end) with
``fft_first``. The header also carries the configuration settings that the
window took as it entered the transform (``fft_thresh[127:0]``,
``fft_alpha``, ``fft_epoch_hops``, ``fft_mask_ratio``, ``fft_hold_hops``).
The noise estimator takes the last four, and the thresholds pass it by in
``plc_core`` to reach the correlators with ``y_first`` (Mode correlator).

Weighted stream (noise estimator to correlators)
------------------------------------------------

``y_valid``, ``y_first``, ``y_re[17:0]``, ``y_im[17:0]`` in the same order,
the window header with ``y_first``, and at the cycle after the last position
``y_done`` with ``y_norm[4*48-1:0]`` (``D`` of each mode). The noise
estimator also takes ``hold_strobe``, ``hold_channel[3:0]`` and
``hold_mode[1:0]`` (one detection at a time, from the arbiter's detection
input queue).

Detection records (correlator to arbiter)
-----------------------------------------

Each correlator emits, for every window, exactly one ``det_done`` strobe, and
in the same cycle ``det_hit`` if the window holds a detection.

==================  =====  =======================================================
Signal              Width  Meaning
==================  =====  =======================================================
det_done            1      the window is finished
det_hit             1      a detection is present
det_channel         4      channel
det_start           48     window start tick ``S``
det_lag             10     refined lag ``lag``
det_frac            6      signed fraction, 1/50 tick, -25 to 25
det_metric          32     ``M``
==================  =====  =======================================================

The four correlators run in lockstep, so their ``det_done`` strobes for one
window coincide. The arbiter serves the hits of one window in mode order.

Event records (arbiter to report framer)
----------------------------------------

An ``evt_valid`` and ``evt_ready`` handshake carries the record fields of
the report frame (Interface, Report frame).
