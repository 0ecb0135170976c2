`default_nettype none

module register_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire  [9:0] rx_data,

    output wire        response_valid,
    input  wire        response_ready,
    output reg   [7:0] response_data,
    output reg         response_last,

    output wire        capture_valid,
    output reg  [47:0] capture_start,
    output reg  [31:0] capture_count,
    output reg  [11:0] capture_mask,
    output wire [31:0] capture_session,
    output wire [15:0] capture_sequence,
    output wire [47:0] capture_destination,
    input  wire        capture_done,
    input  wire  [7:0] capture_result,
    input  wire [47:0] capture_cont_tick,
    input  wire [47:0] capture_end_tick,

    output reg         access,
    output reg         write,
    output reg   [6:0] address,
    output reg         address_in_range,
    output reg  [31:0] write_data,
    input  wire  [1:0] access_status,
    input  wire [31:0] access_data,

    input  wire [47:0] device_mac,
    input  wire        soft_reset_tx,
    input  wire        soft_reset_rx,

    output reg  [31:0] session,
    output reg         count_fcs_error,
    output reg         count_discarded,
    output reg         count_replayed,
    output reg         count_stale,
    output reg         frame_received
);

    localparam [2:0] RECEIVE = 3'd0, CHECK = 3'd1, QUALIFY = 3'd2, DECIDE = 3'd3,
                     EXECUTE = 3'd4, CAPTURE = 3'd5, CAPTURE_TAIL = 3'd6, RESPOND = 3'd7;

    localparam [7:0] REGISTER_REQUEST = 8'h10, REGISTER_RESPONSE = 8'h11,
                     CAPTURE_REQUEST = 8'h12, VERSION = 8'h01;
    localparam [7:0] RESULT_EXECUTED = 8'h00, RESULT_STALE = 8'h01, RESULT_OLDER = 8'h02;
    localparam [15:0] ETHER_TYPE = 16'h88B5;

    reg [2:0] state;

    // input register
    // Every received word is registered before it is decoded, because the fifo's clear
    // reached the field enables through the handshake. The word after a last byte is
    // refused, since the state only leaves RECEIVE once that byte is decoded.
    reg       in_valid, in_closing;
    reg [7:0] in_byte;
    reg       in_last, in_error;

    wire take = rx_valid & rx_ready;

    assign rx_ready = (state == RECEIVE) & !in_closing & !soft_reset_rx & !rst;

    always @(posedge clk) begin
        in_byte <= rx_data[7:0];
        in_last <= rx_data[8];
        in_error <= rx_data[9];
    end

    always @(posedge clk)
        if (rst) begin
            in_valid <= 1'b0;
            in_closing <= 1'b0;
        end else begin
            in_valid <= take;
            in_closing <= take & rx_data[8] & !rx_data[9];
        end

    // request fields
    reg  [7:0] byte_index;
    reg [55:0] field;
    reg [47:0] destination;
    reg [47:0] source_mac;
    reg        ether_type_ok, version_ok;
    reg        type_register, type_capture;
    reg [31:0] request_session;
    reg [15:0] request_sequence;
    reg  [7:0] operation_count;
    reg        count_ok;
    reg  [8:0] register_length;
    reg        bad_code, start_too_high;
    reg  [7:0] frame_length;
    reg  [3:0] operation_slot;

    reg [49:0] operations [0:15];

    wire        in_word = in_valid & !in_error;
    wire        in_end = in_valid & (in_error | in_last);
    wire [63:0] field_next = {field, in_byte};

    // byte position
    // The position flags are registered for the byte in the input register, each from the
    // compare of the counter with the position before it.
    reg at_first, at_destination, at_source, at_type, at_version, at_session, at_sequence,
        at_count, at_start, at_capture_count, at_mask, at_operation;

    always @(posedge clk)
        if (rst) begin
            byte_index <= 8'd0;
            frame_length <= 8'd0;
            at_first <= 1'b1;
            {at_destination, at_source, at_type, at_version, at_session, at_sequence} <= 6'd0;
            {at_count, at_start, at_capture_count, at_mask, at_operation} <= 5'd0;
        end else if (in_end) begin
            byte_index <= 8'd0;
            frame_length <= (byte_index == 8'd255) ? byte_index : byte_index + 8'd1;
            at_first <= 1'b1;
            {at_destination, at_source, at_type, at_version, at_session, at_sequence} <= 6'd0;
            {at_count, at_start, at_capture_count, at_mask, at_operation} <= 5'd0;
        end else if (in_valid) begin
            if (byte_index != 8'd255)
                byte_index <= byte_index + 8'd1;
            at_first <= 1'b0;
            at_destination <= (byte_index == 8'd4);
            at_source <= (byte_index == 8'd10);
            at_type <= (byte_index == 8'd12);
            at_version <= (byte_index == 8'd14);
            at_session <= (byte_index == 8'd18);
            at_sequence <= (byte_index == 8'd20);
            at_count <= (byte_index == 8'd21);
            at_start <= (byte_index == 8'd28);
            at_capture_count <= (byte_index == 8'd32);
            at_mask <= (byte_index == 8'd34);
            at_operation <= (byte_index[2:0] == 3'd6) && byte_index >= 8'd30
                            && byte_index <= 8'd150;
        end

    // field capture
    always @(posedge clk)
        if (in_word) begin
            field <= field_next[55:0];
            if (at_operation)
                operations[operation_slot] <= {field_next[56], field_next[47:39] == 9'd0,
                                               field_next[47:0]};
            if (at_destination)
                destination <= field_next[47:0];
            if (at_source)
                source_mac <= field_next[47:0];
            if (at_type)
                ether_type_ok <= (field_next[15:0] == ETHER_TYPE);
            if (at_version) begin
                type_register <= (field_next[15:8] == REGISTER_REQUEST);
                type_capture <= (field_next[15:8] == CAPTURE_REQUEST);
                version_ok <= (field_next[7:0] == VERSION);
            end
            if (at_session)
                request_session <= field_next[31:0];
            if (at_sequence)
                request_sequence <= field_next[15:0];
            if (at_count) begin
                operation_count <= in_byte;
                count_ok <= (in_byte != 8'd0) && (in_byte <= 8'd16);
                register_length <= {in_byte[5:0], 3'd0} + 9'd28;
            end
            if (at_start) begin
                capture_start <= field_next[47:0];
                start_too_high <= (field_next[63:48] != 16'd0);
            end
            if (at_capture_count)
                capture_count <= field_next[31:0];
            if (at_mask)
                capture_mask <= field_next[11:0];
        end

    // operation codes
    // A code is checked a cycle after its operation is stored, and the slot is compared
    // with the count there, so the flag settles in CHECK at the latest.
    reg       code_end, code_nonzero;
    reg [3:0] code_slot;

    always @(posedge clk)
        if (rst) begin
            operation_slot <= 4'd0;
            code_end <= 1'b0;
            bad_code <= 1'b0;
        end else begin
            code_end <= in_word & at_operation;
            code_nonzero <= (field[55:49] != 7'd0);
            code_slot <= operation_slot;
            if (in_end)
                operation_slot <= 4'd0;
            else if (in_word & at_operation)
                operation_slot <= operation_slot + 4'd1;
            if (in_valid & at_first)
                bad_code <= 1'b0;
            else if (code_end && code_nonzero && {4'd0, code_slot} < operation_count)
                bad_code <= 1'b1;
        end

    // destination, compared byte by byte a cycle after capture
    reg [5:0] destination_device, destination_broadcast;
    reg       destination_ok;

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 6; lane = lane + 1) begin
            destination_device[lane] <= (destination[8*lane +: 8] == device_mac[8*lane +: 8]);
            destination_broadcast[lane] <= (destination[8*lane +: 8] == 8'hFF);
        end
        destination_ok <= (&destination_device) | (&destination_broadcast);
    end

    // checks and serial-number order
    // Every flag is registered on its own and the decision flags from them in QUALIFY, so
    // that DECIDE reads flops alone.
    reg         session_open;
    reg  [15:0] current_sequence;
    reg         register_length_ok, capture_length_ok;
    reg         session_equal, session_behind, sequence_equal, sequence_behind;
    reg         frame_ok, opening, advancing, repeating;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] session_step = request_session - session;
    wire [15:0] sequence_step = request_sequence - current_sequence;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        session_newer = !session_equal & !session_behind;
    wire        sequence_newer = !sequence_equal & !sequence_behind;
    wire        register_ok = type_register & count_ok & !bad_code & register_length_ok;
    wire        capture_ok = type_capture & !start_too_high & capture_length_ok;

    always @(posedge clk) begin
        register_length_ok <= ({1'b0, frame_length} >= register_length);
        capture_length_ok <= (frame_length >= 8'd40);
        session_equal <= (request_session == session);
        session_behind <= session_step[31];
        sequence_equal <= (request_sequence == current_sequence);
        sequence_behind <= sequence_step[15];

        frame_ok <= destination_ok & ether_type_ok & version_ok & (register_ok | capture_ok);
        opening <= !session_open | session_newer;
        advancing <= !session_open | session_newer | (session_equal & sequence_newer);
        repeating <= session_equal & sequence_equal;
    end

    // cached response, the answer and its body
    reg        cached_opened;
    reg  [7:0] cached_result;
    reg  [4:0] cached_count;
    reg  [4:0] cached_end;
    reg        replay, refused;
    reg  [7:0] refused_result;

    // The cache is written a cycle after its entry is formed, so the state decode stays
    // off the RAM write port. No entry is read before group 3 of the response.
    reg [50:0] body [0:15];
    reg        body_write, body_write_late;
    reg  [3:0] body_index, body_index_late;
    reg [50:0] body_word, body_word_late;

    always @(posedge clk) begin
        body_write_late <= body_write & !rst;
        body_index_late <= body_index;
        body_word_late <= body_word;
        if (body_write_late)
            body[body_index_late] <= body_word_late;
    end

    // execution pipeline, fetch then access, the file answers four cycles later
    localparam integer FILE_LATENCY = 4;
    localparam integer TAG = 21;

    reg  [4:0] fetch_index;
    reg  [3:0] access_index;
    reg [15:0] access_address;
    reg  [FILE_LATENCY-1:0] pending;
    reg  [TAG*FILE_LATENCY-1:0] pending_tag;
    reg [47:0] end_tick;

    wire        result_valid = pending[FILE_LATENCY-1];
    wire  [3:0] result_index = pending_tag[TAG*FILE_LATENCY-1 -: 4];
    wire        result_code = pending_tag[TAG*FILE_LATENCY-5];
    wire [15:0] result_address = pending_tag[TAG*(FILE_LATENCY-1) +: 16];

    wire [49:0] operation = operations[fetch_index[3:0]];
    wire        fetching = (state == EXECUTE) && fetch_index < cached_count;
    wire        last_result = result_valid && {1'b0, result_index} == cached_count - 5'd1;

    always @(*) begin
        body_write = 1'b0;
        body_index = result_index + 4'd4;
        body_word = {result_code, access_status, result_address, access_data};
        if (result_valid)
            body_write = 1'b1;
        else if (state == CAPTURE && capture_done) begin
            body_write = 1'b1;
            body_index = 4'd4;
            body_word = {3'd0, capture_cont_tick};
        end else if (state == CAPTURE_TAIL) begin
            body_write = 1'b1;
            body_index = 4'd5;
            body_word = {3'd0, end_tick};
        end
    end

    always @(posedge clk)
        if (rst) begin
            access <= 1'b0;
            pending <= {FILE_LATENCY{1'b0}};
        end else begin
            access <= fetching;
            pending <= {pending[FILE_LATENCY-2:0], access};
        end

    always @(posedge clk) begin
        write <= operation[49];
        address_in_range <= operation[48];
        address <= operation[38:32];
        access_address <= operation[47:32];
        write_data <= operation[31:0];
        access_index <= fetch_index[3:0];
        pending_tag <= {pending_tag[TAG*(FILE_LATENCY-1)-1:0], access_index, write, access_address};
        if (capture_done)
            end_tick <= capture_end_tick;
    end

    // response bytes
    // The response leaves through a shift register of one 8-byte group, loaded from a
    // prefetched copy of the next group, so no byte multiplexer stands before the output.
    // Groups 0 to 3 are the header (the first two bytes of group 0 are never sent), and
    // body entry i is stored at i + 4 so that group and entry share one number.
    reg  [7:0] position;
    reg        response_loaded, response_complete, response_first;
    reg  [7:0] final_position;
    reg  [3:0] next_entry;
    reg  [2:0] next_header;
    reg [50:0] body_entry;
    reg [63:0] group_ahead, outgoing;

    wire  [7:0] result_out = refused ? refused_result : cached_result;
    wire  [7:0] flags_out = {6'd0, cached_opened & !refused, replay};
    wire  [7:0] count_out = refused ? 8'd0 : {3'd0, cached_count};
    wire        final_byte = (position == final_position);
    wire        advance = !response_loaded | response_ready;

    // next group, three cycles ahead at most
    always @(posedge clk) begin
        final_position <= {refused ? 5'd3 : cached_end, 3'b111};
        next_entry <= position[6:3] + 4'd1;
        next_header <= {position[7:3] == 5'd2, position[7:3] == 5'd1, position[7:3] == 5'd0};
        body_entry <= body[next_entry];
        case (1'b1)
            next_header[0]: group_ahead <= {device_mac, ETHER_TYPE};
            next_header[1]: group_ahead <= {REGISTER_RESPONSE, VERSION, request_session,
                                            request_sequence};
            next_header[2]: group_ahead <= {result_out, flags_out, session, count_out, 8'd0};
            default: group_ahead <= {7'd0, body_entry[50], 6'd0, body_entry[49:48],
                                     body_entry[47:0]};
        endcase
    end

    assign response_valid = response_loaded & !rst;

    // A response is not started while a transmit reset runs, because the response FIFO
    // would drop a frame that it is flushed in the middle of.
    always @(posedge clk)
        if (rst) begin
            response_loaded <= 1'b0;
            response_data <= 8'd0;
            response_last <= 1'b0;
            response_complete <= 1'b0;
            response_first <= 1'b1;
            position <= 8'd2;
        end else if (state != RESPOND) begin
            response_complete <= 1'b0;
            response_first <= 1'b1;
            position <= 8'd2;
            outgoing <= {source_mac, 16'd0};
        end else if (advance) begin
            response_loaded <= 1'b0;
            if (!response_complete && !(response_first && soft_reset_tx)) begin
                response_first <= 1'b0;
                response_loaded <= 1'b1;
                response_data <= outgoing[63:56];
                response_last <= final_byte;
                response_complete <= final_byte;
                position <= position + 8'd1;
                outgoing <= (position[2:0] == 3'd7) ? group_ahead : {outgoing[55:0], 8'd0};
            end
        end

    wire response_sent = response_valid & response_ready & response_last;

    // control
    reg capture_pending;

    assign capture_valid = capture_pending & !rst;
    assign capture_session = request_session;
    assign capture_sequence = request_sequence;
    assign capture_destination = source_mac;

    always @(posedge clk)
        if (rst) begin
            state <= RECEIVE;
            session_open <= 1'b0;
            session <= 32'd0;
            current_sequence <= 16'd0;
            cached_opened <= 1'b0;
            cached_result <= RESULT_EXECUTED;
            cached_count <= 5'd0;
            cached_end <= 5'd3;
            replay <= 1'b0;
            refused <= 1'b0;
            refused_result <= RESULT_STALE;
            fetch_index <= 5'd0;
            capture_pending <= 1'b0;
            count_fcs_error <= 1'b0;
            count_discarded <= 1'b0;
            count_replayed <= 1'b0;
            count_stale <= 1'b0;
            frame_received <= 1'b0;
        end else begin
            count_fcs_error <= 1'b0;
            count_discarded <= 1'b0;
            count_replayed <= 1'b0;
            count_stale <= 1'b0;
            frame_received <= 1'b0;

            case (state)
                RECEIVE:
                    if (in_valid) begin
                        if (in_error) begin
                            frame_received <= 1'b1;
                            count_fcs_error <= (in_byte[1:0] == 2'd1);
                            count_discarded <= (in_byte[1:0] == 2'd2);
                        end else if (in_last) begin
                            frame_received <= 1'b1;
                            state <= CHECK;
                        end
                    end

                CHECK:
                    state <= QUALIFY;

                QUALIFY:
                    state <= DECIDE;

                DECIDE: begin
                    replay <= 1'b0;
                    refused <= 1'b0;
                    fetch_index <= 5'd0;
                    if (!frame_ok) begin
                        count_discarded <= 1'b1;
                        state <= RECEIVE;
                    end else if (advancing) begin
                        session_open <= 1'b1;
                        session <= request_session;
                        current_sequence <= request_sequence;
                        cached_opened <= opening;
                        cached_result <= RESULT_EXECUTED;
                        if (type_capture) begin
                            cached_count <= 5'd0;
                            cached_end <= 5'd5;
                            capture_pending <= 1'b1;
                            state <= CAPTURE;
                        end else begin
                            cached_count <= operation_count[4:0];
                            cached_end <= operation_count[4:0] + 5'd3;
                            state <= EXECUTE;
                        end
                    end else if (repeating) begin
                        replay <= 1'b1;
                        count_replayed <= 1'b1;
                        state <= RESPOND;
                    end else begin
                        refused <= 1'b1;
                        refused_result <= session_equal ? RESULT_STALE : RESULT_OLDER;
                        count_stale <= 1'b1;
                        state <= RESPOND;
                    end
                end

                EXECUTE: begin
                    if (fetching)
                        fetch_index <= fetch_index + 5'd1;
                    if (last_result)
                        state <= RESPOND;
                end

                CAPTURE:
                    if (capture_done) begin
                        capture_pending <= 1'b0;
                        cached_result <= capture_result;
                        state <= CAPTURE_TAIL;
                    end

                CAPTURE_TAIL:
                    state <= RESPOND;

                RESPOND:
                    if (response_sent)
                        state <= RECEIVE;
            endcase
        end

endmodule

`default_nettype wire
