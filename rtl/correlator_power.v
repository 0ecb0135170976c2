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

    reg signed [17:0] re_operand, im_operand;
    reg signed [35:0] re_square, im_square;
    reg         [1:0] valid_pipe;
    reg         [1:0] first_pipe;

    always @(posedge clk) begin
        re_operand <= in_re;
        im_operand <= in_im;
        re_square <= re_operand * re_operand;
        im_square <= im_operand * im_operand;
        out_power <= {1'b0, re_square} + {1'b0, im_square};
    end

    always @(posedge clk or posedge rst)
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
