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

    // frame bytes in sending order from bit 0 up
    reg [8*FRAME_BYTES-1:0] frame_bytes;
    integer b;

    always @(*)
        for (b = 0; b < FRAME_BYTES; b = b + 1)
            frame_bytes[8*b +: 8] = frame[8*(LAST_INDEX - b) +: 8];

    // A byte is issued only while fewer than four are issued and not yet taken, and the issued
    // bytes wait in a queue of four, so that neither evt_ready nor the shift register depends
    // on out_ready.
    localparam [2:0] QUEUE = 3'd4;

    reg   [2:0] pending;
    reg         stage_valid;
    reg         stage_last;
    reg   [7:0] stage_byte;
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

    // The whole frame is loaded into a shift register in every cycle between frames and is
    // shifted by a byte after every issue, so the bytes come from local flops with no
    // multiplexer, because a select over the arbiter's record took about 9 ns of routing. The
    // load of an eighth and its enable each come from a kept flop of their own, so that no
    // enable reaches more than about 200 flops.
    reg  [7:0] record_load;
    reg  [7:0] shift_enable;
    reg        shift_due;
    reg  [8*FRAME_BYTES-1:0] frame_shift;
    wire [8*FRAME_BYTES-1:0] frame_next = {8'd0, frame_shift[8*FRAME_BYTES-1:8]};

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : load_copy
            // high from the last byte of a frame to the first byte of the next
            (* keep *)
            always @(posedge clk)
                if (rst)
                    record_load[part] <= 1'b1;
                else if (issue)
                    record_load[part] <= issue_last;

            (* keep *)
            always @(posedge clk)
                shift_enable[part] <= rst | issue | record_load[part];
        end
    endgenerate

    genvar position;
    generate
        for (position = 0; position < FRAME_BYTES; position = position + 1) begin : shift
            localparam integer COPY = 8 * position / FRAME_BYTES;

            always @(posedge clk)
                if (shift_enable[COPY])
                    frame_shift[8*position +: 8] <= record_load[COPY] ? frame_bytes[8*position +: 8]
                                                                      : frame_next[8*position +: 8];
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            shift_due <= 1'b0;
        else
            shift_due <= issue;

    // The shift for a byte is made at the edge after its issue, so a byte issued in the next
    // cycle is still one place up. Byte 0 is read from host_mac itself, because it is framed
    // at the edge that loads the register, and so every address byte of a frame comes from
    // the cycle of its first byte.
    wire [7:0] issue_byte = record_load[0] ? host_mac[47:40] :
                            shift_due ? frame_shift[15:8] : frame_shift[7:0];

    // byte stage, then the queue
    always @(posedge clk) begin
        stage_last <= issue_last;
        stage_byte <= issue_byte;
        byte_word <= {stage_last, stage_byte};
        if (byte_valid)
            queue[queue_write] <= byte_word;
    end

    // queue and count of bytes in flight
    always @(posedge clk)
        if (rst) begin
            stage_valid <= 1'b0;
            byte_valid <= 1'b0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queued <= 3'd0;
            pending <= 3'd0;
        end else begin
            stage_valid <= issue;
            byte_valid <= stage_valid;
            if (byte_valid)
                queue_write <= queue_write + 1'b1;
            if (take)
                queue_read <= queue_read + 1'b1;
            queued <= queued + {2'd0, byte_valid} - {2'd0, take};
            pending <= pending + {2'd0, issue} - {2'd0, take};
        end

endmodule
