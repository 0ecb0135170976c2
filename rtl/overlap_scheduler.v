`default_nettype none

`ifndef PLC_WINDOW_HEX
`ifdef PLC_GEN_DIR
`define PLC_WINDOW_HEX {`PLC_GEN_DIR, "/window.hex"}
`else
`define PLC_WINDOW_HEX "rtl/generated/window.hex"
`endif
`endif

module overlap_scheduler #(
    parameter integer BLANKER = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         cond_strobe,
    input  wire [47:0]  cond_count,
    input  wire [11:0]  cond_valid,
    output reg  [10:0]  rd_addr,
    input  wire [203:0] rd_data,
    output reg          win_valid,
    output reg          win_first,
    output reg  [15:0]  win_sample,
    output reg  [3:0]   win_channel,
    output reg  [47:0]  win_start,
    output reg  [10:0]  win_inv_first,
    output reg  [10:0]  win_inv_end,
    output reg          hop_overrun,
    input  wire [11:0]  blank_enable,
    input  wire [1:0]   blank_k,
    input  wire [11:0]  blank_t_min,
    input  wire [5:0]   blank_hold,
    input  wire [9:0]   blank_budget,
    output wire         win_blanked,
    output wire         blank_counted
);

    // conditioned stream
    // The stream is registered on entry and the block end is decoded into a flop of its own,
    // because the conditioners are placed apart from the scheduler. The count and valid bits
    // are used two cycles after the strobe, which holds because ticks are at least 25 cycles apart.
    reg        strobe_in;
    reg        strobe;
    reg        block_end;
    reg [47:0] count;
    reg [11:0] valid;

    always @(posedge clk) begin
        count <= cond_count;
        valid <= cond_valid;
    end

    always @(posedge clk)
        if (rst) begin
            strobe_in <= 1'b0;
            strobe <= 1'b0;
            block_end <= 1'b0;
        end else begin
            strobe_in <= cond_strobe;
            strobe <= strobe_in;
            block_end <= strobe_in && count[8:0] == 9'd511;
        end

    // hop ready when tick 512H + 1023 is written
    // The first block end after reset makes no window, because the half before it was never
    // written. A test of the count instead would lose the window that ends after the wrap.
    reg  started;
    wire ready = block_end && started;

    always @(posedge clk)
        if (rst)
            started <= 1'b0;
        else if (block_end)
            started <= 1'b1;

    reg        pending;
    reg        busy;
    wire       accept = ready && !pending && !busy;
    reg        accept_late;
    reg [47:0] pending_start;

    // invalid positions per channel, tracked in half windows as samples are written
    wire [131:0] info_first;
    wire [131:0] info_end;

    genvar c;
    generate
        for (c = 0; c < 12; c = c + 1) begin : channel

            reg       seen;
            reg [8:0] first;
            reg [8:0] last;
            reg       seen_before;
            reg [8:0] first_before;
            reg [8:0] last_before;
            reg       seen_prior;
            reg [8:0] first_prior;
            reg [8:0] last_prior;
            reg [10:0] window_first;
            reg [10:0] window_end;

            wire       invalid   = !valid[c];
            wire       seen_now  = seen || invalid;
            wire [8:0] first_now = invalid && !seen ? count[8:0] : first;
            wire [8:0] last_now  = invalid ? count[8:0] : last;

            // The window bounds are taken in the cycle after the accepting tick, from the two
            // half windows as they stand after it, because accept reaches all twelve channels.
            // They are first read four cycles later.
            always @(posedge clk) begin
                if (rst) begin
                    seen         <= 1'b0;
                    first        <= 9'd0;
                    last         <= 9'd0;
                    seen_before  <= 1'b0;
                    first_before <= 9'd0;
                    last_before  <= 9'd0;
                    seen_prior   <= 1'b0;
                    first_prior  <= 9'd0;
                    last_prior   <= 9'd0;
                    window_first <= 11'd1024;
                    window_end   <= 11'd0;
                end else begin
                    if (strobe) begin
                        if (block_end) begin
                            seen         <= 1'b0;
                            seen_before  <= seen_now;
                            first_before <= first_now;
                            last_before  <= last_now;
                            seen_prior   <= seen_before;
                            first_prior  <= first_before;
                            last_prior   <= last_before;
                        end else begin
                            seen  <= seen_now;
                            first <= first_now;
                            last  <= last_now;
                        end
                    end

                    if (accept_late) begin
                        window_first <= seen_prior  ? {2'b00, first_prior}
                                      : seen_before ? {2'b01, first_before}
                                      : 11'd1024;
                        window_end   <= seen_before ? {2'b01, last_before} + 11'd1
                                      : seen_prior  ? {2'b00, last_prior} + 11'd1
                                      : 11'd0;
                    end
                end
            end

            assign info_first[11*c +: 11] = window_first;
            assign info_end[11*c +: 11]   = window_end;
        end
    endgenerate

    // queue and grid
    // Every window starts on a slot boundary of the free-running counter, so windows are a multiple of 1,024 cycles apart.
    reg  [9:0]  slot;
    reg         slot_last;
    reg         next_hop;
    reg  [3:0]  channel_now;
    reg  [47:0] hop_start;
    wire [9:0]  slot_next = rst ? 10'd0 : slot + 10'd1;
    wire [47:0] hop_start_next = rst ? 48'd0 : next_hop ? pending_start : hop_start;

    // The last slot and the hop start are decoded at slot 1022, to keep the slot compare out
    // of the read address. busy and channel_now move only at slot 1023, and pending can only
    // be set by an accept in the cycle between.
    always @(posedge clk) begin
        slot      <= slot_next;
        slot_last <= !rst && slot == 10'd1022;
        next_hop  <= !rst && slot == 10'd1022 && !(busy && channel_now != 4'd11) && (pending || accept);
        hop_start <= hop_start_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            accept_late   <= 1'b0;
            pending       <= 1'b0;
            pending_start <= 48'd0;
            busy          <= 1'b0;
            channel_now   <= 4'd0;
            hop_overrun   <= 1'b0;
        end else begin
            hop_overrun <= ready && (pending || busy);
            accept_late <= accept;

            if (accept) begin
                pending       <= 1'b1;
                pending_start <= {count[47:9] - 39'd1, 9'd0};
            end

            if (slot_last) begin
                if (busy && channel_now != 4'd11) begin
                    channel_now <= channel_now + 4'd1;
                end else if (pending) begin
                    busy        <= 1'b1;
                    channel_now <= 4'd0;
                    pending     <= 1'b0;
                end else begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // read stage
    // The buffer is addressed from the next grid state, a cycle ahead of the window
    // position, so the sample select has a register of its own.
    reg       valid_a, first_a, read_valid_b;
    reg [3:0] channel_a;
    reg [9:0] position_a, read_position_b;

    always @(posedge clk) begin
        rd_addr         <= hop_start_next[10:0] + {1'b0, slot_next};
        position_a      <= slot;
        read_position_b <= position_a;
    end

    always @(posedge clk)
        if (rst) begin
            valid_a      <= 1'b0;
            first_a      <= 1'b0;
            read_valid_b <= 1'b0;
        end else begin
            valid_a      <= busy;
            first_a      <= busy && slot == 10'd0;
            channel_a    <= channel_now;
            read_valid_b <= valid_a;
        end

    // sample select
    // The buffer outputs are registered once before the channel select, because the block RAM clock-to-out takes most of a cycle.
    reg         [203:0] data_b;
    reg  signed  [15:0] sample_c;
    // Each group of sample bits has its own copy of the channel, to keep the select's fan-out short.
    (* keep *) reg [3:0] channel_select [0:3];
    wire        [16:0] selected;

    // each group supplies only its own bits of the sample
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] group_0 = data_b[17*channel_select[0] +: 17];
    wire [16:0] group_1 = data_b[17*channel_select[1] +: 17];
    wire [16:0] group_2 = data_b[17*channel_select[2] +: 17];
    wire [16:0] group_3 = data_b[17*channel_select[3] +: 17];
    /* verilator lint_on UNUSEDSIGNAL */

    assign selected = {group_3[16:15], group_2[14:10], group_1[9:5], group_0[4:0]};

    always @(posedge clk) begin
        channel_select[0] <= channel_a;
        channel_select[1] <= channel_a;
        channel_select[2] <= channel_a;
        channel_select[3] <= channel_a;
        data_b            <= rd_data;
        sample_c          <= selected[16] ? selected[15:0] : 16'd0;
    end

    // window stream, stage a
    wire        stream_valid_a;
    wire        stream_first_a;
    wire [3:0]  stream_channel_a;
    wire [9:0]  stream_position_a;
    wire [15:0] stream_sample_c;
    wire        stream_blanked_c;
    wire        stream_counted_c;

    generate
        if (BLANKER != 0) begin : blanking
            reg read_valid_c, read_first_half_c;

            always @(posedge clk) begin
                read_valid_c      <= selected[16] && read_valid_b;
                read_first_half_c <= read_valid_b && !read_position_b[9];
            end

            impulse_blanker blanker (
                .clk             (clk),
                .rst             (rst),
                .slot            (slot),
                .busy            (busy),
                .channel         (channel_now),
                .next_hop        (next_hop),
                .hop_overrun     (hop_overrun),
                .blank_enable    (blank_enable),
                .blank_k         (blank_k),
                .blank_t_min     (blank_t_min),
                .blank_hold      (blank_hold),
                .blank_budget    (blank_budget),
                .read_sample     (sample_c),
                .read_valid      (read_valid_c),
                .read_first_half (read_first_half_c),
                .out_valid       (stream_valid_a),
                .out_first       (stream_first_a),
                .out_channel     (stream_channel_a),
                .out_position    (stream_position_a),
                .out_sample      (stream_sample_c),
                .out_blanked     (stream_blanked_c),
                .out_counted     (stream_counted_c)
            );

            /* verilator lint_off UNUSEDSIGNAL */
            wire read_unused = &{1'b0, first_a, read_position_b[8:0]};
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : direct
            assign stream_valid_a    = valid_a;
            assign stream_first_a    = first_a;
            assign stream_channel_a  = channel_a;
            assign stream_position_a = position_a;
            assign stream_sample_c   = sample_c;
            assign stream_blanked_c  = 1'b0;
            assign stream_counted_c  = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire blank_unused = &{1'b0, blank_enable, blank_k, blank_t_min, blank_hold, blank_budget,
                                  read_valid_b, read_position_b};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // window rom
    reg [17:0] window_rom [0:1023];
    reg [17:0] coefficient_b;
    reg signed [17:0] coefficient_c;

    initial $readmemh(`PLC_WINDOW_HEX, window_rom);

    always @(posedge clk) begin
        coefficient_b <= window_rom[stream_position_a];
        coefficient_c <= coefficient_b;
    end

    // multiply, round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [35:0] window_product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [33:0] product_e = window_product[33:0];

    // Halves round to even. The limits are tested on the quotient and the round-up bit, so
    // the increment runs beside the compare.
    wire signed [16:0] quotient_e = product_e[33:17];
    wire               round_e = product_e[16] && (product_e[15:0] != 16'd0 || product_e[17]);
    wire               above_e = !quotient_e[16] && (quotient_e[15] || (round_e && &quotient_e[14:0]));
    wire               below_e = quotient_e[16] && !quotient_e[15];

    // the multiplier's operand registers take the place of the stage d registers
    dsp_mult18 multiply_window (.clk(clk), .enable(1'b1),
                                .a({{2{stream_sample_c[15]}}, stream_sample_c}), .b(coefficient_c),
                                .product(window_product));

    // window bounds of the channel, selected in two steps
    // The bounds are read from stage c on. No accept can fall between stage c and the
    // load at stage e, because the grid is busy from the cycle before stage a.
    reg       valid_b, valid_c, valid_d, valid_e;
    reg       first_b, first_c, first_d, first_e;
    reg [3:0] channel_b, channel_c, channel_d, channel_e;
    reg       blanked_d, blanked_e, counted_d, counted_e;
    reg       blanked_window, counted_window;
    (* keep *) reg [1:0] bounds_low [0:1];
    (* keep *) reg [1:0] bounds_high [0:1];
    reg [10:0] group_first [0:2];
    reg [10:0] group_end [0:2];
    reg [10:0] bounds_first;
    reg [10:0] bounds_end;

    always @(posedge clk) begin
        bounds_low[0]  <= channel_b[1:0];
        bounds_low[1]  <= channel_b[1:0];
        bounds_high[0] <= channel_c[3:2];
        bounds_high[1] <= channel_c[3:2];
    end

    integer group;

    always @(posedge clk) begin
        for (group = 0; group < 3; group = group + 1) begin
            group_first[group] <= info_first[11*{group[1:0], bounds_low[0]} +: 11];
            group_end[group]   <= info_end[11*{group[1:0], bounds_low[1]} +: 11];
        end
        bounds_first <= group_first[bounds_high[0]];
        bounds_end   <= group_end[bounds_high[1]];
    end

    always @(posedge clk) begin
        if (rst) begin
            {valid_b, valid_c, valid_d, valid_e} <= 4'd0;
            {first_b, first_c, first_d, first_e} <= 4'd0;
            {blanked_d, blanked_e, blanked_window} <= 3'd0;
            {counted_d, counted_e, counted_window} <= 3'd0;
            win_valid     <= 1'b0;
            win_first     <= 1'b0;
            win_sample    <= 16'd0;
            win_channel   <= 4'd0;
            win_start     <= 48'd0;
            win_inv_first <= 11'd1024;
            win_inv_end   <= 11'd0;
        end else begin
            valid_b   <= stream_valid_a;
            first_b   <= stream_first_a;
            channel_b <= stream_channel_a;
            valid_c   <= valid_b;
            first_c   <= first_b;
            channel_c <= channel_b;
            valid_d   <= valid_c;
            first_d   <= first_c;
            channel_d <= channel_c;
            valid_e   <= valid_d;
            first_e   <= first_d;
            channel_e <= channel_d;
            blanked_d <= stream_blanked_c;
            blanked_e <= blanked_d;
            counted_d <= stream_counted_c;
            counted_e <= counted_d;

            win_valid      <= valid_e;
            win_first      <= first_e;
            blanked_window <= blanked_e;
            counted_window <= counted_e;
            win_sample     <= above_e ? 16'h7fff : below_e ? 16'h8000 : quotient_e[15:0] + {15'd0, round_e};
            if (first_e) begin
                win_channel   <= channel_e;
                win_start     <= hop_start;
                win_inv_first <= bounds_first;
                win_inv_end   <= bounds_end;
            end
        end
    end

    assign win_blanked   = blanked_window;
    assign blank_counted = counted_window;

endmodule

`default_nettype wire
