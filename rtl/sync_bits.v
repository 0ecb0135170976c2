`default_nettype none

module sync_bits #(
    parameter integer WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    // each bit is synchronized on its own, so only single toggles or slow levels may cross
    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        if (rst) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule

`default_nettype wire
