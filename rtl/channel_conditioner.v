`default_nettype none

module channel_conditioner (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick_strobe,
    input  wire [47:0] tick_count,
    input  wire [15:0] tick_sample,
    input  wire        tick_valid,
    output reg         cond_strobe,
    output reg  [47:0] cond_count,
    output reg  [15:0] cond_sample,
    output reg         cond_valid
);

`include "plc_params.vh"

    reg signed [31:0] dc;

    // output sample from the estimate before its update
    wire signed [16:0] difference = $signed({tick_sample[15], tick_sample}) - $signed({dc[31], dc[31:16]});
    wire        [15:0] saturated  = difference[16] != difference[15] ? {difference[16], {15{~difference[16]}}}
                                                                    : difference[15:0];

    always @(posedge clk) begin
        if (rst) begin
            cond_strobe <= 1'b0;
            cond_count  <= 48'd0;
            cond_sample <= 16'd0;
            cond_valid  <= 1'b0;
        end else begin
            cond_strobe <= tick_strobe;
            if (tick_strobe) begin
                cond_count  <= tick_count;
                cond_valid  <= tick_valid;
                cond_sample <= tick_valid ? saturated : 16'd0;
            end
        end
    end

    // estimate update
    // The update is spread over two cycles after the tick. This holds because ticks are at least 25 cycles apart.
    reg signed [32:0] step;
    reg               step_pending;

    // bit 32 is only a copy of the sign after the shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] step_shifted = step >>> HP_SHIFT;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            dc           <= 32'sd0;
            step         <= 33'sd0;
            step_pending <= 1'b0;
        end else begin
            step_pending <= tick_strobe && tick_valid;
            if (tick_strobe && tick_valid)
                step <= $signed({tick_sample[15], tick_sample, 16'd0}) - $signed({dc[31], dc});
            if (step_pending)
                dc <= dc + step_shifted[31:0];
        end
    end

endmodule

`default_nettype wire
