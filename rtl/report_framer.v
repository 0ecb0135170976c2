`default_nettype none

module report_framer (
    input  wire         clk,
    input  wire         rst,

    input  wire  [47:0] host_mac,
    input  wire  [47:0] device_mac,

    input  wire         evt_valid,
    output wire         evt_ready,
    input  wire   [1:0] evt_mode,
    input  wire   [3:0] evt_channel,
    input  wire  [11:0] evt_mask,
    input  wire   [2:0] evt_flags,
    input  wire   [1:0] evt_phase,
    input  wire  [31:0] evt_metric,
    input  wire  [55:0] evt_first,
    input  wire  [55:0] evt_last,
    input  wire  [31:0] evt_relative,
    input  wire  [55:0] evt_time,
    input  wire [671:0] evt_times,
    input  wire [383:0] evt_metrics,

    output wire         out_valid,
    input  wire         out_ready,
    output wire   [7:0] out_data,
    output wire         out_last
);

    localparam integer FRAME_BYTES = 14 + 188;
    localparam integer LAST_INDEX = FRAME_BYTES - 1;
    localparam [7:0] LAST_BYTE = LAST_INDEX[7:0];
    localparam [15:0] ETHER_TYPE = 16'h88B5;

    reg [15:0] sequence_number;
    reg  [7:0] byte_index;

    // channel arrays in frame order, channel 0 first
    reg [767:0] times_out;
    reg [383:0] metrics_out;
    integer c;

    always @(*)
        for (c = 0; c < 12; c = c + 1) begin
            times_out[64*(11-c) +: 64] = {8'd0, evt_times[56*c +: 56]};
            metrics_out[32*(11-c) +: 32] = evt_metrics[32*c +: 32];
        end

    wire [8*FRAME_BYTES-1:0] frame = {
        host_mac, device_mac, ETHER_TYPE,
        8'h01, 8'h01, sequence_number,
        6'd0, evt_mode, 4'd0, evt_channel, 4'd0, evt_mask,
        5'd0, evt_flags, 6'd0, evt_phase, 16'd0,
        evt_metric,
        8'd0, evt_first,
        8'd0, evt_last,
        evt_relative,
        8'd0, evt_time,
        times_out,
        metrics_out
    };

    assign out_valid = evt_valid & !rst;
    assign out_data = frame[8*(LAST_BYTE - byte_index) +: 8];
    assign out_last = (byte_index == LAST_BYTE);
    assign evt_ready = out_valid & out_ready & out_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            byte_index <= 8'd0;
            sequence_number <= 16'd0;
        end else if (out_valid & out_ready) begin
            byte_index <= out_last ? 8'd0 : byte_index + 1'b1;
            if (out_last)
                sequence_number <= sequence_number + 1'b1;
        end

endmodule
