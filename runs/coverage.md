# Line coverage of the RTL

`make coverage` builds the top-level testbench with Verilator
`--coverage-line`, runs the CI scenarios of `make sim-top` and long_traffic,
checks each with `check_top.py`, merges the coverage files with
`verilator_coverage --write-info` and counts the lines of `rtl/` with
`scripts/coverage_report.py`. The target fails when a scenario fails its
check, when the total is under 90%, or when a file of `rtl/` with procedural
code has no coverage data. The unit testbenches (ring, host link and the
others) were not merged, so every figure below comes from the pins.

Verilator counts the lines of procedural blocks and functions only.
Continuous assignments and instances carry no count, so `plc_top.v`,
`host_link.v` and `host_receive.v`, which have nothing else, are left out of
the total. In `dsp_mult18.v` the simulation branch is counted, because the
MULT18X18D branch is compiled only for synthesis.

The release run of commit 4dd9a13 (`runs/release.md`) ran all fourteen CI
scenarios and long_traffic, each passed its check, and the step took 14 min
24 s beside the other release steps. The commit e01be59 of the earlier run
gave 97.0% of 3,758 lines.

    coverage: 97.6% of 3965 lines, at least 90.0%

## Results

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/adc_deserializer.v | 29 | 29 | 100.0 |
| rtl/adc_spi.v | 50 | 48 | 96.0 |
| rtl/async_fifo.v | 130 | 130 | 100.0 |
| rtl/block_fifo.v | 62 | 62 | 100.0 |
| rtl/capture_reader.v | 399 | 379 | 95.0 |
| rtl/channel_conditioner.v | 25 | 25 | 100.0 |
| rtl/clock_reset.v | 17 | 14 | 82.4 |
| rtl/correlator_divider.v | 26 | 26 | 100.0 |
| rtl/correlator_peak.v | 55 | 55 | 100.0 |
| rtl/correlator_power.v | 13 | 13 | 100.0 |
| rtl/correlator_product.v | 33 | 33 | 100.0 |
| rtl/correlator_refine.v | 109 | 109 | 100.0 |
| rtl/crc32.v | 8 | 8 | 100.0 |
| rtl/dsp_mult18.v | 10 | 10 | 100.0 |
| rtl/event_arbiter.v | 447 | 439 | 98.2 |
| rtl/fft_butterfly.v | 50 | 48 | 96.0 |
| rtl/fft_delay.v | 20 | 20 | 100.0 |
| rtl/fft_dif_r22.v | 28 | 28 | 100.0 |
| rtl/fft_twiddle.v | 46 | 43 | 93.5 |
| rtl/fft_twiddle_rom.v | 8 | 8 | 100.0 |
| rtl/forward_transform.v | 26 | 26 | 100.0 |
| rtl/handshake_crossing.v | 39 | 36 | 92.3 |
| rtl/host_link.v | 3 | 3 | 100.0 |
| rtl/host_receive.v | 6 | 6 | 100.0 |
| rtl/host_transmit.v | 41 | 41 | 100.0 |
| rtl/ifft_dit_r22.v | 28 | 28 | 100.0 |
| rtl/mac_rx.v | 68 | 61 | 89.7 |
| rtl/mac_tx.v | 73 | 73 | 100.0 |
| rtl/mdio_master.v | 44 | 42 | 95.5 |
| rtl/mode_correlator.v | 28 | 28 | 100.0 |
| rtl/noise_estimator.v | 546 | 533 | 97.6 |
| rtl/noise_ram.v | 4 | 4 | 100.0 |
| rtl/noise_rom.v | 3 | 3 | 100.0 |
| rtl/overlap_buffer.v | 4 | 4 | 100.0 |
| rtl/overlap_scheduler.v | 142 | 142 | 100.0 |
| rtl/plc_core.v | 67 | 67 | 100.0 |
| rtl/register_bridge.v | 264 | 263 | 99.6 |
| rtl/register_file.v | 232 | 220 | 94.8 |
| rtl/report_framer.v | 47 | 47 | 100.0 |
| rtl/reset_sync.v | 5 | 5 | 100.0 |
| rtl/ring_status.v | 37 | 35 | 94.6 |
| rtl/ring_writer.v | 85 | 82 | 96.5 |
| rtl/rx_fifo.v | 134 | 130 | 97.0 |
| rtl/sample_aligner.v | 185 | 181 | 97.8 |
| rtl/sdram_controller.v | 223 | 215 | 96.4 |
| rtl/sdram_ring.v | 9 | 9 | 100.0 |
| rtl/sync_bits.v | 7 | 7 | 100.0 |
| rtl/zero_crossing.v | 50 | 50 | 100.0 |
| total | 3965 | 3868 | 97.6 |

## Lines not reached

Most uncovered lines are error and corner paths that only the unit
testbenches reach: the capture reader's malformed-request, abort and
drain-after-flush paths, frame lengths for five to eleven channels, the
receive MAC's oversize and no-room records, the FIFO discard after a flush in
mid-frame, and the ADC control port's read-back shift (the top level has no
ADC that answers). The board reset filter's unlock branch is not reached,
because the PLL model never loses lock.
