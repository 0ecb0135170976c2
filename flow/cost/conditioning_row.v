`default_nettype none

// twelve conditioners and their overlap buffers, as plc_core connects them
module conditioning_row (
    input  wire         clk,
    input  wire         rst,
    input  wire         tick_strobe,
    input  wire [47:0]  tick_count,
    input  wire [191:0] tick_samples,
    input  wire [11:0]  tick_valid,
    input  wire [10:0]  rd_addr,
    output wire [203:0] rd_data,
    output wire         cond_strobe,
    output wire [47:0]  cond_count,
    output wire [11:0]  cond_valid
);

    wire [11:0]  strobe;
    wire [575:0] count;
    wire [191:0] sample;

    assign cond_strobe = strobe[0];
    assign cond_count  = count[47:0];

    genvar c;
    generate
        for (c = 0; c < 12; c = c + 1) begin : channel
            channel_conditioner conditioner (
                .clk         (clk),
                .rst         (rst),
                .tick_strobe (tick_strobe),
                .tick_count  (tick_count),
                .tick_sample (tick_samples[16*c +: 16]),
                .tick_valid  (tick_valid[c]),
                .cond_strobe (strobe[c]),
                .cond_count  (count[48*c +: 48]),
                .cond_sample (sample[16*c +: 16]),
                .cond_valid  (cond_valid[c])
            );

            overlap_buffer buffer (
                .clk          (clk),
                .cond_strobe  (strobe[c]),
                .cond_address (count[48*c +: 11]),
                .cond_valid   (cond_valid[c]),
                .cond_sample  (sample[16*c +: 16]),
                .rd_addr      (rd_addr),
                .rd_data      (rd_data[17*c +: 17])
            );
        end
    endgenerate

endmodule

`default_nettype wire
