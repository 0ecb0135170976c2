# Twelve-channel power-line acquisition front end

Verilog design of the OFDM power-line acquisition front end of the substation
concentrator, for an LFE5U-85F-8 in CABGA381. Three serial-LVDS ADCs deliver
twelve channels at 2 MS/s. Every channel is cut into 1,024-point windows with
50% overlap, transformed by one forward FFT, whitened by a per-bin noise
average with tone masking, and correlated against the preambles of four
band-plan modes. Events are reported to the host over gigabit RGMII,
timestamped against the mains zero crossing of the winning channel's phase.

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, arithmetic, event and crossing rules, resets, crossings, floorplan, sizes and margins |
| `doc/interface.rst` | ports, frames, registers, bring-up, outcomes of colliding requests |
| `doc/pin_plan.rst` | balls, banks, I/O standards, drive, slew, pull and termination, interface timing budgets (frozen) |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | top-level test plan |
| `doc/user_guide.rst` | building, the make targets, programming the bitstream, reading the run records |
| `runs/` | records of the runs that decided something |

## Test command

    make ci

`make ci` (also run by `.ci/run`) checks the generated ROMs against their
generator, runs the model's tests, lints the RTL, checks the pins, renders
the documents, proves the aligner's prediction flop by k-induction, runs the
unit testbenches (signal path with the impulse blanker, the scheduler's
synthesized netlist on two blanker cases, control units, the MAC address
sweep, SDRAM ring, host link in Verilator and again in four states in
Icarus) and the top-level testbench (27 Verilator scenarios with the
checker's self-test, and a four-state run in Icarus),
plants faults in copies of the design and checks that each is caught, and
synthesizes and packs the whole design. It ends with the line
`ci: N passed, M failed`. On a clean clone of commit 7e3f69f with an empty
HOME it gave `ci: 17 passed, 0 failed` in 18 min 37 s here on the machine's
15 cores, with the netlist smoke test of the release run of b2f92a8 beside
it. The top-level scenarios (18 min 35 s) and the ring bench (14 min 42 s)
were the longest steps. The same run of commit 3ee3de4, whose faults step
still ran the whole ring bench in three copies, took 25 min 49 s.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make release` | every full-size result below from committed files, side by side, with a run record of each step's result and time and the constraint files against release 1.0 |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole device, one seed or seeds 1 to 4 side by side |
| `make bit` | bitstream of a seed that met timing |
| `make stats` | fixed-point model against the floating-point reference, impulse blanker off and on, trains at 3, 10 and 30 times the background |
| `make model` | Murphi models of the register bridge and the sample ring (needs the rumur package) |
| `make formal` | k-induction proof of the aligner's registered prediction test, with two planted mutants (also in CI) |
| `make coverage` | line coverage of the RTL under the top-level testbench |
| `make sim-netlist` | top-level smoke scenario on the synthesized netlist |
| `make ring-lap` | the ring at real rates for more than one lap, captures at the read cap throughout |
| `make rates` | the whole device for 130 hops with ADC 0 lost for a while, windows counted at every stage, rates and duty against 48 MS/s (`runs/rates.md`) |
| `make ooc`, `make ooc-seeds OOC_UNIT=u` | every unit placed and routed alone against a third over its clock, or one unit on seeds 1 to 3 |
| `make cost` | the conditioning row, the blanker and the scheduler with and without it synthesized alone, against the blanker's bar |
| `make vectors` | the model's vectors of every case in `tests/cases/` |

## Release 1.4

Release 1.4 clears each side of the received-commands FIFO with its held
flop alone, which its reset already sets at once, so host_receive meets its
out-of-context target again, and it mends the paths of the ring writer, the
report framer, the capture reader and the forward transform's reset that
the new layout exposed, on the same pins, I/O standards and clocks. It is
commit b2f92a8. Its release run (`make release` from a fresh clone with an
empty build folder) passed thirteen of its fourteen steps and is recorded
in `runs/release.md`. `make stats` failed on the listed miss of agreement
under trains at 30 times the background with the blanker on (known issues).
Every figure below comes from that run unless the row names another
record. The constraint files are those of release 1.0 (4dd9a13), which the
run checks. No ECO or patch of a routed design exists. Later commits change
only tests, CI, records and documents.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | met, from the ADC pins to the RGMII pins |
| Per-channel impulse blanker ahead of the window | met, with the mean rounded to a half step (Specification, Impulse blanker) |
| Blanker growth under a tenth of the conditioning row, at most two EBRs, no multiplier | met: 116 LUTs against 121.2, 2 EBRs, no multiplier (`make cost` on b2f92a8, `runs/blanker_cost.md`) |
| Blanker count cleared by the clk_dsp reset, nothing blanked before the first hop after it | met: blank_resets (eight resets, six while a hop streams) equal to the model restarted at every reset, blank_count_reset reads `BLANK_COUNT` exactly |
| THRESH, MASK_RATIO, ALPHA, EPOCH_HOPS and HOLD_HOPS taken with the window header | met: thresh_write_entry (mask 0xFFC) and mask_ratio_write_entry equal to the model with the settings that each window took, and the unit benches check the settings through the transform's header queue |
| RTL matches the bit-exact model | met at every unit boundary (31 signal-path unit cases, 9 of them for the blanker and two on the scheduler's netlist) and at the report frames (27 top-level CI scenarios and long_traffic) |
| Fixed-point decisions agree with the floating-point reference on 99.5% of preambles under jammers and impulsive noise, timing within one sample | met on the standard set (99.83% of 3,000 with the blanker on, 99.93% off) and under trains at 3 and 10 times the background's mean magnitude (100% and 99.50% on, 100% and 99.83% off); not met under trains at 30 times with the blanker on, 99.17% (5 of 600) after three attempts, 100% off (known issues, `runs/algorithm.md`) |
| Blanker keeps detection on the standard set | met: -0.07 points (13 lost, 11 gained of 3,000) against a resolution of 0.16 points |
| Blanker cuts false detections in white noise with impulses tenfold | not met: 6.4e-3 to 1.6e-3 per window and mode, 4.0 times (known issues) |
| Forward transform at 48 MS/s, each correlator at another 48 MS/s | met with the blanker on, 48.0019 MS/s at 48.00% duty through the transform and each correlator, 1,560 windows each, none dropped (`runs/rates.md`) |
| 100 MHz clk_dsp, 133.33 MHz clk_sdram, 125 MHz clk_tx and clk_rx, hold too, on the committed seed and one of three others | met on all four seeds with no hold violation and every crossing bound: seed 1 (committed) clk_dsp 111.33, clk_sdram 161.58, clk_tx 155.67, clk_rx 155.26 MHz; seeds 2 to 4 clk_dsp 110.68, 114.00, 107.43 MHz (`runs/timing.md`, Release 1.4) |
| clk_dsp margin of 10% on the committed seed and two others | met: 11.3% on the committed seed, 10.7% and 14.0% on seeds 2 and 3; seed 4 has 7.4% |
| SDRAM read capture independent of placement | met: every data input in its I/O cell's input register on every seed, 1.34 to 2.66 ns from those registers into the fabric against 7.5 ns, read budget 2.75 ns of setup and 2.25 ns of hold at the balls before the cell's own figures (Pin plan, SDRAM read budget) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met, crossing table in the specification (Top level, Clock-domain crossings) with the routed delays of seed 1 |
| Every unit a third faster than its clock out of context | met: every clock of every unit on seed 1 (`make ooc` in the release run), host_receive's clk_rx at 184.9, 170.8 and 174.4 MHz on seeds 1 to 3 against 167, and the other units that the release changed (ring, framer, forward transform) also on seeds 2 and 3 (`runs/ooc.md`, Release 1.4) |
| Report within 2 ms | derived worst case 1.75 ms, unchanged, because no change of this release adds a cycle to the report path; largest measured 1,549.0 µs (one_symbol_continuous, in the coverage step) |
| Lost ADC never stalls the others, rejoins within one window, and is visible to the host | met in the testbenches and the rate run; rejoin late only after a loss in the first 16 windows (known issues) |
| Identical timestamps for a preamble on all twelve channels | met, with the registered tick set and with the blanker on under impulses (all_channels, blank_all_channels, early_return, dsp_reset_traffic), and every stamp of a crossing stepped through a hop-ending tick equal to the model's at 50- and 25-cycle ticks (zc_hop_step_50, zc_hop_step_25) |
| Every domain reset alone in mid-traffic, and an access in the first cycle after it | met as in release 1.1 (domain_resets, host_bridge, blank_settings_traffic, dsp_reset_traffic, zc_reset_levels, first_cycle_after_reset) |
| Counters from zero after a clk_dsp reset | met in CI: adc_loss_before_reset (host testbench, a board reset 0, 1 and 2 cycles after each ADC's loss, every `ADCn_LOSSES` 0 after it), counters_power_up (all twelve counters read at the pins after power-up from random flop values) and the host cases in four states; a reset that left `adc_lost_edge` set is caught by each (faults F9 and F10, seed table in the verification plan) |
| A flop whose clock stops cleared on the first edge after it returns, while its reset is held | met for clk_rx and clk_tx from random initial state and after stops: rx_stopped_power_up (RXC absent at power-up, `RX_FCS_ERRORS` and `RX_DISCARDED` read 0), tx_stop_mid_frame (PLL B stopped in a report, which is cut), rx_stop_mid_frame |
| SDRAM raw-sample ring and captures | met: 19 ring testbench cases, which also assert the writer's and reader's registered decodes, captures checked sample by sample at the pins, one lap of 0.8 s with no dropped block, 48.00 MB/s written and 47.30 MB/s read, 50.8% of the bus (`runs/ring_lap.md`) |
| Host link, register bridge, every register | met: 38 host testbench cases, which also check that the received-commands FIFO's held flops are set while their resets are, a clk_tx reset cutting a frame from one edge before TX_EN falls (tx_reset_frame_end), the MAC address write swept over every cycle around a frame start (mac_sweep, mac_word_alone), host_bridge, dsp_reset_traffic, mac_write_report and blank_settings_traffic at the pins |
| Protocol models of the bridge and the ring | met: both run clean (915,214 and 4,714,315 states) and seven planted bugs are caught (`runs/murphi.md`) |
| Line coverage of 90% | met, 98.3% of 4,376 lines |
| Four-state run with no unknown control output after reset | met (sim-top-icarus, with a planted unknown caught), and every host testbench case but phy_reset in four states (sim-host-icarus) |
| Smoke test on the synthesized netlist | met: two_modes on the netlist gives its two frames equal to the RTL run's bit for bit and cycle for cycle, and the scheduler's netlist passes two blanker cases in CI |
| Every port with its pin, I/O standard, drive and termination | met, `make pins-check` against the pin plan, constraint files unchanged since release 1.0 |
| Bitstream packs | met, 1,344,785 bytes for seed 1 |

Resources of seed 1 before packing: 47,203 LUT4 of 83,640 (56%), 47,782
flip-flops (57%), 93 of 208 EBRs (44%) and 111 of 156 multipliers (71%).

## Release 1.3

Release 1.3 cleared the blanker's half-period flag with the clk_dsp reset,
took the window settings with the header as the window enters the
transform, set every registered reset copy asynchronously and timed the
report and response FIFOs as built. It is commit e8c9a3e (RTL of f353c11),
and its release run passed twelve of fourteen steps, `make stats` failing on
the 30 times trains and `make ooc` on host_receive's clk_rx at 153.1 MHz
(`runs/release.md`). Every seed met every clock with hold, the committed
seed at 115.50 MHz on clk_dsp.

## Release 1.2

Release 1.2 captured SDRAM read data in the I/O cells, registered the
scheduler's next-hop decode and the tick set, made MAC addresses change
whole and rounded the blanker's mean to a half step. It is commit e1bb1ea,
and its release run passed thirteen of fourteen steps, `make stats` failing
on the 30 times trains (`runs/release.md`). Every seed met every clock with
hold, the committed seed at 107.68 MHz on clk_dsp.

## Release 1.1

Release 1.1 added the per-channel impulse blanker that the requirements ask
for after the first release (117 LUTs against the bar of 121.2, 2 EBRs, no
multiplier), closed again on the same pins and clocks. It is commit 27b693f,
and its release run passed all thirteen steps (`runs/release.md`). Every
seed met every clock with hold, the committed seed at 103.81 MHz on
clk_dsp, and agreement with the reference was 99.77% with the blanker on.
Under trains it was 98.83%, a miss that release 1.2 reduced.

## Release 1.0

Release 1.0 is commit 4dd9a13, without the blanker. Its release run passed
all thirteen steps (`runs/release.md`). It met every clock on seeds 1 and 4
only, and seeds 2 and 3 missed clk_dsp on the framer's select over the
arbiter's record, which release 1.1 removed.

## Known issues

Misses come first, each with its best figure and what limits it.

- Under periodic impulse trains at 30 times the background's mean magnitude,
  agreement with the reference is 99.17% with the blanker on (5 of 600
  disagree), under the bar of 99.5%. Three attempts were made: the blanker's
  mean rounded to a half step (kept, 98.83% to 99.17%), and one or two fewer
  inverse-transform shifts, tried in the model only (99.17% and 99.33%, the
  second losing timing on strong preambles). Of the five left, one is a
  conditioner output clipped to 16 bits where the reference is not, one a
  blanker decision on a magnitude step, two metrics at the detection
  threshold and one a peak interpolation. The first needs a wider path from
  the conditioner to the window multiplier, and the second more blanker LUTs
  than its bar leaves. `make stats` fails on this figure (`runs/algorithm.md`).
- False detections in white noise with generated impulses fall from 6.4e-3
  to 1.6e-3 per window and mode with the blanker on, 4.0 times against the
  tenfold aim. In release 1.1 most of what was left followed impulses whose
  peaks stayed under the threshold of 8 times the mean magnitude, and the
  rest fell in hops that used the whole budget, in tails after the hold or
  in plain noise. Those causes were not traced again after the half-step
  mean. A factor of 4, holds of 63 and budgets of 128 and 256 were tried
  then and traded agreement or strong preambles for it (`runs/algorithm.md`).
- Under the periodic impulse trains the blanker costs detection: 4.0 points
  at 10 times (47.83% to 43.83% of 600 preambles, standard error 0.83 points) and 14.3
  points at 30 times (40.33% to 26.00%, standard error 1.49 points), because
  every hop loses its budget of samples. At 3 times nothing is blanked.
- A time-domain blanker cannot see an impulse under a strong jammer, so with
  the standard jammers the false detections fall only from 1.5e-2 to
  1.4e-2.
- The inverse transform saturates at -131,072 after its second stage pair on
  preambles at +40 dB (6 of 20 draws). The metric of such a channel falls by
  up to 6.1% and its timing moves by up to 26/50 of a sample. Detection is
  unchanged, because the metric stays about 10^4 times above the threshold.
- The blanker is 116 LUTs against the bar of 121, and Yosys moved its count
  by about two LUT4 between otherwise equal builds.
- blank_resets places each reset by waiting for a grid position in the
  bench. A position that never comes ends the case on the bench's timeout
  of 600 s, not with a message that names it.
- At the top level a read of `BLANK_COUNT` whose span covers a rising count
  is bounded, not matched. The checker still takes the tick times from the
  core's tick stream, because the ADC pins place a tick only within the
  aligner's latency. blank_fast_ticks requires dropped hops but not their
  pattern.
- The capture source address crosses to clk_sdram inside the capture command,
  held steady by the bridge while the command waits. A clk_dsp reset in that
  wait returns `DEVICE_MAC` to its reset value in the cycle the request
  drops, so the reader could load a mix of old and reset bits.
- A PHY reset requested alone (`SOFT_RESET` bit 6) holds the PHY but not
  clk_rx. When the PHY stops RXC in a frame, `mac_rx` resumes that frame
  when RXC returns and counts it in `RX_FCS_ERRORS`. A clk_rx reset while
  RXC is stopped is covered (rx_stopped_power_up).
- rx_stop_mid_frame, which stops RXC inside a request while a receive reset
  is asserted, passed also on the design before the reset copies were set
  asynchronously. With state from the run, the two stale edges could only
  commit or record the cut frame, which the flush then discards, so no test
  shows a drop toggle flipped by such a stop.
- After PLL A relocks, the registered enables that several clk_dsp and
  clk_sdram units build from `!rst` act once at the first edge. They write
  only RAM entries and data registers that are written again before use.
  This was read from the RTL, not tested.
- The unit benches of the transform, the noise estimator and the
  correlator keep the window settings constant within a case, so a mix-up
  of the settings alone between two entries of the transform's header queue
  would be seen only at the top level (thresh_write_entry,
  mask_ratio_write_entry).
- The aligner's proof copies the flywheel's constants into its wrapper. A
  change of those constants makes the proof fail until the copy follows.
- The SDRAM outputs follow the sequencer by one cycle from their I/O
  registers, and read data is now captured in the input registers of the
  data pins. nextpnr does not time those registers against the balls, so
  the command budget rests on equal output delays, the read budget on the
  I/O register's setup and hold (both assumed, Pin plan), and the tristate
  registers' state at power-up on their packed configuration.
- The out-of-context margins of the ring are 4.8% to 6.3% over its
  clk_sdram target, and the ring's worst paths move by tens of MHz between
  small netlist changes: the writer's changes of release 1.4 alone took its
  seed 2 to 162.0 MHz until the reader's burst flag was added (`runs/ooc.md`).
  The noise estimator meets 133 MHz out of context with 1.7% on seed 1, and
  a copy whose settings inputs were only renamed gave 120.8 MHz on seed 3.
- Each netlist change gives the whole device a new layout. The first three
  rounds of release 1.4 missed clk_dsp on one seed each (97.48, 92.14 and
  96.35 MHz), on paths in the ring writer, the framer and the transform's
  reset, which the change before had not touched (`runs/timing.md`,
  Release 1.4, four rounds). In the release's layout the worst path of
  every seed is in the noise estimator, and seed 4 has 7.4% of margin.
- The register bridge's ready reaches the received-commands FIFO's fetch
  and pointers through about seven LUTs and the route from the bridge to
  the FIFO, which limited three seeds of round C at 9.1 to 9.3 ns. A spare
  register behind the FIFO's output, which would end that path at the
  output pair, passed the host cases and was not kept.
- The received-commands FIFO's clear is its held flop, which the reset
  copy sets asynchronously. A reset that arrives within the set-to-output
  delay before a clk_rx edge can reach the frame logic at that edge before
  the clear does, so a frame ending there can flip a drop toggle and count
  in `RX_FCS_ERRORS` or `RX_DISCARDED`; on the read side `rd_valid` stays
  high for that delay. The reset is asynchronous to the clock, so which
  edge first sees it was a race before as well. A two-clock model of the
  FIFO shows the case; nextpnr does not time the set arc, and no test
  covers it.
- The framer's shift register adds about 1,480 flip-flops. The SDRAM ring
  uses about 3,370 LUTs against the estimate of 2,500, the noise estimator
  about 5,260 against 2,500 and each transform about 4,500 to 4,700. The
  design still fits the device with room (55% of the LUTs).
- counters_power_up shows a counter flop left out of the clk_dsp reset
  only when its random power-up value is set. Seed 2 sets `adc_lost_edge`
  of all three ADCs, and seed 6 of 1 to 8 would miss it. A board reset in
  the cycle after an ADC loss is placed only in the host testbench,
  because the pins cannot time a reset to the aligner's loss decision
  within one cycle. The other event flops of the counters
  (`adc_live_seen`, `replayed_seen`, `stale_seen`, `frame_sent_seen`,
  `blank_seen` and the two FCS and discard steps), each left out of the
  reset in turn on the tree of 7e3f69f, each fail the four-state host
  cases, and only `adc_live_seen` also fails a Verilator case
  (adc_loss_before_reset). No test places a reset in the cycle after the
  other events, and none of these seven is a row of the planted faults.
- The testbench's PHY drops everything while `phy_reset_n` is low but
  delivers again as soon as it rises, without link negotiation.
- An ADC lost within the first 16 windows after a reset gets valid samples
  back within one window of its return, but its channels are searched only
  after the rest of those 16 valid windows (up to 4.1 ms), because a shorter
  start of the noise average raises the false detections ten times or more.
- After every ADC was lost for more than 1,587 ticks (0.79 ms), a change of
  the ADC clock within its ±100 ppm can bring the grid back half a period or
  more from the flywheel's prediction, and the tick count is then one tick
  off the instants for good. Returns up to half a period early or late keep
  the count (all_lost_return_phases, early_return).
- A frame of our own modems that follows a detected preamble can still hit
  in the windows before the flood test masks its band, one event per 4 ms
  frame in own_frame_hold, down from 12, and a hold shorter than the frame
  (release_short_hold) still opens 12 (`runs/algorithm.md`).
- A second transmission of one mode that starts a whole number of symbols
  after the first, within the merge tolerance and the first one's span,
  merges into the first one's event (9% to 16% by chance, not measured).
- After a hold is released, a preamble detected within the 48-window guard
  gets no hold, so a frame that follows it is learned. The cost was not
  measured.
- Below about 400 LSB rms of background, rounding in the transform and the
  average starts to move the metric.
- The capture FIFO never fills, so the second entry of the reader's skid
  buffer fills only in the two cycles before an abort, and faults in its data
  path cannot be seen by any test. ring_capture_skid checks every order
  that can occur.
- The 25 MHz reference, the ADC latency of 20 samples, the SDRAM figures, the
  I/O timing figures marked assumed in the pin plan (SDRAM read capture with
  the I/O input register's setup and hold, RGMII receive with its DELAYG
  cells), the board's trace impedance, series resistors and MDIO pull-up,
  and the default drive of the 2.5 V outputs, which the open flow cannot
  set, are not from the board's parts.
