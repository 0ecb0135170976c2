# Line coverage of the RTL

`make coverage` builds the top-level testbench with Verilator
`--coverage-line`, runs the nine CI scenarios of `make sim-top` and
long_traffic, checks each with `check_top.py`, merges the ten coverage files
with `verilator_coverage --write-info` and counts the lines of `rtl/` with
`scripts/coverage_report.py`. The target fails when a scenario fails its
check, when the total is under 90%, or when a file of `rtl/` with procedural
code has no coverage data. The unit testbenches were not merged.

Verilator counts the lines of procedural blocks and functions only.
Continuous assignments and instances carry no count, so `plc_top.v`, which
has nothing else, is left out of the total. In `dsp_mult18.v` the simulation
branch is counted, because the MULT18X18D branch is compiled only for
synthesis.

The run used commit 74356c8 with the uncommitted RTL of the working tree at
that time, the same files as the final netlist smoke test (sha256 of the
concatenated RTL sources and generated files `1be96a9c…ee44309`, recorded in
`build/release/coverage/source.txt`). All ten scenarios passed their checks.
The target took 5 min 33 s on three cores.

## Results

| File | Lines | Covered | % |
|---|---|---|---|
| adc_deserializer.v | 29 | 29 | 100.0 |
| async_fifo.v | 99 | 98 | 99.0 |
| channel_conditioner.v | 25 | 25 | 100.0 |
| clock_reset.v | 17 | 14 | 82.4 |
| correlator_divider.v | 19 | 19 | 100.0 |
| correlator_peak.v | 51 | 51 | 100.0 |
| correlator_power.v | 13 | 13 | 100.0 |
| correlator_product.v | 33 | 33 | 100.0 |
| correlator_refine.v | 86 | 86 | 100.0 |
| crc32.v | 8 | 8 | 100.0 |
| dsp_mult18.v | 10 | 10 | 100.0 |
| event_arbiter.v | 405 | 395 | 97.5 |
| fft_butterfly.v | 35 | 33 | 94.3 |
| fft_delay.v | 20 | 20 | 100.0 |
| fft_dif_r22.v | 28 | 28 | 100.0 |
| fft_twiddle.v | 41 | 38 | 92.7 |
| fft_twiddle_rom.v | 8 | 8 | 100.0 |
| forward_transform.v | 26 | 26 | 100.0 |
| ifft_dit_r22.v | 28 | 28 | 100.0 |
| mac_tx.v | 74 | 64 | 86.5 |
| mode_correlator.v | 28 | 28 | 100.0 |
| noise_estimator.v | 462 | 449 | 97.2 |
| noise_ram.v | 4 | 4 | 100.0 |
| noise_rom.v | 3 | 3 | 100.0 |
| overlap_buffer.v | 4 | 4 | 100.0 |
| overlap_scheduler.v | 108 | 108 | 100.0 |
| plc_core.v | 35 | 35 | 100.0 |
| register_file.v | 54 | 20 | 37.0 |
| report_framer.v | 40 | 40 | 100.0 |
| reset_sync.v | 5 | 5 | 100.0 |
| sample_aligner.v | 179 | 175 | 97.8 |
| sync_bits.v | 7 | 7 | 100.0 |
| zero_crossing.v | 45 | 45 | 100.0 |
| total | 2,029 | 1,949 | 96.1 |

The 90% target is met.

## Uncovered lines

| Cause | Lines | Count |
|---|---|---|
| Register bridge not built, so `plc_core` ties `wr_en` and `rd_en` low | register_file.v 56-72, 79-95 | 34 |
| Saturation and range limits that the test signals never reach | fft_butterfly.v 26-27, fft_twiddle.v 98-101, noise_estimator.v 84-109 (leading-zero count of powers from 2^28 up), 758-761, 1000-1003, sample_aligner.v 350-353 (flywheel period limits) | 21 |
| Error and overflow paths | event_arbiter.v 365, 482-483, 566 (event table full), sample_aligner.v 255 (two deliveries in one window), mac_tx.v 90-93 (FIFO empty inside a frame), async_fifo.v 117 (flush on the write side inside a frame) | 10 |
| Event closing corners | event_arbiter.v 624-625 (matched repeats before the first detection), 699-702 (no usable crossing in either stored stamp) | 6 |
| Frame padding, never needed for the 188-byte report payload | mac_tx.v 97-102 | 6 |
| Reset paths of a PLL losing lock, which the PLL model never does | clock_reset.v 122-124 | 3 |

The following tests would cover them, none of which is needed for the target.
The register lines need host register accesses at the RGMII receive pins once
the bridge is built. Saturation needs a scenario with full-scale tones, and
the table-full and event-corner lines need a scenario with nine events open at
once and one with an event before the first crossing of its phase. The PLL
path needs a bench option that drops the model's lock. The padding and the
empty-FIFO lines cannot be reached from the report framer, whose frames are
committed whole and have one length.

## Seen to fail

`coverage_report.py` was run on the same data with `--min 97`, where it
reported `FAIL  95.9% of 1950 lines, below 97.0%` on the first run's data, and
on a copy with the record of `register_file.v` removed, where it reported
`FAIL  1 sources without coverage data`. Both exited with status 1.

## Earlier run

A first run, on the RTL of commit 8aef96f with its working-tree changes at
that time, gave 95.9% of 1,950 lines. It counted `plc_top.v` as a file
without data, which led to the rule for files without procedural code. Three
scenarios failed their checks there and in the plain `make sim-top` alike:
all_channels (two distinct channel times in one report) and
all_lost_open_event and long_traffic (a tick gap of 97 and 104 cycles after a
return from holdover, then every sample one instant off). All three pass in
the final run.
