`default_nettype none

module correlator_peak #(
    parameter integer SYMBOL_LENGTH = 448,
    parameter integer DISTANCE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [36:0] in_power,
    input  wire [10:0] in_inv_first,
    input  wire [10:0] in_inv_end,
    output reg         out_done,
    output reg         out_found,
    output reg   [9:0] out_lag,
    output reg  [36:0] out_left,
    output reg  [36:0] out_peak,
    output reg  [36:0] out_right
);

    localparam integer LAST = 1024 - SYMBOL_LENGTH;
    localparam [11:0] LENGTH = SYMBOL_LENGTH[11:0];
    localparam [9:0] LAST_LAG = LAST[9:0];
    localparam [9:0] STEP = DISTANCE[9:0];
    localparam integer INDEX_BITS = (DISTANCE > 8) ? 4 : (DISTANCE > 4) ? 3 : (DISTANCE > 2) ? 2 : 1;

    // lag count and window bounds
    reg        s0_valid, s0_first;
    reg [36:0] s0_power;
    reg  [9:0] s0_lag;
    reg [10:0] bound_first, bound_end;

    always @(posedge clk) begin
        s0_power <= in_power;
        if (in_valid && in_first) begin
            bound_first <= in_inv_first;
            bound_end <= in_inv_end;
        end
    end

    // valid-lag rule
    reg        s1_valid, s1_first, s1_allowed;
    reg [36:0] s1_power;
    reg  [9:0] s1_lag;
    reg        above_best, above_previous, replaced;
    reg [36:0] best;

    always @(posedge clk) begin
        s1_power <= s0_power;
        s1_lag <= s0_lag;
        above_best <= s0_power > best;
        above_previous <= s0_power > s1_power;
        s1_allowed <= (s0_lag <= LAST_LAG) &&
                      ({2'b00, s0_lag} + LENGTH <= {1'b0, bound_first} || {1'b0, s0_lag} >= bound_end);
    end

    // running maximum, lowest lag wins a tie
    // The compare for the lag in s1 is made a cycle early, against both the current maximum
    // and the lag in s1 then, because that lag becomes the maximum if it wins. The compare
    // then no longer sits in front of the enables of the maximum's registers.
    reg                found, window_end;
    reg         [36:0] best_left, right_value;
    reg          [9:0] best_lag, right_lag;
    reg [37*DISTANCE-1:0] history;
    wire               above = replaced ? above_previous : above_best;
    wire               better = s1_first || (s1_allowed && (!found || above));
    wire [INDEX_BITS-1:0] wrap_index = STEP[INDEX_BITS-1:0] - 1'b1 - best_lag[INDEX_BITS-1:0];

    // The lag of the right neighbour is matched a cycle early in the same way, against the
    // held lag and against the one that replaces it, so no compare sits in its enables.
    reg  right_keep, right_new;
    wire right_hit = replaced ? right_new : right_keep;

    always @(posedge clk) begin
        right_keep <= s0_lag == right_lag;
        right_new <= s0_lag == s1_lag + STEP;
    end

    always @(posedge clk)
        if (rst) begin
            s0_valid <= 1'b0;
            s0_first <= 1'b0;
            s0_lag <= 10'd0;
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            replaced <= 1'b0;
            found <= 1'b0;
            window_end <= 1'b0;
            out_done <= 1'b0;
        end else begin
            s0_valid <= in_valid;
            s0_first <= in_valid & in_first;
            if (in_valid)
                s0_lag <= in_first ? 10'd0 : s0_lag + 10'd1;
            s1_valid <= s0_valid;
            s1_first <= s0_first;
            replaced <= s1_valid && better;
            if (s1_valid && better)
                found <= s1_first ? s1_allowed : 1'b1;
            window_end <= s1_valid && s1_lag == 10'd1023;
            out_done <= window_end;
        end

    // history holds the powers of the last DISTANCE lags, newest first
    always @(posedge clk) begin
        if (s1_valid) begin
            if (better) begin
                best <= s1_power;
                best_lag <= s1_lag;
                best_left <= history[37*DISTANCE-1 -: 37];
                right_lag <= s1_lag + STEP;
            end
            if (right_hit)
                right_value <= s1_power;
            history <= (history << 37) | {{(37*DISTANCE-37){1'b0}}, s1_power};
        end

        // left neighbours of lags below DISTANCE wrap to the end of the window
        if (window_end) begin
            out_found <= found;
            out_lag <= best_lag;
            out_left <= (best_lag < STEP) ? history[37*wrap_index +: 37] : best_left;
            out_peak <= best;
            out_right <= right_value;
        end
    end

endmodule
