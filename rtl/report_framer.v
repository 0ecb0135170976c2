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
    input  wire  [11:0] evt_live,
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
        5'd0, evt_flags, 6'd0, evt_phase, 4'd0, evt_live,
        evt_metric,
        8'd0, evt_first,
        8'd0, evt_last,
        evt_relative,
        8'd0, evt_time,
        times_out,
        metrics_out
    };

    // frame bytes in sending order from bit 0 up, padded to whole groups of 16
    localparam integer GROUPS = (FRAME_BYTES + 15) / 16;

    reg [8*16*GROUPS-1:0] frame_bytes;
    integer b;

    always @(*) begin
        frame_bytes = {8*16*GROUPS{1'b0}};
        for (b = 0; b < FRAME_BYTES; b = b + 1)
            frame_bytes[8*b +: 8] = frame[8*(LAST_INDEX - b) +: 8];
    end

    // The byte multiplexer takes two registered stages, a group of 16 bytes and then one byte
    // of it, because one stage across the whole record missed clk_dsp. The stages never stall.
    // A byte is issued only while fewer than four are issued and not yet taken, and the
    // issued bytes wait in a queue of four, so that neither evt_ready nor the stages depend
    // on out_ready.
    localparam [2:0] QUEUE = 3'd4;

    reg   [2:0] pending;
    reg         group_valid;
    reg         group_last;
    reg   [3:0] group_lane;
    reg [127:0] group_data;
    reg         byte_valid;
    reg   [8:0] byte_word;
    reg   [8:0] queue [0:3];
    reg   [1:0] queue_write, queue_read;
    reg   [2:0] queued;

    wire issue = evt_valid & !rst & (pending != QUEUE);
    wire issue_last = (byte_index == LAST_BYTE);
    wire take = out_valid & out_ready;

    assign evt_ready = issue & issue_last;
    assign out_valid = (queued != 3'd0) & !rst;
    assign out_data = queue[queue_read][7:0];
    assign out_last = queue[queue_read][8];

    // issue
    always @(posedge clk)
        if (rst) begin
            byte_index <= 8'd0;
            sequence_number <= 16'd0;
        end else if (issue) begin
            byte_index <= issue_last ? 8'd0 : byte_index + 1'b1;
            if (issue_last)
                sequence_number <= sequence_number + 1'b1;
        end

    // Each quarter of the group multiplexer has its own copy of the group number, because
    // one copy fanned out to all 128 bits across the arbiter's record.
    reg  [3:0] group_select [0:3];
    wire [3:0] group_next = byte_index[7:4] + {3'd0, &byte_index[3:0]};

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : group_copy
            (* keep *)
            always @(posedge clk)
                if (rst)
                    group_select[quarter] <= 4'd0;
                else if (issue)
                    group_select[quarter] <= issue_last ? 4'd0 : group_next;

            always @(posedge clk)
                group_data[32*quarter +: 32] <= frame_bytes[128*group_select[quarter] + 32*quarter +: 32];
        end
    endgenerate

    // group of 16 bytes, then one byte of it
    always @(posedge clk) begin
        group_last <= issue_last;
        group_lane <= byte_index[3:0];
        byte_word <= {group_last, group_data[8*group_lane +: 8]};
        if (byte_valid)
            queue[queue_write] <= byte_word;
    end

    // queue and count of bytes in flight
    always @(posedge clk)
        if (rst) begin
            group_valid <= 1'b0;
            byte_valid <= 1'b0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queued <= 3'd0;
            pending <= 3'd0;
        end else begin
            group_valid <= issue;
            byte_valid <= group_valid;
            if (byte_valid)
                queue_write <= queue_write + 1'b1;
            if (take)
                queue_read <= queue_read + 1'b1;
            queued <= queued + {2'd0, byte_valid} - {2'd0, take};
            pending <= pending + {2'd0, issue} - {2'd0, take};
        end

endmodule
