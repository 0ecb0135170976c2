# Release run

`make release` runs every full-size step of the release from committed files
(`scripts/release.py`): the steps that need the netlist start first, the rest
fill the machine's cores, a failed step never stops the others, and each
step's log and the record below come from the same run. The two runs of
release 1.0 (first and second run below) started from a fresh `git clone` of
their commit with an empty build folder, on this machine's 15 cores. A `make
ci` of a clean clone ran beside the first run for its first 16 minutes, and
the second ran alone. Release 1.1 also took two runs, both from fresh clones,
release 1.2 one, release 1.3 three and release 1.4 one.

## Release 1.4, commit b2f92a8

The run started from a fresh `git clone` of b2f92a8 with an empty build
folder and an empty HOME, with `python3 scripts/release.py --cores 13`.
Equivalence runs of SymbiYosys on three cores, `make cost` and a ring bench
case shared the machine in its first 25 minutes, and a `make ci` of a clean
clone of 2daeb65 its last 15. Thirteen of the fourteen steps passed
in 49 min. `make stats` failed on the listed agreement under trains at 30
times the background with the blanker on (99.17%), a known issue of the
README. The constraint files equal those of release 1.0:

    Constraint files against 4dd9a13: no difference.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 2.7 |
| `make pnr-seeds` | place and route of seeds 1 to 4, the SDRAM I/O registers | passed | 2.7 | 11.2 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 13.8 | 35.1 |
| `make ooc` | every unit alone, a third over its clock | passed | 25.2 | 1.8 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 2.7 | 21.0 |
| `make stats` | fixed-point model against the floating-point reference | failed (30 times trains) | 13.8 | 11.4 |
| `make rates` | full-length rate run of the whole device | passed | 23.6 | 3.5 |
| `make sim-top-long` | long top-level scenarios | passed | 3.0 | 5.7 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 1.2 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 8.7 | 6.8 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.0 |
| `make formal` | k-induction proof of the aligner's prediction flop | passed | 0.0 | 0.2 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 13.8 | 0.1 |

Against release 1.3, this commit clears the received-commands FIFO from its
held flops, registers the ring writer's block position and divider flag,
rests its channel count between ticks, keeps the capture reader's burst
test in a flag, gives the framer eight load and enable copies and gives the
forward transform three reset copies of its own. Its layout is that of
round D (Timing closure, Release 1.4, four rounds), figure for figure.

Result lines of the steps, from the run's record:

```
synth: 46227 LUTs (26433 LUT4, 8921 CCU2C, 488 distributed RAMs of 4 LUTs), 47782 flip-flops, 93 EBRs, 111 multipliers
seed 1: met   clk_dsp 111.33, clk_sdram 161.58, clk_tx 155.67, clk_rx 155.26 MHz
seed 2: met   clk_dsp 110.68, clk_sdram 162.65, clk_tx 160.44, clk_rx 162.15 MHz
seed 3: met   clk_dsp 114.00, clk_sdram 155.01, clk_tx 144.05, clk_rx 135.21 MHz
seed 4: met   clk_dsp 107.43, clk_sdram 153.99, clk_tx 161.00, clk_rx 144.32 MHz
| 1 | 37 | 1 | 16 | 1.35 to 2.41 | 7.50 |
| 2 | 37 | 1 | 16 | 1.34 to 2.48 | 7.50 |
| 3 | 37 | 1 | 16 | 1.35 to 2.57 | 7.50 |
| 4 | 37 | 1 | 16 | 1.48 to 2.66 | 7.50 |
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
| host_receive | clk_dsp | 133 | 168.8 | 442 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 184.9 | 442 | 269 | 3 | 0 |
coverage: 98.3% of 4376 lines, at least 90.0%
agreement: 99.83% with the blanker on (5 disagreements), 99.93% off (2), target 99.5%
agreement under trains at 30 times: 99.17% with the blanker on, target 99.5%
rates: ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 48.0019 MS/s, correlator 1 48.0019 MS/s, correlator 2 48.0019 MS/s, correlator 3 48.0019 MS/s
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: bridge passed,  915214 states, 6072167 rules fired in 6s.
model: ring passed,  4714315 states, 48365479 rules fired in 78s.
```

## Release 1.3, commit e8c9a3e

The run started from a fresh `git clone` of e8c9a3e with an empty build
folder, with `python3 scripts/release.py --cores 12`. Four place-and-route
runs of another tree shared the machine in its first five minutes, and a
`make ci` of a clean clone in its last five. Twelve of the fourteen steps
passed in 54 min. `make stats` failed on the listed agreement under trains
at 30 times the background with the blanker on (99.17%), and `make ooc` on
host_receive's clk_rx (153.1 MHz against 167), both known issues of the
README. The constraint files equal those of release 1.0:

    Constraint files against 4dd9a13: no difference.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 4.6 |
| `make pnr-seeds` | place and route of seeds 1 to 4, the SDRAM I/O registers | passed | 4.6 | 19.9 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 4.6 | 40.9 |
| `make ooc` | every unit alone, a third over its clock | failed (host_receive clk_rx) | 24.6 | 3.0 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 27.6 | 26.4 |
| `make stats` | fixed-point model against the floating-point reference | failed (30 times trains) | 32.2 | 13.7 |
| `make rates` | full-length rate run of the whole device | passed | 27.6 | 4.6 |
| `make sim-top-long` | long top-level scenarios | passed | 24.6 | 7.2 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 2.3 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 31.7 | 8.2 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.9 |
| `make formal` | k-induction proof of the aligner's prediction flop | passed | 0.0 | 0.4 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 31.7 | 0.1 |

Against release 1.2, this commit clears the blanker's `busy_half` with the
clk_dsp reset, takes the window settings with the header as the window
enters the transform, sets every registered reset copy asynchronously, and
times the report and response FIFOs as built. Its RTL is that of f353c11,
whose run below gave the same seeds, crossings and out-of-context figures.

Result lines of the steps, from the run's record:

```
synth: 46177 LUTs (26381 LUT4, 8922 CCU2C, 488 distributed RAMs of 4 LUTs), 47774 flip-flops, 93 EBRs, 111 multipliers
seed 1: met   clk_dsp 115.50, clk_sdram 139.12, clk_tx 165.81, clk_rx 170.01 MHz
seed 2: met   clk_dsp 120.51, clk_sdram 148.24, clk_tx 152.28, clk_rx 171.73 MHz
seed 3: met   clk_dsp 102.11, clk_sdram 167.45, clk_tx 161.00, clk_rx 158.05 MHz
seed 4: met   clk_dsp 118.46, clk_sdram 151.61, clk_tx 146.09, clk_rx 163.85 MHz
| 1 | 37 | 1 | 16 | 1.34 to 2.28 | 7.50 |
| 2 | 37 | 1 | 16 | 1.38 to 2.66 | 7.50 |
| 3 | 37 | 1 | 16 | 1.48 to 2.54 | 7.50 |
| 4 | 37 | 1 | 16 | 1.35 to 2.74 | 7.50 |
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
| mode_correlator | clk | 133 | 153.0 | 6557 | 5763 | 8 | 22 |
| impulse_blanker | clk | 133 | 182.6 | 126 | 377 | 2 | 0 |
| async_fifo_report | rd_clk | 167 | 186.6 | 271 | 286 | 1 | 0 |
| async_fifo_report | wr_clk | 133 | 222.7 | 271 | 286 | 1 | 0 |
| async_fifo_response | rd_clk | 167 | 188.6 | 269 | 265 | 1 | 0 |
| async_fifo_response | wr_clk | 133 | 218.0 | 269 | 265 | 1 | 0 |
| sdram_ring | clk_sdram | 178 | 183.6 | 3357 | 3632 | 8 | 0 |
| host_receive | clk_dsp | 133 | 151.1 | 449 | 269 | 3 | 0 |
| host_receive | clk_rx | 167 | 153.1 | 449 | 269 | 3 | 0 |
| host_transmit | clk | 167 | 205.9 | 196 | 83 | 0 | 0 |
ooc: 1 clocks below target, without a target or without a report
coverage: 98.3% of 4349 lines, at least 90.0%
agreement: 99.83% with the blanker on (5 disagreements), 99.93% off (2), target 99.5%
agreement under trains at 3 times: 100.00% with the blanker off, 100.00% on, target 99.5%
agreement under trains at 10 times: 99.83% with the blanker off, 99.50% on, target 99.5%
agreement under trains at 30 times: 100.00% with the blanker off, 99.17% on, target 99.5%
impulses in white noise, 30720 windows of 480 channels: 787 / 782 hits (fixed / float), blanker off
impulses in white noise, 30720 windows of 480 channels: 192 / 191 hits (fixed / float), blanker on
rates: ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 to 3 48.0019 MS/s each
rates: ok    duty      every hop 12288 samples into each unit, 48.00% of 25599.0 cycles (budget 12288 of 25600)
rates: ok    latency   ready to last record 15212 to 15345 cycles over 130 hops (limit 16230)
long_traffic: passed
icarus: ok    unknown      no output unknown after its domain's reset, 350 us run
icarus: planted unknown on led[2] reported by the monitor
LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: bridge passed,  915214 states, 6072167 rules fired in 8s.
model: ring passed,  4714315 states, 48365479 rules fired in 99s.
formal: aligner proof on yices passed, k-induction depth 2 in 0 s
formal: aligner proof on z3 passed, k-induction depth 2 in 1 s
pin check passed: 86 ports on 104 balls
```

The seed lines join each seed's verdict with its per-clock lines, the rows
under them are `flow/sdram_io_report.py`, the out-of-context lines are
those of the changed units (every unit is in Out-of-context timing of the
units, Release 1.3), and the statistics and rate lines are joined where
they repeat. The report latency derived again stays 850 µs for the usual
case and 1.75 ms at worst (Sizes and margins, Report latency), because the
settings travel with the window and add no cycle to its path. The coverage
step ran all 26 CI scenarios and long_traffic, rx_stopped_power_up from its
random initial state, and the largest latency measured was again 1,549.0 µs
(one_symbol_continuous). The bitstream of seed 1 packed to 1,345,005 bytes.

## First run of release 1.3, commit f353c11

The run started from a fresh `git clone` of f353c11 with an empty build
folder, with `python3 scripts/release.py --cores 11`, while a `make ci` of
another clean clone used the rest of the machine for its first 17 minutes.
Two steps failed besides the listed statistics miss, and the run was
stopped during the netlist smoke test, 61 minutes in, once both causes were
known:

| Step | What it shows | Result | Wall time (min) |
|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 9.3 |
| `make pnr-seeds` | place and route of seeds 1 to 4, the SDRAM I/O registers | passed | 24.7 |
| `make sim-netlist` | smoke test on the synthesized netlist | stopped | |
| `make ooc` | every unit alone, a third over its clock | FAILED (host_receive) | 3.3 |
| `make coverage` | line coverage of the RTL, at least 90% | FAILED (one scenario) | 32.9 |
| `make stats` | fixed-point model against the floating-point reference | failed (30 times trains) | 16.9 |
| `make rates` | full-length rate run of the whole device | passed | 5.4 |
| `make sim-top-long` | long top-level scenarios | passed | 7.9 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 5.7 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 10.2 |
| `make model` | Murphi models of the bridge and the ring | passed | 6.6 |
| `make formal` | k-induction proof of the aligner's prediction flop | passed | 0.5 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 0.1 |

`make ooc` failed on host_receive's clk_rx, 153.1 MHz against 167 on seed 1,
from the receiver's frame end through the FIFO's record and overflow terms
into the enable of a drop toggle (Out-of-context timing of the units,
Release 1.3). The received-commands FIFO's `wr_held` had been given an
asynchronous set beside its request. Commit 748e41d set only the request
asynchronously, which met host_receive on seeds 1 to 3 but moved the whole
device's placement (second run below). Commit e8c9a3e reverted it, so the
miss stays listed in the README's known issues.

`make coverage` failed on rx_stopped_power_up alone. Its rule did not pass
the scenario's plusargs, so the run started from zero flop values and the
checker's random-init check failed it ("the run did not start from random
flop values of seed 92"). Every other scenario passed, and the report gave
97.9% of 4,349 lines. Commit d558241 passes the plusargs as `sim-top` does.

The seeds met every clock with hold and every crossing bound: clk_dsp
115.50, 120.51, 102.11 and 118.46 MHz. Commit e8c9a3e has this RTL, and
its release run above gave the same figures.

## Second run of release 1.3, commit 748e41d

The run started from a fresh `git clone` of 748e41d with an empty build
folder, with `python3 scripts/release.py --cores 11`, while a `make ci` of
another clean clone (16 passed, 0 failed) ran beside it. `make pnr-seeds`
failed after 21.8 min: the committed seed missed clk_dsp at 96.30 MHz and
seed 4 at 79.54 MHz, while seeds 2 and 3 met every clock (Timing closure,
Release 1.3, second run). synth, formal, model, pins-check and
sim-top-icarus had passed. The run was stopped once the seeds were read,
and commit e8c9a3e returned to the RTL of f353c11.

## Release 1.2, commit e1bb1ea

The run started from a fresh `git clone` of e1bb1ea with an empty build
folder, with `python3 scripts/release.py --cores 11`. Other simulations of
the project shared the machine in its first 15 minutes, and a `make ci` of a
clean clone in its last ten. Thirteen of the fourteen steps passed in 65 min.
`make stats` failed on the one figure that the release misses, agreement
under trains at 30 times the background with the blanker on (99.17%, known
issues of the README). The constraint files equal those of release 1.0:

    Constraint files against 4dd9a13: no difference.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 3.9 |
| `make pnr-seeds` | place and route of seeds 1 to 4, the SDRAM I/O registers | passed | 3.9 | 14.0 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 18.0 | 46.9 |
| `make ooc` | every unit alone, a third over its clock | passed | 33.5 | 5.9 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 3.9 | 18.0 |
| `make stats` | fixed-point model against the floating-point reference | failed (30 times trains) | 18.0 | 15.5 |
| `make rates` | full-length rate run of the whole device | passed | 21.9 | 3.9 |
| `make sim-top-long` | long top-level scenarios | passed | 25.8 | 5.7 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 1.8 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 25.8 | 8.4 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.5 |
| `make formal` | k-induction proof of the aligner's prediction flop | passed | 0.0 | 0.3 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 31.5 | 0.1 |

Against release 1.1, this commit captures SDRAM read data in the I/O cells,
registers the scheduler's next-hop decode and the tick set of the arbiter
and the crossing stamps, makes MAC addresses change whole, rounds the
blanker's mean to a half step (model and RTL), and carries the fixes of the
closure rounds (Timing closure, Release 1.2, rounds one to three) and of the
units out of context. The constraints are unchanged.

Result lines of the steps, from the run's record:

```
synth: 45914 LUTs (26424 LUT4, 8915 CCU2C, 415 distributed RAMs of 4 LUTs), 47023 flip-flops, 93 EBRs, 111 multipliers
seed 1: met   clk_dsp 107.68, clk_sdram 154.94, clk_tx 165.18, clk_rx 153.49 MHz
seed 2: met   clk_dsp 116.43, clk_sdram 164.99, clk_tx 161.60, clk_rx 164.10 MHz
seed 3: met   clk_dsp 109.84, clk_sdram 168.61, clk_tx 153.56, clk_rx 169.61 MHz
seed 4: met   clk_dsp 114.03, clk_sdram 159.36, clk_tx 161.60, clk_rx 152.93 MHz
| 1 | 37 | 1 | 16 | 1.35 to 2.36 | 7.50 |
| 2 | 37 | 1 | 16 | 1.34 to 2.58 | 7.50 |
| 3 | 37 | 1 | 16 | 1.48 to 2.22 | 7.50 |
| 4 | 37 | 1 | 16 | 1.35 to 2.56 | 7.50 |
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
| event_arbiter | clk | 133 | 148.2 | 2858 | 3222 | 2 | 0 |
| overlap_scheduler | clk | 133 | 174.8 | 1531 | 1972 | 3 | 1 |
| zero_crossing | clk | 133 | 196.9 | 219 | 426 | 0 | 0 |
| register_file | clk | 133 | 213.9 | 1261 | 1222 | 0 | 0 |
| sdram_ring | clk_dsp | 133 | 157.0 | 3368 | 3632 | 8 | 0 |
| sdram_ring | clk_sdram | 178 | 182.7 | 3368 | 3632 | 8 | 0 |
| sdram_ring | clk_tx | 167 | 180.3 | 3368 | 3632 | 8 | 0 |
coverage: 97.8% of 4277 lines, at least 90.0%
agreement: 99.83% with the blanker on (5 disagreements), 99.93% off (2), target 99.5%
agreement under trains at 3 times: 100.00% with the blanker off, 100.00% on, target 99.5%
agreement under trains at 10 times: 99.83% with the blanker off, 99.50% on, target 99.5%
agreement under trains at 30 times: 100.00% with the blanker off, 99.17% on, target 99.5%
resolution, standard set, fixed: detection -0.07 points with the blanker on, 13 lost and 11 gained of 3000, standard error of the difference 0.16 points paired
impulses in white noise, 30720 windows of 480 channels: 787 / 782 hits (fixed / float), blanker off
impulses in white noise, 30720 windows of 480 channels: 192 / 191 hits (fixed / float), blanker on
train 20 to 200 kHz, detection at 3, 10 and 30 times   50.67%, 47.83%, 40.33% off, 50.67%, 43.83%, 26.00% on (fixed)
rates: ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 to 3 48.0019 MS/s each
rates: ok    duty      every hop 12288 samples into each unit, 48.00% of 25599.0 cycles (budget 12288 of 25600)
rates: ok    latency   ready to last record 15212 to 15345 cycles over 130 hops (limit 16230)
long_traffic: passed
icarus: ok    unknown      no output unknown after its domain's reset, 350 us run
icarus: planted unknown on led[2] reported by the monitor
LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: bridge passed,  915214 states, 6072167 rules fired in 7s.
model: ring passed,  4714315 states, 48365479 rules fired in 85s.
formal: aligner proof on yices passed, k-induction depth 2 in 1 s
formal: aligner proof on z3 passed, k-induction depth 2 in 0 s
pin check passed: 86 ports on 104 balls
```

The seed lines join each seed's verdict with its per-clock lines, the rows
under them are `flow/sdram_io_report.py` (SDRAM outputs in their I/O
registers, outputs tied to a constant, data inputs in their input registers,
and the routed delay from those registers into the fabric against the
clk_sdram period), the out-of-context lines are those of the changed units
(every unit is in Out-of-context timing of the units, Release 1.2), and the
statistics and rate lines are joined where they repeat. The report latency
derived again stays 850 µs for the usual case and 1.75 ms at worst (Sizes
and margins, Report latency). The registered tick set adds one clk_dsp
cycle at the hop decode, and the clk_sdram cycle that the I/O input
registers add to every ring read is not on the report path. The largest
latency measured in the coverage step's scenarios was again 1,549.0 µs
(one_symbol_continuous). The bitstream of seed 1 packed to 1,336,510 bytes.

## Release 1.1, commit 27b693f

The run started from a fresh `git clone` of 27b693f with an empty build
folder, with `python3 scripts/release.py --cores 12`, and ran alone on the
machine apart from three out-of-context runs of the ring in its first five
minutes. All thirteen steps passed in 53 min. The constraint files equal
those of release 1.0:

    Constraint files against 4dd9a13: no difference.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 5.0 |
| `make pnr-seeds` | place and route of seeds 1 to 4 | passed | 5.0 | 21.6 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 5.0 | 45.0 |
| `make ooc` | every unit alone, a third over its clock | passed | 26.7 | 3.9 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 30.5 | 22.7 |
| `make stats` | fixed-point model against the floating-point reference | passed | 35.1 | 15.7 |
| `make rates` | full-length rate run of the whole device | passed | 30.5 | 4.6 |
| `make sim-top-long` | long top-level scenarios | passed | 26.7 | 6.8 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 2.5 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 33.4 | 10.5 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.8 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 33.4 | 0.1 |

Against the first run, this commit changes the aligner's flywheel compares,
the dual-clock FIFO's full flag and capture memory, the handshake crossings'
response enables and the SDRAM controller's refresh end (Out-of-context
timing of the units, The aligner's compares and the ring's enables). The
model, the statistics inputs and the constraints are unchanged.

Result lines of the steps, from the run's record:

```
synth: 45992 LUTs (26490 LUT4, 8921 CCU2C, 415 distributed RAMs of 4 LUTs), 46779 flip-flops, 93 EBRs, 111 multipliers
seed 1: met   clk_dsp 103.81, clk_sdram 167.06, clk_tx 148.57, clk_rx 168.72 MHz
seed 2: met   clk_dsp 110.00, clk_sdram 181.16, clk_tx 164.10, clk_rx 165.86 MHz
seed 3: met   clk_dsp 114.04, clk_sdram 163.16, clk_tx 159.13, clk_rx 178.06 MHz
seed 4: met   clk_dsp 112.08, clk_sdram 141.88, clk_tx 147.23, clk_rx 164.15 MHz
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
| sample_aligner | clk | 133 | 147.2 | 1540 | 967 | 0 | 0 |
| async_fifo | rd_clk | 133 | 189.9 | 168 | 165 | 1 | 0 |
| async_fifo | wr_clk | 133 | 225.3 | 168 | 165 | 1 | 0 |
| sdram_ring | clk_dsp | 133 | 173.4 | 3317 | 3628 | 8 | 0 |
| sdram_ring | clk_sdram | 178 | 188.9 | 3317 | 3628 | 8 | 0 |
| sdram_ring | clk_tx | 167 | 192.0 | 3317 | 3628 | 8 | 0 |
coverage: 97.8% of 4210 lines, at least 90.0%
agreement: 99.77% with the blanker on (7 disagreements), 99.93% off (2), target 99.5%
resolution, standard set, fixed: detection -0.07 points with the blanker on, 13 lost and 11 gained of 3000, standard error of the difference 0.16 points paired
impulses in white noise, 30720 windows of 480 channels: 787 / 782 hits (fixed / float), blanker off
impulses in white noise, 30720 windows of 480 channels: 188 / 191 hits (fixed / float), blanker on
train 20 to 200 kHz, detection   47.83% off, 44.00% on (fixed)
rates: ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 to 3 48.0019 MS/s each
rates: ok    duty      every hop 12288 samples into each unit, 48.00% of 25599.0 cycles (budget 12288 of 25600)
rates: ok    latency   ready to last record 15212 to 15345 cycles over 130 hops (limit 16230)
long_traffic: passed
icarus: ok    unknown      no output unknown after its domain's reset, 350 us run
icarus: planted unknown on led[2] reported by the monitor
LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: bridge passed,  915214 states, 6072167 rules fired in 9s.
model: ring passed,  4714315 states, 48365479 rules fired in 96s.
pin check passed: 86 ports on 104 balls
```

The seed lines join each seed's verdict with its per-clock lines, the out-of-
context lines are those of the changed units (every unit is in Out-of-context
timing of the units, Release 1.1), and the statistics and rate lines are
joined where they repeat. The report latency derived with the blanker's 521
cycles stays 850 µs for the usual case and 1.75 ms at worst (Sizes and
margins, Report latency). The largest measured in the coverage step's
scenarios was again 1,549.0 µs (one_symbol_continuous). The bitstream of
seed 1 packed to 1,335,935 bytes.

## First run of release 1.1, commit 0ef79e3

The run started from a fresh `git clone` of 0ef79e3 with an empty build
folder, with `python3 scripts/release.py --cores 11`, while a `make ci` of
another clean clone used the rest of the machine for its first 16 minutes.
Twelve of the thirteen steps passed in 58 min. The constraint files equal
those of release 1.0:

    Constraint files against 4dd9a13: no difference.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 3.9 |
| `make pnr-seeds` | place and route of seeds 1 to 4 | passed | 3.9 | 17.4 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 21.3 | 36.3 |
| `make ooc` | every unit alone, a third over its clock | FAILED | 33.3 | 2.6 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 3.9 | 16.3 |
| `make stats` | fixed-point model against the floating-point reference | passed | 21.3 | 12.0 |
| `make rates` | full-length rate run of the whole device | passed | 20.2 | 3.5 |
| `make sim-top-long` | long top-level scenarios | passed | 23.7 | 5.5 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 1.4 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 23.7 | 8.1 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.5 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 29.3 | 0.1 |

`make ooc` failed on seed 1 of two units: the aligner reached 127.1 MHz and
the ring's clk_sdram 177.0 MHz, against 133 and 178. Both met on seeds 2 and
3 from the same sources (151.7 and 153.3, 188.5 and 188.9 MHz), and the
aligner is release 1.0's apart from its reset copies, so the misses follow
the placement of the aligner's flywheel adder and of the ring's reader
(Out-of-context timing of the units, First run of release 1.1). Both paths
were then removed, and the run of 27b693f above replaces this one.

Result lines of the steps, from the run's record:

```
synth: 45955 LUTs (26491 LUT4, 8902 CCU2C, 415 distributed RAMs of 4 LUTs), 46741 flip-flops, 92 EBRs, 111 multipliers
seed 1: met   clk_dsp 109.69, clk_sdram 169.78, clk_tx 166.39, clk_rx 151.68 MHz
seed 2: met   clk_dsp 107.89, clk_sdram 145.26, clk_tx 160.69, clk_rx 163.88 MHz
seed 3: met   clk_dsp 111.43, clk_sdram 158.45, clk_tx 158.10, clk_rx 168.01 MHz
seed 4: met   clk_dsp 109.00, clk_sdram 144.59, clk_tx 136.18, clk_rx 171.09 MHz
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
| sample_aligner | clk | 133 | 127.1 | 1481 | 943 | 0 | 0 |
| overlap_scheduler | clk | 133 | 167.0 | 1531 | 1970 | 3 | 1 |
| impulse_blanker | clk | 133 | 187.8 | 127 | 378 | 2 | 0 |
| sdram_ring | clk_sdram | 178 | 177.0 | 3360 | 3622 | 7 | 0 |
coverage: 97.8% of 4192 lines, at least 90.0%
agreement: 99.77% with the blanker on (7 disagreements), 99.93% off (2), target 99.5%
resolution, standard set, fixed: detection -0.07 points with the blanker on, 13 lost and 11 gained of 3000, standard error of the difference 0.16 points paired
impulses in white noise, 30720 windows of 480 channels: 787 / 782 hits (fixed / float), blanker off
impulses in white noise, 30720 windows of 480 channels: 188 / 191 hits (fixed / float), blanker on
train 20 to 200 kHz, detection   47.83% off, 44.00% on (fixed)
rates: ok    rate      hops 16 to 128, forward transform 48.0019 MS/s, correlator 0 to 3 48.0019 MS/s each
rates: ok    duty      every hop 12288 samples into each unit, 48.00% of 25599.0 cycles (budget 12288 of 25600)
rates: ok    latency   ready to last record 15212 to 15345 cycles over 130 hops (limit 16230)
long_traffic: passed
icarus: ok    unknown      no output unknown after its domain's reset, 350 us run
icarus: planted unknown on led[2] reported by the monitor
LAP simulated 804.4 ms, blocks written 12567, blocks dropped 0, ring first block 1647
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: bridge passed,  915214 states, 6072167 rules fired in 8s.
model: ring passed,  4714315 states, 48365479 rules fired in 88s.
pin check passed: 86 ports on 104 balls
```

The seed lines are shortened from the record's per-clock lines, and the
statistics and rate lines joined where they repeat. The report latency,
derived again with the blanker's 521 cycles, is 850 µs for the usual case and
1.75 ms at worst (Sizes and margins, Report latency). The largest measured in
the coverage step's scenarios was 1,549.0 µs (one_symbol_continuous), against
1,543.9 µs in release 1.0. The bitstream of seed 1 packed to 1,334,092 bytes.

## First run, commit fab266c

Twelve of the thirteen steps passed in 39 min. The netlist smoke test failed.

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 3.5 |
| `make pnr-seeds` | place and route of seeds 1 to 4 | passed | 3.5 | 15.2 |
| `make sim-netlist` | smoke test on the synthesized netlist | FAILED | 3.5 | 35.5 |
| `make ooc` | every unit alone, a third over its clock | passed | 18.7 | 2.6 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 3.5 | 14.4 |
| `make stats` | fixed-point model against the floating-point reference | passed | 21.3 | 5.0 |
| `make rates` | full-length rate run of the whole device | passed | 17.9 | 3.2 |
| `make sim-top-long` | long top-level scenarios | passed | 18.7 | 4.7 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 1.2 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 21.1 | 7.6 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.5 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 21.1 | 0.1 |

The netlist's two report frames were equal to the RTL run's byte for byte and
cycle for cycle, and the checker passed on the joined logs. The step failed
on the comparison of the two run records, because the top-level bench now
logs the domain resets and the first active cycle of three units from inside
the core, which a netlist run cannot see:

```
sim-netlist: FAIL  run records differ
< rst_dsp 1 2
< rst_sdram 0 1670000
< aligner_active 0 1700000
```

Commit 4dd9a13 leaves those lines out of both records before the comparison.
It changes nothing else, so the RTL, the flow and the constraints of the
release are those of fab266c. The comparison passed on the logs of this run,
and a copy of the netlist's record with one `phy_reset` time changed still
failed it.

## Second run, commit 4dd9a13

Every step passed, in 37 min. The record gave:

| Step | What it shows | Result | Start (min) | Wall time (min) |
|---|---|---|---|---|
| `make synth` | synthesis of the whole device | passed | 0.0 | 3.3 |
| `make pnr-seeds` | place and route of seeds 1 to 4 | passed | 3.3 | 14.0 |
| `make sim-netlist` | smoke test on the synthesized netlist | passed | 3.3 | 33.8 |
| `make ooc` | every unit alone, a third over its clock | passed | 17.3 | 2.7 |
| `make coverage` | line coverage of the RTL, at least 90% | passed | 10.4 | 14.4 |
| `make stats` | fixed-point model against the floating-point reference | passed | 20.1 | 5.2 |
| `make rates` | full-length rate run of the whole device | passed | 20.1 | 3.2 |
| `make sim-top-long` | long top-level scenarios | passed | 3.4 | 4.6 |
| `make sim-top-icarus` | four-state run, no unknown control output after reset | passed | 0.0 | 1.2 |
| `make ring-lap` | one lap of the SDRAM ring at real rates | passed | 3.3 | 7.1 |
| `make model` | Murphi models of the bridge and the ring | passed | 0.0 | 3.4 |
| `make pins-check` | pin and bank plan against the constraint file | passed | 0.0 | 0.0 |
| `make bit` | bitstream of the committed seed | passed | 17.3 | 0.1 |

## Results

The figures of the two runs are equal wherever a step ran in both, as the
flow and the testbenches are deterministic.

| Step | Figures | Record |
|---|---|---|
| `pnr-seeds` | seed 1: clk_dsp 116.04, clk_sdram 156.20, clk_tx 152.91, clk_rx 137.51 MHz; seed 4: 108.42, 151.61, 144.84, 161.03 MHz; both with no hold violation and every crossing within its bound; seeds 2 and 3 miss clk_dsp at 95.90 and 93.13 MHz | `runs/timing.md`, Closure on two seeds (run B) |
| `bit` | seed 1 packed into 1,317,332 bytes | |
| `sim-netlist` | two_modes on the netlist: 2 frames equal to the RTL run's bit for bit and cycle for cycle, the checker passed on the joined logs | `runs/netlist_smoke.md` |
| `ooc` | every unit and clock meets a third over its clock, least room the noise estimator at 135.2 MHz against 133 | `runs/ooc.md` |
| `coverage` | 97.6% of 3,965 lines, all fifteen scenarios passed their checks, worst report latency 1,543.9 µs (one_symbol_continuous) | `runs/coverage.md` |
| `stats` | 99.93% agreement with the floating-point reference on 3,000 preambles, two disagreements listed | `runs/algorithm.md` |
| `rates` | 1,560 windows through the transform and each correlator at 48.0019 MS/s and 48.00% duty, none dropped, a lost ADC leaving the other eight channels whole | `runs/rates.md` |
| `sim-top-long` | long_traffic passed every check | |
| `sim-top-icarus` | no unknown control output after reset, the planted unknown seen | |
| `ring-lap` | 0.8 s, no dropped block, 48.00 MB/s written, 47.30 MB/s read, 50.8% of the bus, no model violation | `runs/ring_lap.md` |
| `model` | bridge 915,214 states, ring 4,714,315 states, no error, seven planted bugs caught | `runs/murphi.md` |
| `pins-check` | 86 ports on 104 balls agree with the plan, drive, slew, pull and termination included | `doc/pin_plan.rst` |

```
sim-netlist: two_modes passed, 2 frames equal to the RTL run's bit for bit and cycle for cycle
coverage: 97.6% of 3965 lines, at least 90.0%
agreement: 99.93% (2 disagreements), target 99.5%
rates: passed, 0 checks failed, 0 planted faults missed
LAP write 48.00 MB/s, read 47.30 MB/s, bus busy 50.8% of cycles (135.4 MB/s of 266.7), usable 186.7 MB/s
model: ring passed,  4714315 states, 48365479 rules fired in 86s.
```

## Not checked

- The routed netlist was not simulated, so the smoke test shows only that
  synthesis kept the function, with zero delays.
- Every figure of the board (the 25 MHz reference, the ADC latency, the SDRAM
  and I/O timing figures marked assumed in the pin plan) is assumed.
- The bitstream was packed but never loaded into a device.
