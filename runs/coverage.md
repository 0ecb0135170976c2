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

The release run of commit e1bb1ea (`runs/release.md`, release 1.2) ran the
twenty CI scenarios and long_traffic, each passed its check, and the step
took 18 min beside the other release steps. Every line of the impulse
blanker (136) and of the registered tick set (14) is reached. Release 1.1
(27b693f) gave 97.8% of 4,210 lines, its first run (0ef79e3) 97.8% of 4,192
and release 1.0 (4dd9a13) 97.6% of 3,965. The table below is the report of
the e1bb1ea run.

    coverage: 97.8% of 4277 lines, at least 90.0%

## Results

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/adc_deserializer.v | 29 | 29 | 100.0 |
| rtl/adc_spi.v | 50 | 48 | 96.0 |
| rtl/async_fifo.v | 137 | 137 | 100.0 |
| rtl/block_fifo.v | 62 | 62 | 100.0 |
| rtl/capture_reader.v | 407 | 387 | 95.1 |
| rtl/channel_conditioner.v | 25 | 25 | 100.0 |
| rtl/clock_reset.v | 17 | 14 | 82.4 |
| rtl/correlator_divider.v | 34 | 34 | 100.0 |
| rtl/correlator_peak.v | 55 | 55 | 100.0 |
| rtl/correlator_power.v | 13 | 13 | 100.0 |
| rtl/correlator_product.v | 33 | 33 | 100.0 |
| rtl/correlator_refine.v | 109 | 109 | 100.0 |
| rtl/crc32.v | 8 | 8 | 100.0 |
| rtl/dsp_mult18.v | 10 | 10 | 100.0 |
| rtl/event_arbiter.v | 467 | 460 | 98.5 |
| rtl/fft_butterfly.v | 51 | 49 | 96.1 |
| rtl/fft_delay.v | 20 | 20 | 100.0 |
| rtl/fft_dif_r22.v | 28 | 28 | 100.0 |
| rtl/fft_twiddle.v | 46 | 43 | 93.5 |
| rtl/fft_twiddle_rom.v | 8 | 8 | 100.0 |
| rtl/forward_transform.v | 26 | 26 | 100.0 |
| rtl/handshake_crossing.v | 43 | 40 | 93.0 |
| rtl/host_link.v | 3 | 3 | 100.0 |
| rtl/host_receive.v | 6 | 6 | 100.0 |
| rtl/host_transmit.v | 41 | 41 | 100.0 |
| rtl/ifft_dit_r22.v | 28 | 28 | 100.0 |
| rtl/impulse_blanker.v | 136 | 136 | 100.0 |
| rtl/mac_rx.v | 68 | 61 | 89.7 |
| rtl/mac_tx.v | 73 | 73 | 100.0 |
| rtl/mdio_master.v | 44 | 42 | 95.5 |
| rtl/mode_correlator.v | 28 | 28 | 100.0 |
| rtl/noise_estimator.v | 546 | 533 | 97.6 |
| rtl/noise_ram.v | 4 | 4 | 100.0 |
| rtl/noise_rom.v | 3 | 3 | 100.0 |
| rtl/overlap_buffer.v | 4 | 4 | 100.0 |
| rtl/overlap_scheduler.v | 162 | 162 | 100.0 |
| rtl/plc_core.v | 67 | 67 | 100.0 |
| rtl/plc_top.v | 2 | 2 | 100.0 |
| rtl/register_bridge.v | 264 | 263 | 99.6 |
| rtl/register_file.v | 276 | 268 | 97.1 |
| rtl/report_framer.v | 56 | 56 | 100.0 |
| rtl/reset_sync.v | 5 | 5 | 100.0 |
| rtl/ring_status.v | 37 | 35 | 94.6 |
| rtl/ring_writer.v | 85 | 82 | 96.5 |
| rtl/rx_fifo.v | 134 | 130 | 97.0 |
| rtl/sample_aligner.v | 191 | 187 | 97.9 |
| rtl/sdram_controller.v | 248 | 240 | 96.8 |
| rtl/sdram_ring.v | 9 | 9 | 100.0 |
| rtl/sync_bits.v | 7 | 7 | 100.0 |
| rtl/tick_register.v | 14 | 14 | 100.0 |
| rtl/zero_crossing.v | 58 | 58 | 100.0 |
| total | 4277 | 4185 | 97.8 |


Uncovered lines

rtl/adc_spi.v
    82        received <= {received[5:0], sdio_sync[1]};
    88        read_data <= {received[6:0], sdio_sync[1]};

rtl/capture_reader.v
    228       4'd1: frame_last = 10'd737;
    230-238   4'd3: frame_last = 10'd245;
    471       : setup_slot + RING_SLOTS - distance;
    516-519   read_request <= 1'b0;
    781-782   byte_valid <= 1'b1;
    785       terminator_pending <= 1'b0;
    822-823   end else if (accepted) begin

rtl/clock_reset.v
    122-124   pin_sync     <= 2'b00;

rtl/event_arbiter.v
    346-347   if (value[55:49] == 7'h7F)
    616       dropped <= 1'b1;
    618       drop_count <= drop_two ? drop_count_two : drop_count_one;
    707       state <= IDLE;
    766-767   lo_count <= lo_count - 1'b1;

rtl/fft_butterfly.v
    27-28     2'b01:   saturate = 18'sd131071;

rtl/fft_twiddle.v
    114-115   if (above)
    117       round_saturate = -18'sd131072;

rtl/handshake_crossing.v
    67-69     request <= 1'b0;

rtl/mac_rx.v
    97-100    if (!rx_valid)
    125-127   default:

rtl/mdio_master.v
    71        received <= {received[14:0], mdio_sync[1]};
    83        read_data <= received;

rtl/noise_estimator.v
    84-85     if (any[10])
    87        upper = 6'd36 + {3'd0, lengths[29:27]};
    90-91     if (any[7])
    108-109   if (any[10:8] != 3'd0)
    862-863   if (shift_wide < 10'sd0)
    865       s5_shift <= 6'd63;
    1171-1172 if (!shifted[35] && (shifted[34:18] != 17'd0 || (round && &shifted[17:1])))
    1174      round_saturate = 18'h20000;

rtl/register_bridge.v
    203       bad_code <= 1'b1;

rtl/register_file.v
    225       mask_ratio <= request_data[11:0];
    227       alpha <= request_data[2:0];
    229       epoch_hops <= request_data[7:0];
    231       hold_hops <= request_data[11:0];
    235       zc_adc_latency <= request_data[15:0];
    237       zc_glitch <= request_data[7:0];
    564       ring_cont_tick_hold <= ring_cont_tick[47:32];
    566       ring_end_tick_hold <= ring_end_tick[47:32];

rtl/ring_status.v
    73        capture_state <= ABORTED;
    83        capture_state <= ABORTED;

rtl/ring_writer.v
    133-134   end else if (tick_taken & !tick_follows) begin
    177       data <= 16'h8001;

rtl/rx_fifo.v
    140       dropping <= 1'b1;
    142       overflow <= 1'b1;
    159       fcs_drop_toggle <= ~fcs_drop_toggle;
    161       discard_drop_toggle <= ~discard_drop_toggle;

rtl/sample_aligner.v
    268       twice <= 1'b1;
    381-382   if (period_target < $signed({PERIOD_MIN[23], PERIOD_MIN}))
    384       period <= PERIOD_MAX;

rtl/sdram_controller.v
    340-343   end else if (block_active & block_aborted) begin
    357-358   end else begin
    422       default: job <= JOB_CHOOSE;
    429       expected_known <= 1'b0;

## Lines not reached

Most uncovered lines are error and corner paths that only the unit
testbenches reach: the capture reader's malformed-request, abort and
drain-after-flush paths, frame lengths for five to eleven channels, the
receive MAC's oversize and no-room records, the FIFO discard after a flush in
mid-frame, and the ADC control port's read-back shift (the top level has no
ADC that answers). The board reset filter's unlock branch is not reached,
because the PLL model never loses lock.
