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
| `doc/interface.rst` | ports, frames, registers, outcomes of colliding requests |
| `doc/pin_plan.rst` | balls, banks, I/O standards and interface timing budgets (frozen) |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | top-level test plan |
| `runs/` | records of the runs that decided something |

## Test command

    make ci

`make ci` (also run by `.ci/run`) checks the generated ROMs against their
generator, runs the model's tests, lints the RTL, checks the pins, renders
the documents, runs the unit testbenches (signal path, control units, SDRAM
ring, host link) and the top-level testbench (Verilator, and a four-state run
in Icarus), plants faults in copies of the design and checks that each is
caught, and synthesizes and packs the whole design. It ends with the line
`ci: N passed, M failed`. On a clean clone of commit 00ed9a8 it gave
`ci: 14 passed, 0 failed` in 18 min 25 s here.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make release` | every full-size result below from committed files |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole device, one seed or seeds 1 to 4 side by side |
| `make bit` | bitstream of a seed that met timing |
| `make stats` | fixed-point model against the floating-point reference on 3,000 preambles |
| `make model` | Murphi models of the register bridge and the sample ring (needs the rumur package) |
| `make coverage` | line coverage of the RTL under the top-level testbench |
| `make sim-netlist` | top-level smoke scenario on the synthesized netlist |
| `make ring-lap` | the ring at real rates for more than one lap, captures at the read cap throughout |
| `make rates` | the whole device for 130 hops with ADC 0 lost for a while, windows counted at every stage, rates and duty against 48 MS/s (`runs/rates.md`) |
| `make ooc` | every unit placed and routed alone against a third over its clock |
| `make vectors` | the model's vectors of every case in `tests/cases/` |

## Status

The figures come from the RTL of commit a4999ee unless a row names its run record.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | built, from the ADC pins to the RGMII pins |
| SDRAM raw-sample ring, capture reader and capture frames | built at full size; captures checked sample by sample at the pins (capture_preamble, host_bridge, tick_wrap), 17 ring testbench cases, one lap of 0.8 s at real rates with no dropped block, 48.00 MB/s of writes and 47.30 MB/s of reads (`runs/ring_lap.md`) |
| Host link: MAC receive, register bridge, every register, ADC and PHY control ports, soft resets | built; 30 host testbench cases against a Python model of the bridge, including every counterexample of the bridge model, and host_bridge at the pins |
| RTL matches the bit-exact model | met at every unit boundary (21 unit cases) and at the report frames (12 top-level scenarios) |
| Fixed-point decisions agree with the floating-point reference on 99.5% of preambles, timing within one sample | met, 99.93% of 3,000 (`runs/algorithm.md`) |
| 100 MHz clk_dsp, 133.33 MHz clk_sdram, 125 MHz clk_tx and clk_rx, hold too, on the frozen pins | met on the committed seed 1 (clk_dsp 101.27, clk_sdram 141.78, clk_tx 140.63, clk_rx 161.79 MHz, no hold violation, every crossing within its bound); seeds 2 to 4 miss clk_sdram, so the rule of one further seed is not met (`runs/timing.md`) |
| Every unit a third faster than its clock out of context | met by every unit but the SDRAM ring's clk_sdram logic (165 to 177 MHz against 178) (`runs/ooc.md`) |
| Report within 2 ms | derived worst case 1.74 ms, largest measured 1,543 µs, 656 µs while a capture streams at the read cap |
| Lost ADC never stalls the others, rejoins within one window, and is visible to the host | met in the testbenches: live channel mask in every report, `ADC_STATUS` and `CHANNEL_VALID`; rejoin late only after a loss in the first 16 windows (known issues) |
| Identical timestamps for a preamble on all twelve channels | met (all_channels scenario) |
| Line coverage of 90% | met, 97.0% of 3,758 lines on commit e01be59 (`runs/coverage.md`) |
| Smoke test on the synthesized netlist | met on commit cf5d5ff (`runs/netlist_smoke.md`), not repeated with the ring and host link |
| Protocol models of the bridge and ring | run clean, five planted bugs caught (`runs/murphi.md`), not run again after the ring and bridge RTL were built |
| Impulse blanker ahead of the window | not built |

Resources of the whole device (seed 1 of the last round in `runs/timing.md`):
50,698 LUTs of 83,640 (60%), 44,204 flip-flops, 90 of 208 EBRs (43%) and 111
of 156 multipliers (71%).

## Known issues

- Place and route meets every clock only on the committed seed 1. Seeds 2
  to 4 miss clk_sdram (121.62, 125.93 and 106.10 MHz) on the request and
  grant between the capture reader and the SDRAM controller, which the placer
  puts at opposite sides of the bottom of the die, and seed 2 also misses
  clk_dsp (95.20 MHz). The release rule of a second passing seed is not met.
  Moving the capture FIFO's RAM between them made the router diverge; a
  registered grant is the next step (`runs/timing.md`).
- The SDRAM ring's clk_sdram logic reaches 165 to 177 MHz out of context
  against 178 MHz, limited by the capture FIFO's write enable and the block
  crossing's pending flag into the controller's choice (`runs/ooc.md`).
- The SDRAM ring uses about 3,300 LUTs against the estimate of 2,500, the
  noise estimator about 5,260 against 2,500 and each transform about 4,600.
  The whole design still fits the device with room (60% of the LUTs).
- An ADC lost within the first 16 windows after a reset gets valid samples
  back within one window of its return, but its channels are searched only
  after the rest of those 16 valid windows (up to 4.1 ms), because a shorter
  start of the noise average raises the false detections ten times or more.
- After every ADC was lost for more than 1,587 ticks (0.79 ms), a change of
  the ADC clock within its ±100 ppm can bring the grid back half a period or
  more from the flywheel's prediction, and the tick count is then one tick off
  the instants for good. Returns at early phases are run in the aligner
  testbench (all_lost_return_phases) but in no top-level scenario yet.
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
- Generated impulsive noise gives about 1e-2 false detections per window and
  mode, against about 1e-4 in Gaussian noise. The impulse blanker that the
  requirements add later is not built.
- Below about 400 LSB rms of background, rounding in the transform and the
  average starts to move the metric.
- A reset of clk_dsp alone (the board reset in mid-traffic) is run in the
  unit testbenches (aligner, report path, ring, host link) but not at the top
  level, because the checker's model cannot follow a tick count that
  restarts. A request in the first cycle after a receive or transmit reset is
  placed exactly only in the host link's testbench.
- The capture reader's skid buffer never fills its second entry in any
  testbench, because the capture FIFO stalls only during a flush, so a fault
  there would probably go unseen.
- Frames dropped when not even a one-word error record fits into the receive
  FIFO are not counted, and `FRAMES_SENT` can miss frames released during a
  FIFO reset handshake.
- No testbench writes `MERGE_TOL` in the middle of a hit, so the rule that
  a hit is tested with the value it was taken with is not yet exercised.
- The netlist smoke test and the Murphi models were not run again after the
  ring and the host link were built. The ring model leaves out the wrap of
  slot numbers.
- The 25 MHz reference, the ADC latency of 20 samples, the SDRAM figures and
  the I/O timing figures marked assumed in the pin plan (SDRAM read capture,
  RGMII receive with its DELAYG cells) are not from the board's parts.
