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

    reg [NUM_WIDTH-1:0] dividend;
    reg [DEN_WIDTH-1:0] divisor;
    reg [DEN_WIDTH-1:0] remainder;
    reg   [DEN_WIDTH:0] trial;
    reg           [7:0] count;
    reg                 subtract;
    reg                 update;

    reg                 update_dividend;
    reg                 update_remainder;
    reg                 update_quotient;

    // restoring division, one quotient bit every two cycles, done 2 NUM_WIDTH cycles after start
    // The difference is registered before its sign selects the remainder. The dividend shifts
    // in a register of its own, because the quotient's flops are placed near their reader.
    wire [DEN_WIDTH:0] shifted = {remainder, dividend[NUM_WIDTH-1]};

    always @(posedge clk)
        if (rst) begin
            count <= 8'd0;
            subtract <= 1'b0;
            update <= 1'b0;
        end else begin
            if (start)
                count <= NUM_WIDTH[7:0];
            else if (update)
                count <= count - 8'd1;
            subtract <= start || (update && count != 8'd1);
            update <= subtract && !start;
        end

    // Each register group shifts on its own copy of update, because the quotient sits near its
    // reader and one net to every enable spanned the die. The attribute on each block keeps
    // synthesis from merging the copies.
    (* keep *)
    always @(posedge clk)
        update_dividend <= !rst && subtract && !start;

    (* keep *)
    always @(posedge clk)
        update_remainder <= !rst && subtract && !start;

    (* keep *)
    always @(posedge clk)
        update_quotient <= !rst && subtract && !start;

    always @(posedge clk)
        if (subtract)
            trial <= shifted - {1'b0, divisor};

    always @(posedge clk)
        if (start) begin
            dividend <= numerator;
            remainder <= {DEN_WIDTH{1'b0}};
            divisor <= denominator;
        end else begin
            if (update_dividend)
                dividend <= {dividend[NUM_WIDTH-2:0], 1'b0};
            if (update_remainder)
                remainder <= trial[DEN_WIDTH] ? shifted[DEN_WIDTH-1:0] : trial[DEN_WIDTH-1:0];
        end

    always @(posedge clk)
        if (update_quotient)
            quotient <= {quotient[NUM_WIDTH-2:0], !trial[DEN_WIDTH]};

endmodule
