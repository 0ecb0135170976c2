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
Continuous assignments and instances carry no count, so a file with
nothing else is left out of the total. In `dsp_mult18.v` the simulation branch is counted, because the
MULT18X18D branch is compiled only for synthesis.

The release run of commit b2f92a8 (`runs/release.md`, release 1.4) ran the
26 CI scenarios and long_traffic, rx_stopped_power_up from random initial
state, each passed its check, and the step took 21 min beside the other
release steps. Release 1.3 (e8c9a3e) gave 98.3% of 4,349 lines, release 1.2
(e1bb1ea) 97.8% of 4,277, release 1.1 (27b693f) 97.8% of 4,210 and release
1.0 (4dd9a13) 97.6% of 3,965. The first run of release 1.3 (f353c11) failed
rx_stopped_power_up, which did not get its plusargs, and gave 97.9% of
4,349. The table below is the report of the b2f92a8 run.

    coverage: 98.3% of 4376 lines, at least 90.0%

## Results

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/adc_deserializer.v | 29 | 29 | 100.0 |
| rtl/adc_spi.v | 50 | 48 | 96.0 |
| rtl/async_fifo.v | 145 | 145 | 100.0 |
| rtl/block_fifo.v | 67 | 67 | 100.0 |
| rtl/capture_reader.v | 409 | 390 | 95.4 |
| rtl/channel_conditioner.v | 25 | 25 | 100.0 |
| rtl/clock_reset.v | 17 | 14 | 82.4 |
| rtl/correlator_divider.v | 34 | 34 | 100.0 |
| rtl/correlator_peak.v | 55 | 55 | 100.0 |
| rtl/correlator_power.v | 13 | 13 | 100.0 |
| rtl/correlator_product.v | 33 | 33 | 100.0 |
| rtl/correlator_refine.v | 110 | 110 | 100.0 |
| rtl/crc32.v | 8 | 8 | 100.0 |
| rtl/dsp_mult18.v | 10 | 10 | 100.0 |
| rtl/event_arbiter.v | 467 | 463 | 99.1 |
| rtl/fft_butterfly.v | 51 | 51 | 100.0 |
| rtl/fft_delay.v | 20 | 20 | 100.0 |
| rtl/fft_dif_r22.v | 38 | 38 | 100.0 |
| rtl/fft_twiddle.v | 46 | 46 | 100.0 |
| rtl/fft_twiddle_rom.v | 8 | 8 | 100.0 |
| rtl/forward_transform.v | 34 | 34 | 100.0 |
| rtl/handshake_crossing.v | 43 | 40 | 93.0 |
| rtl/host_link.v | 6 | 6 | 100.0 |
| rtl/host_receive.v | 15 | 15 | 100.0 |
| rtl/host_transmit.v | 48 | 48 | 100.0 |
| rtl/ifft_dit_r22.v | 28 | 28 | 100.0 |
| rtl/impulse_blanker.v | 138 | 138 | 100.0 |
| rtl/mac_rx.v | 68 | 61 | 89.7 |
| rtl/mac_tx.v | 73 | 70 | 95.9 |
| rtl/mdio_master.v | 44 | 42 | 95.5 |
| rtl/mode_correlator.v | 28 | 28 | 100.0 |
| rtl/noise_estimator.v | 546 | 545 | 99.8 |
| rtl/noise_ram.v | 4 | 4 | 100.0 |
| rtl/noise_rom.v | 3 | 3 | 100.0 |
| rtl/overlap_buffer.v | 4 | 4 | 100.0 |
| rtl/overlap_scheduler.v | 162 | 162 | 100.0 |
| rtl/plc_core.v | 78 | 78 | 100.0 |
| rtl/plc_top.v | 2 | 2 | 100.0 |
| rtl/register_bridge.v | 264 | 263 | 99.6 |
| rtl/register_file.v | 277 | 270 | 97.5 |
| rtl/report_framer.v | 56 | 56 | 100.0 |
| rtl/reset_sync.v | 5 | 5 | 100.0 |
| rtl/ring_status.v | 37 | 35 | 94.6 |
| rtl/ring_writer.v | 95 | 92 | 96.8 |
| rtl/rx_fifo.v | 147 | 143 | 97.3 |
| rtl/sample_aligner.v | 191 | 187 | 97.9 |
| rtl/sdram_controller.v | 248 | 240 | 96.8 |
| rtl/sdram_ring.v | 18 | 18 | 100.0 |
| rtl/sync_bits.v | 7 | 7 | 100.0 |
| rtl/tick_register.v | 14 | 14 | 100.0 |
| rtl/zero_crossing.v | 58 | 58 | 100.0 |
| total | 4376 | 4303 | 98.3 |


Uncovered lines

rtl/adc_spi.v
    82        received <= {received[5:0], sdio_sync[1]};
    88        read_data <= {received[6:0], sdio_sync[1]};

rtl/capture_reader.v
    229       4'd1: frame_last = 10'd737;
    231-235   4'd3: frame_last = 10'd245;
    237-239   4'd9: frame_last = 10'd81;
    472       : setup_slot + RING_SLOTS - distance;
    520-523   read_request <= 1'b0;
    785-786   byte_valid <= 1'b1;
    789       terminator_pending <= 1'b0;
    826-827   end else if (accepted) begin

rtl/clock_reset.v
    122-124   pin_sync     <= 2'b00;

rtl/event_arbiter.v
    346-347   if (value[55:49] == 7'h7F)
    766-767   lo_count <= lo_count - 1'b1;

rtl/handshake_crossing.v
    67-69     request <= 1'b0;

rtl/mac_rx.v
    97-100    if (!rx_valid)
    125-127   default:

rtl/mac_tx.v
    96-98     end else begin

rtl/mdio_master.v
    71        received <= {received[14:0], mdio_sync[1]};
    83        read_data <= received;

rtl/noise_estimator.v
    865       s5_shift <= 6'd63;

rtl/register_bridge.v
    203       bad_code <= 1'b1;

rtl/register_file.v
    230       alpha <= request_data[2:0];
    232       epoch_hops <= request_data[7:0];
    234       hold_hops <= request_data[11:0];
    238       zc_adc_latency <= request_data[15:0];
    240       zc_glitch <= request_data[7:0];
    567       ring_cont_tick_hold <= ring_cont_tick[47:32];
    569       ring_end_tick_hold <= ring_end_tick[47:32];

rtl/ring_status.v
    73        capture_state <= ABORTED;
    83        capture_state <= ABORTED;

rtl/ring_writer.v
    137-138   end else if (tick_taken & !tick_follows) begin
    197       data <= 16'h8001;

rtl/rx_fifo.v
    161       dropping <= 1'b1;
    163       overflow <= 1'b1;
    180       fcs_drop_toggle <= ~fcs_drop_toggle;
    182       discard_drop_toggle <= ~discard_drop_toggle;

rtl/sample_aligner.v
    268       twice <= 1'b1;
    381-382   if (period_target < $signed({PERIOD_MIN[23], PERIOD_MIN}))
    384       period <= PERIOD_MAX;

rtl/sdram_controller.v
    340-343   end else if (block_active & block_aborted) begin
    357-358   end else begin
    422       default: job <= JOB_CHOOSE;
    429       expected_known <= 1'b0;

