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
    localparam integer QUOTIENT = LONGEST + 15;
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

    reg [7:0] step;

    always @(posedge clk)
        if (rst)
            step <= 8'd0;
        else if (start)
            step <= 8'd1;
        else if (step == LAST_STEP)
            step <= 8'd0;
        else if (step != 8'd0)
            step <= step + 8'd1;

    // window record
    reg        found_held;
    reg  [9:0] lag_held;
    reg [36:0] a, b, c;
    reg [47:0] norm_held;
    reg  [3:0] channel_held;
    reg [47:0] start_held;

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
        end

    // interpolation operands, the constant product by shift and add
    reg signed       [39:0] den;
    reg              [36:0] difference;
    reg                     a_greater;
    reg [FRAC_NUM_WIDTH-1:0] multiplicand, product;
    reg  [FACTOR_BITS-1:0] factor_bits;
    reg                     den_positive;
    reg              [39:0] frac_divisor;
    reg [FRAC_NUM_WIDTH-1:0] frac_dividend;

    always @(posedge clk) begin
        if (step == 8'd1) begin
            den <= $signed({2'b00, b, 1'b0}) - $signed({3'b000, a}) - $signed({3'b000, c});
            difference <= (a > c) ? a - c : c - a;
            a_greater <= a > c;
        end
        if (step == 8'd2) begin
            multiplicand <= {{(FRAC_NUM_WIDTH-37){1'b0}}, difference};
            factor_bits <= FACTOR_CODE;
            product <= {FRAC_NUM_WIDTH{1'b0}};
        end else if (step > 8'd2 && step < PRODUCT_STEP) begin
            if (factor_bits[0])
                product <= product + multiplicand;
            multiplicand <= multiplicand << 1;
            factor_bits <= factor_bits >> 1;
        end
        if (step == PRODUCT_STEP) begin
            den_positive <= !den[39] && den != 40'sd0;
            frac_divisor <= {den[38:0], 1'b0};
            frac_dividend <= product + {{(FRAC_NUM_WIDTH-40){den[39]}}, den};
        end
    end

    // metric operands
    wire [METRIC_NUM_WIDTH-1:0] metric_dividend;
    wire               [47:0] metric_divisor = (norm_held == 48'd0) ? 48'd1 : norm_held;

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
        .start(step == DIVIDE_STEP),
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
        .start(step == DIVIDE_STEP),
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

    always @(posedge clk) begin
        if (step == QUOTIENT_STEP) begin
            q <= !den_positive ? 12'd0 : (frac_quotient > Q_LIMIT) ? LIMIT_CODE : frac_quotient[11:0];
            metric <= (|metric_quotient[METRIC_NUM_WIDTH-1:32]) ? 32'hffffffff : metric_quotient[31:0];
        end
        if (step == QUOTIENT_STEP + 8'd1)
            offset <= a_greater ? -$signed(q) : $signed(q);
        if (step == QUOTIENT_STEP + 8'd2)
            whole <= whole_lags(offset);
        if (step == QUOTIENT_STEP + 8'd3)
            lag_moved <= $signed({2'b00, lag_held}) + whole;
        if (step == QUOTIENT_STEP + 8'd4)
            lag_final <= lag_moved[11] ? 10'd0 : (lag_moved > 12'sd1023) ? 10'd1023 : lag_moved[9:0];
        if (step == QUOTIENT_STEP + 8'd5)
            moved <= $signed({2'b00, lag_final}) - $signed({2'b00, lag_held});
        if (step == QUOTIENT_STEP + 8'd6)
            frac_wide <= offset - (moved <<< 5) - (moved <<< 4) - (moved <<< 1);
        if (step == QUOTIENT_STEP + 8'd7)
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
            det_done <= step == LAST_STEP;
            if (step == LAST_STEP) begin
                det_hit <= found_held && metric >= thresh;
                det_channel <= channel_held;
                det_start <= start_held;
                det_lag <= found_held ? lag_final : 10'd0;
                det_frac <= found_held ? frac : 6'd0;
                det_metric <= found_held ? metric : 32'd0;
            end
        end

endmodule
