Design review
=============

The architecture plan was reviewed before any design work, with the
requirements and the plan as the only inputs, and again after the first
version of the specification. Concrete cases were worked through the plan
step by step (rates, buffer depths, clock crossings, resources and pins), its
budgets were recomputed, and only faults that could be shown with a failing
case are listed. Each row gives that case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Rows DR-14 to DR-17 were found while the protocol models and the interface
were written, and rows DR-35 to DR-43 by the timing closure, the ring model
with the wrap of slot numbers and the tests added with them. The impulse
blanker was reviewed the same way twice, its plan (rows B-1 to B-5) and
then its specification with the hardware section as written (rows B-6 to
B-14), each time with only the requirements and the plan or the
specification as inputs. The plan for placement-independent I/O timing and
clk_dsp margin was reviewed in the same way (rows R-1 to R-4). The
results of the others are recorded in Top-level verification, Results, and
in the results of the unit testbenches and of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Detections of any mode merged within a hop and events closed at up to
       eight hops, so a one-symbol preamble followed by a continuous signal
       on another channel was reported after 2,108 to 2,489 µs, and two modes
       200 ticks apart became one event.
     - serious
     - Only the same mode at a whole number of symbols from the anchor
       merges. An event closes when the window after its latest detection is
       done. The worst case is derived in the specification (Sizes and
       margins, Report latency).
     - one_symbol_continuous and two_modes (top level),
       one_symbol_then_continuous and two_modes_200_ticks (arbiter bench),
       test_one_symbol_then_continuous_signal_closes_in_time,
       test_two_modes_200_ticks_apart_are_two_events and
       test_preamble_of_r_repeats_is_one_event (model)
   * - DR-2
     - A returning ADC declared live between a tick and its own delivery
       was paired one tick late for good (three of every fifty phases).
     - serious
     - A flywheel pairs deliveries by arrival time in an acceptance window,
       and an ADC is admitted only after a steady run longer than its
       latency.
     - adc_return_every_phase (aligner bench), adc_return_phases (top level)
   * - DR-3
     - With every ADC lost, ticks either ran every cycle or stopped, so an
       open event was never reported.
     - serious
     - The flywheel keeps its trained period with all channels invalid and
       a status bit set.
     - all_lost_open_event (top level, fails on the tick rate), all_lost and
       all_lost_close (unit benches)
   * - DR-4
     - An event just before a crossing was referred to the later crossing
       (-100 ticks instead of +39,900), and all relative times were biased
       by about 22 ticks.
     - moderate
     - The last two crossings are kept and the latest one not after the
       event is used. The ADC latency is applied to crossing stamps.
     - zero_crossing and missing_mains (top level), zc_before_after and
       missing_mains_boundary (arbiter bench)
   * - DR-5
     - After a reset of the SDRAM domain a capture across the gap returned
       the previous lap's samples under current ticks.
     - moderate
     - The ring keeps its continuity tick, a reset or dropped block moves it,
       and ranges before it are refused.
     - ring model (run), ring_drop_gap, ring_slow_sdram_drop and
       ring_sdram_reset_capture (ring bench), host_bridge (top level)
   * - DR-6
     - Windows holding any invalid sample were not searched, so returning
       channels were searched only 557 to 927 µs after their return.
     - moderate
     - "Within one window" is 1,024 ticks. A partly invalid window is searched
       over the lags whose symbol lies in valid samples.
     - adc_return_phases (top level), partial_invalid (correlator bench),
       test_returning_channel_detects_in_partly_invalid_window (model)
   * - DR-7
     - The overlap buffer's overwrite distance was given as 1,024 ticks.
     - minor
     - It is 1,025 ticks after the window becomes ready.
     - conditioner_scheduler (unit bench)
   * - DR-8
     - The ADC latency correction of crossing stamps was subtracted, so an
       event exactly at a crossing read twice the latency instead of 0.
     - moderate
     - The latency is added to the stamp.
     - test_event_at_crossing_has_zero_relative_time (model)
   * - DR-9
     - The detection metric scaled with 1/N, so the threshold and the choice
       of the strongest channel were wrong.
     - serious
     - The metric is normalized by D, the expected noise power of the
       correlation.
     - test_quiet_and_noisy_channels_give_same_noise_metric and
       test_higher_snr_channel_wins (model)
   * - DR-10
     - The noise average learned the modems' own frames and masked the
       next preamble.
     - serious
     - Weights come from the older of two snapshots, and a detection holds
       the band's average and restores it afterwards.
     - test_preamble_after_own_frame_is_detected and
       test_without_hold_the_preamble_is_missed (model), own_frame_hold
       (noise and correlator benches)
   * - DR-11
     - After all three ADC clocks were lost no ADC could be readmitted.
     - serious
     - The first steady ADC sets the flywheel's phase and period again.
     - all_lost_long_return and all_lost (aligner bench)
   * - DR-12
     - One preamble became two events when channels peaked on different
       repeats, an earlier repeat than the first detection opening a second
       event.
     - moderate
     - Earlier repeats merge into the event.
     - test_earlier_repeat_joins_event (model), repeats_across_channels
       (arbiter bench)
   * - DR-13
     - A restarted host whose first request reused sequence number 0 was
       answered from the cache, so its new write was silently discarded.
     - serious
     - Every request carries a session number, and a newer session clears
       the cache before it is executed.
     - bridge model (run), bridge_session_restart and bridge_murphi_traces
       (host bench), host_bridge (top level)
   * - DR-14
     - With "a different session number opens a session", a delayed copy of
       a request from an earlier session reopened that session after a newer
       write and was executed again, over the newer value.
     - serious
     - Only a newer session number, in serial-number order, opens a session.
       Older sessions are refused.
     - bridge model (run), bridge_old_session_replay and bridge_murphi_traces
       (host bench), host_bridge (top level)
   * - DR-15
     - A capture that checked the ring once per block read later bursts of
       the block after the writer had rewritten its slot, because
       rate-limited bursts of one block span more than 60 µs.
     - moderate
     - The reader checks the block at every read command.
     - ring model (run), ring_block_overtaken (ring bench)
   * - DR-16
     - A SOFT_RESET bit held the receive or transmit domain in reset, and the
       host could never send the request that released it.
     - moderate
     - The transmit, receive and PHY reset bits clear themselves.
     - host_rx_reset, host_tx_reset and soft_reset_bits (host bench),
       host_bridge (top level)
   * - DR-17
     - The ring stores no valid bit, so captured samples of a lost ADC read
       as zero signal.
     - minor
     - Invalid samples are stored as 0x8000 and a valid 0x8000 as 0x8001.
     - ring_invalid_marking (ring bench), capture_preamble (top level)
   * - DR-18
     - When every ADC clock returned after a total loss, the re-set of
       the flywheel took the returning delivery as a new prediction with
       nothing pending, so the tick due at that moment was never issued
       and the tick count stayed one behind the samples for good.
     - serious
     - The re-set issues the tick that was due, or an empty one, so the
       count keeps the instants.
     - all_lost_open_event and long_traffic (top level),
       all_lost_long_return (aligner bench)
   * - DR-19
     - ADC 0 was admitted 64 ticks before ADCs 1 and 2 at start-up, so
       their channels had different valid histories and a preamble on all
       twelve channels gave two different times.
     - moderate
     - During acquisition every qualified ADC is admitted at the same
       tick, with a 64-tick time-out.
     - all_channels (top level)
   * - DR-20
     - A background step of 6 dB gave false detections whose holds
       restarted each other, so the average never learned the new level
       and about 270 false hits per 20 hops went on for ever.
     - serious
     - A hold cannot be restarted, and no hold starts for GUARD_HOPS
       windows after a release, so the hits end within 149 windows.
     - test_background_step_hits_end_within_bound (model), hold_guard
       (noise and correlator benches)
   * - DR-21
     - A merge tolerance of 3 ticks was narrower than the spread of one
       preamble's detection times, so a detected preamble gave 1.44
       events on average.
     - moderate
     - MERGE_TOL is 1,000 (20 ticks), which gives 1.09 events per
       detected preamble.
     - statistics run (Algorithm changes record)
   * - DR-22
     - The report FIFO used each side's reset in the other side's logic
       without a synchronizer.
     - moderate
     - A request and acknowledge handshake carries each side's reset, and
       each side uses only its own.
     - fifo bench, 40 resets per side
   * - DR-23
     - The PHY reset was released two cycles after the device reset, far
       shorter than the 10 ms the PHY needs.
     - moderate
     - A counter holds phy_reset_n low for 10 ms after the device reset
       ends.
     - phy_reset (host bench), every top-level scenario checks the pin,
       host_bridge also after a SOFT_RESET bit 6
   * - DR-24
     - A lost ADC is not marked in the report, and the status registers
       cannot be read until the register bridge is built, so the host
       cannot tell a lost ADC from channels that did not detect.
     - serious
     - Lamp 2 lights while an ADC is lost, and every report carries the
       live channel mask at its close in bytes 10 and 11.
     - all_lost_close and tick_wrap (arbiter bench), every top-level
       scenario that stops an ADC
   * - DR-25
     - An ADC lost during the 64-window warm-up after a reset rejoins
       with valid samples within one window, but its channels are
       searched only after 64 further clean windows.
     - serious
     - Partly fixed. The average starts as a running mean and a channel
       is searched after 16 valid windows, so a loss after those rejoins
       within one window. A loss within the first 16 windows still waits
       for the rest of them (up to 4.1 ms).
     - test_adc_lost_in_warmup_rejoins_within_a_window (model),
       warmup_loss (noise bench), open for the first 16 windows
   * - DR-26
     - A second transmission of one mode that starts a whole number of
       symbols after a first one, within MERGE_TOL and the first one's
       span, merges into its event.
     - minor
     - None. The Events section states when two transmissions merge.
     - probe case, not in the suites
   * - DR-27
     - Events open when the 48-bit tick wraps, after 4.46 years, are
       never closed.
     - minor
     - Ticks, window indices and times are compared through wrap-safe
       differences (Time base, Wrap), and reported times wrap at
       50 x 2^48.
     - tick_wrap (arbiter bench and top level), test_wrap (model)
   * - DR-28
     - The latency derivation counted 512 µs from the last symbol to the
       closing window, but the later of two windows that hold the last
       symbol can carry the latest detection, which gives 1,536 - L
       ticks.
     - minor
     - The derivation counts 640 µs, 850 µs in total with the blanker's
       stages, and 1.75 ms for an event that later detections keep open.
     - one_symbol_continuous (top level, 1,543 µs)
   * - DR-29
     - A frame of our own modems that follows a detected preamble hits
       against the held weights in every window and opens about 12
       spurious events during a 4 ms frame.
     - moderate
     - A held band that was flooded (mean log2 excess over its reference
       of 2 or more) in each of its last six windows is masked. One event
       is left in own_frame_hold.
     - test_own_frame_opens_few_events (model), own_frame_hold and
       release_short_hold (noise bench)
   * - DR-30
     - Capture reads could not be issued during a block write, and the
       45-cycle spacing restarted after it, so a 12-channel capture ran at
       37.7 MB/s, fell behind the 48 MB/s writer, and a capture started
       640 ticks after the continuity tick of a full ring was overtaken.
     - moderate
     - Reads are paced by credits, one every 45 cycles, up to 36 held, so
       they average 47.4 MB/s and make up the block writes.
     - ring_rate (ring bench), ring lap (runs), capture_preamble (top level)
   * - DR-31
     - Blocks that started during the controller's power-up sequence were
       kept and written later, against the Domain resets rule, and were not
       counted as dropped.
     - minor
     - The block crossing's read side is held in reset through the
       power-up, so those blocks are dropped and counted.
     - ring_powerup_drop (ring bench), capture_preamble (top level)
   * - DR-32
     - A tick stream that did not start at block 0, as after a count
       written near the wrap, put its first block in slot 0 instead of
       slot b mod 10,922.
     - minor
     - A block that does not follow its predecessor gets its slot by
       division, later blocks count on from it.
     - ring_slot_wrap and ring_tick_wrap (ring bench), tick_wrap (top level)
   * - DR-33
     - With ticks 13 clk_dsp cycles apart the writer's next block start
       overwrote the block number of the block still being committed.
     - minor
     - Ticks must be at least 14 cycles apart. The aligner issues them
       25 or more apart.
     - ring_fast_ticks (ring bench)
   * - DR-34
     - The stamp RAM and the phase select of the reference test sat in one
       path with the enables of the relative time, 10.6 ns in the routed
       device.
     - minor
     - The test reads registered copies, inside the four wait cycles.
     - arbiter bench, zero_crossing and missing_mains (top level)
   * - DR-35
     - After every ADC was lost, a return whose re-setting delivery came
       more than 10 cycles before the flywheel's prediction was taken for a
       late delivery of the previous tick, so the count stayed one tick
       behind the instants and every crossing-relative time was one sample
       off.
     - moderate
     - A re-setting delivery takes the nearer of the two predictions around
       it. Only a holdover longer than 1,587 ticks can still put a return
       half a period off.
     - all_lost_return_phases (aligner bench), early_return (top level)
   * - DR-36
     - A reset of clk_dsp alone, and an access in the first cycle after the
       receive and transmit resets, were not run at the pins.
     - moderate
     - The top-level checker follows the restarted tick count, the model
       restarts with it, and the bench places accesses on the cycle a reset
       ends.
     - dsp_reset_traffic and host_bridge (top level)
   * - DR-37
     - Received frames dropped with no room even for an error record were
       counted nowhere, and FRAMES_SENT lost frames released during a FIFO
       flush and counted frames cut on the wire.
     - minor
     - Silent drops and whole frames sent are counted from toggles in their
       own clock, and the Frame counters section gives every case.
     - rx_fifo_flood, rx_reset_frame_end and tx_reset_frame_end (host
       bench), frame-count check (top level)
   * - DR-38
     - CAPTURE_FRAMES_SENT counted frames that the capture FIFO released,
       including one cut on the wire by a transmit reset.
     - minor
     - The count follows a toggle at the transmitter, as FRAMES_SENT does.
     - host_bridge and capture_preamble frame-count check (top level)
   * - DR-39
     - A MERGE_TOL write reached the repeat test two cycles after the rest
       of the arbiter, so one hit could be tested with two tolerances.
     - minor
     - A hit is tested with the copy taken when it leaves the queue.
     - merge_tol_mid_hit (arbiter bench)
   * - DR-40
     - The capture reader's skid buffer never filled its second entry in
       any test. The capture FIFO cannot fill, so the second entry fills
       only in the two cycles before an abort.
     - minor
     - None needed in the RTL. A ring case drives every reachable order,
       and a planted fault is caught by its order counts.
     - ring_capture_skid (ring bench), planted fault F7
   * - DR-41
     - The reader's request ran through the controller's grant back into
       the reader's enables in one cycle, across the bottom of the die, and
       three of four seeds missed clk_sdram.
     - moderate
     - The reader acts on a registered copy of the answer, the controller
       answers once per request, and the controller and reader are kept in
       a band at the bottom of the die.
     - ring bench, ring lap, ring out of context and the four seeds of the
       whole device (runs)
   * - DR-42
     - A capture held back while more than 2^14 blocks started wrapped the
       reader's distance above the continuity tick, became readable again
       and sent a later lap's samples under its own ticks.
     - moderate
     - The overtaken state stays set until the next capture's range check.
     - ring model (run, planted ring_offset_wrap), ring_held_capture_lap
       (ring bench)
   * - DR-43
     - A zero-crossing input that is high when a reset of clk_dsp ends is
       taken as a rising edge, because its synchronizer and deglitch reset
       low, so a board reset can stamp a false crossing.
     - minor
     - After the reset the deglitch takes the first level that holds for
       ``ZC_GLITCH`` cycles, from the third cycle on, without a stamp, and
       only a later rise is stamped (Event arbiter and zero crossings,
       Zero-crossing unit).
     - zc_reset_levels (top level, fails on the earlier crossing unit with a
       stamp on each of two phases and a wrong relative time)
   * - B-1
     - A charger switching at 125 kHz puts a 2-sample impulse at ten times
       the background mean into every 16 samples. With a clipped running
       mean, K = 4 and H = 16 the mean settles at 1.75 times the background
       and the threshold at 7 times, each impulse restarts the hold before
       it has run out, and the channel is zeroed for as long as the charger
       runs.
     - serious
     - No more than ``BLANK_BUDGET`` samples of a channel's hop are blanked,
       and the rest of the hop passes. Trains of 20 to 200 kHz are in the
       tests and in the statistics.
     - blank_train (conditioner_scheduler bench, both reads of every hop at
       the budget and the preamble under the train detected),
       test_train_blanks_at_most_the_budget_per_hop and
       test_train_without_budget_blanks_the_channel (model), trains in the
       statistics run
   * - B-2
     - On a switched-off feeder (samples of 0 and an occasional ±1) the
       mean falls below a quarter LSB and K m below one LSB, every ±1 is
       over the threshold and clipped, and the mean reaches exactly 0. From
       then on every nonzero sample is blanked and the mean never rises.
     - serious
     - The threshold is max(K m, ``BLANK_T_MIN``) and the clip uses the same
       value. The budget of B-1 is a backstop. The mean is rounded to a half
       step, (S + 384) >> 8, so it never reaches 0 and a silent channel's
       threshold stays at ``2^BLANK_K`` or more even with a floor of 0.
     - blank_steps (conditioner_scheduler bench, 10 ms of exact zeros and a
       40 dB step, blanked samples per hop against the follow time of the
       specification), test_threshold_follows_a_step_in_the_derived_hops and
       test_threshold_leaves_every_low_floor (model)
   * - B-3
     - A tenth of twelve conditioners of 115 LUTs is about 138 LUTs. A
       running-mean blanker needs about 159 LUTs at its smallest and about
       225 with LUT RAM snapshots and a counter, and the mean after one
       sample reaches the compare of the next through three carry chains,
       8 to 10 ns against 7.5 ns.
     - serious
     - The mean is a block mean of the previous hop's clipped magnitudes,
       so the hop accumulator is the only adder and the threshold is formed
       once per window and registered. The 12-bit magnitude is folded into
       the compare's carry chain and the snapshots sit in one EBR (about
       120 LUTs estimated). The bar stays a tenth of the conditioning row
       as built.
     - synthesis of the conditioning row before the blanker and of the
       blanker alone (run record Impulse blanker cost), the scheduler with
       the blanker out of context at 133 MHz (run record Out-of-context
       timing of the units)
   * - B-4
     - An impulse with H = 20 blanks 21 samples at positions 612 to 632 of
       window w - 1 and again at 100 to 120 of window w, so a counter at
       the gate reads 42. After a reset or a setting change even half of
       that is wrong.
     - minor
     - Only positions 512 to 1,023 are counted, and positions 0 to 511 of a
       window that starts from the reset state, in the model as well.
     - blank_impulses and blank_settings (conditioner_scheduler bench, the
       count of every window and the total against the model, from the
       first window after reset and across four setting writes),
       test_count_takes_each_sample_once,
       test_count_across_a_setting_change and
       test_count_of_a_first_half_from_reset (model)
   * - B-5
     - A jammer 30 dB over the background raises the mean magnitude about
       20 times, so with K = 4 an impulse at 35 dB is never blanked, and
       once the tone masker has removed the jammer the impulse dominates
       the weighted spectrum.
     - minor
     - The statistics report false detections in impulsive noise with the
       standard jammers as well as without them. The specification states
       that a time-domain blanker cannot see an impulse under a strong
       jammer.
     - statistics run, false detections with and without jammers, blanker
       off and on
   * - B-6
     - Read from the hardware section, channel 0's first-half loads
       (threshold, hold count from the ring head, budget and enable) seemed
       to be made at position 1,023 of the previous window, which is channel
       11 of the previous hop, before the next hop takes its settings. A
       write of ``BLANK_ENABLE`` or ``BLANK_BUDGET`` would then miss channel 0's
       first half, and after a dropped hop a first half from the reset state
       could blank.
     - serious
     - None in the RTL, which loads the budget, enable and threshold at slot
       516 of every grid period and the hold count in every period that reads
       a window, after the hop has taken its settings. The hardware section
       now gives these slots.
     - blank_hop_start (conditioner_scheduler bench and scheduler netlist,
       writes of ``BLANK_ENABLE`` and ``BLANK_BUDGET`` just before a hop with
       impulses in channel 0's first half)
   * - B-7
     - The delay line's decision read addresses the word written in the same
       cycle, and the memory carried ``no_rw_check``, so synthesis could map it
       to a block RAM mode that returns the new word. The decision pass would
       then see the sample just read instead of the one 512 cycles older.
     - moderate
     - The attribute is removed from the delay line, so synthesis must keep
       the old-word read. The cells are unchanged.
     - sim-unit-netlist (CI, the scheduler's netlist on blank_impulses and
       blank_hop_start; with the delay line set to write-through,
       blank_impulses fails on 287,769 window samples)
   * - B-8
     - The interface gave no outcome for ``BLANK_`` writes that meet a hop start.
       A request stores its writes a cycle apart, so one request can straddle
       the hop start and one hop runs with part of the new set, and the
       table's general row said configuration writes act from the next cycle.
     - moderate
     - Interface, Colliding requests, gives both outcomes and the general row
       names the exception.
     - blank_hop_start (unit bench, a write one cycle before, at and after
       the edge that takes the settings), blank_settings_traffic (top level,
       the model runs every placement of a write that can straddle a hop
       start, and every read of ``BLANK_COUNT`` is checked)
   * - B-9
     - The report latency derivation still used the window stream's latency
       of 6 cycles, while the blanker makes it 521.
     - minor
     - The derivation counts 1,027 + 521 + 11 x 1,024 cycles (128 µs), 850 µs
       in total and 1.75 ms in the worst case.
     - arithmetic in Sizes and margins, Report latency; largest measured
       latency in the release run
   * - B-10
     - The scheduler's margin row counted 13,320 cycles to the last windowed
       sample, so the claim of more than 11,000 spare cycles no longer held
       with the blanker.
     - minor
     - Recomputed to the last windowed sample with the blanker, 10,741 and
       12,789 cycles.
     - arithmetic in the scheduler's Margins
   * - B-11
     - At 25-cycle ticks a dropped hop might replace the window bounds before
       channel 11 of the current hop loads its header.
     - minor
     - None needed. The bounds are taken only when a hop is accepted, and the
       text now says so.
     - blank_fast_ticks (unit bench, 25-cycle ticks with dropped hops);
       the aligner never spaces ticks closer than 48 cycles
   * - B-12
     - The threshold former's lane address, read latency and take slots were
       not given, so its bit order could not be checked from the text.
     - minor
     - The hardware section gives them.
     - blank_settings (every ``BLANK_K`` and floors of 4 and 200 against the
       model)
   * - B-13
     - The statistics record said K = 4 blanks 2.8% of white noise, while
       1.4e-3 exceedances per sample with a hold of 32 give about 4.5%.
     - minor
     - The 2.8% was measured with H = 16. The record states its conditions
       and gives 4.7% for H = 32.
     - run record Detection statistics, Impulse blanker
   * - B-14
     - With the mean rounded down, as first built, a ``BLANK_T_MIN`` of 0 or
       1, or 2 with K = 2, can hold a channel at the floor for good after a
       silent spell, because K (T_MIN - 1) is not above T_MIN.
     - minor
     - The half-step mean of B-2 lets the threshold rise from every floor
       under every ``BLANK_K``, so every value from 0 to 4,095 is usable.
       The register file stores the value as written. Its earlier clamp of
       writes below 3, made for the rounded-down mean, was removed.
     - test_threshold_leaves_every_low_floor (model, floors 0 to 4 under
       every ``BLANK_K``, fails on the rounded-down mean),
       test_blank_t_min_stored_as_written (model), blank_t_min_range (host
       bench, fails on a register file that clamps)
   * - R-1
     - With 50-cycle ticks, a strobe registered alone with the crossing path
       delayed by a cycle stamps a crossing that reaches the arbiter one cycle
       after the strobe as N + 1 + 49/50, a whole tick late, and the hop
       decode tests the count of the next tick.
     - serious
     - The strobe, the tick count and the cycles since the strobe are
       registered as one set, which the hop decode and every stamp use, and
       the crossing inputs pass one more register.
     - zc_hop_step_50 and zc_hop_step_25 (arbiter bench, every cycle around a
       hop-ending tick, the hop decode checked one cycle after its strobe),
       zero_crossing, all_channels, early_return, dsp_reset_traffic and
       zc_reset_levels (top level)
   * - R-2
     - Agreement with the reference under periodic trains was 98.83% (7 of
       600) with the blanker on, under the bar of 99.5% that holds for every
       kind of impulsive noise.
     - serious
     - Every disagreement was traced to its stage. Nine of fifteen came from
       the blanker's threshold, which its two truncations left about 55 LSB
       under the reference's, so the mean now keeps a half-step bit and
       rounds, in the model and the RTL alike. Trains are run at 3, 10 and 30
       times the background. 30 times stays under the bar after three
       attempts (99.17%), from conditioner saturation, a blanker magnitude
       step and metrics at the threshold, and is a listed miss.
     - ``make stats`` (agreement per train level, blanker off and on, fails
       under 99.5%), ``plcmodel.trace_disagreement`` and
       test_threshold_leaves_every_low_floor (model)
   * - R-3
     - A read of ``BLANK_COUNT`` executes at a cycle that the pins place only
       within hundreds or thousands of cycles, and a write aimed at one
       clk_dsp cycle cannot be placed from the pins with drifting clocks, so
       exact checks of either fail or flake.
     - serious
     - Every read is checked against the model's count over the span in
       which it can execute, and exactly where the count is flat in that
       span. The hop-start write is exact in the unit bench.
     - blank_count_reads and blank_settings_traffic (top level, every read),
       blank_hop_start (unit bench, writes one cycle before, at and after the
       edge that takes the settings)
   * - R-4
     - A 48-bit MAC address committed in clk_dsp would reach a framer in
       clk_tx bit by bit.
     - not a fault
     - None needed. The framer and the register file are both in clk_dsp,
       reports cross as framed bytes through the report FIFO, and a capture
       frame's source address travels with its command through the
       handshake. Any other copy outside clk_dsp must cross as a whole word.
     - reading of the report and capture paths (Clock-domain crossings)
