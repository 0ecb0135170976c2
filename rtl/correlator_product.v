`default_nettype none

module correlator_product #(
    parameter TEMPLATE_FILE = "rtl/generated/pm0.hex",
    parameter integer SHIFT = 17
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               in_valid,
    input  wire               in_first,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output reg                out_valid,
    output reg                out_first,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im
);

    localparam [37:0] HALF_LESS = (SHIFT > 0) ? (38'd1 << (SHIFT - 1)) - 38'd1 : 38'd0;
    localparam signed [37:0] MAX18 = 38'sd131071;
    localparam signed [37:0] MIN18 = -38'sd131072;

    // template in bin order, read through a bit-reversed address
    // The read is addressed by the next position, a cycle early, and the word then waits
    // in fabric registers, because the block ram clock-to-out takes most of a cycle.
    reg [35:0] template [0:1023];
    initial $readmemh(TEMPLATE_FILE, template);

    reg  [9:0] position;
    wire [9:0] position_next = rst ? 10'd0 : !in_valid ? position : in_first ? 10'd0 : position + 10'd1;
    wire [9:0] rom_address;
    reg [35:0] template_early;
    (* keep *) reg [35:0] template_word;
    (* keep *) reg [35:0] template_copy;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : reverse
            assign rom_address[bit_index] = position_next[9 - bit_index];
        end
    endgenerate

    always @(posedge clk) begin
        template_early <= template[rom_address];
        template_word <= template_early;
        template_copy <= template_early;
    end

    // input and rom stages
    reg  [5:0] valid_pipe;
    reg  [5:0] first_pipe;
    reg signed [17:0] y_re0, y_im0, y_re1, y_im1;

    always @(posedge clk) begin
        y_re0 <= in_re;
        y_im0 <= in_im;
        y_re1 <= y_re0;
        y_im1 <= y_im0;
    end

    always @(posedge clk)
        position <= position_next;

    // products of y and conj(p), with the operand and product registers inside the multipliers
    wire signed [35:0] re_re, im_im, im_re, re_im;

    dsp_mult18 multiply_re_re (.clk(clk), .enable(1'b1), .a(y_re1), .b(template_word[35:18]), .product(re_re));
    dsp_mult18 multiply_im_im (.clk(clk), .enable(1'b1), .a(y_im1), .b(template_word[17:0]), .product(im_im));
    dsp_mult18 multiply_im_re (.clk(clk), .enable(1'b1), .a(y_im1), .b(template_copy[35:18]), .product(im_re));
    dsp_mult18 multiply_re_im (.clk(clk), .enable(1'b1), .a(y_re1), .b(template_copy[17:0]), .product(re_im));

    // exact sums, then rounding half to even and saturation
    reg signed [37:0] sum_re, sum_im;
    reg signed [37:0] round_re, round_im;
    wire              even_re = (SHIFT > 0) ? sum_re[SHIFT] : 1'b0;
    wire              even_im = (SHIFT > 0) ? sum_im[SHIFT] : 1'b0;

    always @(posedge clk) begin
        sum_re <= {{2{re_re[35]}}, re_re} + {{2{im_im[35]}}, im_im};
        sum_im <= {{2{im_re[35]}}, im_re} - {{2{re_im[35]}}, re_im};
        round_re <= (sum_re + $signed(HALF_LESS) + $signed({37'd0, even_re})) >>> SHIFT;
        round_im <= (sum_im + $signed(HALF_LESS) + $signed({37'd0, even_im})) >>> SHIFT;
        out_re <= (round_re > MAX18) ? MAX18[17:0] : (round_re < MIN18) ? MIN18[17:0] : round_re[17:0];
        out_im <= (round_im > MAX18) ? MAX18[17:0] : (round_im < MIN18) ? MIN18[17:0] : round_im[17:0];
    end

    always @(posedge clk)
        if (rst) begin
            valid_pipe <= 6'd0;
            first_pipe <= 6'd0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], in_valid};
            first_pipe <= {first_pipe[4:0], in_valid & in_first};
            out_valid <= valid_pipe[5];
            out_first <= first_pipe[5];
        end

endmodule
