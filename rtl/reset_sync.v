`default_nettype none

module reset_sync #(
    parameter integer STAGES = 2
) (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    // the power-up value asserts the reset before the first clock edge, and it
    // matches the asynchronous value, so the lint warning on it is waived.
    /* verilator lint_off PROCASSINIT */
    reg [STAGES-1:0] stages = {STAGES{1'b1}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge arst) begin
        if (arst)
            stages <= {STAGES{1'b1}};
        else
            stages <= {stages[STAGES-2:0], 1'b0};
    end

    assign rst = stages[STAGES-1];

endmodule

`default_nettype wire
