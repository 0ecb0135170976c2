`default_nettype none

module correlator_refine #(
    parameter integer METRIC_SHIFT = 30,
    parameter integer DISTANCE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        found,
    input  wire  [9:0] lag,
    input  wire [36:0] left,
    input  wire [36:0] peak,
    input  wire [36:0] right,
    input  wire [47:0] norm,
    input  wire  [3:0] channel,
    input  wire [47:0] window_start,
    input  wire [31:0] thresh,
    output reg         det_done,
    output reg         det_hit,
    output reg   [3:0] det_channel,
    output reg  [47:0] det_start,
    output reg   [9:0] det_lag,
    output reg   [5:0] det_frac,
    output reg  [31:0] det_metric
);

    localparam integer FACTOR = 50 * DISTANCE;
    localparam integer FACTOR_BITS = 10;
    localparam integer FRAC_NUM_WIDTH = 37 + FACTOR_BITS + 1;
    localparam integer FRAC_DEN_WIDTH = 40;
    localparam integer LEFT_SHIFT = (METRIC_SHIFT > 0) ? METRIC_SHIFT : 0;
    localparam integer RIGHT_SHIFT = (METRIC_SHIFT < 0) ? -METRIC_SHIFT : 0;
    localparam integer METRIC_NUM_WIDTH = 37 + LEFT_SHIFT;
    localparam integer LONGEST = (FRAC_NUM_WIDTH > METRIC_NUM_WIDTH) ? FRAC_NUM_WIDTH : METRIC_NUM_WIDTH;
    localparam integer QUOTIENT = 2 * LONGEST + 15;
    localparam integer REACH = (25 * DISTANCE + 25) / 50 + 1;
    localparam integer OFFSET_LIMIT = 25 * DISTANCE;
    localparam integer LOWEST = -REACH;
    localparam [11:0] LOWEST_CODE = LOWEST[11:0];
    localparam integer LOWEST_EDGE = -50 * REACH - 25;
    localparam [11:0] LOWEST_BOUND = LOWEST_EDGE[11:0];
    localparam [9:0] FACTOR_CODE = FACTOR[9:0];
    localparam [7:0] PRODUCT_STEP = 8'd13;
    localparam [7:0] DIVIDE_STEP = 8'd14;
    localparam [7:0] QUOTIENT_STEP = QUOTIENT[7:0];
    localparam [7:0] LAST_STEP = QUOTIENT_STEP + 8'd8;
    localparam [11:0] LIMIT_CODE = OFFSET_LIMIT[11:0];
    localparam [FRAC_NUM_WIDTH-1:0] Q_LIMIT = {{(FRAC_NUM_WIDTH-12){1'b0}}, LIMIT_CODE};

    // floor((offset + 25) / 50) for |offset| <= 25 DISTANCE
    function [11:0] whole_lags;
        input [11:0] offset;
        integer k;
        reg [11:0] bound, count;
        begin
            whole_lags = LOWEST_CODE;
            count = LOWEST_CODE;
            bound = LOWEST_BOUND;
            for (k = 1; k <= 2 * REACH; k = k + 1) begin
                count = count + 12'd1;
                bound = bound + 12'd50;
                if ($signed(offset) >= $signed(bound))
                    whole_lags = count;
            end
        end
    endfunction

    reg  [7:0] step;
    wire [7:0] step_next = start ? 8'd1 : (step == LAST_STEP || step == 8'd0) ? 8'd0 : step + 8'd1;

    always @(posedge clk)
        if (rst)
            step <= 8'd0;
        else
            step <= step_next;

    // registered step decodes
    // Each decode is taken from the next step into a flop, because a decode of the step
    // itself could not reach the dividers' load enables within the cycle. Reset clears the
    // decode flops directly and not through the next step, because the reset copy can be
    // placed far from the unit.
    reg       difference_step, operand_step, multiply_step, product_step, last_step;
    reg [7:0] result_step;
    (* keep *) reg frac_start;
    (* keep *) reg metric_start;

    integer k;

    always @(posedge clk)
        if (rst) begin
            difference_step <= 1'b0;
            operand_step <= 1'b0;
            multiply_step <= 1'b0;
            product_step <= 1'b0;
            frac_start <= 1'b0;
            metric_start <= 1'b0;
            result_step <= 8'd0;
            last_step <= 1'b0;
        end else begin
            difference_step <= step_next == 8'd1;
            operand_step <= step_next == 8'd2;
            multiply_step <= step_next > 8'd2 && step_next < PRODUCT_STEP;
            product_step <= step_next == PRODUCT_STEP;
            frac_start <= step_next == DIVIDE_STEP;
            metric_start <= step_next == DIVIDE_STEP;
            for (k = 0; k < 8; k = k + 1)
                result_step[k] <= step_next == QUOTIENT_STEP + k[7:0];
            last_step <= step_next == LAST_STEP;
        end

    // window record
    reg        found_held;
    reg  [9:0] lag_held;
    reg [36:0] a, b, c;
    reg [47:0] norm_held;
    reg  [3:0] channel_held;
    reg [47:0] start_held;
    reg [31:0] thresh_held;

    always @(posedge clk)
        if (start) begin
            found_held <= found;
            lag_held <= lag;
            a <= left;
            b <= peak;
            c <= right;
            norm_held <= norm;
            channel_held <= channel;
            start_held <= window_start;
            thresh_held <= thresh;
        end

    // interpolation operands, the constant product by shift and add
    reg signed       [39:0] den_partial, den;
    reg              [36:0] left_minus_right, right_minus_left;
    reg                     a_greater;
    reg [FRAC_NUM_WIDTH-1:0] multiplicand, product;
    reg  [FACTOR_BITS-1:0] factor_bits;
    reg                     den_positive;
    reg              [39:0] frac_divisor;
    reg [FRAC_NUM_WIDTH-1:0] frac_dividend;

    // a > c is the borrow of c - a, so the compare shares the subtractor's carry chain
    wire [37:0] right_less_left = {1'b0, c} - {1'b0, a};

    // den is held from step 2, so its zero test is registered on every cycle
    reg den_nonzero;

    always @(posedge clk)
        den_nonzero <= den != 40'sd0;

    always @(posedge clk) begin
        // each step has one adder in front of its registers
        if (difference_step) begin
            den_partial <= $signed({2'b00, b, 1'b0}) - $signed({3'b000, a});
            left_minus_right <= a - c;
            right_minus_left <= right_less_left[36:0];
            a_greater <= right_less_left[37];
        end
        if (operand_step) begin
            den <= den_partial - $signed({3'b000, c});
            multiplicand <= {{(FRAC_NUM_WIDTH-37){1'b0}}, a_greater ? left_minus_right : right_minus_left};
            factor_bits <= FACTOR_CODE;
            product <= {FRAC_NUM_WIDTH{1'b0}};
        end else if (multiply_step) begin
            if (factor_bits[0])
                product <= product + multiplicand;
            multiplicand <= multiplicand << 1;
            factor_bits <= factor_bits >> 1;
        end
        if (product_step) begin
            den_positive <= !den[39] && den_nonzero;
            frac_divisor <= {den[38:0], 1'b0};
            frac_dividend <= product + {{(FRAC_NUM_WIDTH-40){den[39]}}, den};
        end
    end

    // metric operands
    // The divisor is registered on every cycle. The norm is held from the start, 13 cycles
    // before the divider takes it.
    wire [METRIC_NUM_WIDTH-1:0] metric_dividend;
    reg                  [47:0] metric_divisor;

    always @(posedge clk)
        metric_divisor <= (norm_held == 48'd0) ? 48'd1 : norm_held;

    generate
        if (LEFT_SHIFT > 0) begin : scale_up
            assign metric_dividend = {b, {LEFT_SHIFT{1'b0}}};
        end else begin : scale_down
            assign metric_dividend = b >> RIGHT_SHIFT;
        end
    endgenerate

    wire [FRAC_NUM_WIDTH-1:0] frac_quotient;
    wire [METRIC_NUM_WIDTH-1:0] metric_quotient;

    correlator_divider #(
        .NUM_WIDTH(FRAC_NUM_WIDTH),
        .DEN_WIDTH(FRAC_DEN_WIDTH)
    ) frac_divider (
        .clk(clk),
        .rst(rst),
        .start(frac_start),
        .numerator(frac_dividend),
        .denominator(frac_divisor),
        .quotient(frac_quotient)
    );

    correlator_divider #(
        .NUM_WIDTH(METRIC_NUM_WIDTH),
        .DEN_WIDTH(48)
    ) metric_divider (
        .clk(clk),
        .rst(rst),
        .start(metric_start),
        .numerator(metric_dividend),
        .denominator(metric_divisor),
        .quotient(metric_quotient)
    );

    // offset, whole lags and fraction, metric saturation
    reg        [11:0] q;
    reg signed [11:0] offset, whole, lag_moved, moved, frac_wide;
    reg         [9:0] lag_final;
    reg         [5:0] frac;
    reg        [31:0] metric;

    // The metric saturates one step after the quotient is complete. The quotient holds
    // until the next divide, so the test of its upper bits runs from a register.
    reg metric_above;

    always @(posedge clk)
        metric_above <= |metric_quotient[METRIC_NUM_WIDTH-1:32];

    always @(posedge clk) begin
        if (result_step[0])
            q <= !den_positive ? 12'd0 : (frac_quotient > Q_LIMIT) ? LIMIT_CODE : frac_quotient[11:0];
        if (result_step[1]) begin
            offset <= a_greater ? -$signed(q) : $signed(q);
            metric <= metric_above ? 32'hffffffff : metric_quotient[31:0];
        end
        if (result_step[2])
            whole <= whole_lags(offset);
        if (result_step[3])
            lag_moved <= $signed({2'b00, lag_held}) + whole;
        if (result_step[4])
            lag_final <= lag_moved[11] ? 10'd0 : (lag_moved > 12'sd1023) ? 10'd1023 : lag_moved[9:0];
        if (result_step[5])
            moved <= $signed({2'b00, lag_final}) - $signed({2'b00, lag_held});
        if (result_step[6])
            frac_wide <= offset - (moved <<< 5) - (moved <<< 4) - (moved <<< 1);
        if (result_step[7])
            frac <= (frac_wide > 12'sd25) ? 6'd25 : (frac_wide < -12'sd25) ? -6'd25 : frac_wide[5:0];
    end

    always @(posedge clk)
        if (rst) begin
            det_done <= 1'b0;
            det_hit <= 1'b0;
            det_channel <= 4'd0;
            det_start <= 48'd0;
            det_lag <= 10'd0;
            det_frac <= 6'd0;
            det_metric <= 32'd0;
        end else begin
            det_done <= last_step;
            if (last_step) begin
                det_hit <= found_held && metric >= thresh_held;
                det_channel <= channel_held;
                det_start <= start_held;
                det_lag <= found_held ? lag_final : 10'd0;
                det_frac <= found_held ? frac : 6'd0;
                det_metric <= found_held ? metric : 32'd0;
            end
        end

endmodule
