`default_nettype none

module tick_register (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick_strobe,
    input  wire [47:0] tick_count,
    output reg         strobe,
    output reg  [47:0] count,
    output reg  [5:0]  phase,
    output reg         hop
);

    // Count and phase are loaded with the strobe they belong to, so the set is the aligner's
    // tick one cycle late and a strobe never pairs with the count of the next tick. The phase
    // saturates at 49 as the stamps always have.
    always @(posedge clk)
        if (rst) begin
            strobe <= 1'b0;
            count  <= 48'd0;
            phase  <= 6'd49;
            hop    <= 1'b0;
        end else begin
            strobe <= tick_strobe;
            hop    <= tick_strobe && tick_count[8:0] == 9'h1FF;
            if (tick_strobe) begin
                count <= tick_count;
                phase <= 6'd0;
            end else if (phase != 6'd49)
                phase <= phase + 6'd1;
        end

endmodule

`default_nettype wire
