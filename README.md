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
the documents, runs the unit testbenches (signal path with the impulse
blanker, the scheduler's synthesized netlist on two blanker cases, control
units, SDRAM ring, host link) and the top-level testbench (19 Verilator
scenarios with the checker's self-test, and a four-state run in Icarus),
plants faults in copies of the design and checks that each is caught, and
synthesizes and packs the whole design. It ends with the line
`ci: N passed, M failed`. On a clean clone of commit 05768e3 with an empty
HOME it gave `ci: 15 passed, 0 failed` in 20 min 30 s here, alone on the
machine's 15 cores, with the planted faults (16 min) as the longest step.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make release` | every full-size result below from committed files, side by side, with a run record of each step's result and time and the constraint files against release 1.0 |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole device, one seed or seeds 1 to 4 side by side |
| `make bit` | bitstream of a seed that met timing |
| `make stats` | fixed-point model against the floating-point reference, impulse blanker off and on |
| `make model` | Murphi models of the register bridge and the sample ring (needs the rumur package) |
| `make coverage` | line coverage of the RTL under the top-level testbench |
| `make sim-netlist` | top-level smoke scenario on the synthesized netlist |
| `make ring-lap` | the ring at real rates for more than one lap, captures at the read cap throughout |
| `make rates` | the whole device for 130 hops with ADC 0 lost for a while, windows counted at every stage, rates and duty against 48 MS/s (`runs/rates.md`) |
| `make ooc`, `make ooc-seeds OOC_UNIT=u` | every unit placed and routed alone against a third over its clock, or one unit on seeds 1 to 3 |
| `make cost` | the conditioning row, the blanker and the scheduler with and without it synthesized alone, against the blanker's bar |
| `make vectors` | the model's vectors of every case in `tests/cases/` |

## Release 1.1

Release 1.1 adds the per-channel impulse blanker that the requirements ask
for after the first release, closed again on the same pins and clocks. It is
commit 27b693f. Its release run (`make release` from a fresh clone with an
empty build folder) passed all thirteen steps and is recorded in
`runs/release.md` beside release 1.0 and the first run of release 1.1
(0ef79e3, which missed two out-of-context targets on seed 1). Every figure
below comes from the run of 27b693f unless the row names another record.
The constraint files are those of release 1.0 (4dd9a13), which the run
checks. Later commits change only records and documents.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | met, from the ADC pins to the RGMII pins |
| Per-channel impulse blanker ahead of the window | met: in the scheduler's read stream, settings and count in the register file, raw samples in the ring and captures never blanked (Specification, Impulse blanker) |
| Blanker growth under a tenth of the conditioning row, at most two EBRs, no multiplier | met: 117 LUTs against 121.2 (a tenth of the 1,212 LUTs of release 1.0's row, frozen before the blanker was written), 2 EBRs, no multiplier (`runs/blanker_cost.md`, `make cost` on the working tree of 372fc37, cells unchanged since) |
| RTL matches the bit-exact model | met at every unit boundary (26 unit cases, 5 of them for the blanker and two of those also on the scheduler's netlist) and at the report frames (19 top-level CI scenarios and long_traffic, in the coverage step) |
| Fixed-point decisions agree with the floating-point reference on 99.5% of preambles, timing within one sample | met with the blanker on, 99.77% of 3,000 (7 disagreements listed), 99.93% with it off (`runs/algorithm.md`) |
| Blanker keeps detection on the standard set | met: -0.07 points (13 lost, 11 gained of 3,000) against a resolution of 0.16 points |
| Blanker cuts false detections in white noise with impulses tenfold | not met: 6.4e-3 to 1.5e-3 per window and mode, 4.3 times (known issues) |
| Forward transform at 48 MS/s, each correlator at another 48 MS/s | met with the blanker on, 48.0019 MS/s at 48.00% duty through the transform and each correlator, 1,560 windows each, none dropped, a lost ADC leaving the other eight channels' counts whole (`runs/rates.md`) |
| 100 MHz clk_dsp, 133.33 MHz clk_sdram, 125 MHz clk_tx and clk_rx, hold too, on the committed seed and one of three others | met on all four seeds, with no hold violation and every crossing bound: seed 1 (committed) clk_dsp 103.81, clk_sdram 167.06, clk_tx 148.57, clk_rx 168.72 MHz; seeds 2 to 4 clk_dsp 110.00, 114.04, 112.08 MHz (`runs/timing.md`, Release 1.1 on the aligner and ring changes) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met, crossing table in the specification (Top level, Clock-domain crossings) with the routed delays of seed 1 |
| Every unit a third faster than its clock out of context | met by every clock of every unit on seed 1 (`make ooc`); the changed aligner and ring also met on seeds 2 and 3, the aligner at 147.2 to 154.4 MHz against 133 and the ring's clk_sdram at 181.4 to 188.9 MHz against 178 (`runs/ooc.md`) |
| Report within 2 ms | derived worst case 1.75 ms with the blanker's 521 cycles, largest measured 1,549.0 µs (one_symbol_continuous, in the coverage step) |
| Lost ADC never stalls the others, rejoins within one window, and is visible to the host | met in the testbenches and the rate run; rejoin late only after a loss in the first 16 windows (known issues) |
| Identical timestamps for a preamble on all twelve channels | met, with the blanker on under impulses too (all_channels, blank_all_channels, early_return, dsp_reset_traffic) |
| Every domain reset alone in mid-traffic, and an access in the first cycle after it | met: clk_adcN, clk_sdram, clk_tx and clk_rx in domain_resets, host_bridge and blank_settings_traffic, the clk_dsp reset in dsp_reset_traffic and zc_reset_levels at the pins, each also in its unit testbench. A register access in the first cycle after the clk_dsp reset cannot reach the pins while the PHY is held in reset, so it is made in the host testbench (first_cycle_after_reset) |
| SDRAM raw-sample ring and captures | met: 19 ring testbench cases, captures checked sample by sample at the pins, one lap of 0.8 s with no dropped block, 48.00 MB/s written and 47.30 MB/s read, 50.8% of the bus (`runs/ring_lap.md`) |
| Host link, register bridge, every register | met: 35 host testbench cases against a Python model of the bridge, host_bridge, dsp_reset_traffic and blank_settings_traffic at the pins |
| Protocol models of the bridge and the ring | met: both run clean (915,214 and 4,714,315 states) and seven planted bugs are caught (`runs/murphi.md`) |
| Line coverage of 90% | met, 97.8% of 4,210 lines, every line of the blanker (136) |
| Four-state run with no unknown control output after reset | met (sim-top-icarus, with a planted unknown caught) |
| Smoke test on the synthesized netlist | met: two_modes on the netlist gives its two frames equal to the RTL run's bit for bit and cycle for cycle, and the scheduler's netlist passes two blanker cases in CI |
| Every port with its pin, I/O standard, drive and termination | met, `make pins-check` against the pin plan, constraint files unchanged since release 1.0 |
| Bitstream packs | met, 1,335,935 bytes for seed 1 |

Resources of seed 1 before packing: 46,822 LUT4 of 83,640 (55%), 46,726
flip-flops (55%), 93 of 208 EBRs (45%) and 111 of 156 multipliers (71%).

## Release 1.0

Release 1.0 is commit 4dd9a13, without the blanker. Its release run passed
all thirteen steps (`runs/release.md`). It met every clock on seeds 1 and 4
only, and seeds 2 and 3 missed clk_dsp on the framer's select over the
arbiter's record, which release 1.1 removed.

## Known issues

- False detections in white noise with generated impulses fall from 6.4e-3
  to 1.5e-3 per window and mode with the blanker on, 4.3 times against the
  tenfold aim. Of the 188 left, 109 follow impulses whose peaks (4 to 7
  times the background's rms) stay under the threshold of 8 times the mean
  magnitude, 44 fall in hops that used the whole budget, 22 are tails after
  the hold and 13 are plain noise. Three other settings were tried with
  their reasons: a factor of 4 reached 8.9e-4 but dropped agreement to
  99.42% and blanks about 4.7% of white noise, and holds of 63 or budgets
  of 128 and 256 reached only 1.1e-3 to 1.4e-3 while blanking 3.5% to 8% of
  strong preambles (`runs/algorithm.md`).
- Under periodic impulse trains of 20 to 200 kHz the blanker costs 3.8
  points of detection (47.83% to 44.00% of 600 preambles, standard error
  0.85 points), because each hop loses its budget of samples. Trains were
  tried at ten times the background's mean magnitude only.
- Under those trains agreement with the reference falls to 98.83% with the
  blanker on (99.83% off). The disagreements under trains were not
  analysed. The 99.5% target is met on the standard set, with jammers and
  impulsive noise, which the requirements name.
- A time-domain blanker cannot see an impulse under a strong jammer, so with
  the standard jammers the false detections fall only from 1.5e-2 to
  1.4e-2.
- The blanker is 117 LUTs against the bar of 121, and Yosys moved its count
  by about two LUT4 between otherwise equal builds.
- A `BLANK_T_MIN` of 0 or 1 (or 2 with `BLANK_K` 0) can hold a channel at
  the floor for good after a silent spell. The register is not clamped, and
  the interface gives the usable range.
- The blanker's checks of a forced hop overrun, of 25-cycle ticks and of a
  setting written exactly at the hop start ran in a copy of the unit bench
  outside CI. The top-level checker bounds one of five reads of
  `BLANK_COUNT` instead of matching it, and refers to the blanker's internal
  names.
- clk_dsp on the committed seed has 3.8% of margin (103.81 MHz), on the
  scheduler's next-hop decode into `rd_addr` with 7.78 ns of routing. The
  other seeds reach 110.00 to 114.04 MHz. The margin moves by several percent
  between netlists that differ only in other units.
- The aligner's prediction test is a flop set a cycle ahead, which equals the
  phase compare only because the period has settled long before the phase
  nears the edge. The aligner bench asserts the equality in every cycle of
  its ten cases, and no proof covers every state.
- The tick strobe from the aligner into the arbiter's hop decode spent 10.6
  ns in routing on one seed of an earlier netlist (`runs/timing.md`). It was
  left as it is, because a registered strobe would move the arbiter's
  copies a cycle against the crossing stamps.
- The SDRAM pins follow the sequencer by one cycle from the I/O registers.
  nextpnr does not time those registers to the balls, so the command budget
  rests on equal output delays (assumed), and the tristate registers' state
  at power-up rests on their packed configuration. Read data reaches its
  fabric capture flop in 1.8 to 2.5 ns against 1.0 ns assumed in the pin
  plan.
- The framer's shift register adds about 1,480 flip-flops. The SDRAM ring
  uses about 3,320 LUTs against the estimate of 2,500, the noise estimator
  about 5,260 against 2,500 and each transform about 4,600. The design still
  fits the device with room (55% of the LUTs).
- A report whose framing starts between the two word writes of one request
  to a MAC register, which are stored a cycle apart, carries one new and one
  old word of that address (mac_write_report covers a write during a
  frame). The request time of mac_write_report is tuned to the framer's
  timing and fails loudly if that timing moves.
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
  I/O timing figures marked assumed in the pin plan (SDRAM read capture,
  RGMII receive with its DELAYG cells), the board's trace impedance, series
  resistors and MDIO pull-up, and the default drive of the 2.5 V outputs,
  which the open flow cannot set, are not from the board's parts.
