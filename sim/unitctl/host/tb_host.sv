`timescale 1ns/1ps
`default_nettype none

module tb_host;

    // clocks, clk_tx about 50 ppm slow with its own phase
    reg clk_dsp = 1'b0;
    reg clk_tx = 1'b0;
    reg rgmii_txc = 1'b0;

    always #5 clk_dsp = ~clk_dsp;

    initial begin
        #1.3;
        forever #4.0002 clk_tx = ~clk_tx;
    end

    // the transmit clock leaves 2 ns after the data, as the clk_tx90 copy does on the board
    always @(clk_tx)
        rgmii_txc <= #2.0 clk_tx;

    // resets
    reg  board_reset = 1'b1;
    reg  bench_reset_rx = 1'b0;
    reg  bench_reset_tx = 1'b0;
    wire rst_dsp, rst_rx, rst_tx;
    wire soft_reset_tx, soft_reset_rx, soft_reset_sdram;
    wire [2:0] soft_reset_adc;

    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;

    reset_sync dsp_reset (.clk(clk_dsp), .arst(board_reset), .rst(rst_dsp));
    reset_sync rx_reset (.clk(rgmii_rxc), .arst(board_reset | bench_reset_rx | soft_reset_rx), .rst(rst_rx));
    reset_sync tx_reset (.clk(clk_tx), .arst(board_reset | bench_reset_tx | soft_reset_tx), .rst(rst_tx));

    // phy receive side and input registers
    rgmii_source source (
        .rxc    (rgmii_rxc),
        .rx_ctl (rgmii_rx_ctl),
        .rxd    (rgmii_rxd)
    );

    // the same receiver as at the transmit pins records what the phy model sent
    rgmii_sink source_record (
        .txc    (rgmii_rxc),
        .tx_ctl (rgmii_rx_ctl),
        .txd    (rgmii_rxd)
    );

    wire [3:0] rxd_rise, rxd_fall;
    wire       rxctl_rise, rxctl_fall;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rx_pins
            IDDRX1F capture (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
        end
    endgenerate

    IDDRX1F rx_ctl_capture (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rxctl_rise), .Q1(rxctl_fall));

    wire       rx_valid, rx_ready;
    wire [9:0] rx_data;
    wire       rx_dropped_fcs_error, rx_dropped_discarded;

    host_receive receive (
        .clk_rx     (rgmii_rxc),
        .rst_rx     (rst_rx),
        .rxd_rise   (rxd_rise),
        .rxd_fall   (rxd_fall),
        .rxctl_rise (rxctl_rise),
        .rxctl_fall (rxctl_fall),
        .clk_dsp    (clk_dsp),
        .rst_dsp    (rst_dsp),
        .rx_valid   (rx_valid),
        .rx_ready   (rx_ready),
        .rx_data    (rx_data),
        .dropped_fcs_error (rx_dropped_fcs_error),
        .dropped_discarded (rx_dropped_discarded)
    );

    // status inputs, set by the stimulus
    reg  [2:0]  adc_live = 3'b111;
    reg         all_lost = 1'b0;
    reg  [11:0] channel_valid = 12'd0;
    reg  [2:0]  zc_missing = 3'd0;
    reg  [47:0] tick_count = 48'd0;
    reg  [47:0] ring_cont_tick = 48'd0;
    reg  [47:0] ring_end_tick = 48'd0;
    reg  [31:0] ring_blocks_dropped = 32'd0;
    reg  [2:0]  capture_state = 3'd0;
    reg  [15:0] capture_state_sequence = 16'd0;
    reg  [31:0] capture_frames_sent = 32'd0;
    reg  [31:0] detections_dropped = 32'd0;

    wire        response_valid, response_ready, response_last;
    wire [7:0]  response_data;
    wire        capture_valid;
    wire [47:0] capture_start;
    wire [31:0] capture_count;
    wire [11:0] capture_mask;
    wire [31:0] capture_session;
    wire [15:0] capture_sequence;
    wire [47:0] capture_destination, capture_source;
    reg         capture_done = 1'b0;
    reg  [7:0]  capture_result = 8'd0;
    reg  [47:0] capture_cont_tick = 48'd0;
    reg  [47:0] capture_end_tick = 48'd0;

    wire [31:0] thresh_0, thresh_1, thresh_2, thresh_3;
    wire [11:0] mask_ratio, hold_hops, merge_tol;
    wire [2:0]  alpha;
    wire [7:0]  epoch_hops, zc_glitch;
    wire [15:0] zc_adc_latency;
    wire [47:0] host_mac, device_mac;

    wire        report_frame_sent, response_frame_sent;
    wire        frames_sent_toggle;
    wire        phy_reset_n;
    wire        spi_start, spi_busy;
    wire [25:0] spi_command;
    wire [7:0]  spi_read_data;
    wire        mdio_start, mdio_busy;
    wire [31:0] mdio_command;
    wire [15:0] mdio_read_data;
    wire        frame_received;

    host_link link (
        .clk                    (clk_dsp),
        .rst                    (rst_dsp),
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
        .adc_live               (adc_live),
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
        .detections_dropped     (detections_dropped),
        .blank_counted          (1'b0),
        .frames_sent_toggle     (frames_sent_toggle),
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

    // adc control port and a responder per adc
    wire       adc_sclk, adc_sdio_o, adc_sdio_oe;
    wire [2:0] adc_cs_n;
    reg        adc_drive = 1'b0;
    reg        adc_out = 1'b1;
    wire       adc_sdio = adc_sdio_oe ? adc_sdio_o : (adc_drive ? adc_out : 1'b1);

    adc_spi spi (
        .clk       (clk_dsp),
        .rst       (rst_dsp),
        .start     (spi_start),
        .command   (spi_command),
        .busy      (spi_busy),
        .read_data (spi_read_data),
        .sclk      (adc_sclk),
        .sdio_o    (adc_sdio_o),
        .sdio_oe   (adc_sdio_oe),
        .sdio_i    (adc_sdio),
        .cs_n      (adc_cs_n)
    );

    // phy management port and a phy responder
    wire mdc, mdio_o, mdio_oe;
    reg  phy_drive = 1'b0;
    reg  phy_out = 1'b1;
    wire mdio = mdio_oe ? mdio_o : (phy_drive ? phy_out : 1'b1);

    mdio_master management (
        .clk       (clk_dsp),
        .rst       (rst_dsp),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (mdc),
        .mdio_o    (mdio_o),
        .mdio_oe   (mdio_oe),
        .mdio_i    (mdio)
    );

    // transmit queues, written by bench stubs in clk_dsp
    reg        report_write = 1'b0;
    reg  [8:0] report_word = 9'd0;
    wire       report_room;
    wire       report_valid, report_ready, report_frame_ready;
    wire [8:0] report_out;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(11), .FRAMED(1)) report_fifo (
        .wr_clk (clk_dsp), .wr_rst (rst_dsp), .wr_valid (report_write), .wr_ready (report_room),
        .wr_data (report_word), .wr_frame_released (report_frame_sent),
        .rd_clk (clk_tx), .rd_rst (rst_tx), .rd_valid (report_valid), .rd_ready (report_ready),
        .rd_data (report_out), .rd_frame_ready (report_frame_ready)
    );

    wire       queued_valid, queued_ready, queued_frame_ready;
    wire [8:0] queued_out;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(9), .FRAMED(1)) response_fifo (
        .wr_clk (clk_dsp), .wr_rst (rst_dsp), .wr_valid (response_valid), .wr_ready (response_ready),
        .wr_data ({response_last, response_data}), .wr_frame_released (response_frame_sent),
        .rd_clk (clk_tx), .rd_rst (rst_tx), .rd_valid (queued_valid), .rd_ready (queued_ready),
        .rd_data (queued_out), .rd_frame_ready (queued_frame_ready)
    );

    reg        data_write = 1'b0;
    reg  [8:0] data_word = 9'd0;
    wire       data_room;
    wire       data_valid, data_ready, data_frame_ready, data_released;
    wire [8:0] data_out;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(12), .FRAMED(1)) capture_fifo (
        .wr_clk (clk_dsp), .wr_rst (rst_dsp), .wr_valid (data_write), .wr_ready (data_room),
        .wr_data (data_word), .wr_frame_released (data_released),
        .rd_clk (clk_tx), .rd_rst (rst_tx), .rd_valid (data_valid), .rd_ready (data_ready),
        .rd_data (data_out), .rd_frame_ready (data_frame_ready)
    );

    wire [3:0] txd_rise, txd_fall;
    wire       txctl_rise, txctl_fall;
    wire       frame_toggle;

    host_transmit transmit (
        .clk                  (clk_tx),
        .rst                  (rst_tx),
        .report_valid         (report_valid),
        .report_ready         (report_ready),
        .report_data          (report_out[7:0]),
        .report_last          (report_out[8]),
        .report_frame_ready   (report_frame_ready),
        .response_valid       (queued_valid),
        .response_ready       (queued_ready),
        .response_data        (queued_out[7:0]),
        .response_last        (queued_out[8]),
        .response_frame_ready (queued_frame_ready),
        .capture_valid        (data_valid),
        .capture_ready        (data_ready),
        .capture_data         (data_out[7:0]),
        .capture_last         (data_out[8]),
        .capture_frame_ready  (data_frame_ready),
        .txd_rise             (txd_rise),
        .txd_fall             (txd_fall),
        .txctl_rise           (txctl_rise),
        .txctl_fall           (txctl_fall),
        .frame_toggle         (frame_toggle),
        .frames_sent_toggle   (frames_sent_toggle)
    );

    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;

    generate
        for (i = 0; i < 4; i = i + 1) begin : tx_pins
            ODDRX1F launch (.D0(txd_rise[i]), .D1(txd_fall[i]), .SCLK(clk_tx), .RST(1'b0), .Q(rgmii_txd[i]));
        end
    endgenerate

    ODDRX1F tx_ctl_launch (.D0(txctl_rise), .D1(txctl_fall), .SCLK(clk_tx), .RST(1'b0), .Q(rgmii_tx_ctl));

    rgmii_sink sink (
        .txc    (rgmii_txc),
        .tx_ctl (rgmii_tx_ctl),
        .txd    (rgmii_txd)
    );

    // bench log
    integer log_file = 0;
    integer errors = 0;

    task automatic note(input string text);
        begin
            $fwrite(log_file, "%0.1f %s\n", $realtime, text);
            $fflush(log_file);
        end
    endtask

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 50)
                note({"error ", text});
        end
    endtask

    // report and capture frame stubs
    integer report_queue [0:63];
    integer report_head = 0, report_tail = 0;
    integer report_byte = 0;
    integer data_queue [0:63];
    integer data_head = 0, data_tail = 0;
    integer data_byte = 0;
    integer data_frames = 0;
    reg [47:0] stub_host = 48'hFFFF_FFFF_FFFF;
    reg [47:0] stub_device = 48'h0200_0000_0001;
    reg [47:0] stub_capture_host = 48'h0200_0000_AA01;

    function automatic [7:0] report_byte_of(input integer serial, input integer index);
        begin
            if (index < 6)
                report_byte_of = stub_host[47 - 8*index -: 8];
            else if (index < 12)
                report_byte_of = stub_device[47 - 8*(index - 6) -: 8];
            else if (index == 12)
                report_byte_of = 8'h88;
            else if (index == 13)
                report_byte_of = 8'hB5;
            else if (index == 14 || index == 15)
                report_byte_of = 8'h01;
            else if (index == 16)
                report_byte_of = serial[15:8];
            else if (index == 17)
                report_byte_of = serial[7:0];
            else
                report_byte_of = index[7:0] ^ serial[7:0];
        end
    endfunction

    function automatic [7:0] capture_byte_of(input integer frame, input integer index);
        begin
            if (index < 6)
                capture_byte_of = stub_capture_host[47 - 8*index -: 8];
            else if (index < 12)
                capture_byte_of = stub_device[47 - 8*(index - 6) -: 8];
            else if (index == 12)
                capture_byte_of = 8'h88;
            else if (index == 13)
                capture_byte_of = 8'hB5;
            else if (index == 14)
                capture_byte_of = 8'h21;
            else if (index == 15)
                capture_byte_of = 8'h01;
            else if (index == 22)
                capture_byte_of = frame[15:8];
            else if (index == 23)
                capture_byte_of = frame[7:0];
            else
                capture_byte_of = index[7:0] + frame[7:0];
        end
    endfunction

    localparam integer REPORT_BYTES = 202;

    always @(posedge clk_dsp) begin
        if (rst_dsp) begin
            report_write <= 1'b0;
            report_byte = 0;
        end else begin
            if (report_write && report_room) begin
                report_byte = report_byte + 1;
                if (report_byte == REPORT_BYTES) begin
                    report_byte = 0;
                    report_head = report_head + 1;
                end
            end
            report_write <= report_head != report_tail;
            report_word <= {report_byte == REPORT_BYTES - 1,
                            report_byte_of(report_queue[report_head % 64], report_byte)};
        end
    end

    always @(posedge clk_dsp) begin
        if (rst_dsp) begin
            data_write <= 1'b0;
            data_byte = 0;
        end else begin
            if (data_write && data_room) begin
                data_byte = data_byte + 1;
                if (data_byte == data_queue[data_head % 64]) begin
                    data_byte = 0;
                    data_head = data_head + 1;
                    data_frames = data_frames + 1;
                end
            end
            data_write <= data_head != data_tail;
            data_word <= {data_byte == data_queue[data_head % 64] - 1, capture_byte_of(data_frames, data_byte)};
        end
    end

    // capture responder, answers after a programmed delay, or 0x11 at once while clk_sdram is in reset
    reg  [7:0]  answer_result = 8'h10;
    integer     answer_delay = 20;
    reg  [47:0] answer_cont = 48'd0;
    reg  [47:0] answer_end = 48'd0;
    reg         sdram_reset = 1'b0;
    integer     capture_wait = -1;
    reg         capture_after = 1'b0;
    reg  [47:0] held_start;
    reg  [31:0] held_count;
    reg  [11:0] held_mask;
    reg  [31:0] held_session;
    reg  [15:0] held_sequence;
    reg  [47:0] held_destination, held_source;

    always @(posedge clk_dsp) begin
        capture_done <= 1'b0;
        if (rst_dsp) begin
            capture_wait = -1;
            capture_after <= 1'b0;
        end else if (capture_after) begin
            capture_after <= 1'b0;
        end else if (capture_wait < 0) begin
            if (capture_valid === 1'b1) begin
                held_start = capture_start;
                held_count = capture_count;
                held_mask = capture_mask;
                held_session = capture_session;
                held_sequence = capture_sequence;
                held_destination = capture_destination;
                held_source = capture_source;
                note($sformatf("capture %0h %0h %0h %0h %0h %0h %0h", capture_session, capture_sequence,
                    capture_start, capture_count, capture_mask, capture_destination, capture_source));
                capture_wait = (sdram_reset || soft_reset_sdram) ? 0 : answer_delay;
            end
        end else begin
            if (!capture_valid)
                fail("capture_valid dropped before capture_done");
            if ({capture_start, capture_count, capture_mask, capture_session, capture_sequence,
                 capture_destination, capture_source} !== {held_start, held_count, held_mask, held_session,
                 held_sequence, held_destination, held_source})
                fail("capture fields changed while capture_valid was held");
            if (capture_wait == 0) begin
                capture_done <= 1'b1;
                capture_result <= (sdram_reset || soft_reset_sdram) ? 8'h11 : answer_result;
                capture_cont_tick <= answer_cont;
                capture_end_tick <= answer_end;
                capture_after <= 1'b1;
                capture_wait = -1;
            end else
                capture_wait = capture_wait - 1;
        end
    end

    // adc responder: bit 23 first selects a read, whose last 8 bits the adc drives after each falling edge
    reg [7:0]  adc_memory [0:2][0:255];
    integer    adc_bits = 0;
    integer    adc_selected = -1;
    reg [23:0] adc_word = 24'd0;
    reg        adc_read = 1'b0;
    reg [7:0]  adc_address = 8'd0;
    realtime   sclk_last = 0.0;
    real       sclk_shortest = 1.0e9;
    integer    a_index, r_index;

    initial
        for (a_index = 0; a_index < 3; a_index = a_index + 1)
            for (r_index = 0; r_index < 256; r_index = r_index + 1)
                adc_memory[a_index][r_index] = (8'h5A + 7 * r_index + 8'h40 * a_index) & 8'hFF;

    always @(adc_cs_n) begin
        if (rst_dsp)
            adc_selected = -1;
        else if ((^adc_cs_n) === 1'bx)
            fail("adc_cs_n unknown");
        else if (adc_cs_n != 3'b111 && adc_cs_n != 3'b110 && adc_cs_n != 3'b101 && adc_cs_n != 3'b011)
            fail($sformatf("more than one adc selected, cs_n %b", adc_cs_n));
        else if (adc_cs_n != 3'b111) begin
            adc_selected = !adc_cs_n[0] ? 0 : !adc_cs_n[1] ? 1 : 2;
            adc_bits = 0;
            adc_word = 24'd0;
        end else if (adc_selected >= 0) begin
            note($sformatf("spi %0d %0d %06h", adc_selected, adc_bits, adc_word));
            if (adc_bits == 24 && !adc_word[23])
                adc_memory[adc_selected][adc_word[15:8]] = adc_word[7:0];
            adc_selected = -1;
            adc_drive = 1'b0;
        end
    end

    always @(posedge adc_sclk) begin
        if (adc_selected >= 0) begin
            if (sclk_last > 0.0 && $realtime - sclk_last < sclk_shortest)
                sclk_shortest = $realtime - sclk_last;
            sclk_last = $realtime;
            adc_word = {adc_word[22:0], adc_sdio};
            adc_bits = adc_bits + 1;
            if (adc_bits == 16) begin
                adc_read = adc_word[15];
                adc_address = adc_word[7:0];
            end
            if (adc_drive && adc_sdio_oe)
                fail("adc sdio driven by both sides");
        end
    end

    always @(negedge adc_sclk) begin
        if (adc_selected >= 0 && adc_bits >= 16 && adc_bits < 24 && adc_read) begin
            adc_drive = 1'b1;
            adc_out = adc_memory[adc_selected][adc_address][23 - adc_bits];
        end else if (adc_bits >= 24)
            adc_drive = 1'b0;
    end

    // phy responder, clause 22, answers every phy address
    reg [15:0] phy_memory [0:31][0:31];
    integer    mdio_ones = 0;
    integer    mdio_bits = -1;
    reg [13:0] mdio_header = 14'd0;
    reg [15:0] mdio_value = 16'd0;
    reg [15:0] mdio_answer = 16'd0;
    reg        mdio_read = 1'b0;
    realtime   mdc_last = 0.0;
    real       mdc_shortest = 1.0e9;
    integer    p_index;

    initial
        for (p_index = 0; p_index < 32; p_index = p_index + 1)
            for (r_index = 0; r_index < 32; r_index = r_index + 1)
                phy_memory[p_index][r_index] = ((p_index << 10) ^ (r_index << 5) ^ 16'h1A2B) & 16'hFFFF;

    always @(posedge mdc) begin : phy_side
        reg bit_in;
        bit_in = mdio;
        if (mdc_last > 0.0 && $realtime - mdc_last < mdc_shortest && mdio_bits >= 0)
            mdc_shortest = $realtime - mdc_last;
        mdc_last = $realtime;
        if (mdio_bits < 0) begin
            if (bit_in === 1'b1)
                mdio_ones = mdio_ones + 1;
            else if (bit_in === 1'b0 && mdio_ones >= 32) begin
                mdio_bits = 1;
                mdio_header = 14'd0;
            end else
                mdio_ones = 0;
        end else begin
            mdio_bits = mdio_bits + 1;
            if (mdio_bits <= 14)
                mdio_header = {mdio_header[12:0], bit_in};
            if (mdio_bits == 14) begin
                mdio_read = mdio_header[11:10] == 2'b10;
                mdio_answer = phy_memory[mdio_header[9:5]][mdio_header[4:0]];
            end
            if (mdio_bits > 16 && mdio_bits <= 32)
                mdio_value = {mdio_value[14:0], bit_in};
            if (mdio_bits == 32) begin
                note($sformatf("mdio %0d %0d %0d %04h", mdio_header[11:10], mdio_header[9:5],
                    mdio_header[4:0], mdio_value));
                if (mdio_header[11:10] == 2'b01)
                    phy_memory[mdio_header[9:5]][mdio_header[4:0]] = mdio_value;
                mdio_bits = -1;
                mdio_ones = 0;
            end
        end

        // turnaround zero, then the data, each bit driven 10 ns after the edge before it is sampled
        #10;
        if (mdio_bits >= 15 && mdio_bits < 32 && mdio_read) begin
            phy_drive = 1'b1;
            phy_out = (mdio_bits == 15) ? 1'b0 : mdio_answer[31 - mdio_bits];
            if (mdio_oe)
                fail("mdio driven by both sides");
        end else
            phy_drive = 1'b0;
    end

    // monitors
    integer soft_tx_cycles = 0, soft_rx_cycles = 0;
    reg [3:0] soft_levels = 4'd0;
    integer received_pulses = 0;

    always @(posedge clk_dsp) begin
        if (!rst_dsp) begin
            if ((^{response_valid, capture_valid, soft_reset_tx, soft_reset_rx, soft_reset_sdram,
                   soft_reset_adc, phy_reset_n, rx_ready, spi_start, mdio_start}) === 1'bx)
                fail("unknown control output of host_link");
            if (soft_reset_tx)
                soft_tx_cycles = soft_tx_cycles + 1;
            else if (soft_tx_cycles > 0) begin
                note($sformatf("soft_reset_tx %0d", soft_tx_cycles));
                soft_tx_cycles = 0;
            end
            if (soft_reset_rx)
                soft_rx_cycles = soft_rx_cycles + 1;
            else if (soft_rx_cycles > 0) begin
                note($sformatf("soft_reset_rx %0d", soft_rx_cycles));
                soft_rx_cycles = 0;
            end
            if ({soft_reset_sdram, soft_reset_adc} !== soft_levels) begin
                soft_levels = {soft_reset_sdram, soft_reset_adc};
                note($sformatf("soft_reset_hold %0h", soft_levels));
            end
            if (frame_received === 1'b1)
                received_pulses = received_pulses + 1;
        end else begin
            if (response_valid === 1'b1)
                fail("response_valid during the clk_dsp reset");
            if (capture_valid === 1'b1)
                fail("capture_valid during the clk_dsp reset");
            if (rx_valid === 1'b1 && rx_ready === 1'b1)
                fail("rx transfer during the clk_dsp reset");
            if (spi_start === 1'b1 || mdio_start === 1'b1)
                fail("transfer started during the clk_dsp reset");
        end
    end

    // The received-commands FIFO clears each side with its held flop alone, which is right only
    // while the side's reset copy sets that flop at once.
    always @(posedge rgmii_rxc)
        if (receive.write_reset === 1'b1 && receive.command_fifo.wr_held !== 1'b1)
            fail("wr_held low while the FIFO's clk_rx reset is set");

    always @(posedge clk_dsp)
        if (receive.read_reset === 1'b1 && receive.command_fifo.rd_held !== 1'b1)
            fail("rd_held low while the FIFO's clk_dsp reset is set");

    // The outputs of the cycle in which the reset arrives come from before it, and host_transmit
    // takes its reset through registered copies, so the pins may run two cycles into the reset
    // before the TX_ER byte.
    integer enable_in_reset = 0;
    integer tx_reset_cycles = 0;

    always @(posedge clk_tx) begin
        if (!rst_tx && (^{txctl_rise, txctl_fall, txd_rise, txd_fall}) === 1'bx)
            fail("unknown value at the RGMII outputs");
        tx_reset_cycles = rst_tx ? tx_reset_cycles + 1 : 0;
        if (tx_reset_cycles > 2 && (report_ready === 1'b1 || queued_ready === 1'b1 || data_ready === 1'b1))
            fail($sformatf("host_transmit ready in cycle %0d of the clk_tx reset", tx_reset_cycles));
        enable_in_reset = (rst_tx && txctl_rise) ? enable_in_reset + 1 : 0;
        if (enable_in_reset > 3)
            fail($sformatf("TX_EN held for %0d cycles into the clk_tx reset", enable_in_reset));
    end

    always @(phy_reset_n)
        note($sformatf("phy_reset_n %b", phy_reset_n));

    always @(posedge rst_dsp)
        note("reset dsp");

    always @(negedge rst_dsp)
        note("release dsp");

    always @(negedge rst_rx)
        note("release rx");

    always @(negedge rst_tx)
        note("release tx");

    always @(posedge rst_tx)
        note("reset tx");

    always @(posedge rst_rx)
        note("reset rx");

    // receive pins, one line per frame
    // The line gives the rxc edges that take its first byte, its delimiter and its first data
    // byte, and the time RX_DV fell at the pins, the launch of the first half without it.
    realtime rx_ctl_changed = 0.0;
    realtime rx_edge = 0.0;
    realtime rx_first_edge = 0.0, rx_sfd_edge = -1.0, rx_data_edge = -1.0;
    reg      rx_dv = 1'b0;
    reg [3:0] rx_low = 4'd0;
    integer  rx_frames = 0;

    always @(posedge rgmii_rx_ctl or negedge rgmii_rx_ctl)
        rx_ctl_changed = $realtime;

    always @(posedge rgmii_rxc) begin
        if (rgmii_rx_ctl === 1'b1 && !rx_dv) begin
            rx_first_edge = $realtime;
            rx_sfd_edge = -1.0;
            rx_data_edge = -1.0;
        end
        if (rgmii_rx_ctl !== 1'b1 && rx_dv) begin
            note($sformatf("rx_frame %0d %0.3f %0.3f %0.3f %0.3f", rx_frames, rx_first_edge, rx_sfd_edge,
                rx_data_edge, rx_ctl_changed));
            rx_frames = rx_frames + 1;
        end
        rx_dv = (rgmii_rx_ctl === 1'b1);
        rx_low = rgmii_rxd;
        rx_edge = $realtime;
    end

    always @(negedge rgmii_rxc)
        if (rx_dv) begin
            if (rx_sfd_edge < 0.0 && {rgmii_rxd, rx_low} == 8'hD5)
                rx_sfd_edge = rx_edge;
            else if (rx_sfd_edge >= 0.0 && rx_data_edge < 0.0)
                rx_data_edge = rx_edge;
        end

    // frames dropped by the receive FIFO without a record, and the counters they reach
    always @(posedge clk_dsp) begin
        if (rx_dropped_fcs_error === 1'b1)
            note("rx_drop fcs");
        if (rx_dropped_discarded === 1'b1)
            note("rx_drop discarded");
    end

    always @(link.registers.frames_sent)
        if (!$isunknown(link.registers.frames_sent))
            note($sformatf("count FRAMES_SENT %0d", link.registers.frames_sent));

    always @(link.registers.rx_fcs_errors)
        if (!$isunknown(link.registers.rx_fcs_errors))
            note($sformatf("count RX_FCS_ERRORS %0d", link.registers.rx_fcs_errors));

    always @(link.registers.rx_discarded)
        if (!$isunknown(link.registers.rx_discarded))
            note($sformatf("count RX_DISCARDED %0d", link.registers.rx_discarded));

    // transmit pins in clk_tx edges
    // TX_EN at the pins is the ODDR output of the high phase, read half a nanosecond after the
    // edge that launched it.
    integer tx_edges = 0;
    integer tx_frames_started = 0;
    integer tx_start_edge = 0;
    reg     tx_en_seen = 1'b0;
    reg     tx_reset_seen = 1'b0;

    always @(posedge clk_tx) begin
        tx_edges = tx_edges + 1;
        if (rst_tx === 1'b1 && !tx_reset_seen)
            note($sformatf("tx_reset_first %0d", tx_edges));
        tx_reset_seen = (rst_tx === 1'b1);
        #0.5;
        if (rgmii_tx_ctl === 1'b1 && !tx_en_seen) begin
            tx_start_edge = tx_edges;
            tx_frames_started = tx_frames_started + 1;
            note($sformatf("tx_en_rise %0d %0.3f", tx_edges, $realtime - 0.5));
        end
        if (rgmii_tx_ctl !== 1'b1 && tx_en_seen)
            note($sformatf("tx_en_fall %0d %0.3f", tx_edges, $realtime - 0.5));
        tx_en_seen = (rgmii_tx_ctl === 1'b1);
    end

    // stimulus
    reg [8*256-1:0] path;
    integer stimulus = 0;
    reg [8*32-1:0] command;
    reg [8*32-1:0] word;
    integer count, value, number, limit, status, index;
    integer frame_offset = 0;
    integer end_edge;
    integer fault_at, gap;
    reg [63:0] wide, wide_end;
    real deadline, offset;

    task automatic wait_until_ns(input real limit_ns, input string what, output bit timed_out);
        begin
            timed_out = ($realtime >= limit_ns);
            if (timed_out)
                note({"timeout ", what});
        end
    endtask

    task automatic set_status(input reg [8*32-1:0] name, input reg [63:0] level);
        case (name)
            "adc_live": adc_live = level[2:0];
            "all_lost": all_lost = level[0];
            "channel_valid": channel_valid = level[11:0];
            "zc_missing": zc_missing = level[2:0];
            "tick_count": tick_count = level[47:0];
            "ring_cont_tick": ring_cont_tick = level[47:0];
            "ring_end_tick": ring_end_tick = level[47:0];
            "ring_blocks_dropped": ring_blocks_dropped = level[31:0];
            "capture_state": capture_state = level[2:0];
            "capture_state_sequence": capture_state_sequence = level[15:0];
            "capture_frames_sent": capture_frames_sent = level[31:0];
            "detections_dropped": detections_dropped = level[31:0];
            default: fail("unknown status input in the stimulus");
        endcase
    endtask

    task automatic run_command;
        bit timed_out;
        begin
            case (command)
                "frame": begin
                    status = $fscanf(stimulus, "%s %d %d %d", word, fault_at, gap, count);
                    for (index = 0; index < count; index = index + 1) begin
                        status = $fscanf(stimulus, "%h", value);
                        source.push_byte(value[7:0]);
                    end
                    if (source.fault_code(word) < 0)
                        fail("unknown fault in the stimulus");
                    source.push_frame(source.fault_code(word), fault_at, gap);
                end
                "load": begin
                    status = $fscanf(stimulus, "%s", path);
                    source.load_file(path);
                end
                "wait_idle": begin
                    deadline = $realtime + 1.0e6;
                    while ((source.queue_head != source.queue_tail || source.sending || source.gap_left > 0)
                           && $realtime < deadline)
                        @(posedge clk_dsp);
                    wait_until_ns(deadline, "wait_idle", timed_out);
                end
                "wait_frames": begin
                    status = $fscanf(stimulus, "%d %d", number, limit);
                    deadline = $realtime + limit;
                    while (sink.frame_count - frame_offset < number && $realtime < deadline)
                        @(posedge clk_dsp);
                    if (sink.frame_count - frame_offset < number)
                        note($sformatf("timeout wait_frames %0d, %0d seen", number,
                            sink.frame_count - frame_offset));
                end
                // frames that the stimulus cannot foresee, such as responses to requests sent
                // across a reset, are left out of later waits
                "frames_settle": begin
                    status = $fscanf(stimulus, "%d %d", number, limit);
                    #(limit * 1.0);
                    frame_offset = sink.frame_count - number;
                    note($sformatf("frames_settle %0d", frame_offset));
                end
                "wait": begin
                    status = $fscanf(stimulus, "%d", limit);
                    #(limit * 1.0);
                end
                "status": begin
                    status = $fscanf(stimulus, "%s %h", word, wide);
                    @(posedge clk_dsp);
                    #1;
                    set_status(word, wide);
                    repeat (4) @(posedge clk_dsp);
                end
                // The register file takes its reset through copies that are set at once, so it
                // first samples the reset `number` + 1 clk_dsp edges after the input changed.
                "status_then_reset": begin
                    status = $fscanf(stimulus, "%s %h %d %d", word, wide, number, limit);
                    @(posedge clk_dsp);
                    #1;
                    set_status(word, wide);
                    if (number > 0) begin
                        repeat (number) @(posedge clk_dsp);
                        #1;
                    end
                    board_reset = 1'b1;
                    note($sformatf("status_then_reset %0s %0h %0d", word, wide, number));
                    #0.5;
                    if (link.registers.rst !== 1'b1)
                        fail("status_then_reset, the register file is not in reset before the next edge");
                    #(limit * 1.0);
                    @(posedge clk_dsp);
                    #1 board_reset = 1'b0;
                end
                "capture_answer": begin
                    status = $fscanf(stimulus, "%h %d %h %h", value, number, wide, wide_end);
                    answer_result = value[7:0];
                    answer_delay = number;
                    answer_cont = wide[47:0];
                    answer_end = wide_end[47:0];
                end
                "sdram_reset": begin
                    status = $fscanf(stimulus, "%d", value);
                    sdram_reset = value[0];
                end
                "reset": begin
                    status = $fscanf(stimulus, "%s %d", word, limit);
                    case (word)
                        "all": begin
                            board_reset = 1'b1;
                            #(limit * 1.0);
                            @(posedge clk_dsp);
                            #1 board_reset = 1'b0;
                        end
                        "rx": begin
                            @(posedge rgmii_rxc);
                            #1 bench_reset_rx = 1'b1;
                            #(limit * 1.0);
                            @(posedge rgmii_rxc);
                            #1 bench_reset_rx = 1'b0;
                        end
                        "tx": begin
                            @(posedge clk_tx);
                            #1 bench_reset_tx = 1'b1;
                            #(limit * 1.0);
                            @(posedge clk_tx);
                            #1 bench_reset_tx = 1'b0;
                        end
                        default: fail("unknown reset in the stimulus");
                    endcase
                end
                // a clk_tx reset first sampled `value` edges before the edge at which TX_EN of
                // the next frame, `number` bytes on the wire, would fall at the pins
                "reset_tx_at": begin
                    status = $fscanf(stimulus, "%d %d %d", number, value, limit);
                    deadline = $realtime + 1.0e6;
                    count = tx_frames_started;
                    while (tx_frames_started == count && $realtime < deadline) begin
                        @(posedge clk_tx);
                        #0.7;
                    end
                    wait_until_ns(deadline, "reset_tx_at", timed_out);
                    end_edge = tx_start_edge + number;
                    if (tx_edges > end_edge - value - 1)
                        fail("reset_tx_at placed too late");
                    while (tx_edges < end_edge - value - 1) begin
                        @(posedge clk_tx);
                        #0.7;
                    end
                    #0.3 bench_reset_tx = 1'b1;
                    note($sformatf("reset_tx_at %0d %0d %0d", tx_frames_started - 1, end_edge, value));
                    #(limit * 1.0);
                    @(posedge clk_tx);
                    #1 bench_reset_tx = 1'b0;
                end
                "wait_reset_end": begin
                    status = $fscanf(stimulus, "%s %d", word, limit);
                    deadline = $realtime + limit;
                    case (word)
                        "rx": begin
                            while (!rst_rx && $realtime < deadline) @(posedge rgmii_rxc);
                            while (rst_rx && $realtime < deadline) @(posedge rgmii_rxc);
                        end
                        "tx": begin
                            while (!rst_tx && $realtime < deadline) @(posedge clk_tx);
                            while (rst_tx && $realtime < deadline) @(posedge clk_tx);
                            @(posedge clk_dsp);
                        end
                        default: begin
                            while (!rst_dsp && $realtime < deadline) @(posedge clk_dsp);
                            while (rst_dsp && $realtime < deadline) @(posedge clk_dsp);
                        end
                    endcase
                    wait_until_ns(deadline, {"wait_reset_end ", word}, timed_out);
                end
                "wait_rx_bytes": begin
                    status = $fscanf(stimulus, "%d %d", number, limit);
                    deadline = $realtime + limit;
                    while (!(source.sending && source.bytes_sent >= number) && $realtime < deadline)
                        @(posedge rgmii_rxc);
                    wait_until_ns(deadline, "wait_rx_bytes", timed_out);
                end
                "wait_tx_bytes": begin
                    status = $fscanf(stimulus, "%d %d", number, limit);
                    deadline = $realtime + limit;
                    while (!(sink.in_frame && sink.length > number) && $realtime < deadline)
                        @(posedge clk_tx);
                    wait_until_ns(deadline, "wait_tx_bytes", timed_out);
                end
                "report": begin
                    status = $fscanf(stimulus, "%d", value);
                    report_queue[report_tail % 64] = value;
                    report_tail = report_tail + 1;
                    note($sformatf("report_queued %0d", value));
                end
                "capture_frame": begin
                    status = $fscanf(stimulus, "%d", value);
                    data_queue[data_tail % 64] = value;
                    data_tail = data_tail + 1;
                    note($sformatf("capture_frame_queued %0d", value));
                end
                "dump_config": begin
                    note($sformatf("config %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h",
                        thresh_0, thresh_1, thresh_2, thresh_3, mask_ratio, alpha, epoch_hops, hold_hops,
                        merge_tol, zc_adc_latency, zc_glitch, host_mac, device_mac,
                        {soft_reset_sdram, soft_reset_adc}));
                end
                "mark": begin
                    status = $fscanf(stimulus, "%s", word);
                    note($sformatf("mark %0s", word));
                end
                "ppm": begin
                    status = $fscanf(stimulus, "%f", offset);
                    source.set_ppm(offset);
                end
                default: fail($sformatf("unknown stimulus command %0s", command));
            endcase
        end
    endtask

    initial begin
        if (!$value$plusargs("log=%s", path)) begin
            $display("FAIL no +log");
            $finish;
        end
        log_file = $fopen(path, "w");
        if ($value$plusargs("wire=%s", path))
            sink.open_log(path);
        if ($value$plusargs("source=%s", path))
            source_record.open_log(path);
        if (!$value$plusargs("stimulus=%s", path)) begin
            $display("FAIL no +stimulus");
            $finish;
        end
        stimulus = $fopen(path, "r");
        if (stimulus == 0) begin
            $display("FAIL cannot open the stimulus");
            $finish;
        end
        // The power-up level is written here as well, because a four-state simulator starts
        // phy_reset_n at its initial value without an event that the monitor below could see.
        note($sformatf("phy_reset_n %b", phy_reset_n));

        while ($fscanf(stimulus, "%s", command) == 1 && command != "end")
            run_command();

        note($sformatf("frame_received %0d", received_pulses));
        note($sformatf("sclk_shortest %0.1f", sclk_shortest));
        note($sformatf("mdc_shortest %0.1f", mdc_shortest));
        note($sformatf("end errors %0d", errors));
        $fclose(log_file);
        $display("DONE errors %0d", errors);
        $finish;
    end

    // one unknown pulse on a control output, which a four-state run must report
    initial
        if ($test$plusargs("plant_unknown")) begin
            #5us;
            force phy_reset_n = 1'bx;
            #100;
            release phy_reset_n;
        end

    initial begin
        #40ms;
        note("timeout simulation");
        $fclose(log_file);
        $display("FAIL time limit");
        $finish;
    end

endmodule

`default_nettype wire
