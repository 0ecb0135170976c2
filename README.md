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
the documents, runs the unit testbenches (signal path, control units, SDRAM
ring, host link) and the top-level testbench (Verilator, and a four-state run
in Icarus), plants faults in copies of the design and checks that each is
caught, and synthesizes and packs the whole design. It ends with the line
`ci: N passed, M failed`. On a clean clone of commit 496e8e4 with an empty
HOME it gave `ci: 14 passed, 0 failed` in 15 min 54 s here, with nothing
else running.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make release` | every full-size result below from committed files, side by side, with a run record of each step's result and time |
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

## Release 1.0

Release 1.0 is commit 4dd9a13. Its release run (`make release` from a clean
checkout with an empty build folder) is recorded in `runs/release.md`, which
gives every step's result and wall time. Every figure below comes from that
run unless the row names another record. The RTL, flow and constraints are
those of commit fab266c, whose own release run failed only the netlist
comparison (`runs/release.md`). Later commits change only records and
documents.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | met, from the ADC pins to the RGMII pins |
| RTL matches the bit-exact model | met at every unit boundary (21 unit cases) and at the report frames (14 top-level CI scenarios and long_traffic) |
| Fixed-point decisions agree with the floating-point reference on 99.5% of preambles, timing within one sample | met, 99.93% of 3,000, two disagreements listed in the stats log (`runs/algorithm.md`, release run) |
| Forward transform at 48 MS/s, each correlator at another 48 MS/s | met, 48.0019 MS/s at 48.00% duty through the transform and each correlator, 1,560 windows each, none dropped, a lost ADC leaving the other eight channels' counts whole (`runs/rates.md`) |
| 100 MHz clk_dsp, 133.33 MHz clk_sdram, 125 MHz clk_tx and clk_rx, hold too, on the committed seed and one of three others | met: seed 1 (clk_dsp 116.04, clk_sdram 156.20, clk_tx 152.91, clk_rx 137.51 MHz) and seed 4 (108.42, 151.61, 144.84, 161.03 MHz) meet every clock with no hold violation and every crossing bound; seeds 2 and 3 miss clk_dsp (95.90, 93.13 MHz) (`runs/timing.md`, Closure on two seeds) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met, crossing table in the specification (Top level, Clock-domain crossings) with the routed delays of seed 1 |
| Every unit a third faster than its clock out of context | met by every unit (the noise estimator with least room, 135.2 MHz against 133) (`runs/ooc.md`, release run) |
| Report within 2 ms | derived worst case 1.74 ms, largest measured 1,543.9 µs (one_symbol_continuous, checked in the coverage step of the release run) |
| Lost ADC never stalls the others, rejoins within one window, and is visible to the host | met in the testbenches and the rate run; rejoin late only after a loss in the first 16 windows (known issues) |
| Identical timestamps for a preamble on all twelve channels | met (all_channels, early_return and dsp_reset_traffic scenarios) |
| Every domain reset alone in mid-traffic, and an access in the first cycle after it | met: clk_adcN, clk_sdram, clk_tx and clk_rx in domain_resets and host_bridge, clk_dsp (board reset) in dsp_reset_traffic, each also in its unit testbench |
| SDRAM raw-sample ring and captures | met: 19 ring testbench cases, captures checked sample by sample at the pins, one lap of 0.8 s with no dropped block, 48.00 MB/s written and 47.30 MB/s read, 50.8% of the bus (`runs/ring_lap.md`, release run) |
| Host link, register bridge, every register | met: 35 host testbench cases against a Python model of the bridge, host_bridge and dsp_reset_traffic at the pins |
| Protocol models of the bridge and the ring | met: both run clean (915,214 and 4,714,315 states) and seven planted bugs are caught (`runs/murphi.md`) |
| Line coverage of 90% | met, 97.6% of 3,965 lines (`runs/coverage.md`) |
| Four-state run with no unknown control output after reset | met (sim-top-icarus, with a planted unknown caught) |
| Smoke test on the synthesized netlist | met: two_modes on the netlist gives frames equal to the RTL run's bit for bit and cycle for cycle (`runs/netlist_smoke.md`) |
| Every port with its pin, I/O standard, drive and termination | met, `make pins-check` against the pin plan |
| Bitstream packs | met, 1,317,332 bytes for seed 1 |
| Impulse blanker ahead of the window | not built (known issues) |

Resources of seed 1: 50,357 LUTs of 83,640 (60%), 44,722 flip-flops (53%),
90 of 208 EBRs (43%) and 111 of 156 multipliers (71%).

## Known issues

- clk_dsp is met on two of the four seeds of the release (seeds 1 and 4).
  Seeds 2 and 3 reach 95.90 and 93.13 MHz on one path, the framer's group
  select over the arbiter's event record into the framer's byte register
  (10.43 and 10.74 ns, about 9 ns of it routing). A registered copy of the
  record inside the framer is the next step. The earlier run A of the same
  RTL with another place for the SDRAM data enable met clk_dsp on all four
  seeds, so the margin moves by about 15% between placements, and the
  impulse blanker will need it (`runs/timing.md`).
- The sixteen SDRAM data enable flops are merged into one by synthesis, and
  the floorplan keeps it by the data pads. The pin path is 7.09 ns of 7.5 ns
  on seed 1.
- The SDRAM ring uses about 3,320 LUTs against the estimate of 2,500, the
  noise estimator about 5,260 against 2,500 and each transform about 4,600.
  The whole design still fits the device with room (60% of the LUTs).
- An ADC lost within the first 16 windows after a reset gets valid samples
  back within one window of its return, but its channels are searched only
  after the rest of those 16 valid windows (up to 4.1 ms), because a shorter
  start of the noise average raises the false detections ten times or more.
- After every ADC was lost for more than 1,587 ticks (0.79 ms), a change of
  the ADC clock within its ±100 ppm can bring the grid back half a period or
  more from the flywheel's prediction, and the tick count is then one tick
  off the instants for good. Returns up to half a period early or late keep
  the count (all_lost_return_phases, early_return).
- A zero-crossing input that is high when a reset of clk_dsp ends is taken
  as a rising edge, because its synchronizer and deglitch reset low, so a
  board reset can stamp a false crossing until the next real one (DR-43). No
  test holds an input high across a reset.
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
- The capture FIFO never fills, so the second entry of the reader's skid
  buffer fills only in the two cycles before an abort, and faults in its data
  path cannot be seen by any test. ring_capture_skid checks every order
  that can occur.
- The report framer reads `HOST_MAC` and `DEVICE_MAC` byte by byte while it
  frames a report, so a report framed during a MAC write can carry bytes of
  both addresses (Interface, Colliding requests).
- The top-level checker treats every frame that overlaps a transmit reset as
  cut, while the interface lets a reset first sampled in the frame's last
  two cycles leave it whole. No scenario places a reset there, so the two
  have not met.
- The bench's PHY ignores `phy_reset_n`, so requests arrive during the 10 ms
  PHY reset after a board reset, which a real PHY would not deliver.
- The 25 MHz reference, the ADC latency of 20 samples, the SDRAM figures, the
  I/O timing figures marked assumed in the pin plan (SDRAM read capture,
  RGMII receive with its DELAYG cells), the board's trace impedance, series
  resistors and MDIO pull-up, and the default drive of the 2.5 V outputs,
  which the open flow cannot set, are not from the board's parts.
