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
the documents, runs the unit and top-level testbenches (Verilator, and a
four-state run in Icarus), plants faults in copies of the design and checks
that each is caught, and synthesizes and packs the whole design. It ends
with the line `ci: N passed, M failed`. It takes about 11 minutes here.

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
| `make ooc` | every unit placed and routed alone against a third over its clock |
| `make vectors` | the model's vectors of every case in `tests/cases/` |

## Status

The figures come from commit cf5d5ff unless a row names its run record.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | built, from the ADC pins to the RGMII pins |
| RTL matches the bit-exact model | met at every unit boundary (19 unit cases) and at the report frames (9 top-level scenarios) |
| Fixed-point decisions agree with the floating-point reference on 99.5% of preambles, timing within one sample | met, 99.93% of 3,000 (`runs/stats.md`) |
| 100 MHz clk_dsp and 125 MHz clk_tx, hold too, on the frozen pins | met on seeds 1 (committed), 3 and 4; seed 2 reaches 95.05 MHz on clk_dsp (`runs/timing.md`) |
| Report within 2 ms | derived worst case 1.74 ms, largest measured 1,543 µs |
| Lost ADC never stalls the others, rejoins within one window | met in the testbenches, except after a loss during the warm-up (known issues) |
| Identical timestamps for a preamble on all twelve channels | met (all_channels scenario) |
| Line coverage of 90% | met, 96.1% (`runs/coverage.md`) |
| Smoke test on the synthesized netlist | met (`runs/netlist_smoke.md`) |
| Protocol models of the bridge and ring | run clean, five planted bugs caught (`runs/murphi.md`) |
| SDRAM ring, captures, register bridge, MAC receive | specified and model-checked, RTL not built |
| Impulse blanker ahead of the window | not built |

Resources of the whole device (seed 1 of the final run in `runs/timing.md`):
43,000 LUTs of 83,640 (51%), 35,267 flip-flops, 79 of 208 EBRs (38%) and
111 of 156 multipliers (71%).

## Known issues

- Timing margins are thin: seed 1 meets clk_dsp with 0.07 ns of slack, seed
  2 misses it (95.05 MHz), and almost every worst path is routing.
- The SDRAM ring and capture reader, the register bridge, the MAC receive
  path, the ADC serial control port and the soft-reset bits are not built.
  Their pins are in the top level and held idle, the registers keep their
  reset values and cannot be read, and no capture or register test exists.
- A lost ADC is shown only by lamp 2. The report carries no field for it and
  the status registers cannot be read without the bridge, so the host cannot
  tell a lost ADC from channels that did not detect.
- An ADC lost during the 64-window warm-up after a reset gets valid samples
  back within one window of its return, but its channels are searched only
  after 64 further clean windows (16.4 ms).
- After every ADC was lost, a return whose first steady delivery comes more
  than 10 cycles before the flywheel's prediction leaves the tick count one
  tick behind the instants.
- A frame of our own modems that follows a detected preamble hits against
  the held weights and opens about 12 spurious events during a 4 ms frame
  (`runs/algorithm.md`).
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
- Events open when the 48-bit tick wraps, after 4.46 years, are never closed.
- The RGMII receive timing budget is open: the PCLK insertion delay may put
  the sampling edge outside the data eye.
- A reset of clk_dsp alone is tested in the unit benches but not in the
  top-level testbench, and no register write reaches the design.
- The noise estimator (4,931 LUTs against an estimate of 2,500) and each
  transform (about 4,500 LUTs) are larger than the unit estimates. The
  whole design still fits the 44,100-LUT total.
- The 25 MHz reference, the ADC latency of 20 samples, the SDRAM figures and
  the I/O timing figures marked assumed in the pin plan are not from the
  board's parts.
