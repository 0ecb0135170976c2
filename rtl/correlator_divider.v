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
    reg                 running;

    // restoring division, one quotient bit a cycle, done NUM_WIDTH cycles after start
    wire [DEN_WIDTH:0] shifted = {remainder, quotient[NUM_WIDTH-1]};
    wire [DEN_WIDTH:0] trial = shifted - {1'b0, divisor};

    // running is count != 0 kept in a flop, because it enables every quotient and remainder bit
    always @(posedge clk)
        if (rst) begin
            count <= 8'd0;
            running <= 1'b0;
        end else if (start) begin
            count <= NUM_WIDTH[7:0];
            running <= 1'b1;
        end else if (running) begin
            count <= count - 8'd1;
            running <= count != 8'd1;
        end

    always @(posedge clk)
        if (start) begin
            quotient <= numerator;
            remainder <= {DEN_WIDTH{1'b0}};
            divisor <= denominator;
        end else if (running) begin
            if (trial[DEN_WIDTH]) begin
                remainder <= shifted[DEN_WIDTH-1:0];
                quotient <= {quotient[NUM_WIDTH-2:0], 1'b0};
            end else begin
                remainder <= trial[DEN_WIDTH-1:0];
                quotient <= {quotient[NUM_WIDTH-2:0], 1'b1};
            end
        end

endmodule
