`timescale 1ps/1ps
`default_nettype none

// gigabit RGMII transmitter of a PHY at the device's receive pins
module rgmii_source #(
    parameter integer CLOCK_DELAY_PS = 2000,
    parameter integer STORE_BYTES = 65536,
    parameter integer QUEUE_FRAMES = 256
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd
);

    localparam integer NONE = 0, BAD_FCS = 1, RX_ER = 2, RUNT = 3, OVERSIZE = 4,
                       OTHER_DESTINATION = 5, OTHER_ETHERTYPE = 6, LINK_DROP = 7;

    localparam integer RUNT_BYTES = 40;
    localparam integer OVERSIZE_BYTES = 1600;

    real ppm;
    real half_period;
    real next_edge;

    // frame queue, bytes from the destination address to the end of the payload
    reg [7:0] store [0:STORE_BYTES-1];
    integer   frame_start [0:QUEUE_FRAMES-1];
    integer   frame_length [0:QUEUE_FRAMES-1];
    integer   frame_fault [0:QUEUE_FRAMES-1];
    integer   frame_fault_at [0:QUEUE_FRAMES-1];
    integer   frame_gap [0:QUEUE_FRAMES-1];
    integer   store_head;
    integer   staged;
    integer   queue_head;
    integer   queue_tail;

    integer   frames_sent;
    integer   frames_started;
    real      started_time;
    integer   bytes_sent;
    reg       sending;

    // queue index of the last frame started, ended, dropped or cut
    integer   started_index;
    integer   ended_index;
    integer   frames_dropped;
    integer   dropped_index;
    integer   frames_cut;
    integer   cut_index;

    // set while the PHY is held in reset, which sends nothing and drops what the host sends
    reg       held;

    // RXC rests low while stopped, and while held when the PHY stops it in reset. The frame
    // on the wire is lost at the stop and ended as the clock returns.
    reg       stopped;
    reg       stop_in_reset;

    initial begin
        ppm = 0.0;
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'd0;
        store_head = 0;
        staged = 0;
        queue_head = 0;
        queue_tail = 0;
        frames_sent = 0;
        frames_started = 0;
        started_time = 0.0;
        bytes_sent = 0;
        sending = 1'b0;
        started_index = -1;
        ended_index = -1;
        frames_dropped = 0;
        dropped_index = -1;
        frames_cut = 0;
        cut_index = -1;
        held = 1'b0;
        stopped = 1'b0;
        stop_in_reset = 1'b0;
    end

    task set_ppm(input real offset);
        ppm = offset;
    endtask

    task set_held(input value);
        held = value;
    endtask

    task push_byte(input [7:0] value);
        begin
            store[(store_head + staged) % STORE_BYTES] = value;
            staged = staged + 1;
        end
    endtask

    // fault_at is the byte of the frame where RX_ER or the link drop hits, -1 for the middle
    task push_frame(input integer fault, input integer fault_at, input integer gap);
        integer slot;
        begin
            if (queue_tail - queue_head >= QUEUE_FRAMES) begin
                $display("rgmii_source: queue full");
                $finish;
            end
            slot = queue_tail % QUEUE_FRAMES;
            frame_start[slot] = store_head;
            frame_length[slot] = staged;
            frame_fault[slot] = fault;
            frame_fault_at[slot] = (fault_at < 0) ? staged / 2 : fault_at;
            frame_gap[slot] = (gap < 12) ? 12 : gap;
            store_head = (store_head + staged) % STORE_BYTES;
            staged = 0;
            queue_tail = queue_tail + 1;
        end
    endtask

    function integer fault_code(input [8*24-1:0] name);
        begin
            case (name)
                "none":              fault_code = NONE;
                "bad_fcs":           fault_code = BAD_FCS;
                "rx_er":             fault_code = RX_ER;
                "runt":              fault_code = RUNT;
                "oversize":          fault_code = OVERSIZE;
                "other_destination": fault_code = OTHER_DESTINATION;
                "other_ethertype":   fault_code = OTHER_ETHERTYPE;
                "link_drop":         fault_code = LINK_DROP;
                default:             fault_code = -1;
            endcase
        end
    endfunction

    // one frame a line: fault name, fault byte (-1 middle), gap in bytes, byte count, bytes in hex
    task load_file(input [8*256-1:0] path);
        integer file, count, i, fault_at, gap, value, status;
        reg [8*24-1:0] name;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("rgmii_source: cannot open %0s", path);
                $finish;
            end
            while ($fscanf(file, "%s %d %d %d", name, fault_at, gap, count) == 4) begin
                if (fault_code(name) < 0) begin
                    $display("rgmii_source: unknown fault %0s", name);
                    $finish;
                end
                for (i = 0; i < count; i = i + 1) begin
                    status = $fscanf(file, "%h", value);
                    push_byte(value[7:0]);
                end
                push_frame(fault_code(name), fault_at, gap);
            end
            $fclose(file);
        end
    endtask

    // wire bytes of the frame at the head of the queue
    reg [7:0] wire_byte [0:2047 + 8 + 4];
    reg       wire_error [0:2047 + 8 + 4];
    integer   wire_length;

    function [31:0] crc_step(input [31:0] crc, input [7:0] value);
        integer k;
        begin
            crc_step = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ value[k]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    task build_wire_frame(input integer slot);
        integer i, length, fault, fault_at;
        reg [7:0] value;
        reg [31:0] crc;
        begin
            fault = frame_fault[slot];
            fault_at = frame_fault_at[slot];
            length = frame_length[slot];
            if (fault == RUNT && length > RUNT_BYTES)
                length = RUNT_BYTES;
            if (fault == OVERSIZE && length < OVERSIZE_BYTES)
                length = OVERSIZE_BYTES;
            if (length > 2047 - 4)
                length = 2047 - 4;

            for (i = 0; i < 7; i = i + 1)
                wire_byte[i] = 8'h55;
            wire_byte[7] = 8'hD5;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1) begin
                if (i < frame_length[slot])
                    value = store[(frame_start[slot] + i) % STORE_BYTES];
                else
                    value = 8'h00;
                if (fault == OTHER_DESTINATION && i < 6)
                    value = (i == 0) ? 8'h02 : 8'h5A + i[7:0];
                if (fault == OTHER_ETHERTYPE && i == 12)
                    value = 8'h08;
                if (fault == OTHER_ETHERTYPE && i == 13)
                    value = 8'h00;
                wire_byte[8 + i] = value;
                crc = crc_step(crc, value);
            end
            crc = ~crc;
            if (fault == BAD_FCS)
                crc = crc ^ 32'h0000_0100;
            for (i = 0; i < 4; i = i + 1)
                wire_byte[8 + length + i] = crc[8*i +: 8];
            wire_length = 8 + length + 4;
            for (i = 0; i < wire_length; i = i + 1)
                wire_error[i] = (fault == RX_ER) && (i == 8 + fault_at);
            if (fault == LINK_DROP && 8 + fault_at < wire_length)
                wire_length = 8 + fault_at;
        end
    endtask

    // byte stream, one byte per clock
    reg [7:0] current_byte;
    reg       current_valid;
    reg       current_error;
    integer   position;
    integer   gap_left;
    integer   slot;

    initial begin
        current_byte = 8'h00;
        current_valid = 1'b0;
        current_error = 1'b0;
        position = 0;
        gap_left = 0;
        wire_length = 0;
    end

    task cut_frame;
        begin
            sending = 1'b0;
            cut_index = queue_head;
            frames_cut = frames_cut + 1;
            ended_index = queue_head;
            frames_sent = frames_sent + 1;
            gap_left = frame_gap[slot] - 1;
            queue_head = queue_head + 1;
        end
    endtask

    task next_byte;
        begin
            // a PHY in reset ends the frame on the wire and loses every frame that would start
            if (held) begin
                if (sending) begin
                    cut_frame;
                end else if (queue_tail != queue_head) begin
                    dropped_index = queue_head;
                    frames_dropped = frames_dropped + 1;
                    queue_head = queue_head + 1;
                end
                current_byte = 8'h00;
                current_valid = 1'b0;
                current_error = 1'b0;
            end else if (sending && position < wire_length) begin
                current_byte = wire_byte[position];
                current_valid = 1'b1;
                current_error = wire_error[position];
                position = position + 1;
                bytes_sent = position > 8 ? position - 8 : 0;
            end else begin
                if (sending) begin
                    sending = 1'b0;
                    ended_index = queue_head;
                    frames_sent = frames_sent + 1;
                    gap_left = frame_gap[slot] - 1;
                    queue_head = queue_head + 1;
                end else if (gap_left > 0)
                    gap_left = gap_left - 1;
                else if (queue_tail != queue_head) begin
                    slot = queue_head % QUEUE_FRAMES;
                    build_wire_frame(slot);
                    sending = 1'b1;
                    bytes_sent = 0;
                    position = 0;
                end
                if (sending) begin
                    current_byte = wire_byte[0];
                    current_valid = 1'b1;
                    current_error = wire_error[0];
                    position = 1;
                    started_time = $realtime;
                    started_index = queue_head;
                    frames_started = frames_started + 1;
                end else begin
                    current_byte = 8'h00;
                    current_valid = 1'b0;
                    current_error = 1'b0;
                end
            end
        end
    endtask

    // The PHY launches data at its own edges and delays the clock, so every rxc edge arrives
    // CLOCK_DELAY_PS after the data it samples. Edge times are kept absolute, so that the
    // offset in ppm is not lost to the 1 ps resolution.
    initial begin
        next_edge = 1000.0;
        #1000;
        forever begin
            if (stopped || (stop_in_reset && held)) begin
                wait (!(stopped || (stop_in_reset && held)));
                if (sending)
                    cut_frame;
                next_edge = $realtime;
            end
            half_period = 4000.0 / (1.0 + ppm * 1.0e-6);
            next_byte();
            rxd = current_byte[3:0];
            rx_ctl = current_valid;
            #(CLOCK_DELAY_PS) rxc = 1'b1;
            next_edge = next_edge + half_period;
            #(next_edge - $realtime);
            rxd = current_byte[7:4];
            rx_ctl = current_valid ^ current_error;
            #(CLOCK_DELAY_PS) rxc = 1'b0;
            next_edge = next_edge + half_period;
            #(next_edge - $realtime);
        end
    end

endmodule

`default_nettype wire
