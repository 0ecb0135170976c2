`default_nettype none

module impulse_blanker (
    input  wire        clk,
    input  wire        rst,

    input  wire [9:0]  slot,
    input  wire        busy,
    input  wire [3:0]  channel,
    input  wire        next_hop,
    input  wire        hop_overrun,

    input  wire [11:0] blank_enable,
    input  wire [1:0]  blank_k,
    input  wire [11:0] blank_t_min,
    input  wire [5:0]  blank_hold,
    input  wire [9:0]  blank_budget,

    input  wire [15:0] read_sample,
    input  wire        read_valid,
    input  wire        read_first_half,

    output wire        out_valid,
    output wire        out_first,
    output reg  [3:0]  out_channel,
    output reg  [9:0]  out_position,
    output reg  [15:0] out_sample,
    output reg         out_blanked,
    output reg         out_counted
);

    // settings of the hop
    reg [11:0] enable_hop;
    reg [1:0]  k_hop;
    reg [11:0] t_min_hop;
    reg [5:0]  hold_hop;
    reg [9:0]  budget_hop;

    always @(posedge clk)
        if (next_hop) begin
            enable_hop <= blank_enable;
            k_hop      <= blank_k;
            t_min_hop  <= blank_t_min;
            hold_hop   <= blank_hold;
            budget_hop <= blank_budget;
        end

    // reset state
    // A hop after a reset or a dropped hop starts from the reset state, because the previous
    // window of each channel was not made.
    reg fresh_pending, fresh;

    always @(posedge clk) begin
        if (rst)
            fresh_pending <= 1'b1;
        else
            fresh_pending <= hop_overrun || (fresh_pending && !next_hop);
        if (rst)
            fresh <= 1'b1;
        else if (next_hop)
            fresh <= fresh_pending;
    end

    // delay line
    // The decision read addresses the word that the write replaces in the same cycle and
    // must get the old word. The memory therefore has no no_rw_check, so synthesis has to
    // keep that order (read before write on the shared port). The sum read, half the line
    // away, never meets the write.
    reg [17:0] line [0:511];
    reg [17:0] line_sum;
    reg [17:0] line_decision;
    integer    word;

    initial
        for (word = 0; word < 512; word = word + 1)
            line[word] = 18'd0;

    wire [8:0] sum_address = {~slot[8], slot[7:0]};

    always @(posedge clk) begin
        line_decision      <= line[slot[8:0]];
        line[slot[8:0]]    <= {read_first_half, read_valid, read_sample};
        line_sum           <= line[sum_address];
    end

    // grid phase, one-hot in slot[3:0]
    reg [15:0] phase;

    always @(posedge clk)
        if (rst)
            phase <= 16'd1;
        else
            phase <= {phase[14:0], phase[15]};

    // window stream control, stage a
    // The delay line makes the window stream 512 cycles, half a grid period, later than the
    // reads, so its position is slot with bit 9 inverted and its valid bit is busy of this
    // or the previous half period. Four flops bring both to stage a. The scheduler holds slot
    // at 0 through a reset, so busy_half is cleared with it, or the first half period after
    // the reset would replay delay-line words from before it.
    reg        busy_half;
    reg [3:0]  control_valid, control_first, control_half;
    reg [3:0]  control_channel [0:2];
    reg [9:0]  control_position [0:2];
    wire       half_start = phase[0] && slot[8:4] == 5'd0;

    always @(posedge clk)
        if (rst)
            busy_half <= 1'b0;
        else if (slot[9])
            busy_half <= busy;

    always @(posedge clk)
        if (rst) begin
            control_valid <= 4'd0;
            control_first <= 4'd0;
            control_half  <= 4'd0;
        end else begin
            control_valid <= {control_valid[2:0], slot[9] ? busy : busy_half};
            control_first <= {control_first[2:0], busy && slot[9] && half_start};
            control_half  <= {control_half[2:0], half_start};
        end

    always @(posedge clk) begin
        control_channel[0]  <= channel;
        control_channel[1]  <= control_channel[0];
        control_channel[2]  <= control_channel[1];
        out_channel         <= control_channel[2];
        control_position[0] <= {~slot[9], slot[8:0]};
        control_position[1] <= control_position[0];
        control_position[2] <= control_position[1];
        out_position        <= control_position[2];
    end

    assign out_valid = control_valid[3];
    assign out_first = control_first[3];

    wire load_hold   = control_first[3];
    wire load_budget = control_half[3];
    reg  rotate;
    reg  decision_valid;

    always @(posedge clk)
        if (rst) begin
            rotate <= 1'b0;
            decision_valid <= 1'b0;
        end else begin
            rotate <= control_valid[3] && control_half[3] && out_position[9];
            decision_valid <= control_valid[3];
        end

    // snapshot memory, per channel the complement of the next mean in 1-bit lanes
    // The mean has one bit below its unit step. Lane q holds bit 9 - q of the complement of
    // the whole part for q up to 9, lanes 14 and 15 its bits 11 and 10, lane 10 the half
    // step and lanes 11 to 13 ones. Read in lane order with a delay of 3 - K, the lanes give
    // the mean shifted by K + 1 from the top bit down, so no shifter is needed. Lanes 11 to
    // 13 fall into the saturation check at the smaller K and must stay ones.
    (* ram_style = "block", no_rw_check *)
    reg         snapshot [0:255];
    reg         snapshot_bit;
    wire        snapshot_write;
    wire [20:0] sum;
    reg  [20:0] sum_register;
    wire [15:0] lanes = {sum_register[19], sum_register[20], 3'b111, sum_register[8],
                         sum_register[9], sum_register[10], sum_register[11], sum_register[12],
                         sum_register[13], sum_register[14], sum_register[15], sum_register[16],
                         sum_register[17], sum_register[18]};
    integer     lane, bit_index;

    initial
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
            snapshot[bit_index] = 1'b0;

    always @(posedge clk) begin
        if (snapshot_write)
            for (lane = 0; lane < 16; lane = lane + 1)
                snapshot[{channel, lane[3:0]}] <= lanes[lane];
        snapshot_bit <= snapshot[{control_channel[0], slot[3:0]}];
    end

    // threshold formation, one bit per cycle from the top, in every block of 16 cycles
    // A block in the first half of a grid period forms the first-half threshold of the
    // channel now read, and one in the second half its second-half threshold. Only the
    // blocks that end at slots 255, 511 and 1023 are taken, so the others may run on
    // words that are being written.
    reg [2:0]  lane_delay;
    reg        shifted_delay;
    reg        saturated, mean_above, floor_above, forced_reset;
    reg [11:0] formed;
    wire       shifted = k_hop[1] ? lane_delay[0] : lane_delay[2];
    wire       lane_mean = !(k_hop[0] ? shifted : shifted_delay);
    wire       floor_bit = |(phase[15:4] & {t_min_hop[0], t_min_hop[1], t_min_hop[2], t_min_hop[3],
                                            t_min_hop[4], t_min_hop[5], t_min_hop[6], t_min_hop[7],
                                            t_min_hop[8], t_min_hop[9], t_min_hop[10], t_min_hop[11]});
    wire       top_bits = !slot[3] && !slot[2];
    wire       formed_bit = !((lane_mean && !floor_above) || (floor_bit && !mean_above));

    always @(posedge clk) begin
        lane_delay    <= {lane_delay[1:0], snapshot_bit};
        shifted_delay <= shifted;
        forced_reset  <= fresh && !slot[9];

        if (phase[15])
            saturated <= 1'b0;
        else
            saturated <= saturated || (lane_mean && top_bits);

        if (phase[3]) begin
            mean_above  <= 1'b0;
            floor_above <= 1'b0;
        end else begin
            mean_above  <= mean_above || (!floor_above && lane_mean && !floor_bit);
            floor_above <= floor_above || (!mean_above && !lane_mean && floor_bit);
        end

        if (!top_bits && (saturated || forced_reset))
            formed <= 12'd0;
        else if (!top_bits)
            formed <= {formed[10:0], formed_bit};
    end

    // thresholds, held as complements
    reg        sum_active, sum_valid;
    reg [11:0] threshold_sum, threshold_decision;

    always @(posedge clk) begin
        if (!sum_active)
            threshold_sum <= formed;
        if (load_budget)
            threshold_decision <= formed;
    end

    // sum stage
    reg  [15:3] sum_sample;
    reg  [11:0] sum_excess;
    reg  [1:0]  sum_active_late;
    reg         sum_broken, sum_broken_late;
    wire [11:0] sum_difference;
    wire        sum_over;

    always @(posedge clk) begin
        sum_active <= line_sum[17];
        sum_valid  <= line_sum[16];
        sum_sample <= line_sum[15:3];
        sum_active_late <= {sum_active_late[0], sum_active};

        if (sum_over || !sum_valid)
            sum_excess <= 12'hfff;
        else
            sum_excess <= sum_difference;

        sum_broken      <= sum_active && (sum_broken || !sum_valid);
        sum_broken_late <= sum_broken;

        if (sum_broken)
            sum_register <= 21'd0;
        else
            sum_register <= sum;
    end

    assign snapshot_write = sum_active_late[1] && !sum_active_late[0] && (!sum_broken_late || fresh);

    // decision stage
    reg  [15:0] decision_sample;
    reg         decision_first_half, decision_sample_valid;
    reg  [6:0]  hold_count;
    reg  [10:0] budget_left;
    reg  [6:0]  hold_saved [0:11];
    reg         hold_top;
    reg  [11:0] channel_turn;
    wire        decision_over;
    wire [6:0]  hold_next;
    wire [10:0] budget_next;
    wire        holding = !hold_count[6];
    wire        blank = decision_sample_valid && (decision_over || holding) && !budget_left[10];
    wire        force_hold = decision_over || load_hold;
    wire [6:0]  hold_source = {hold_top, load_hold ? hold_saved[0][5:0] : hold_hop};
    wire        enabled = |(channel_turn & enable_hop);
    integer     index;

    always @(posedge clk) begin
        decision_sample       <= line_decision[15:0];
        decision_sample_valid <= line_decision[16];
        decision_first_half   <= line_decision[17];

        if (load_hold || (decision_sample_valid && (decision_over || holding)))
            hold_count <= hold_next;

        if (load_budget && !enabled)
            budget_left <= 11'h7ff;
        else if (load_budget || blank)
            budget_left <= budget_next;

        // the sign of the saved count is needed only in the cycle of the load
        if (!control_first[2])
            hold_top <= 1'b0;
        else
            hold_top <= hold_saved[0][6];

        if (rotate) begin
            for (index = 0; index < 11; index = index + 1)
                hold_saved[index] <= hold_saved[index + 1];
            hold_saved[11] <= hold_count;
        end
        if (next_hop && fresh_pending)
            for (index = 0; index < 12; index = index + 1)
                hold_saved[index] <= 7'h7f;

        if (next_hop)
            channel_turn <= 12'd1;
        else if (rotate)
            channel_turn <= {channel_turn[10:0], channel_turn[11]};
    end

    always @(posedge clk)
        if (rst) begin
            out_blanked <= 1'b0;
            out_counted <= 1'b0;
        end else begin
            out_blanked <= blank;
            out_counted <= blank && decision_valid && (!decision_first_half || fresh);
        end

    always @(posedge clk)
        if (blank)
            out_sample <= 16'd0;
        else
            out_sample <= decision_sample;

    // carry chains
    // The sum chain compares the magnitude with the threshold, passes the excess to the
    // accumulator and starts it at 512 (4095 - T) + 127 between hops, so that bits 20 to 8
    // end as the complement of the clipped sum plus 384 in steps of 256, which is the mean
    // rounded to a half step. The decision chain holds the budget, the compare and the hold
    // count, each count kept one below its value so that its sign bit says whether anything
    // is left.
    wire nload = sum_active_late[0];

`ifdef SYNTHESIS
    localparam integer ZERO = 0, COMPARE = 1, SUM_LOW = 2, SUM_MIDDLE = 3, SUM_HIGH = 4,
                       COUNT = 5, CARRY = 6, SUM_CLEAR = 7;

    function [15:0] lut(input integer kind);
        integer i;
        reg a, b, c, d;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                a = i[0];
                b = i[1];
                c = i[2];
                d = i[3];
                case (kind)
                    COMPARE:    lut[i] = a ^ c ^ d;
                    SUM_LOW:    lut[i] = b ? !(a ^ c) : 1'b1;
                    SUM_CLEAR:  lut[i] = b ? !(a ^ c) : 1'b0;
                    SUM_MIDDLE: lut[i] = b ? !(a ^ c) : d;
                    SUM_HIGH:   lut[i] = c && (d ? a : b);
                    COUNT:      lut[i] = c ? (d ? !b : !a) : (a || b);
                    CARRY:      lut[i] = !c && a;
                    default:    lut[i] = 1'b0;
                endcase
            end
        end
    endfunction

    function integer sum_kind(input integer half);
        sum_kind = half < 12 ? COMPARE : half == 12 ? ZERO : half < 20 ? SUM_LOW
                   : half < 22 ? SUM_CLEAR
                   : half < 25 ? SUM_MIDDLE : SUM_HIGH;
    endfunction

    function integer decision_kind(input integer half);
        decision_kind = half < 11 ? COUNT : half == 11 ? ZERO : half < 24 ? COMPARE
                        : half == 24 ? CARRY : COUNT;
    endfunction

    // sum chain: compare bits 0 to 11, carry out at 12, accumulator at 13 to 33
    wire [33:0] sum_a, sum_b, sum_c, sum_d, sum_s;
    wire [17:0] sum_carry;
    genvar h;

    generate
        for (h = 0; h < 12; h = h + 1) begin : sum_compare
            assign sum_a[h] = threshold_sum[h];
            assign sum_b[h] = 1'b0;
            assign sum_c[h] = sum_sample[3 + h];
            assign sum_d[h] = sum_sample[15];
        end
        for (h = 0; h < 21; h = h + 1) begin : sum_accumulator
            assign sum_a[13 + h] = h < 12 ? sum_excess[h < 12 ? h : 0] : sum_register[h];
            assign sum_b[13 + h] = h < 12 ? nload : threshold_sum[h < 9 ? 0 : h - 9];
            assign sum_c[13 + h] = h < 12 ? sum_register[h] : 1'b1;
            assign sum_d[13 + h] = h < 9 ? 1'b1 : h < 12 ? threshold_sum[h < 9 ? 0 : h - 9] : nload;
        end
        for (h = 0; h < 17; h = h + 1) begin : sum_cells
            CCU2C #(.INIT0(lut(sum_kind(2 * h))), .INIT1(lut(sum_kind(2 * h + 1))),
                    .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
                .CIN(sum_carry[h]),
                .A0(sum_a[2 * h]), .B0(sum_b[2 * h]), .C0(sum_c[2 * h]), .D0(sum_d[2 * h]),
                .A1(sum_a[2 * h + 1]), .B1(sum_b[2 * h + 1]), .C1(sum_c[2 * h + 1]),
                .D1(sum_d[2 * h + 1]),
                .S0(sum_s[2 * h]), .S1(sum_s[2 * h + 1]), .COUT(sum_carry[h + 1]));
        end
    endgenerate

    assign sum_a[12] = 1'b0;
    assign sum_b[12] = 1'b0;
    assign sum_c[12] = 1'b0;
    assign sum_d[12] = 1'b0;
    assign sum_carry[0] = 1'b0;
    assign sum_difference = sum_s[11:0];
    assign sum_over = sum_s[12];
    assign sum = sum_s[33:13];

    // decision chain: budget 0 to 10, gap at 11, compare 12 to 23, carry out at 24, hold 25 to 31
    wire [31:0] decision_a, decision_b, decision_c, decision_d, decision_s;
    wire [16:0] decision_carry;

    generate
        for (h = 0; h < 11; h = h + 1) begin : decision_budget
            assign decision_a[h] = budget_left[h];
            assign decision_b[h] = h < 10 ? budget_hop[h < 10 ? h : 0] : 1'b0;
            assign decision_c[h] = 1'b1;
            assign decision_d[h] = load_budget;
        end
        for (h = 0; h < 12; h = h + 1) begin : decision_compare
            assign decision_a[12 + h] = threshold_decision[h];
            assign decision_b[12 + h] = 1'b0;
            assign decision_c[12 + h] = decision_sample[3 + h];
            assign decision_d[12 + h] = decision_sample[15];
        end
        for (h = 0; h < 7; h = h + 1) begin : decision_hold
            assign decision_a[25 + h] = hold_count[h];
            assign decision_b[25 + h] = hold_source[h];
            assign decision_c[25 + h] = 1'b1;
            assign decision_d[25 + h] = force_hold;
        end
        for (h = 0; h < 16; h = h + 1) begin : decision_cells
            CCU2C #(.INIT0(lut(decision_kind(2 * h))), .INIT1(lut(decision_kind(2 * h + 1))),
                    .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
                .CIN(decision_carry[h]),
                .A0(decision_a[2 * h]), .B0(decision_b[2 * h]), .C0(decision_c[2 * h]),
                .D0(decision_d[2 * h]),
                .A1(decision_a[2 * h + 1]), .B1(decision_b[2 * h + 1]),
                .C1(decision_c[2 * h + 1]), .D1(decision_d[2 * h + 1]),
                .S0(decision_s[2 * h]), .S1(decision_s[2 * h + 1]),
                .COUT(decision_carry[h + 1]));
        end
    endgenerate

    assign decision_a[11] = 1'b0;
    assign decision_b[11] = 1'b0;
    assign decision_c[11] = 1'b0;
    assign decision_d[11] = 1'b0;
    assign decision_a[24] = load_hold;
    assign decision_b[24] = 1'b0;
    assign decision_c[24] = 1'b1;
    assign decision_d[24] = 1'b0;
    assign decision_carry[0] = 1'b0;
    assign budget_next = decision_s[10:0];
    assign decision_over = decision_s[24];
    assign hold_next = decision_s[31:25];

    /* verilator lint_off UNUSEDSIGNAL */
    wire chain_unused = &{1'b0, sum_carry[17], decision_carry[16], decision_s[23:11]};
    /* verilator lint_on UNUSEDSIGNAL */
`else
    wire [11:0] sum_magnitude = sum_sample[14:3] ^ {12{sum_sample[15]}};
    wire [11:0] decision_magnitude = decision_sample[14:3] ^ {12{decision_sample[15]}};
    wire [12:0] sum_compare = {1'b0, sum_magnitude} + {1'b0, threshold_sum};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] decision_compare = {1'b0, decision_magnitude} + {1'b0, threshold_decision};
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum_difference = sum_compare[11:0];
    assign sum_over = sum_compare[12];
    assign sum = nload ? sum_register + {9'd0, ~sum_excess} : {threshold_sum, 9'h07f};
    assign decision_over = decision_compare[12];
    assign budget_next = (load_budget ? {1'b0, budget_hop} : budget_left) - 11'd1;
    assign hold_next = !force_hold ? hold_count - 7'd1
                       : load_hold ? hold_source : hold_source - 7'd1;
`endif

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, line_sum[2:0], phase[2:1]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
