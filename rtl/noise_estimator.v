`default_nettype none

module noise_estimator (
    input  wire         clk,
    input  wire         rst,

    input  wire         fft_valid,
    input  wire         fft_first,
    input  wire [17:0]  fft_re,
    input  wire [17:0]  fft_im,
    input  wire [3:0]   fft_channel,
    input  wire [47:0]  fft_start,
    input  wire [10:0]  fft_inv_first,
    input  wire [10:0]  fft_inv_end,

    input  wire         hold_strobe,
    input  wire [3:0]   hold_channel,
    input  wire [1:0]   hold_mode,

    input  wire [2:0]   alpha,
    input  wire [7:0]   epoch_hops,
    input  wire [11:0]  mask_ratio,
    input  wire [11:0]  hold_hops,

    output reg          y_valid,
    output reg          y_first,
    output reg  [17:0]  y_re,
    output reg  [17:0]  y_im,
    output reg  [3:0]   y_channel,
    output reg  [47:0]  y_start,
    output reg  [10:0]  y_inv_first,
    output reg  [10:0]  y_inv_end,
    output reg          y_done,
    output reg  [191:0] y_norm
);

`include "plc_params.vh"

    localparam signed [9:0] SHIFT_BASE = 10'sd27 - Y_GAIN[9:0];

    function [9:0] bit_reverse;
        input [9:0] value;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1)
                bit_reverse[i] = value[9 - i];
        end
    endfunction

    function [5:0] length_13;
        input [12:0] value;
        integer i;
        begin
            length_13 = 6'd0;
            for (i = 0; i < 13; i = i + 1)
                if (value[i])
                    length_13 = i[5:0] + 6'd1;
        end
    endfunction

    function [2:0] length_4;
        input [3:0] value;
        begin
            if (value[3])
                length_4 = 3'd4;
            else if (value[2])
                length_4 = 3'd3;
            else if (value[1])
                length_4 = 3'd2;
            else
                length_4 = {2'd0, value[0]};
        end
    endfunction

    // PACK exponent from the bit length of 4-bit groups, kept shallow for timing
    function [4:0] exponent_of;
        input [10:0] any;
        input [32:0] lengths;
        reg   [5:0]  upper;
        reg   [5:0]  middle;
        reg   [5:0]  lower;
        reg   [5:0]  length;
        begin
            if (any[10])
                upper = 6'd40 + {3'd0, lengths[32:30]};
            else if (any[9])
                upper = 6'd36 + {3'd0, lengths[29:27]};
            else
                upper = 6'd32 + {3'd0, lengths[26:24]};
            if (any[7])
                middle = 6'd28 + {3'd0, lengths[23:21]};
            else if (any[6])
                middle = 6'd24 + {3'd0, lengths[20:18]};
            else if (any[5])
                middle = 6'd20 + {3'd0, lengths[17:15]};
            else
                middle = 6'd16 + {3'd0, lengths[14:12]};
            if (any[3])
                lower = 6'd12 + {3'd0, lengths[11:9]};
            else if (any[2])
                lower = 6'd8 + {3'd0, lengths[8:6]};
            else if (any[1])
                lower = 6'd4 + {3'd0, lengths[5:3]};
            else if (any[0])
                lower = {3'd0, lengths[2:0]};
            else
                lower = 6'd0;
            if (any[10:8] != 3'd0)
                length = upper;
            else if (any[7:4] != 4'd0)
                length = middle;
            else
                length = lower;
            exponent_of = length > 6'd13 ? length[4:0] - 5'd13 : 5'd0;
        end
    endfunction

    // bit length of a 40-bit value from the lengths of its 4-bit groups
    function [5:0] length_of;
        input [9:0]  any;
        input [29:0] lengths;
        reg   [5:0]  upper;
        reg   [5:0]  lower;
        integer g;
        begin
            upper = 6'd0;
            lower = 6'd0;
            for (g = 0; g < 5; g = g + 1) begin
                if (any[g])
                    lower = 6'd4 * g[5:0] + {3'd0, lengths[3 * g +: 3]};
                if (any[g + 5])
                    upper = 6'd4 * (g[5:0] + 6'd5) + {3'd0, lengths[3 * g + 15 +: 3]};
            end
            length_of = any[9:5] != 5'd0 ? upper : lower;
        end
    endfunction

    // g = max(0, floor((bitlength(F) - 1) / 2))
    function [5:0] gain_of;
        input [17:0] code;
        reg [5:0] length;
        begin
            if (code[17:13] != 5'd0)
                length = {1'b0, code[17:13]} + 6'd13;
            else
                length = length_13(code[12:0]);
            gain_of = length == 6'd0 ? 6'd0 : (length - 6'd1) >> 1;
        end
    endfunction

    // input delay, long enough for the epoch divider
    wire        window_start = fft_valid & fft_first;
    reg  [5:0]  delay_pointer;
    wire [35:0] delay_word;
    reg  [5:0]  lead_count;

    noise_ram #(.WIDTH(36), .DEPTH(64), .ADDRESS_BITS(6)) delay_line (
        .clk(clk),
        .write_enable(1'b1),
        .write_address(delay_pointer),
        .write_data({fft_re, fft_im}),
        .read_address(delay_pointer + 6'd2),
        .read_data(delay_word)
    );

    always @(posedge clk)
        if (rst) begin
            delay_pointer <= 6'd0;
            lead_count <= 6'd0;
        end else begin
            delay_pointer <= delay_pointer + 6'd1;
            if (window_start)
                lead_count <= 6'd63;
            else if (lead_count != 6'd0)
                lead_count <= lead_count - 6'd1;
        end

    // window header
    reg [3:0]  slot_channel;
    reg [15:0] slot_select;
    reg [47:0] slot_start;
    reg [10:0] slot_inv_first;
    reg [10:0] slot_inv_end;
    reg        slot_all_valid;
    reg [2:0]  slot_alpha;
    reg [7:0]  slot_epoch;
    reg [11:0] slot_mask_ratio;
    reg [11:0] slot_hold_hops;

    always @(posedge clk)
        if (window_start) begin
            slot_channel <= fft_channel;
            slot_select <= 16'd1 << fft_channel;
            slot_start <= fft_start;
            slot_inv_first <= fft_inv_first;
            slot_inv_end <= fft_inv_end;
            slot_all_valid <= fft_inv_first == 11'd1024;
            slot_alpha <= alpha;
            slot_epoch <= epoch_hops;
            slot_mask_ratio <= mask_ratio;
            slot_hold_hops <= hold_hops;
        end

    // epoch divider, H mod (2 EPOCH_HOPS)
    reg  [38:0] divide_dividend;
    reg  [8:0]  divide_remainder;
    reg  [8:0]  divide_divisor;
    reg  [5:0]  divide_count;
    reg         header_read;
    reg         header_delta;
    reg         header_write;
    reg         header_decide;
    reg         header_store;
    wire [9:0]  divide_trial = {divide_remainder, divide_dividend[38]};
    wire [8:0]  divide_less = divide_trial[8:0] - divide_divisor;
    wire        divide_fits = divide_trial >= {1'b0, divide_divisor};

    always @(posedge clk)
        if (window_start) begin
            divide_dividend <= fft_start[47:9];
            divide_divisor <= {epoch_hops, 1'b0};
            divide_remainder <= 9'd0;
        end else if (divide_count != 6'd0) begin
            divide_dividend <= {divide_dividend[37:0], 1'b0};
            divide_remainder <= divide_fits ? divide_less : divide_trial[8:0];
        end

    always @(posedge clk)
        if (rst) begin
            divide_count <= 6'd0;
            header_read <= 1'b0;
            header_delta <= 1'b0;
            header_write <= 1'b0;
            header_decide <= 1'b0;
            header_store <= 1'b0;
        end else begin
            if (window_start)
                divide_count <= 6'd39;
            else if (divide_count != 6'd0)
                divide_count <= divide_count - 6'd1;
            header_read <= divide_count == 6'd1 && !window_start;
            header_delta <= header_read;
            header_write <= header_delta;
            header_decide <= header_write;
            header_store <= header_decide;
        end

    // hold state per channel: guard bits, warm-up count, last window index, and 15 bits
    // a mode (last reference, hold or release pending, recorded snapshot, hops left)
    localparam integer ROW_BITS = 110;
    localparam [6:0]   WARMUP = WARMUP_HOPS[6:0];
    localparam [12:0]  GUARD = GUARD_HOPS[12:0];

    reg  [ROW_BITS-1:0] hold_ram [0:15];
    reg  [15:0] hold_fresh;
    reg  [63:0] detection;
    reg  [ROW_BITS-1:0] hold_row;
    reg  [ROW_BITS-1:0] hold_applied;
    reg  [ROW_BITS-1:0] hold_current;
    reg  [ROW_BITS-1:0] hold_next;
    reg  [ROW_BITS-1:0] hold_store;
    reg  [12:0] hold_delta;
    reg  [3:0]  detection_sample;
    reg         slot_older;
    reg         slot_refresh;
    reg         slot_warming;
    reg  [2:0]  slot_step;
    reg  [3:0]  slot_held;
    reg  [3:0]  slot_release;
    reg  [3:0]  slot_refidx;
    reg  [3:0]  header_held;
    reg  [3:0]  header_release;
    reg  [3:0]  header_refidx;
    wire [38:0] window_index = slot_start[47:9];
    wire [38:0] window_step = window_index - hold_row[98:60];
    wire [6:0]  warm_count = hold_current[105:99];
    wire [5:0]  warm_length = length_13({6'd0, warm_count});
    wire [3:0]  detection_row = detection[{slot_channel, 2'b00} +: 4];
    wire        epoch_zero = slot_epoch == 8'd0;
    wire        epoch_odd = divide_remainder >= {1'b0, slot_epoch};

    // The fresh bit of the channel is registered on every cycle. slot_channel is set at the
    // window start and hold_fresh changes only at header_store or reset, each far enough
    // from header_read, so the bit is current when hold_row takes it.
    reg slot_fresh;

    always @(posedge clk)
        slot_fresh <= hold_fresh[slot_channel];

    // a detection starts a hold only outside a hold and its guard, and never restarts one
    always @(*) begin : hold_apply
        integer m;
        reg [11:0] count;
        reg        snap;
        reg        pending;
        for (m = 0; m < 4; m = m + 1) begin
            count = hold_row[15 * m +: 12];
            snap = hold_row[15 * m + 12];
            pending = hold_row[15 * m + 13];
            if (detection_sample[m] && slot_hold_hops != 12'd0 && !pending && !hold_row[106 + m]) begin
                snap = hold_row[15 * m + 14];
                count = slot_hold_hops;
                pending = 1'b1;
            end
            hold_applied[15 * m +: 15] = {1'b0, pending, snap, count};
        end
        hold_applied[109:60] = hold_row[109:60];
    end

    // The compare and the difference with hold_delta are taken when hold_current is loaded,
    // a cycle ahead of the decision, because they otherwise sat in front of hold_store. Both
    // counts that hold_apply can pick are compared, and the pick is made last.
    reg [3:0]  current_within;
    reg [47:0] current_remaining;

    always @(posedge clk)
        if (header_write) begin : hold_compare
            integer m;
            reg     started;
            for (m = 0; m < 4; m = m + 1) begin
                started = detection_sample[m] && slot_hold_hops != 12'd0 && !hold_row[15 * m + 13] &&
                          !hold_row[106 + m];
                current_within[m] <= started ? hold_delta <= {1'b0, slot_hold_hops}
                                             : hold_delta <= {1'b0, hold_row[15 * m +: 12]};
                current_remaining[12 * m +: 12] <= started ? slot_hold_hops - hold_delta[11:0]
                                                           : hold_row[15 * m +: 12] - hold_delta[11:0];
            end
        end

    always @(*) begin : hold_update
        integer m;
        reg [11:0] count;
        reg        snap;
        reg        pending;
        reg        held;
        reg        guarded;
        reg        release_now;
        reg        reference;
        for (m = 0; m < 4; m = m + 1) begin
            count = hold_current[15 * m +: 12];
            snap = hold_current[15 * m + 12];
            pending = hold_current[15 * m + 13];
            held = pending && current_within[m];
            guarded = hold_current[106 + m] && current_within[m];
            count = held || guarded ? current_remaining[12 * m +: 12] : 12'd0;
            release_now = pending && !held && slot_all_valid;
            reference = pending ? snap : slot_older;

            // the release window is the first of the guard, and the count then holds its hops left
            if (release_now) begin
                pending = 1'b0;
                guarded = 1'b1;
                count = GUARD[11:0];
            end
            hold_next[15 * m +: 15] = {reference, pending, snap, count};
            hold_next[106 + m] = guarded;
            header_held[m] = held;
            header_release[m] = release_now;
            header_refidx[m] = reference;
        end
        hold_next[98:60] = window_index;
        hold_next[105:99] = warm_count + {6'd0, slot_all_valid && warm_count != WARMUP};
    end

    always @(posedge clk) begin
        if (header_read) begin
            hold_row <= slot_fresh ? {ROW_BITS{1'b0}} : hold_ram[slot_channel];
            detection_sample <= detection_row;
            slot_older <= epoch_zero || !epoch_odd;
            slot_refresh <= !epoch_zero && (divide_remainder == 9'd0 || divide_remainder == {1'b0, slot_epoch});
        end
        if (header_delta)
            hold_delta <= window_step[38:13] != 26'd0 ? 13'h1fff : window_step[12:0];
        if (header_write)
            hold_current <= hold_applied;
        if (header_decide) begin
            hold_store <= hold_next;
            slot_warming <= warm_count != WARMUP;
            slot_step <= warm_count != WARMUP && warm_length < {3'd0, slot_alpha} ? warm_length[2:0] : slot_alpha;
            slot_held <= header_held;
            slot_release <= header_release;
            slot_refidx <= header_refidx;
        end
        if (header_store)
            hold_ram[slot_channel] <= hold_store;
    end

    // a detection is applied at the channel's next window
    always @(posedge clk) begin : detection_update
        integer c;
        if (rst) begin
            detection <= 64'd0;
            hold_fresh <= 16'hffff;
        end else begin
            // Only the sampled bits are cleared, so a strobe in the same cycles is kept. Each
            // slice clears itself under a one-hot copy of slot_channel, to keep the 64-to-4
            // select out of the 64 flops.
            if (header_write)
                for (c = 0; c < 16; c = c + 1)
                    if (slot_select[c])
                        detection[4 * c +: 4] <= detection[4 * c +: 4] & ~detection_sample;
            if (header_store)
                hold_fresh[slot_channel] <= 1'b0;
            if (hold_strobe)
                detection[{hold_channel, hold_mode}] <= 1'b1;
        end
    end

    // window under way
    reg        cur_loaded;
    reg [3:0]  cur_channel;
    reg [15:0] cur_select;
    reg [47:0] cur_start;
    reg [10:0] cur_inv_first;
    reg [10:0] cur_inv_end;
    reg        cur_all_valid;
    reg [2:0]  cur_step;
    reg [11:0] cur_mask_ratio;
    reg        cur_older;
    reg        cur_refresh;
    reg [3:0]  cur_held;
    reg [3:0]  cur_release;
    reg [3:0]  cur_refidx;
    reg        cur_warming;
    reg [3:0]  cur_fresh_live;
    reg [3:0]  cur_fresh_snap0;
    reg [3:0]  cur_fresh_snap1;

    // noise memory entries of a (channel, mode) read as zero until a window writes them all
    reg [63:0] fresh_live;
    reg [63:0] fresh_snap0;
    reg [63:0] fresh_snap1;
    wire       cur_load = lead_count == 6'd1;
    wire [3:0] wrote_live = {4{cur_loaded & cur_all_valid}} & ~cur_held;
    wire [3:0] wrote_snap0 = wrote_live & (cur_release | {4{cur_warming}} | {4{cur_refresh & cur_older}});
    wire [3:0] wrote_snap1 = wrote_live & (cur_release | {4{cur_warming}} | {4{cur_refresh & ~cur_older}});
    wire [3:0] same_channel = {4{cur_loaded && cur_channel == slot_channel}};

    always @(posedge clk)
        if (cur_load) begin
            cur_channel <= slot_channel;
            cur_start <= slot_start;
            cur_inv_first <= slot_inv_first;
            cur_inv_end <= slot_inv_end;
            cur_all_valid <= slot_all_valid;
            cur_step <= slot_step;
            cur_mask_ratio <= slot_mask_ratio;
            cur_older <= slot_older;
            cur_refresh <= slot_refresh;
            cur_held <= slot_held;
            cur_release <= slot_release;
            cur_refidx <= slot_refidx;
            cur_warming <= slot_warming;
            cur_select <= 16'd1 << slot_channel;
            cur_fresh_live <= fresh_live[{slot_channel, 2'b00} +: 4] & ~(same_channel & wrote_live);
            cur_fresh_snap0 <= fresh_snap0[{slot_channel, 2'b00} +: 4] & ~(same_channel & wrote_snap0);
            cur_fresh_snap1 <= fresh_snap1[{slot_channel, 2'b00} +: 4] & ~(same_channel & wrote_snap1);
        end

    always @(posedge clk)
        if (rst) begin
            cur_loaded <= 1'b0;
            fresh_live <= {64{1'b1}};
            fresh_snap0 <= {64{1'b1}};
            fresh_snap1 <= {64{1'b1}};
        end else if (cur_load) begin : fresh_clear
            // a one-hot copy of cur_channel picks the slices, so no decode sits in front of them
            integer c;
            cur_loaded <= 1'b1;
            for (c = 0; c < 16; c = c + 1)
                if (cur_select[c]) begin
                    fresh_live[4 * c +: 4] <= fresh_live[4 * c +: 4] & ~wrote_live;
                    fresh_snap0[4 * c +: 4] <= fresh_snap0[4 * c +: 4] & ~wrote_snap0;
                    fresh_snap1[4 * c +: 4] <= fresh_snap1[4 * c +: 4] & ~wrote_snap1;
                end
        end

    // position counter and pipeline control
    reg       s0_valid;
    reg [9:0] s0_position;
    reg [9:1]  valid_line;
    reg [9:1]  first_line;
    reg [10:1] last_line;
    reg       s0_first;
    wire      s0_last = s0_valid && s0_position == 10'd1023;

    always @(posedge clk)
        if (rst) begin
            s0_valid <= 1'b0;
            s0_first <= 1'b0;
            s0_position <= 10'd0;
            valid_line <= 9'd0;
            first_line <= 9'd0;
            last_line <= 10'd0;
        end else begin
            s0_first <= cur_load;
            if (cur_load) begin
                s0_valid <= 1'b1;
                s0_position <= 10'd0;
            end else if (s0_valid) begin
                s0_position <= s0_position + 10'd1;
                if (s0_last)
                    s0_valid <= 1'b0;
            end
            valid_line <= {valid_line[8:1], s0_valid};
            first_line <= {first_line[8:1], s0_first};
            last_line <= {last_line[9:1], s0_last};
        end

    // stage 0 to 1: memory and table reads, squares
    wire [9:0]  bin0 = bit_reverse(s0_position);
    reg  [17:0] s0_re;
    reg  [17:0] s0_im;
    // The bank memories take the channel from a copy of their own, loaded with cur_channel,
    // because cur_channel reaches most of the unit and its route ran into their bypass logic.
    (* keep *) reg [1:0] read_channel;
    wire [9:0]  read_address = {read_channel, bin0[7:0]};

    always @(posedge clk)
        if (cur_load)
            read_channel <= slot_channel[1:0];

    always @(posedge clk) begin
        s0_re <= delay_word[35:18];
        s0_im <= delay_word[17:0];
    end

    reg         s10_write_live;
    reg         s10_write_snap0;
    reg         s10_write_snap1;
    reg  [3:0]  s10_channel;
    reg  [7:0]  s10_bin;
    reg  [17:0] s10_live_data;
    reg  [17:0] s10_snap_data;
    wire [9:0]  write_address = {s10_channel[1:0], s10_bin};
    wire [17:0] s1_live [0:2];
    wire [17:0] s1_snap0 [0:2];
    wire [17:0] s1_snap1 [0:2];
    wire [2:0]  s1_band;
    wire [17:0] s1_pq;

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : banks
            wire select = s10_channel[3:2] == bank;

            noise_ram live_memory (
                .clk(clk),
                .write_enable(s10_write_live & select),
                .write_address(write_address),
                .write_data(s10_live_data),
                .read_address(read_address),
                .read_data(s1_live[bank])
            );

            noise_ram snap0_memory (
                .clk(clk),
                .write_enable(s10_write_snap0 & select),
                .write_address(write_address),
                .write_data(s10_snap_data),
                .read_address(read_address),
                .read_data(s1_snap0[bank])
            );

            noise_ram snap1_memory (
                .clk(clk),
                .write_enable(s10_write_snap1 & select),
                .write_address(write_address),
                .write_data(s10_snap_data),
                .read_address(read_address),
                .read_data(s1_snap1[bank])
            );
        end
    endgenerate

    noise_rom #(.WIDTH(3), .FILE("rtl/generated/band.hex")) band_table (
        .clk(clk),
        .address(bin0),
        .data(s1_band)
    );

    noise_rom #(.WIDTH(18), .FILE("rtl/generated/pq.hex")) pq_table (
        .clk(clk),
        .address(bin0),
        .data(s1_pq)
    );

    wire [35:0] s1_re_square;
    wire [35:0] s1_im_square;
    reg [17:0] s1_re;
    reg [17:0] s1_im;
    reg [3:0]  s1_channel;
    reg [7:0]  s1_bin;

    // squares, with their own copy of s0_re and s0_im as operand registers
    dsp_mult18 square_re (.clk(clk), .enable(1'b1), .a(delay_word[35:18]), .b(delay_word[35:18]), .product(s1_re_square));
    dsp_mult18 square_im (.clk(clk), .enable(1'b1), .a(delay_word[17:0]), .b(delay_word[17:0]), .product(s1_im_square));

    always @(posedge clk) begin
        s1_re <= s0_re;
        s1_im <= s0_im;
        s1_channel <= cur_channel;
        s1_bin <= bin0[7:0];
    end

    // stage 1 to 2: register memory outputs, power
    reg [17:0] s2_live [0:2];
    reg [17:0] s2_snap0 [0:2];
    reg [17:0] s2_snap1 [0:2];
    reg        s2_inband;
    reg [1:0]  s2_mode;
    reg [17:0] s2_pq;
    reg [36:0] s2_power;
    reg [17:0] s2_re;
    reg [17:0] s2_im;
    reg [3:0]  s2_channel;
    reg [7:0]  s2_bin;

    always @(posedge clk) begin : stage2
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            s2_live[b] <= s1_live[b];
            s2_snap0[b] <= s1_snap0[b];
            s2_snap1[b] <= s1_snap1[b];
        end
        s2_inband <= s1_band[2] & valid_line[1];
        s2_mode <= s1_band[1:0];
        s2_pq <= s1_pq;
        s2_power <= {1'b0, s1_re_square} + {1'b0, s1_im_square};
        s2_re <= s1_re;
        s2_im <= s1_im;
        s2_channel <= s1_channel;
        s2_bin <= s1_bin;
    end

    // stage 2 to 3: reference selection, floor lookup
    reg  [95:0] floor_ram [0:15];
    reg  [15:0] floor_fresh;
    wire [1:0]  bank2 = s2_channel[3:2];
    wire [17:0] live_raw = s2_live[bank2 == 2'd3 ? 2'd0 : bank2];
    wire [17:0] snap0_raw = s2_snap0[bank2 == 2'd3 ? 2'd0 : bank2];
    wire [17:0] snap1_raw = s2_snap1[bank2 == 2'd3 ? 2'd0 : bank2];
    wire [17:0] live2 = cur_fresh_live[s2_mode] ? 18'd0 : live_raw;
    wire [17:0] snap0_2 = cur_fresh_snap0[s2_mode] ? 18'd0 : snap0_raw;
    wire [17:0] snap1_2 = cur_fresh_snap1[s2_mode] ? 18'd0 : snap1_raw;
    reg  [95:0] floor_row;
    reg         floor_row_fresh;
    wire [23:0] floor_entry = floor_row[24 * s2_mode +: 24];
    wire [17:0] floor2 = floor_row_fresh ? 18'h3ffff : floor_entry[17:0];
    wire        update2 = s2_inband & cur_all_valid & ~cur_held[s2_mode];
    wire        release2 = s2_inband & cur_release[s2_mode];

    reg [17:0] s3_reference;
    reg [17:0] s3_live;
    reg [17:0] s3_snap_data;
    reg [17:13] s3_floor;
    reg [5:0]  s3_gain;
    reg        s3_inband;
    reg [1:0]  s3_mode;
    reg        s3_write_live;
    reg        s3_write_snap0;
    reg        s3_write_snap1;
    reg        s3_release;
    reg        s3_snap_new;
    reg [17:0] s3_pq;
    reg [36:0] s3_power;
    reg [17:0] s3_re;
    reg [17:0] s3_im;
    reg [3:0]  s3_channel;
    reg [7:0]  s3_bin;

    always @(posedge clk) begin
        s3_reference <= cur_refidx[s2_mode] ? snap1_2 : snap0_2;
        s3_live <= live2;
        s3_snap_data <= release2 ? (cur_refidx[s2_mode] ? snap1_2 : snap0_2) : live2;
        s3_floor <= floor2[17:13];
        s3_gain <= floor_row_fresh ? 6'd0 : floor_entry[23:18];
        s3_inband <= s2_inband;
        s3_mode <= s2_mode;
        s3_write_live <= update2;
        s3_write_snap0 <= update2 & (release2 | cur_warming | (cur_refresh & cur_older));
        s3_write_snap1 <= update2 & (release2 | cur_warming | (cur_refresh & ~cur_older));
        s3_snap_new <= update2 & cur_warming & ~release2;
        s3_release <= release2;
        s3_pq <= s2_pq;
        s3_power <= s2_power;
        s3_re <= s2_re;
        s3_im <= s2_im;
        s3_channel <= s2_channel;
        s3_bin <= s2_bin;
    end

    // floor of each band over the window, kept for the channel's next window
    reg [17:0] band_minimum [0:3];
    reg [95:0] floor_store;
    reg [3:0]  floor_channel;

    always @(posedge clk) begin : floor_tracking
        integer m;
        for (m = 0; m < 4; m = m + 1)
            if (first_line[3])
                band_minimum[m] <= 18'h3ffff;
            else if (s3_inband && s3_mode == m[1:0] && s3_reference < band_minimum[m])
                band_minimum[m] <= s3_reference;
        if (last_line[3]) begin
            floor_channel <= s3_channel;
            floor_store <= {gain_of(band_minimum[3]), band_minimum[3],
                            gain_of(band_minimum[2]), band_minimum[2],
                            gain_of(band_minimum[1]), band_minimum[1],
                            gain_of(band_minimum[0]), band_minimum[0]};
        end
        if (last_line[4])
            floor_ram[floor_channel] <= floor_store;
    end

    always @(posedge clk)
        if (rst)
            floor_fresh <= 16'hffff;
        else if (last_line[4])
            floor_fresh[floor_channel] <= 1'b0;

    // The floor row of the channel is read a stage early, with s1_channel, so that only the
    // mode select lies between flops and the multiplier. A row written on that same edge is
    // taken from floor_store, as the read in stage 2 would have seen it. The bypass test is
    // itself made a cycle ahead, where floor_channel and s1_channel are still s3_channel and
    // cur_channel.
    reg floor_bypass;

    always @(posedge clk) begin
        floor_bypass <= !rst && last_line[3] && s3_channel == cur_channel;
        floor_row <= floor_bypass ? floor_store : floor_ram[s1_channel];
        floor_row_fresh <= rst || (!floor_bypass && floor_fresh[s1_channel]);
    end

    // stage 3 to 4: mask terms, denormal reference normalized, live value
    wire [4:0]  reference_exponent = s3_reference[17:13];
    wire [12:0] reference_mantissa = s3_reference[12:0];
    wire [4:0]  floor_exponent = s3_floor[17:13];
    wire signed [7:0] exponent_gap = $signed({3'b0, reference_exponent}) - $signed({3'b0, floor_exponent}) + 8'sd4;
    wire [5:0]  mantissa_length = length_13(reference_mantissa);
    wire [3:0]  normalize = mantissa_length == 6'd0 ? 4'd12 : 4'd13 - mantissa_length[3:0];

    wire [24:0] s4_ratio_product;
    reg        s4_mask_force;
    reg [4:0]  s4_mask_shift;
    reg [3:0]  s4_mask_fill;
    reg [12:0] s4_mantissa;
    reg [3:0]  s4_normalize;
    reg signed [6:0] s4_normal_exponent;
    reg [5:0]  s4_gain;
    reg [43:0] s4_live_value;
    reg [36:0] s4_power;
    reg        s4_inband;
    reg [1:0]  s4_mode;
    reg        s4_write_live;
    reg        s4_write_snap0;
    reg        s4_write_snap1;
    reg        s4_release;
    reg        s4_snap_new;
    reg [17:0] s4_snap_data;
    reg [9:0]  s4_power_any;
    reg [29:0] s4_power_lengths;
    reg [5:0]  s4_reference_length;
    reg [17:0] s4_pq;
    reg [17:0] s4_re;
    reg [17:0] s4_im;
    reg [3:0]  s4_channel;
    reg [7:0]  s4_bin;

    // R >= (F MASK_RATIO) >> 4 on the fields of both codes, the fill standing
    // for the bits that the shift by 4 drops when e_F < 4. The multiplier's operand
    // registers stand for s3_floor and cur_mask_ratio, so they take their next values.
    wire [11:0] mask_ratio_next = cur_load ? slot_mask_ratio : cur_mask_ratio;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] ratio_product;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_mult18 multiply_ratio (.clk(clk), .enable(1'b1), .a({5'd0, floor2[12:0]}), .b({6'd0, mask_ratio_next}),
                               .product(ratio_product));

    assign s4_ratio_product = ratio_product[24:0];

    wire [39:0] power_groups = {3'd0, s3_power};

    always @(posedge clk) begin : stage4
        integer g;
        s4_mask_force <= exponent_gap >= 8'sd13 || reference_mantissa == 13'd0 || cur_warming;
        if (exponent_gap < -8'sd13)
            s4_mask_shift <= 5'd31;
        else
            s4_mask_shift <= 5'd12 - exponent_gap[4:0];
        s4_mask_fill <= floor_exponent < 5'd4 ? 4'b1111 >> floor_exponent : 4'd0;
        s4_mantissa <= reference_mantissa;
        s4_normalize <= normalize;
        s4_normal_exponent <= $signed({2'b0, reference_exponent}) - $signed({3'b0, normalize});
        s4_gain <= s3_gain;
        s4_live_value <= {31'd0, s3_live[12:0]} << s3_live[17:13];
        s4_power <= s3_power;
        for (g = 0; g < 10; g = g + 1) begin
            s4_power_any[g] <= power_groups[4 * g +: 4] != 4'd0;
            s4_power_lengths[3 * g +: 3] <= length_4(power_groups[4 * g +: 4]);
        end
        s4_reference_length <= mantissa_length == 6'd0 ? 6'd0 : {1'b0, reference_exponent} + mantissa_length;
        s4_inband <= s3_inband;
        s4_mode <= s3_mode;
        s4_write_live <= s3_write_live;
        s4_write_snap0 <= s3_write_snap0;
        s4_write_snap1 <= s3_write_snap1;
        s4_release <= s3_release;
        s4_snap_new <= s3_snap_new;
        s4_snap_data <= s3_snap_data;
        s4_pq <= s3_pq;
        s4_re <= s3_re;
        s4_im <= s3_im;
        s4_channel <= s3_channel;
        s4_bin <= s3_bin;
    end

    // stage 4 to 5: mask level, weight shift, reciprocal lookup, update difference
    wire signed [9:0] shift_wide = $signed({{3{s4_normal_exponent[6]}}, s4_normal_exponent}) + SHIFT_BASE
                                 - $signed({4'b0, s4_gain});
    wire [15:0] s5_recip_table;

    // the shift feeds the table's address register directly, and the three low
    // bits of the normalized mantissa do not address the table
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] normal_mantissa = s4_mantissa << s4_normalize;
    /* verilator lint_on UNUSEDSIGNAL */

    noise_rom #(.WIDTH(16), .FILE("rtl/generated/recip.hex")) recip_table (
        .clk(clk),
        .address(normal_mantissa[12:3]),
        .data(s5_recip_table)
    );

    reg [24:0] s5_level;
    reg [24:0] s5_ratio_product;
    reg        s5_mask_force;
    reg [5:0]  s5_shift;
    reg signed [6:0] s5_exponent;
    reg signed [44:0] s5_difference;
    reg [43:0] s5_live_value;
    reg        s5_inband;
    reg [1:0]  s5_mode;
    reg        s5_write_live;
    reg        s5_write_snap0;
    reg        s5_write_snap1;
    reg        s5_release;
    reg        s5_snap_new;
    reg [17:0] s5_snap_data;
    reg signed [6:0] s5_excess;
    reg [17:0] s5_pq;
    reg [17:0] s5_re;
    reg [17:0] s5_im;
    reg [3:0]  s5_channel;
    reg [7:0]  s5_bin;

    always @(posedge clk) begin
        s5_level <= ({s4_mantissa, 12'd0} >> s4_mask_shift) | {21'd0, s4_mask_fill};
        s5_ratio_product <= s4_ratio_product;
        s5_mask_force <= s4_mask_force;
        if (shift_wide < 10'sd0)
            s5_shift <= 6'd0;
        else if (shift_wide > 10'sd63)
            s5_shift <= 6'd63;
        else
            s5_shift <= shift_wide[5:0];
        s5_exponent <= s4_normal_exponent;
        s5_difference <= $signed({8'd0, s4_power}) - $signed({1'd0, s4_live_value});
        s5_live_value <= s4_live_value;
        s5_excess <= $signed({1'b0, length_of(s4_power_any, s4_power_lengths)}) - $signed({1'b0, s4_reference_length});
        s5_inband <= s4_inband;
        s5_mode <= s4_mode;
        s5_write_live <= s4_write_live;
        s5_write_snap0 <= s4_write_snap0;
        s5_write_snap1 <= s4_write_snap1;
        s5_release <= s4_release;
        s5_snap_new <= s4_snap_new;
        s5_snap_data <= s4_snap_data;
        s5_pq <= s4_pq;
        s5_re <= s4_re;
        s5_im <= s4_im;
        s5_channel <= s4_channel;
        s5_bin <= s4_bin;
    end

    // stage 5 to 6: mask test, V shift amount, update step rounded to even
    wire [2:0]  step_half_bit = cur_step - 3'd1;
    wire [5:0]  step_below = 6'b111111 >> (3'd7 - cur_step);
    wire        step_round = cur_step != 3'd0 && s5_difference[{3'd0, step_half_bit}]
                           && (s5_difference[{3'd0, cur_step}] || (s5_difference[5:0] & step_below) != 6'd0);

    reg [14:0] s6_recip;
    reg signed [9:0] s6_v_amount;
    reg [5:0]  s6_shift;
    reg        s6_masked;
    reg signed [44:0] s6_step;
    reg        s6_round;
    reg [43:0] s6_live_value;
    reg        s6_inband;
    reg [1:0]  s6_mode;
    reg        s6_write_live;
    reg        s6_write_snap0;
    reg        s6_write_snap1;
    reg        s6_release;
    reg        s6_snap_new;
    reg [17:0] s6_snap_data;
    reg [17:0] s6_pq;
    reg [3:0]  s6_channel;
    reg [7:0]  s6_bin;

    always @(posedge clk) begin
        s6_recip <= s5_recip_table[14:0];
        s6_v_amount <= 10'sd27 + $signed({{3{s5_exponent[6]}}, s5_exponent}) - $signed({3'b0, s5_shift, 1'b0});
        s6_shift <= s5_shift > 6'd35 ? 6'd35 : s5_shift;
        s6_masked <= s5_mask_force || s5_level >= s5_ratio_product;
        s6_step <= s5_difference >>> cur_step;
        s6_round <= step_round;
        s6_live_value <= s5_live_value;
        s6_inband <= s5_inband;
        s6_mode <= s5_mode;
        s6_write_live <= s5_write_live;
        s6_write_snap0 <= s5_write_snap0;
        s6_write_snap1 <= s5_write_snap1;
        s6_release <= s5_release;
        s6_snap_new <= s5_snap_new;
        s6_snap_data <= s5_snap_data;
        s6_pq <= s5_pq;
        s6_channel <= s5_channel;
        s6_bin <= s5_bin;
    end

    // flood test, the band's summed log2 excess of power over the reference
    localparam [2:0] FLOOD = FLOOD_HOPS[2:0];
    localparam integer FLOOD_LIMIT_0 = FLOOD_EXCESS * (MODE_KHI_0 - MODE_KLO_0 + 1);
    localparam integer FLOOD_LIMIT_1 = FLOOD_EXCESS * (MODE_KHI_1 - MODE_KLO_1 + 1);
    localparam integer FLOOD_LIMIT_2 = FLOOD_EXCESS * (MODE_KHI_2 - MODE_KLO_2 + 1);
    localparam integer FLOOD_LIMIT_3 = FLOOD_EXCESS * (MODE_KHI_3 - MODE_KLO_3 + 1);
    wire [55:0] flood_limits = {FLOOD_LIMIT_3[13:0], FLOOD_LIMIT_2[13:0], FLOOD_LIMIT_1[13:0], FLOOD_LIMIT_0[13:0]};

    reg signed [13:0] excess_sum [0:3];
    reg  [11:0] flood_ram [0:15];
    reg  [15:0] flood_fresh;
    reg  [11:0] flood_next;
    reg  [3:0]  cur_flooded;
    wire [11:0] flood_row = flood_fresh[s6_channel] ? 12'd0 : flood_ram[s6_channel];
    wire [11:0] flood_cur = flood_fresh[cur_channel] ? 12'd0 : flood_ram[cur_channel];

    always @(posedge clk) begin : excess_accumulate
        integer m;
        for (m = 0; m < 4; m = m + 1)
            excess_sum[m] <= (first_line[5] ? 14'sd0 : excess_sum[m])
                           + (s5_inband && s5_mode == m[1:0] ? {{7{s5_excess[6]}}, s5_excess} : 14'sd0);
    end

    // the sums are complete when position 1,023 leaves stage 5
    always @(*) begin : flood_count
        integer m;
        reg [2:0] run;
        for (m = 0; m < 4; m = m + 1) begin
            run = flood_row[3 * m +: 3];
            if (excess_sum[m] < $signed(flood_limits[14 * m +: 14]))
                flood_next[3 * m +: 3] = 3'd0;
            else
                flood_next[3 * m +: 3] = run == FLOOD ? run : run + 3'd1;
        end
    end

    always @(posedge clk)
        if (last_line[6])
            flood_ram[s6_channel] <= flood_next;

    // A back-to-back window of the same channel reads the run written one cycle
    // before. Its first band bin is position 4, so loading here is early enough.
    always @(posedge clk)
        if (first_line[6]) begin : flood_load
            integer m;
            for (m = 0; m < 4; m = m + 1)
                cur_flooded[m] <= cur_held[m] && flood_cur[3 * m +: 3] == FLOOD;
        end

    always @(posedge clk)
        if (rst)
            flood_fresh <= 16'hffff;
        else if (last_line[6])
            flood_fresh[s6_channel] <= 1'b0;

    // stage 6 to 7: weight products, V, update sum
    wire signed [44:0] update_sum = $signed({1'd0, s6_live_value}) + s6_step + $signed({44'd0, s6_round});

    // the reference is normalized, so RECIP lies in [2^14, 2^15) and V saturates for a left shift of 4 or more
    wire [4:0] v_right = 5'd3 - s6_v_amount[4:0];

    // Y products, the operand registers standing for s6_re, s6_im and s6_recip
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] product_re;
    wire [35:0] product_im;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_mult18 multiply_re (.clk(clk), .enable(1'b1), .a(s5_re), .b({2'd0, s5_recip_table}), .product(product_re));
    dsp_mult18 multiply_im (.clk(clk), .enable(1'b1), .a(s5_im), .b({2'd0, s5_recip_table}), .product(product_im));

    wire signed [34:0] s7_product_re = product_re[34:0];
    wire signed [34:0] s7_product_im = product_im[34:0];

    wire [17:0] v6 = s6_v_amount >= 10'sd4 ? 18'h3ffff
                   : s6_v_amount < -10'sd15 ? 18'd0
                   : {s6_recip[14:0], 3'd0} >> v_right;

    reg [5:0]  s7_shift;
    reg        s7_masked;
    reg [43:0] s7_sum;
    reg        s7_inband;
    reg [1:0]  s7_mode;
    reg        s7_write_live;
    reg        s7_write_snap0;
    reg        s7_write_snap1;
    reg        s7_release;
    reg        s7_snap_new;
    reg [17:0] s7_snap_data;
    reg [3:0]  s7_channel;
    reg [7:0]  s7_bin;

    always @(posedge clk) begin
        s7_shift <= s6_shift;
        s7_masked <= s6_masked || cur_flooded[s6_mode];
        s7_sum <= update_sum[44] ? 44'd0 : update_sum[43:0];
        s7_inband <= s6_inband;
        s7_mode <= s6_mode;
        s7_write_live <= s6_write_live;
        s7_write_snap0 <= s6_write_snap0;
        s7_write_snap1 <= s6_write_snap1;
        s7_release <= s6_release;
        s7_snap_new <= s6_snap_new;
        s7_snap_data <= s6_snap_data;
        s7_channel <= s6_channel;
        s7_bin <= s6_bin;
    end

    // stage 7 to 8: coarse shift, bits below the half, V times PQ, pack groups
    reg [34:0] below_half;

    always @(*) begin : below_mask
        integer i;
        for (i = 0; i < 35; i = i + 1)
            below_half[i] = i + 1 < s7_shift;
    end

    reg signed [35:0] s8_coarse_re;
    reg signed [35:0] s8_coarse_im;
    reg [34:0] s8_low_re;
    reg [34:0] s8_low_im;
    reg [2:0]  s8_fine;
    wire [35:0] s8_vpq;
    reg        s8_keep;
    reg [1:0]  s8_mode;
    reg [43:0] s8_sum;
    reg [10:0] s8_group_any;
    reg [32:0] s8_group_length;
    reg        s8_write_live;
    reg        s8_write_snap0;
    reg        s8_write_snap1;
    reg        s8_release;
    reg        s8_snap_new;
    reg [17:0] s8_snap_data;
    reg [3:0]  s8_channel;
    reg [7:0]  s8_bin;

    // V times PQ is unsigned, and its operand registers stand for s7_v and s7_pq
    dsp_mult18 #(.SIGNED(0)) multiply_vpq (.clk(clk), .enable(1'b1), .a(v6), .b(s6_pq), .product(s8_vpq));

    always @(posedge clk) begin : stage8
        integer g;
        s8_coarse_re <= $signed({s7_product_re, 1'b0}) >>> {s7_shift[5:3], 3'd0};
        s8_coarse_im <= $signed({s7_product_im, 1'b0}) >>> {s7_shift[5:3], 3'd0};
        s8_low_re <= s7_product_re & below_half;
        s8_low_im <= s7_product_im & below_half;
        s8_fine <= s7_shift[2:0];
        s8_keep <= s7_inband & ~s7_masked;
        s8_mode <= s7_mode;
        for (g = 0; g < 11; g = g + 1) begin
            s8_group_any[g] <= s7_sum[4 * g +: 4] != 4'd0;
            s8_group_length[3 * g +: 3] <= length_4(s7_sum[4 * g +: 4]);
        end
        s8_sum <= s7_sum;
        s8_write_live <= s7_write_live;
        s8_write_snap0 <= s7_write_snap0;
        s8_write_snap1 <= s7_write_snap1;
        s8_release <= s7_release;
        s8_snap_new <= s7_snap_new;
        s8_snap_data <= s7_snap_data;
        s8_channel <= s7_channel;
        s8_bin <= s7_bin;
    end

    // D sums
    reg [47:0] norm_sum [0:3];

    always @(posedge clk) begin : norm_accumulate
        integer m;
        reg [47:0] next_sum;
        for (m = 0; m < 4; m = m + 1) begin
            next_sum = (first_line[8] ? 48'd0 : norm_sum[m])
                     + (s8_keep && s8_mode == m[1:0] ? {12'd0, s8_vpq} : 48'd0);
            norm_sum[m] <= next_sum;
            if (last_line[8])
                y_norm[48 * m +: 48] <= next_sum;
        end
    end

    // stage 8 to 9: fine shift, sticky bits, pack exponent
    reg signed [35:0] s9_shifted_re;
    reg signed [35:0] s9_shifted_im;
    reg        s9_sticky_re;
    reg        s9_sticky_im;
    reg        s9_keep;
    reg [4:0]  s9_exponent;
    reg [43:0] s9_sum;
    reg        s9_write_live;
    reg        s9_write_snap0;
    reg        s9_write_snap1;
    reg        s9_release;
    reg        s9_snap_new;
    reg [17:0] s9_snap_data;
    reg [3:0]  s9_channel;
    reg [7:0]  s9_bin;

    always @(posedge clk) begin
        s9_shifted_re <= s8_coarse_re >>> s8_fine;
        s9_shifted_im <= s8_coarse_im >>> s8_fine;
        s9_sticky_re <= s8_low_re != 35'd0;
        s9_sticky_im <= s8_low_im != 35'd0;
        s9_keep <= s8_keep;
        s9_exponent <= exponent_of(s8_group_any, s8_group_length);
        s9_sum <= s8_sum;
        s9_write_live <= s8_write_live;
        s9_write_snap0 <= s8_write_snap0;
        s9_write_snap1 <= s8_write_snap1;
        s9_release <= s8_release;
        s9_snap_new <= s8_snap_new;
        s9_snap_data <= s8_snap_data;
        s9_channel <= s8_channel;
        s9_bin <= s8_bin;
    end

    // stage 9 to 10: round half to even, saturate, pack, write back
    wire [12:0] packed_mantissa = mantissa_of(s9_sum, s9_exponent);

    function [12:0] mantissa_of;
        input [43:0] value;
        input [4:0]  exponent;
        // the exponent leaves at most 13 significant bits, so the upper bits are zero
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [43:0] shifted;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            shifted = value >> exponent;
            mantissa_of = shifted[12:0];
        end
    endfunction

    // The limits are tested on the value before the halving and the round-up bit, so the
    // increment runs beside the compare. A value one below the negative limit rounds up to
    // the limit, which is also what the saturation gives.
    function [17:0] round_saturate;
        input [35:0] shifted;
        input        sticky;
        reg          round;
        begin
            round = shifted[0] & (shifted[1] | sticky);
            if (!shifted[35] && (shifted[34:18] != 17'd0 || (round && &shifted[17:1])))
                round_saturate = 18'h1ffff;
            else if (shifted[35] && shifted[34:18] != 17'h1ffff)
                round_saturate = 18'h20000;
            else
                round_saturate = shifted[18:1] + {17'd0, round};
        end
    endfunction

    always @(posedge clk) begin
        y_re <= s9_keep ? round_saturate(s9_shifted_re, s9_sticky_re) : 18'd0;
        y_im <= s9_keep ? round_saturate(s9_shifted_im, s9_sticky_im) : 18'd0;
        s10_write_live <= s9_write_live;
        s10_write_snap0 <= s9_write_snap0;
        s10_write_snap1 <= s9_write_snap1;
        s10_live_data <= s9_release ? s9_snap_data : {s9_exponent, packed_mantissa};
        s10_snap_data <= s9_snap_new ? {s9_exponent, packed_mantissa} : s9_snap_data;
        s10_channel <= s9_channel;
        s10_bin <= s9_bin;
        if (first_line[9]) begin
            y_channel <= cur_channel;
            y_start <= cur_start;
            y_inv_first <= cur_inv_first;
            y_inv_end <= cur_inv_end;
        end
    end

    always @(posedge clk)
        if (rst) begin
            y_valid <= 1'b0;
            y_first <= 1'b0;
            y_done <= 1'b0;
        end else begin
            y_valid <= valid_line[9];
            y_first <= first_line[9];
            y_done <= last_line[10];
        end

endmodule

`default_nettype wire
