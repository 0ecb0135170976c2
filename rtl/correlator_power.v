`default_nettype none

module correlator_power (
    input  wire               clk,
    input  wire               rst,
    input  wire               in_valid,
    input  wire               in_first,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output reg                out_valid,
    output reg                out_first,
    output reg         [36:0] out_power
);

    wire        [35:0] re_square, im_square;
    reg         [1:0] valid_pipe;
    reg         [1:0] first_pipe;

    dsp_mult18 square_re (.clk(clk), .enable(1'b1), .a(in_re), .b(in_re), .product(re_square));
    dsp_mult18 square_im (.clk(clk), .enable(1'b1), .a(in_im), .b(in_im), .product(im_square));

    always @(posedge clk)
        out_power <= {1'b0, re_square} + {1'b0, im_square};

    always @(posedge clk)
        if (rst) begin
            valid_pipe <= 2'd0;
            first_pipe <= 2'd0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[0], in_valid};
            first_pipe <= {first_pipe[0], in_valid & in_first};
            out_valid <= valid_pipe[1];
            out_first <= first_pipe[1];
        end

endmodule
