`default_nettype none

module overlap_buffer (
    input  wire        clk,
    input  wire        cond_strobe,
    input  wire [10:0] cond_address,
    input  wire        cond_valid,
    input  wire [15:0] cond_sample,
    input  wire [10:0] rd_addr,
    output reg  [16:0] rd_data
);

    // No read that the scheduler uses meets a write on one address, because a window is read
    // out within 300 ticks of becoming ready and its first sample is overwritten 1,025 ticks
    // after. Reads between windows are discarded. The attribute stops synthesis from adding
    // its own collision logic, a delayed write and a bypass in front of rd_data.
    (* no_rw_check *)
    reg [16:0] ring [0:2047];

    always @(posedge clk) begin
        if (cond_strobe)
            ring[cond_address] <= {cond_valid, cond_sample};
        rd_data <= ring[rd_addr];
    end

endmodule

`default_nettype wire
