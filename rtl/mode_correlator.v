`default_nettype none

module mode_correlator #(
    parameter integer MODE = 0,
    parameter TEMPLATE_DIR = "rtl/generated"
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                y_valid,
    input  wire                y_first,
    input  wire signed  [17:0] y_re,
    input  wire signed  [17:0] y_im,
    input  wire          [3:0] y_channel,
    input  wire         [47:0] y_start,
    input  wire         [10:0] y_inv_first,
    input  wire         [10:0] y_inv_end,
    input  wire         [31:0] y_thresh,
    input  wire                y_done,
    /* verilator lint_off UNUSEDSIGNAL */
    // every instance takes the norm of its own mode only
    input  wire [4*48-1:0]     y_norm,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                det_done,
    output wire                det_hit,
    output wire          [3:0] det_channel,
    output wire         [47:0] det_start,
    output wire          [9:0] det_lag,
    output wire          [5:0] det_frac,
    output wire         [31:0] det_metric
);

    // the generated file defines constants for every unit
    /* verilator lint_off UNUSEDPARAM */
    `include "plc_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam SYMBOL_LENGTH = (MODE == 0) ? MODE_L_0 : (MODE == 1) ? MODE_L_1 :
                               (MODE == 2) ? MODE_L_2 : MODE_L_3;
    localparam DISTANCE = (MODE == 0) ? INTERP_D_0 : (MODE == 1) ? INTERP_D_1 :
                          (MODE == 2) ? INTERP_D_2 : INTERP_D_3;
    localparam [7:0] MODE_DIGIT = 8'd48 + MODE[7:0];
    localparam TEMPLATE_FILE = {TEMPLATE_DIR, "/pm", MODE_DIGIT, ".hex"};

    // window headers in flight through the inverse transform
    reg [21:0] bounds_slot [0:3];
    reg [83:0] record_slot [0:3];
    reg [47:0] norm_slot [0:3];
    reg  [1:0] header_write, norm_write, bounds_read, record_read;
    reg        window_open;

    wire        power_valid, power_first;
    wire [36:0] power;
    wire        peak_done, peak_found;
    wire  [9:0] peak_lag;
    wire [36:0] peak_left, peak_value, peak_right;

    always @(posedge clk) begin
        if (y_valid && y_first) begin
            bounds_slot[header_write] <= {y_inv_first, y_inv_end};
            record_slot[header_write] <= {y_thresh, y_channel, y_start};
        end
        if (y_done && window_open)
            norm_slot[norm_write] <= y_norm[48*MODE +: 48];
    end

    // a done strobe without an open window is dropped, so the queues never slip
    always @(posedge clk)
        if (rst)
            window_open <= 1'b0;
        else if (y_valid && y_first)
            window_open <= 1'b1;
        else if (y_done)
            window_open <= 1'b0;

    always @(posedge clk)
        if (rst) begin
            header_write <= 2'd0;
            norm_write <= 2'd0;
            bounds_read <= 2'd0;
            record_read <= 2'd0;
        end else begin
            if (y_valid && y_first)
                header_write <= header_write + 2'd1;
            if (y_done && window_open)
                norm_write <= norm_write + 2'd1;
            if (power_valid && power_first)
                bounds_read <= bounds_read + 2'd1;
            if (peak_done)
                record_read <= record_read + 2'd1;
        end

    // weighted product
    wire               z_valid, z_first;
    wire signed [17:0] z_re, z_im;

    correlator_product #(
        .TEMPLATE_FILE(TEMPLATE_FILE),
        .SHIFT(Z_SHIFT)
    ) product (
        .clk(clk),
        .rst(rst),
        .in_valid(y_valid),
        .in_first(y_first),
        .in_re(y_re),
        .in_im(y_im),
        .out_valid(z_valid),
        .out_first(z_first),
        .out_re(z_re),
        .out_im(z_im)
    );

    // inverse transform
    wire               r_valid, r_first;
    wire signed [17:0] r_re, r_im;

    ifft_dit_r22 inverse (
        .clk(clk),
        .rst(rst),
        .in_valid(z_valid),
        .in_first(z_first),
        .in_re(z_re),
        .in_im(z_im),
        .out_valid(r_valid),
        .out_first(r_first),
        .out_re(r_re),
        .out_im(r_im)
    );

    // lag power and peak search
    correlator_power lag_power (
        .clk(clk),
        .rst(rst),
        .in_valid(r_valid),
        .in_first(r_first),
        .in_re(r_re),
        .in_im(r_im),
        .out_valid(power_valid),
        .out_first(power_first),
        .out_power(power)
    );

    wire [21:0] bounds = bounds_slot[bounds_read];

    correlator_peak #(
        .SYMBOL_LENGTH(SYMBOL_LENGTH),
        .DISTANCE(DISTANCE)
    ) peak (
        .clk(clk),
        .rst(rst),
        .in_valid(power_valid),
        .in_first(power_first),
        .in_power(power),
        .in_inv_first(bounds[21:11]),
        .in_inv_end(bounds[10:0]),
        .out_done(peak_done),
        .out_found(peak_found),
        .out_lag(peak_lag),
        .out_left(peak_left),
        .out_peak(peak_value),
        .out_right(peak_right)
    );

    // interpolation and metric
    wire [83:0] record = record_slot[record_read];

    correlator_refine #(
        .METRIC_SHIFT(M_SHIFT),
        .DISTANCE(DISTANCE)
    ) refine (
        .clk(clk),
        .rst(rst),
        .start(peak_done),
        .found(peak_found),
        .lag(peak_lag),
        .left(peak_left),
        .peak(peak_value),
        .right(peak_right),
        .norm(norm_slot[record_read]),
        .channel(record[51:48]),
        .window_start(record[47:0]),
        .thresh(record[83:52]),
        .det_done(det_done),
        .det_hit(det_hit),
        .det_channel(det_channel),
        .det_start(det_start),
        .det_lag(det_lag),
        .det_frac(det_frac),
        .det_metric(det_metric)
    );

endmodule
