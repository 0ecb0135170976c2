`default_nettype none

module correlator_divider #(
    parameter integer NUM_WIDTH = 44,
    parameter integer DEN_WIDTH = 40
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 start,
    input  wire [NUM_WIDTH-1:0] numerator,
    input  wire [DEN_WIDTH-1:0] denominator,
    output reg  [NUM_WIDTH-1:0] quotient
);

    reg [DEN_WIDTH-1:0] divisor;
    reg [DEN_WIDTH-1:0] remainder;
    reg           [7:0] count;

    // restoring division, one quotient bit a cycle, done NUM_WIDTH cycles after start
    wire [DEN_WIDTH:0] shifted = {remainder, quotient[NUM_WIDTH-1]};
    wire [DEN_WIDTH:0] trial = shifted - {1'b0, divisor};

    always @(posedge clk)
        if (rst)
            count <= 8'd0;
        else if (start)
            count <= NUM_WIDTH[7:0];
        else if (count != 8'd0)
            count <= count - 8'd1;

    always @(posedge clk)
        if (start) begin
            quotient <= numerator;
            remainder <= {DEN_WIDTH{1'b0}};
            divisor <= denominator;
        end else if (count != 8'd0) begin
            if (trial[DEN_WIDTH]) begin
                remainder <= shifted[DEN_WIDTH-1:0];
                quotient <= {quotient[NUM_WIDTH-2:0], 1'b0};
            end else begin
                remainder <= trial[DEN_WIDTH-1:0];
                quotient <= {quotient[NUM_WIDTH-2:0], 1'b1};
            end
        end

endmodule
