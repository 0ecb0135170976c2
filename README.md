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
| `doc/specification.rst` | units, arithmetic, event and crossing rules, resets, sizes and margins |
| `doc/interface.rst` | ports, frames, registers, outcomes of colliding requests |
| `doc/pin_plan.rst` | balls, banks and I/O standards (frozen) |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | top-level test plan |
| `runs/` | records of the runs that decided something |

## Test command

    make ci

`make ci` (also run by `.ci/run`) checks the generated ROMs against their
generator, runs the model's tests, lints the RTL, checks the pins, runs the
unit and top-level testbenches, plants faults in copies of the design and
checks that each is caught, and synthesizes and packs the whole design. It
ends with a line `ci: N passed, M failed`.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make stats` | detection and timing statistics of the model against the floating-point reference |
| `make model` | Murphi models of the register bridge and the sample ring (needs the rumur package) |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole device, one seed or seeds 1 to 4 |
| `make bit` | bitstream of a seed that met timing |
| `make vectors` | the model's vectors of every case in `tests/cases/` |

## Status

Figures below come from commit STATUS_COMMIT unless a row names its run.

| Requirement | State |
|---|---|
| Whole signal path at full size (12 channels, 1,024 points, 4 modes) | built |
| RTL matches the bit-exact model at every unit boundary | met in the unit testbenches |
| Fixed-point decisions agree with the floating-point reference on 99.5% | met, 99.93% of 3,000 preambles (`runs/stats.md`) |
| 100 MHz clk_dsp and 125 MHz clk_tx on the frozen pins | not met yet (`runs/timing.md`) |
| Report within 2 ms | derived 717 µs worst case; measured in the top-level testbench |
| SDRAM ring, captures, register bridge, MAC receive | specified and model-checked, RTL not built |

## Known issues

- Timing is not closed: the first whole-device run reached 68.8 MHz on
  clk_dsp and 112.8 MHz on clk_tx (`runs/baseline.md`).
- The SDRAM ring and capture reader, the register bridge, the MAC receive
  path and the ADC serial control port are not built. Their pins are in the
  top level and held idle, and the registers keep their reset values.
- A frame of our own modems that follows a detected preamble is correlated
  against the held weights, and its data hits in every window at a random
  lag. The own_frame_hold case gives 12 spurious events during its 4 ms
  frame (`runs/algorithm.md`).
