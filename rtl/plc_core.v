`default_nettype none

module plc_core (
`include "plc_core_ports.vh"
);

    // reset copies
    // Every unit takes its own registered copy of its domain's reset, because one flop that
    // reached every clk_dsp flop spent most of a cycle in routing. A copy is set
    // asynchronously by the reset and cleared at an edge, so a unit whose clock has stopped
    // still sees its reset at the first edge after the clock returns. The copies power up
    // set, as the synchronizers do, and the lint warning on that is waived.
    localparam integer DSP_RESETS = 34;
    localparam integer TX_RESETS = 4;

    /* verilator lint_off PROCASSINIT */
    reg [DSP_RESETS-1:0] dsp_reset = {DSP_RESETS{1'b1}};
    reg [TX_RESETS-1:0]  tx_reset = {TX_RESETS{1'b1}};
    reg                  rx_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    genvar r;
    generate
        for (r = 0; r < DSP_RESETS; r = r + 1) begin : reset_copy
            (* keep *)
            always @(posedge clk_dsp or posedge rst_dsp)
                if (rst_dsp)
                    dsp_reset[r] <= 1'b1;
                else
                    dsp_reset[r] <= 1'b0;
        end
    endgenerate

    generate
        for (r = 0; r < TX_RESETS; r = r + 1) begin : tx_reset_copy
            (* keep *)
            always @(posedge clk_tx or posedge rst_tx)
                if (rst_tx)
                    tx_reset[r] <= 1'b1;
                else
                    tx_reset[r] <= 1'b0;
        end
    endgenerate

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            rx_reset <= 1'b1;
        else
            rx_reset <= 1'b0;

    // adc capture, one per bit clock
    wire [191:0] adc_samples;
    wire [2:0]   adc_frame_toggle;
    wire [2:0]   adc_activity_toggle;

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : adc
            wire [7:0] lane_pairs;
            genvar l;
            for (l = 0; l < 4; l = l + 1) begin : lane
                assign lane_pairs[2*l+1] = adc_lane_rise[4*a+l];
                assign lane_pairs[2*l]   = adc_lane_fall[4*a+l];
            end

            adc_deserializer deserializer (
                .clk             (clk_adc[a]),
                .rst             (rst_adc[a]),
                .lane_pairs      (lane_pairs),
                .frame_pair      ({adc_fco_rise[a], adc_fco_fall[a]}),
                .samples         (adc_samples[64*a +: 64]),
                .frame_toggle    (adc_frame_toggle[a]),
                .activity_toggle (adc_activity_toggle[a])
            );
        end
    endgenerate

    // configuration
    wire [31:0] thresh_0, thresh_1, thresh_2, thresh_3;
    wire [11:0] mask_ratio;
    wire [2:0]  alpha;
    wire [7:0]  epoch_hops;
    wire [11:0] hold_hops;
    wire [11:0] merge_tol;
    wire [15:0] zc_adc_latency;
    wire [7:0]  zc_glitch;
    wire [47:0] host_mac;
    wire [47:0] device_mac;
    wire [11:0] blank_enable;
    wire [1:0]  blank_k;
    wire [11:0] blank_t_min;
    wire [5:0]  blank_hold;
    wire [9:0]  blank_budget;

    // tick stream
    wire         tick_strobe;
    wire [47:0]  tick_count;
    wire [191:0] tick_samples;
    wire [11:0]  tick_valid;
    wire [2:0]   tick_adc_live;
    wire         all_lost;

    sample_aligner aligner (
        .clk                 (clk_dsp),
        .rst                 (dsp_reset[1]),
        .rst_adc             (dsp_reset[33:31]),
        .adc_samples         (adc_samples),
        .adc_frame_toggle    (adc_frame_toggle),
        .adc_activity_toggle (adc_activity_toggle),
        .tick_strobe         (tick_strobe),
        .tick_count          (tick_count),
        .tick_samples        (tick_samples),
        .tick_valid          (tick_valid),
        .tick_adc_live       (tick_adc_live),
        .all_lost            (all_lost)
    );

    // conditioners and overlap buffers
    wire [11:0]  cond_strobe;
    wire [47:0]  cond_count [0:11];
    wire [191:0] cond_sample;
    wire [11:0]  cond_valid;
    wire [10:0]  buffer_rd_addr;
    wire [203:0] buffer_rd_data;

    genvar c;
    generate
        for (c = 0; c < 12; c = c + 1) begin : channel
            channel_conditioner conditioner (
                .clk         (clk_dsp),
                .rst         (dsp_reset[2 + c]),
                .tick_strobe (tick_strobe),
                .tick_count  (tick_count),
                .tick_sample (tick_samples[16*c +: 16]),
                .tick_valid  (tick_valid[c]),
                .cond_strobe (cond_strobe[c]),
                .cond_count  (cond_count[c]),
                .cond_sample (cond_sample[16*c +: 16]),
                .cond_valid  (cond_valid[c])
            );

            overlap_buffer buffer (
                .clk          (clk_dsp),
                .cond_strobe  (cond_strobe[c]),
                .cond_address (cond_count[c][10:0]),
                .cond_valid   (cond_valid[c]),
                .cond_sample  (cond_sample[16*c +: 16]),
                .rd_addr      (buffer_rd_addr),
                .rd_data      (buffer_rd_data[17*c +: 17])
            );
        end
    endgenerate

    // window stream
    wire        win_valid;
    wire        win_first;
    wire [15:0] win_sample;
    wire [3:0]  win_channel;
    wire [47:0] win_start;
    wire [10:0] win_inv_first;
    wire [10:0] win_inv_end;
    wire        hop_overrun;
    wire        win_blanked;
    wire        blank_counted;

    overlap_scheduler scheduler (
        .clk           (clk_dsp),
        .rst           (dsp_reset[14]),
        .cond_strobe   (cond_strobe[0]),
        .cond_count    (cond_count[0]),
        .cond_valid    (cond_valid),
        .rd_addr       (buffer_rd_addr),
        .rd_data       (buffer_rd_data),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_sample    (win_sample),
        .win_channel   (win_channel),
        .win_start     (win_start),
        .win_inv_first (win_inv_first),
        .win_inv_end   (win_inv_end),
        .hop_overrun   (hop_overrun),
        .blank_enable  (blank_enable),
        .blank_k       (blank_k),
        .blank_t_min   (blank_t_min),
        .blank_hold    (blank_hold),
        .blank_budget  (blank_budget),
        .win_blanked   (win_blanked),
        .blank_counted (blank_counted)
    );

    // forward transform
    wire        fft_valid;
    wire        fft_first;
    wire [17:0] fft_re;
    wire [17:0] fft_im;
    wire [3:0]  fft_channel;
    wire [47:0] fft_start;
    wire [10:0] fft_inv_first;
    wire [10:0] fft_inv_end;
    wire [127:0] fft_thresh;
    wire [2:0]  fft_alpha;
    wire [7:0]  fft_epoch_hops;
    wire [11:0] fft_mask_ratio;
    wire [11:0] fft_hold_hops;

    forward_transform transform (
        .clk           (clk_dsp),
        .rst           (dsp_reset[15]),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_sample    (win_sample),
        .win_channel   (win_channel),
        .win_start     (win_start),
        .win_inv_first (win_inv_first),
        .win_inv_end   (win_inv_end),
        .thresh        ({thresh_3, thresh_2, thresh_1, thresh_0}),
        .alpha         (alpha),
        .epoch_hops    (epoch_hops),
        .mask_ratio    (mask_ratio),
        .hold_hops     (hold_hops),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_channel   (fft_channel),
        .fft_start     (fft_start),
        .fft_inv_first (fft_inv_first),
        .fft_inv_end   (fft_inv_end),
        .fft_thresh    (fft_thresh),
        .fft_alpha     (fft_alpha),
        .fft_epoch_hops(fft_epoch_hops),
        .fft_mask_ratio(fft_mask_ratio),
        .fft_hold_hops (fft_hold_hops)
    );

    // noise estimator
    wire         hold_strobe;
    wire [3:0]   hold_channel;
    wire [1:0]   hold_mode;
    wire         y_valid;
    wire         y_first;
    wire [17:0]  y_re;
    wire [17:0]  y_im;
    wire [3:0]   y_channel;
    wire [47:0]  y_start;
    wire [10:0]  y_inv_first;
    wire [10:0]  y_inv_end;
    wire         y_done;
    wire [191:0] y_norm;

    noise_estimator noise (
        .clk           (clk_dsp),
        .rst           (dsp_reset[16]),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_channel   (fft_channel),
        .fft_start     (fft_start),
        .fft_inv_first (fft_inv_first),
        .fft_inv_end   (fft_inv_end),
        .hold_strobe   (hold_strobe),
        .hold_channel  (hold_channel),
        .hold_mode     (hold_mode),
        .alpha         (fft_alpha),
        .epoch_hops    (fft_epoch_hops),
        .mask_ratio    (fft_mask_ratio),
        .hold_hops     (fft_hold_hops),
        .y_valid       (y_valid),
        .y_first       (y_first),
        .y_re          (y_re),
        .y_im          (y_im),
        .y_channel     (y_channel),
        .y_start       (y_start),
        .y_inv_first   (y_inv_first),
        .y_inv_end     (y_inv_end),
        .y_done        (y_done),
        .y_norm        (y_norm)
    );

    // weighted stream fan-out, two registered levels
    // The copies carry keep, because otherwise synthesis merges the four correlators'
    // identical input registers into one flop that drives every multiplier row.
    reg  [1:0]   branch_valid, branch_first, branch_done;
    reg  [71:0]  branch_data;
    reg  [7:0]   branch_channel;
    reg  [139:0] branch_header;
    reg  [191:0] branch_norm;
    reg  [127:0] branch_thresh;

    reg  [3:0]   leaf_valid, leaf_first, leaf_done;
    reg  [143:0] leaf_data;
    reg  [15:0]  leaf_channel;
    reg  [279:0] leaf_header;
    reg  [191:0] leaf_norm;
    reg  [127:0] leaf_thresh;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : branch
            (* keep *)
            always @(posedge clk_dsp) begin
                if (dsp_reset[17]) begin
                    branch_valid[b] <= 1'b0;
                    branch_done[b] <= 1'b0;
                end else begin
                    branch_valid[b] <= y_valid;
                    branch_done[b] <= y_done;
                end
                branch_first[b] <= y_first;
                branch_data[36*b +: 36] <= {y_re, y_im};
                branch_channel[4*b +: 4] <= y_channel;
                branch_header[70*b +: 70] <= {y_start, y_inv_first, y_inv_end};
                branch_norm[96*b +: 96] <= y_norm[96*b +: 96];

                // The thresholds go round the noise estimator. The transform holds them from
                // fft_first to the next one, which covers y_first 74 cycles later.
                branch_thresh[64*b +: 64] <= fft_thresh[64*b +: 64];
            end
        end
    endgenerate

    // mode correlators
    wire [3:0]   det_done;
    wire [3:0]   det_hit;
    wire [15:0]  det_channel;
    wire [191:0] det_start;
    wire [39:0]  det_lag;
    wire [23:0]  det_frac;
    wire [127:0] det_metric;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : mode
            (* keep *)
            always @(posedge clk_dsp) begin
                if (dsp_reset[17]) begin
                    leaf_valid[m] <= 1'b0;
                    leaf_done[m] <= 1'b0;
                end else begin
                    leaf_valid[m] <= branch_valid[m/2];
                    leaf_done[m] <= branch_done[m/2];
                end
                leaf_first[m] <= branch_first[m/2];
                leaf_data[36*m +: 36] <= branch_data[36*(m/2) +: 36];
                leaf_channel[4*m +: 4] <= branch_channel[4*(m/2) +: 4];
                leaf_header[70*m +: 70] <= branch_header[70*(m/2) +: 70];
                leaf_norm[48*m +: 48] <= branch_norm[48*m +: 48];
                leaf_thresh[32*m +: 32] <= branch_thresh[32*m +: 32];
            end

            // every correlator reads only its own mode's norm
            wire [191:0] norm_slot = {144'd0, leaf_norm[48*m +: 48]} << (48*m);

            mode_correlator #(.MODE(m)) correlator (
                .clk         (clk_dsp),
                .rst         (dsp_reset[18 + m]),
                .y_valid     (leaf_valid[m]),
                .y_first     (leaf_first[m]),
                .y_re        (leaf_data[36*m+18 +: 18]),
                .y_im        (leaf_data[36*m +: 18]),
                .y_channel   (leaf_channel[4*m +: 4]),
                .y_start     (leaf_header[70*m+22 +: 48]),
                .y_inv_first (leaf_header[70*m+11 +: 11]),
                .y_inv_end   (leaf_header[70*m +: 11]),
                .y_thresh    (leaf_thresh[32*m +: 32]),
                .y_done      (leaf_done[m]),
                .y_norm      (norm_slot),
                .det_done    (det_done[m]),
                .det_hit     (det_hit[m]),
                .det_channel (det_channel[4*m +: 4]),
                .det_start   (det_start[48*m +: 48]),
                .det_lag     (det_lag[10*m +: 10]),
                .det_frac    (det_frac[6*m +: 6]),
                .det_metric  (det_metric[32*m +: 32])
            );
        end
    endgenerate

    // registered tick set
    // The hop decode and the crossing stamps take the tick from here, a cycle after the
    // conditioners and the ring. It shares the reset copy of the crossings.
    wire        registered_strobe;
    wire [47:0] registered_count;
    wire [5:0]  registered_phase;
    wire        registered_hop;

    tick_register tick_set (
        .clk         (clk_dsp),
        .rst         (dsp_reset[22]),
        .tick_strobe (tick_strobe),
        .tick_count  (tick_count),
        .strobe      (registered_strobe),
        .count       (registered_count),
        .phase       (registered_phase),
        .hop         (registered_hop)
    );

    // zero crossings
    wire [161:0] zc_latest;
    wire [161:0] zc_previous;
    wire [2:0]   zc_latest_valid;
    wire [2:0]   zc_previous_valid;
    wire [2:0]   zc_missing;

    zero_crossing crossings (
        .clk               (clk_dsp),
        .rst               (dsp_reset[22]),
        .zc_in             (zc),
        .tick_strobe       (registered_strobe),
        .tick_count        (registered_count),
        .tick_phase        (registered_phase),
        .zc_glitch         (zc_glitch),
        .zc_latest         (zc_latest),
        .zc_previous       (zc_previous),
        .zc_latest_valid   (zc_latest_valid),
        .zc_previous_valid (zc_previous_valid),
        .zc_missing        (zc_missing)
    );

    // event arbiter
    wire [31:0]  drop_count;
    wire         evt_valid;
    wire         evt_ready;
    wire [1:0]   evt_mode;
    wire [3:0]   evt_channel;
    wire [11:0]  evt_mask;
    wire [2:0]   evt_flags;
    wire [11:0]  evt_live;
    wire [1:0]   evt_phase;
    wire [31:0]  evt_metric;
    wire [55:0]  evt_first;
    wire [55:0]  evt_last;
    wire [31:0]  evt_relative;
    wire [55:0]  evt_time;
    wire [671:0] evt_times;
    wire [383:0] evt_metrics;

    event_arbiter arbiter (
        .clk               (clk_dsp),
        .rst               (dsp_reset[23]),
        .det_done          (det_done),
        .det_hit           (det_hit),
        .det_channel       (det_channel),
        .det_start         (det_start),
        .det_lag           (det_lag),
        .det_frac          (det_frac),
        .det_metric        (det_metric),
        .tick_hop          (registered_hop),
        .tick_count        (registered_count),
        .zc_latest         (zc_latest),
        .zc_previous       (zc_previous),
        .zc_latest_valid   (zc_latest_valid),
        .zc_previous_valid (zc_previous_valid),
        .zc_missing        (zc_missing),
        .adc_live          (tick_adc_live),
        .merge_tol         (merge_tol),
        .zc_adc_latency    (zc_adc_latency),
        .zc_glitch         (zc_glitch),
        .hold_strobe       (hold_strobe),
        .hold_channel      (hold_channel),
        .hold_mode         (hold_mode),
        .drop_count        (drop_count),
        .evt_valid         (evt_valid),
        .evt_ready         (evt_ready),
        .evt_mode          (evt_mode),
        .evt_channel       (evt_channel),
        .evt_mask          (evt_mask),
        .evt_flags         (evt_flags),
        .evt_live          (evt_live),
        .evt_phase         (evt_phase),
        .evt_metric        (evt_metric),
        .evt_first         (evt_first),
        .evt_last          (evt_last),
        .evt_relative      (evt_relative),
        .evt_time          (evt_time),
        .evt_times         (evt_times),
        .evt_metrics       (evt_metrics)
    );

    // report framer
    wire       report_valid;
    wire       report_ready;
    wire [7:0] report_data;
    wire       report_last;

    report_framer framer (
        .clk          (clk_dsp),
        .rst          (dsp_reset[24]),
        .host_mac     (host_mac),
        .device_mac   (device_mac),
        .evt_valid    (evt_valid),
        .evt_ready    (evt_ready),
        .evt_mode     (evt_mode),
        .evt_channel  (evt_channel),
        .evt_mask     (evt_mask),
        .evt_flags    (evt_flags),
        .evt_live     (evt_live),
        .evt_phase    (evt_phase),
        .evt_metric   (evt_metric),
        .evt_first    (evt_first),
        .evt_last     (evt_last),
        .evt_relative (evt_relative),
        .evt_time     (evt_time),
        .evt_times    (evt_times),
        .evt_metrics  (evt_metrics),
        .out_valid    (report_valid),
        .out_ready    (report_ready),
        .out_data     (report_data),
        .out_last     (report_last)
    );

    // report crossing into the transmit clock
    wire       report_tx_valid;
    wire       report_tx_ready;
    wire [8:0] report_tx_data;
    wire       report_tx_frame_ready;
    wire       report_released;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(11), .FRAMED(1)) report_fifo (
        .wr_clk            (clk_dsp),
        .wr_rst            (dsp_reset[25]),
        .wr_valid          (report_valid),
        .wr_ready          (report_ready),
        .wr_data           ({report_last, report_data}),
        .wr_frame_released (report_released),
        .rd_clk            (clk_tx),
        .rd_rst            (tx_reset[0]),
        .rd_valid          (report_tx_valid),
        .rd_ready          (report_tx_ready),
        .rd_data           (report_tx_data),
        .rd_frame_ready    (report_tx_frame_ready)
    );

    // sdram ring and capture reader
    wire        capture_valid;
    wire [47:0] capture_start;
    wire [31:0] capture_count;
    wire [11:0] capture_mask;
    wire [31:0] capture_session;
    wire [15:0] capture_sequence;
    wire [47:0] capture_destination;
    wire [47:0] capture_source;
    wire        capture_done;
    wire [7:0]  capture_result;
    wire [47:0] capture_cont_tick;
    wire [47:0] capture_end_tick;
    wire [47:0] ring_cont_tick;
    wire [47:0] ring_end_tick;
    wire [31:0] ring_blocks_dropped;
    wire [2:0]  capture_state;
    wire [15:0] capture_state_sequence;
    wire        capture_tx_valid;
    wire        capture_tx_ready;
    wire [7:0]  capture_tx_data;
    wire        capture_tx_last;
    wire        capture_tx_frame_ready;

    sdram_ring ring (
        .clk_dsp                (clk_dsp),
        .rst_dsp                (dsp_reset[26]),
        .clk_sdram              (clk_sdram),
        .rst_sdram              (rst_sdram),
        .clk_tx                 (clk_tx),
        .rst_tx                 (tx_reset[1]),
        .tick_strobe            (tick_strobe),
        .tick_count             (tick_count),
        .tick_samples           (tick_samples),
        .tick_valid             (tick_valid),
        .capture_valid          (capture_valid),
        .capture_start          (capture_start),
        .capture_count          (capture_count),
        .capture_mask           (capture_mask),
        .capture_session        (capture_session),
        .capture_sequence       (capture_sequence),
        .capture_destination    (capture_destination),
        .capture_source         (capture_source),
        .capture_done           (capture_done),
        .capture_result         (capture_result),
        .capture_cont_tick      (capture_cont_tick),
        .capture_end_tick       (capture_end_tick),
        .ring_cont_tick         (ring_cont_tick),
        .ring_end_tick          (ring_end_tick),
        .ring_blocks_dropped    (ring_blocks_dropped),
        .capture_state          (capture_state),
        .capture_state_sequence (capture_state_sequence),
        .capture_tx_valid       (capture_tx_valid),
        .capture_tx_ready       (capture_tx_ready),
        .capture_tx_data        (capture_tx_data),
        .capture_tx_last        (capture_tx_last),
        .capture_tx_frame_ready (capture_tx_frame_ready),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq_o             (sdram_dq_o),
        .sdram_dq_oe            (sdram_dq_oe),
        .sdram_dq_i             (sdram_dq_i)
    );

    // host receive
    wire       rx_valid;
    wire       rx_ready;
    wire [9:0] rx_data;
    wire       rx_dropped_fcs_error;
    wire       rx_dropped_discarded;

    host_receive receiver (
        .clk_rx            (clk_rx),
        .rst_rx            (rx_reset),
        .rxd_rise          (rgmii_rxd_rise),
        .rxd_fall          (rgmii_rxd_fall),
        .rxctl_rise        (rgmii_rxctl_rise),
        .rxctl_fall        (rgmii_rxctl_fall),
        .clk_dsp           (clk_dsp),
        .rst_dsp           (dsp_reset[27]),
        .rx_valid          (rx_valid),
        .rx_ready          (rx_ready),
        .rx_data           (rx_data),
        .dropped_fcs_error (rx_dropped_fcs_error),
        .dropped_discarded (rx_dropped_discarded)
    );

    // register bridge and register file
    wire        response_valid;
    wire        response_ready;
    wire [7:0]  response_data;
    wire        response_last;
    wire        response_released;
    wire        frames_sent_toggle;
    wire        capture_sent_toggle;
    reg  [31:0] capture_frames_sent;

    // capture frames sent, a clk_tx toggle through two flops
    // The capture FIFO also releases a frame that a transmit reset cuts on the wire, so the
    // counter follows the transmitter instead. The synchronizer takes no reset, so a reset of
    // either side never looks like a frame.
    reg capture_sent_meta, capture_sent_sync, capture_sent_last, capture_sent_seen;

    initial begin
        capture_sent_meta = 1'b0;
        capture_sent_sync = 1'b0;
        capture_sent_last = 1'b0;
    end

    always @(posedge clk_dsp) begin
        capture_sent_meta <= capture_sent_toggle;
        capture_sent_sync <= capture_sent_meta;
        capture_sent_last <= capture_sent_sync;
    end

    always @(posedge clk_dsp)
        if (dsp_reset[0]) begin
            capture_sent_seen <= 1'b0;
            capture_frames_sent <= 32'd0;
        end else begin
            capture_sent_seen <= capture_sent_sync ^ capture_sent_last;
            capture_frames_sent <= capture_frames_sent + {31'd0, capture_sent_seen};
        end

    wire        spi_start;
    wire [25:0] spi_command;
    wire        spi_busy;
    wire [7:0]  spi_read_data;
    wire        mdio_start;
    wire [31:0] mdio_command;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        frame_received;
    reg  [11:0] channel_valid;

    always @(posedge clk_dsp)
        if (dsp_reset[0])
            channel_valid <= 12'd0;
        else if (tick_strobe)
            channel_valid <= tick_valid;

    host_link link (
        .clk                    (clk_dsp),
        .rst                    (dsp_reset[0]),
        .rx_valid               (rx_valid),
        .rx_ready               (rx_ready),
        .rx_data                (rx_data),
        .rx_dropped_fcs_error   (rx_dropped_fcs_error),
        .rx_dropped_discarded   (rx_dropped_discarded),
        .response_valid         (response_valid),
        .response_ready         (response_ready),
        .response_data          (response_data),
        .response_last          (response_last),
        .capture_valid          (capture_valid),
        .capture_start          (capture_start),
        .capture_count          (capture_count),
        .capture_mask           (capture_mask),
        .capture_session        (capture_session),
        .capture_sequence       (capture_sequence),
        .capture_destination    (capture_destination),
        .capture_source         (capture_source),
        .capture_done           (capture_done),
        .capture_result         (capture_result),
        .capture_cont_tick      (capture_cont_tick),
        .capture_end_tick       (capture_end_tick),
        .thresh_0               (thresh_0),
        .thresh_1               (thresh_1),
        .thresh_2               (thresh_2),
        .thresh_3               (thresh_3),
        .mask_ratio             (mask_ratio),
        .alpha                  (alpha),
        .epoch_hops             (epoch_hops),
        .hold_hops              (hold_hops),
        .merge_tol              (merge_tol),
        .zc_adc_latency         (zc_adc_latency),
        .zc_glitch              (zc_glitch),
        .host_mac               (host_mac),
        .device_mac             (device_mac),
        .blank_enable           (blank_enable),
        .blank_k                (blank_k),
        .blank_t_min            (blank_t_min),
        .blank_hold             (blank_hold),
        .blank_budget           (blank_budget),
        .adc_live               (tick_adc_live),
        .all_lost               (all_lost),
        .channel_valid          (channel_valid),
        .zc_missing             (zc_missing),
        .tick_count             (tick_count),
        .ring_cont_tick         (ring_cont_tick),
        .ring_end_tick          (ring_end_tick),
        .ring_blocks_dropped    (ring_blocks_dropped),
        .capture_state          (capture_state),
        .capture_state_sequence (capture_state_sequence),
        .capture_frames_sent    (capture_frames_sent),
        .detections_dropped     (drop_count),
        .frames_sent_toggle     (frames_sent_toggle),
        .blank_counted          (blank_counted),
        .soft_reset_adc         (soft_reset_adc),
        .soft_reset_sdram       (soft_reset_sdram),
        .soft_reset_tx          (soft_reset_tx),
        .soft_reset_rx          (soft_reset_rx),
        .phy_reset_n            (phy_reset_n),
        .spi_start              (spi_start),
        .spi_command            (spi_command),
        .spi_busy               (spi_busy),
        .spi_read_data          (spi_read_data),
        .mdio_start             (mdio_start),
        .mdio_command           (mdio_command),
        .mdio_busy              (mdio_busy),
        .mdio_read_data         (mdio_read_data),
        .frame_received         (frame_received)
    );

    // response crossing into the transmit clock
    wire       response_tx_valid;
    wire       response_tx_ready;
    wire [8:0] response_tx_data;
    wire       response_tx_frame_ready;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(10), .FRAMED(1)) response_fifo (
        .wr_clk            (clk_dsp),
        .wr_rst            (dsp_reset[28]),
        .wr_valid          (response_valid),
        .wr_ready          (response_ready),
        .wr_data           ({response_last, response_data}),
        .wr_frame_released (response_released),
        .rd_clk            (clk_tx),
        .rd_rst            (tx_reset[2]),
        .rd_valid          (response_tx_valid),
        .rd_ready          (response_tx_ready),
        .rd_data           (response_tx_data),
        .rd_frame_ready    (response_tx_frame_ready)
    );

    // transmitter, reports first, then responses, then capture data
    wire frame_toggle;

    host_transmit transmitter (
        .clk                  (clk_tx),
        .rst                  (tx_reset[3]),
        .report_valid         (report_tx_valid),
        .report_ready         (report_tx_ready),
        .report_data          (report_tx_data[7:0]),
        .report_last          (report_tx_data[8]),
        .report_frame_ready   (report_tx_frame_ready),
        .response_valid       (response_tx_valid),
        .response_ready       (response_tx_ready),
        .response_data        (response_tx_data[7:0]),
        .response_last        (response_tx_data[8]),
        .response_frame_ready (response_tx_frame_ready),
        .capture_valid        (capture_tx_valid),
        .capture_ready        (capture_tx_ready),
        .capture_data         (capture_tx_data),
        .capture_last         (capture_tx_last),
        .capture_frame_ready  (capture_tx_frame_ready),
        .txd_rise             (rgmii_txd_rise),
        .txd_fall             (rgmii_txd_fall),
        .txctl_rise           (rgmii_txctl_rise),
        .txctl_fall           (rgmii_txctl_fall),
        .frame_toggle         (frame_toggle),
        .frames_sent_toggle   (frames_sent_toggle),
        .capture_sent_toggle  (capture_sent_toggle)
    );

    // control ports
    adc_spi adc_control (
        .clk       (clk_dsp),
        .rst       (dsp_reset[29]),
        .start     (spi_start),
        .command   (spi_command),
        .busy      (spi_busy),
        .read_data (spi_read_data),
        .sclk      (adc_sclk),
        .sdio_o    (adc_sdio_o),
        .sdio_oe   (adc_sdio_oe),
        .sdio_i    (adc_sdio_i),
        .cs_n      (adc_cs_n)
    );

    mdio_master management (
        .clk       (clk_dsp),
        .rst       (dsp_reset[30]),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (mdc),
        .mdio_o    (mdio_o),
        .mdio_oe   (mdio_oe),
        .mdio_i    (mdio_i)
    );

    // status lamps
    wire [3:0] lamp_sync;

    sync_bits #(.WIDTH(4), .RESET_VALUE(4'b0111)) lamp_crossing (
        .clk (clk_dsp),
        .rst (dsp_reset[24]),
        .in  ({frame_toggle, rst_sdram, rst_tx, rst_rx}),
        .out (lamp_sync)
    );

    localparam integer ACTIVITY_CYCLES = 5000000;

    reg        frame_seen;
    reg [22:0] activity_count;
    reg [3:0]  status;

    always @(posedge clk_dsp) begin
        if (dsp_reset[24]) begin
            frame_seen     <= 1'b0;
            activity_count <= 23'd0;
            status         <= 4'd0;
        end else begin
            frame_seen <= lamp_sync[3];
            if (lamp_sync[3] != frame_seen || frame_received)
                activity_count <= ACTIVITY_CYCLES[22:0];
            else if (activity_count != 23'd0)
                activity_count <= activity_count - 23'd1;

            status <= {|zc_missing, tick_adc_live != 3'b111, activity_count != 23'd0,
                       lamp_sync[2:0] == 3'b000};
        end
    end

    assign led = status;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, hop_overrun, win_blanked, report_released, response_released};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
