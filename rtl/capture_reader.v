`default_nettype none

module capture_reader (
    input  wire         clk,
    input  wire         rst,

    input  wire         command_valid,
    input  wire [47:0]  command_start,
    input  wire [31:0]  command_count,
    input  wire [11:0]  command_mask,
    input  wire [31:0]  command_session,
    input  wire [15:0]  command_sequence,
    input  wire [47:0]  command_destination,
    input  wire [47:0]  command_source,
    output reg          command_done,
    output reg  [7:0]   command_result,
    output reg  [40:0]  command_first,
    output reg  [40:0]  command_end,

    input  wire [40:0]  ring_first,
    input  wire [40:0]  ring_written_end,
    input  wire [13:0]  ring_last_slot,
    input  wire         ring_first_advance,
    input  wire         ring_restart,

    output reg          read_request,
    output reg          read_readable,
    output reg  [14:0]  read_row,
    output reg  [5:0]   read_column,
    input  wire         read_grant,
    input  wire         read_refused,
    input  wire         read_valid,
    input  wire [15:0]  read_data,

    output reg          fifo_valid,
    input  wire         fifo_ready,
    output reg  [8:0]   fifo_data,
    input  wire         fifo_frame_released,

    output reg  [2:0]   state,
    output reg  [15:0]  state_sequence
);

    localparam [20:0] RING_TICKS = 21'd1398016;
    localparam [13:0] RING_SLOTS = 14'd10922;
    localparam [14:0] LAST_ROW = 15'd32765;
    localparam [10:0] HEADER_LAST = 11'd37;
    localparam [10:0] BUFFER_ROOM = 11'd1014;

    // Read bursts are paced by credits, one every 45 cycles and at most 36 held, so that the
    // bursts held back by a block write and two refreshes can be made up afterwards.
    localparam [5:0] CREDIT_PERIOD = 6'd45;
    localparam [5:0] CREDIT_LIMIT = 6'd36;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] RUNNING = 3'd1;
    localparam [2:0] COMPLETE = 3'd2;
    localparam [2:0] TRUNCATED = 3'd3;
    localparam [2:0] ABORTED = 3'd4;

    localparam [7:0] ACCEPTED = 8'h10;
    localparam [7:0] BEFORE_RING = 8'h11;
    localparam [7:0] AFTER_RING = 8'h12;
    localparam [7:0] BUSY = 8'h13;
    localparam [7:0] MALFORMED = 8'h14;

    // capture fields
    reg [47:0] start;
    reg [31:0] count;
    reg [11:0] mask;
    reg [31:0] session;
    reg [15:0] sequence_number;
    reg [47:0] destination;
    reg [47:0] source;

    // request check, by differences from the oldest readable block
    reg        command_seen;
    reg        answer_due;
    reg  [2:0] command_phase;
    reg        running;
    reg        bounds_held;
    reg        request_malformed;
    reg        count_zero;
    reg        count_beyond;
    reg        mask_empty;
    reg [47:0] start_offset;
    reg [14:0] ring_span;
    reg [22:0] end_offset;
    reg        start_far;
    reg        before_ring;
    reg        after_ring;
    reg  [7:0] verdict;
    reg        verdict_accepts;
    reg  [3:0] load_fields;
    reg        meet_ring;

    // setup
    reg        setup_clear;
    reg  [2:0] setup_start;
    reg        setup_row;
    reg [14:0] first_row;
    reg        settling;
    reg        count_is_one;
    reg  [7:0] first_burst;
    reg [13:0] distance;
    reg [13:0] setup_slot;
    reg [13:0] first_slot;
    reg  [3:0] channels;
    reg  [9:0] last_frame_tick;
    reg [21:0] range_bursts;

    // words of the range rounded up to whole bursts, of which bits 2:0 are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] range_words = {count[21:0], 3'd0} + {1'b0, count[21:0], 2'd0}
                              + {22'd0, start[0], 2'd0} + 25'd7;
    /* verilator lint_on UNUSEDSIGNAL */

    // fill
    reg [21:0] bursts_left;
    reg        bursts_remain;
    reg [14:0] block_offset;
    reg        ring_intact;
    reg        filling;
    reg        receiving;
    reg  [2:0] receive_count;
    reg  [5:0] credit_timer;
    reg  [5:0] credits;
    reg  [2:0] skip;
    reg        skip_done;
    reg [11:0] channel_ring;
    reg [11:0] mask_ring;
    reg        in_range;
    reg        final_tick;
    reg        frame_full;
    reg        staged_take;
    reg        staged_count;
    reg        staged_keep;
    reg        staged_last_channel;
    reg        staged_final;
    reg [15:0] staged_data;
    reg        word_valid;
    reg [15:0] word_data;
    reg        two_ticks_left;
    reg  [1:0] row_in_block;
    reg [20:0] ticks_remaining;
    reg  [9:0] frame_ticks;
    reg  [9:0] frame_words;
    reg  [9:0] frame_words_done;
    reg [10:0] fill_pointer;

    // frames ready to send
    reg [21:0] queue [0:1];
    reg        queue_write;
    reg        queue_read;
    reg  [1:0] queue_count;
    reg        push;
    reg        push_truncated;
    reg [21:0] push_entry;

    // drain
    reg        draining;
    reg        frame_sent;
    reg [10:0] drain_byte;
    reg [10:0] drain_final_byte;
    reg        drain_header;
    reg        drain_samples;
    reg        drain_at_last;
    reg  [9:0] drain_ticks;
    reg  [1:0] drain_flags;
    reg [15:0] frame_index;
    reg [47:0] frame_tick;
    reg        frame_tick_carry;
    reg [10:0] drain_pointer;
    reg  [7:0] low_byte;
    reg        finishing;
    reg        truncated;
    reg        loaded_open;
    reg        previous_open;
    wire       frame_open = fifo_valid ? previous_open : loaded_open;
    reg        terminator_pending;
    reg  [1:0] outstanding;

    // A word can be read in the cycle it is written only before its frame is pushed, and the
    // buffer is read again every cycle until the frame is sent, so the collision logic is left out.
    (* no_rw_check *) reg [15:0] buffer [0:1023];
    reg [15:0] buffer_read;
    reg [15:0] buffer_word;

    reg  [10:0] buffer_used;
    reg         buffer_room;
    reg         abort;

    // controller outputs, one flop each on entry
    reg         grant_seen;
    reg         refused_seen;
    reg         advance_seen;
    reg         restart_seen;
    reg  [40:0] first_seen;
    reg  [40:0] end_seen;
    reg  [13:0] last_slot_seen;

    // frame bytes, ahead of the skid buffer
    reg         byte_valid;
    reg   [8:0] byte_data;
    reg         spare_valid;
    reg   [8:0] spare_data;
    reg         fifo_live;
    wire        byte_ready = !spare_valid;
    wire        accepted = byte_valid & byte_ready;

    wire load_now = command_seen & !command_done & (command_phase == 3'd0) & !running
                    & !read_request & !receiving;

    wire credit_ending = credit_timer == CREDIT_PERIOD - 6'd1;
    wire credit_gained = credit_ending & ((credits != CREDIT_LIMIT) | grant_seen);

    integer c;
    reg [3:0] mask_channels;

    always @(*) begin
        mask_channels = 4'd0;
        for (c = 0; c < 12; c = c + 1)
            mask_channels = mask_channels + {3'd0, command_mask[c]};
    end

    // last tick index of every frame but the last, floor(738 / m) - 1
    function [9:0] frame_last(input [3:0] m);
        case (m)
            4'd1: frame_last = 10'd737;
            4'd2: frame_last = 10'd368;
            4'd3: frame_last = 10'd245;
            4'd4: frame_last = 10'd183;
            4'd5: frame_last = 10'd146;
            4'd6: frame_last = 10'd122;
            4'd7: frame_last = 10'd104;
            4'd8: frame_last = 10'd91;
            4'd9: frame_last = 10'd81;
            4'd10: frame_last = 10'd72;
            4'd11: frame_last = 10'd66;
            default: frame_last = 10'd60;
        endcase
    endfunction

    genvar copy;

    // The setup strobe is kept in three flops, one for the burst requests, one for the word
    // stream and one for the frame counts.
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : setup_copy
            (* keep *)
            always @(posedge clk)
                setup_start[copy] <= setup_clear & !rst;
        end
    endgenerate

    // capture fields
    // The load is held in four kept flops with no reset term, because it reaches some 240
    // flops across the reader.
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : load_copy
            (* keep *)
            always @(posedge clk)
                load_fields[copy] <= load_now;
        end
    endgenerate

    always @(posedge clk) begin
        if (load_fields[0]) begin
            start <= command_start;
            count <= command_count;
        end
        if (load_fields[1]) begin
            mask <= command_mask;
            channels <= mask_channels;
            session <= command_session;
        end
        if (load_fields[2]) begin
            sequence_number <= command_sequence;
            destination <= command_destination;
        end
        if (load_fields[3])
            source <= command_source;
    end

    // request check terms
    // These run freely, because their inputs hold still from the load of the fields in phase 1
    // and from meet_ring in phase 3 until the answer, and for as long as the capture runs. A
    // start offset that is negative as a 48-bit number lies before the ring, and the count is
    // only used when it is at most 1,398,016.
    always @(posedge clk) begin
        count_zero <= count == 32'd0;
        count_beyond <= (count[31:21] != 11'd0) | (count[20:0] > RING_TICKS);
        mask_empty <= mask == 12'd0;
        request_malformed <= count_zero | count_beyond | mask_empty;
        count_is_one <= count[20:0] == 21'd1;
        first_burst <= {1'b0, start[6:0]} + {2'd0, start[6:1]};
        last_frame_tick <= frame_last(channels);
        range_bursts <= range_words[24:3];
        before_ring <= start_offset[47];
        start_far <= start_offset[46:22] != 25'd0;
        end_offset <= {1'b0, start_offset[21:0]} + {2'd0, count[20:0]};
        after_ring <= start_far | (end_offset > {1'b0, ring_span, 7'd0});
        verdict <= request_malformed ? MALFORMED : before_ring ? BEFORE_RING
                   : after_ring ? AFTER_RING : ACCEPTED;
        verdict_accepts <= !request_malformed & !before_ring & !after_ring;
    end

    // The ring registers and their pulses are all taken a cycle late, so they stay in step.
    always @(posedge clk) begin
        first_seen <= ring_first;
        end_seen <= ring_written_end;
        last_slot_seen <= ring_last_slot;
    end

    always @(posedge clk)
        if (rst) begin
            grant_seen <= 1'b0;
            refused_seen <= 1'b0;
            advance_seen <= 1'b0;
            restart_seen <= 1'b0;
        end else begin
            grant_seen <= read_grant;
            refused_seen <= read_refused;
            advance_seen <= ring_first_advance;
            restart_seen <= ring_restart;
        end

    // the one cycle in which the range meets the ring
    always @(posedge clk)
        if (meet_ring) begin
            start_offset <= {start[47:7] - first_seen, start[6:0]};
            ring_span <= end_seen[14:0] - first_seen[14:0];
            distance <= end_seen[13:0] - 14'd1 - start[20:7];
            setup_slot <= last_slot_seen;
        end

    // The ring bounds of the answer follow the ring, and are held from the check to the answer.
    always @(posedge clk)
        if (!bounds_held) begin
            command_first <= first_seen;
            command_end <= end_seen;
        end

    // command check
    // The crossing's valid is taken through a flop, so it still shows the command in the
    // cycle of command_done, which is skipped.
    always @(posedge clk)
        if (rst) begin
            command_seen <= 1'b0;
            answer_due <= 1'b0;
            command_phase <= 3'd0;
            running <= 1'b0;
            bounds_held <= 1'b0;
            command_done <= 1'b0;
            meet_ring <= 1'b0;
            state <= IDLE;
            state_sequence <= 16'd0;
            setup_clear <= 1'b0;
            settling <= 1'b0;
        end else begin
            command_done <= 1'b0;
            command_seen <= command_valid & !command_done;
            answer_due <= (command_phase == 3'd6) & command_seen & !command_done & command_valid;
            bounds_held <= meet_ring | (bounds_held & !command_done);
            setup_clear <= 1'b0;
            settling <= (answer_due & verdict_accepts) | setup_clear | setup_start[0];

            meet_ring <= 1'b0;

            if (command_seen & !command_done) begin
                case (command_phase)
                    // A burst granted before an abort still delivers its words, so a new
                    // capture waits until they are in.
                    3'd0: begin
                        if (running) begin
                            command_done <= 1'b1;
                            command_result <= BUSY;
                        end else if (load_now) begin
                            command_phase <= 3'd1;
                        end
                    end
                    3'd1: begin
                        command_phase <= 3'd2;
                    end
                    3'd2: begin
                        meet_ring <= 1'b1;
                        command_phase <= 3'd3;
                    end
                    3'd3: begin
                        command_phase <= 3'd4;
                    end
                    3'd4: begin
                        command_phase <= 3'd5;
                    end
                    3'd5: begin
                        command_phase <= 3'd6;
                    end
                    3'd6: begin
                        command_phase <= 3'd7;
                    end
                    default: begin
                        command_done <= 1'b1;
                        command_phase <= 3'd0;
                    end
                endcase
            end else begin
                command_phase <= 3'd0;
            end

            // the answer of phase 7, decoded a cycle ahead
            if (answer_due) begin
                command_result <= verdict;
                if (verdict_accepts) begin
                    state <= RUNNING;
                    running <= 1'b1;
                    state_sequence <= sequence_number;
                    setup_clear <= 1'b1;
                end
            end

            if (abort) begin
                state <= ABORTED;
                running <= 1'b0;
            end else if (running & !settling & finishing
                         & !draining & !byte_valid & (outstanding == 2'd0) & fifo_live) begin
                state <= truncated ? TRUNCATED : COMPLETE;
                running <= 1'b0;
            end
        end

    // The words of a burst are registered on entry, because the controller's capture flops sit
    // by the pins. The tick count is compared a cycle ahead, since it moves once in 12 words.
    always @(posedge clk) begin
        word_data <= read_data;
        two_ticks_left <= ticks_remaining == 21'd2;
    end

    always @(posedge clk)
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= read_valid;

    // burst requests and the word stream
    always @(posedge clk)
        if (rst) begin
            filling <= 1'b0;
            receiving <= 1'b0;
            read_request <= 1'b0;
            credit_timer <= 6'd0;
            credits <= 6'd0;
            push <= 1'b0;
            push_truncated <= 1'b0;
            staged_take <= 1'b0;
            staged_count <= 1'b0;
            setup_row <= 1'b0;
        end else begin
            push <= 1'b0;
            push_truncated <= 1'b0;
            // burst credits
            if (setup_clear) begin
                credit_timer <= 6'd0;
                credits <= 6'd0;
            end else begin
                credit_timer <= credit_ending ? 6'd0 : credit_timer + 6'd1;
                credits <= credits + {5'd0, credit_gained} - {5'd0, grant_seen};
            end

            // first burst of the range
            if (setup_clear) begin
                first_slot <= (setup_slot >= distance) ? setup_slot - distance
                                                      : setup_slot + RING_SLOTS - distance;
            end
            // The first burst's address is loaded a cycle after the other fields. The first
            // request waits for a credit, 45 cycles.
            setup_row <= setup_start[0];
            first_row <= {first_slot, 1'b0} + {1'b0, first_slot} + {13'd0, first_burst[7:6]};
            if (setup_start[0]) begin
                bursts_left <= range_bursts;
                bursts_remain <= range_bursts != 22'd0;
                filling <= 1'b1;
            end
            if (setup_row) begin
                read_row <= first_row;
                row_in_block <= first_burst[7:6];
                read_column <= first_burst[5:0];
            end
            if (setup_start[1]) begin
                skip <= {start[0], 2'b00};
                skip_done <= !start[0];
                channel_ring <= 12'd1;
                mask_ring <= mask;
                ticks_remaining <= count[20:0];
                final_tick <= count_is_one;
                in_range <= 1'b1;
            end

            // The request is held until its answer has come through grant_seen or refused_seen,
            // even across an abort, so that every grant is matched by one request. The burst count
            // is tested through a flag kept with it.
            if (filling & !abort & !read_request & !receiving & !staged_take & !push
                    & bursts_remain & (credits != 6'd0) & buffer_room & (queue_count != 2'd2))
                read_request <= 1'b1;

            if (grant_seen) begin
                read_request <= 1'b0;
                receiving <= 1'b1;
                receive_count <= 3'd0;
                bursts_left <= bursts_left - 22'd1;
                bursts_remain <= bursts_left != 22'd1;
                read_column <= read_column + 6'd1;
                if (read_column == 6'd63) begin
                    read_row <= (read_row == LAST_ROW) ? 15'd0 : read_row + 15'd1;
                    row_in_block <= (row_in_block == 2'd2) ? 2'd0 : row_in_block + 2'd1;
                end
            end

            // the writer overtook the range, so end at the last whole tick
            if (refused_seen) begin
                read_request <= 1'b0;
                filling <= 1'b0;
                push <= filling;
                push_truncated <= filling;
            end

            // word stream, first sorted by tick and channel, then counted into frames
            staged_take <= 1'b0;
            staged_count <= 1'b0;
            if (word_valid & receiving) begin
                receive_count <= receive_count + 3'd1;
                if (receive_count == 3'd7)
                    receiving <= 1'b0;

                if (!skip_done) begin
                    skip <= skip - 3'd1;
                    skip_done <= skip == 3'd1;
                end else if (in_range) begin
                    staged_take <= 1'b1;
                    staged_count <= running & !abort;
                    staged_keep <= mask_ring[0];
                    staged_last_channel <= channel_ring[11];
                    staged_final <= final_tick;
                    channel_ring <= {channel_ring[10:0], channel_ring[11]};
                    mask_ring <= {mask_ring[0], mask_ring[11:1]};
                    if (channel_ring[11]) begin
                        final_tick <= two_ticks_left;
                        if (final_tick)
                            in_range <= 1'b0;
                    end
                end
            end

            if (staged_take & staged_last_channel)
                ticks_remaining <= ticks_remaining - 21'd1;

            if (staged_count & staged_last_channel & (frame_full | staged_final)) begin
                push <= 1'b1;
                if (staged_final)
                    filling <= 1'b0;
            end

            // room for one more burst, two words short to cover the two cycles that the flag lags
            buffer_used <= fill_pointer - drain_pointer;
            buffer_room <= buffer_used <= BUFFER_ROOM;

            if (abort) begin
                filling <= 1'b0;
                push <= 1'b0;
            end
        end

    // frame counts, of the words staged while the capture runs
    always @(posedge clk) begin
        if (setup_start[2]) begin
            frame_ticks <= 10'd0;
            frame_words <= 10'd0;
            frame_words_done <= 10'd0;
            fill_pointer <= 11'd0;
        end else if (staged_count) begin
            if (staged_keep)
                fill_pointer <= fill_pointer + 11'd1;
            if (staged_last_channel) begin
                if (frame_full | staged_final) begin
                    push_entry <= {frame_ticks + 10'd1, frame_words + {9'd0, staged_keep},
                                   1'b0, staged_final};
                    frame_ticks <= 10'd0;
                    frame_words <= 10'd0;
                    frame_words_done <= 10'd0;
                end else begin
                    frame_ticks <= frame_ticks + 10'd1;
                    frame_words <= frame_words + {9'd0, staged_keep};
                    frame_words_done <= frame_words + {9'd0, staged_keep};
                end
            end else begin
                frame_words <= frame_words + {9'd0, staged_keep};
            end
        end

        frame_full <= frame_ticks == last_frame_tick;
    end

    always @(posedge clk)
        staged_data <= word_data;

    always @(posedge clk)
        if (staged_take & staged_keep)
            buffer[fill_pointer[9:0]] <= staged_data;

    // readability of the burst's block
    // The block is tracked as its distance above first, which the controller moves by one block
    // at a time, and a restart of the ring ends it. The distance taken at the check already
    // holds a move signalled in that cycle.
    // A negative distance clears ring_intact for good. Otherwise a capture held back while 2^14
    // more blocks start would see the distance wrap to a readable value and read a later lap.
    reg block_advance;

    always @(posedge clk)
        if (rst) begin
            ring_intact <= 1'b0;
            read_readable <= 1'b0;
            block_advance <= 1'b0;
        end else begin
            block_advance <= grant_seen & (read_column == 6'd63) & (row_in_block == 2'd2);
            if (meet_ring) begin
                block_offset <= start[21:7] - first_seen[14:0];
                ring_intact <= 1'b1;
            end else begin
                block_offset <= block_offset + {14'd0, block_advance} - {14'd0, advance_seen};
                if (restart_seen | block_offset[14])
                    ring_intact <= 1'b0;
            end
            read_readable <= ring_intact & !block_offset[14];
        end

    // frame queue
    always @(posedge clk)
        if (push)
            queue[queue_write] <= push_truncated ? {frame_ticks, frame_words_done, 2'b11} : push_entry;

    // the frame start is decided a cycle ahead, and an abort in that cycle still wins
    reg pop;

    always @(posedge clk)
        if (rst)
            abort <= 1'b0;
        else
            abort <= running & !fifo_live & !abort;

    always @(posedge clk)
        if (rst)
            pop <= 1'b0;
        else
            pop <= !pop & !draining & (queue_count != 2'd0) & (outstanding != 2'd2) & fifo_live
                   & !terminator_pending & running & !byte_valid & !abort;
    wire [21:0] queue_head = queue[queue_read];

    always @(posedge clk)
        if (rst | abort | setup_start[2]) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (push)
                queue_write <= !queue_write;
            if (pop)
                queue_read <= !queue_read;
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end

    // frame bytes
    // The header is loaded into a shift register the cycle after the pop, so its first byte is
    // ready when drain_byte leaves all ones. The load is held in four flops of 76 loads each,
    // gated by different stop terms so that synthesis cannot merge them. A header loaded in a
    // cycle of reset or abort is never sent, so the gating does not matter.
    wire [303:0] header = {destination, source, 16'h88B5, 8'h21, 8'h01, session, sequence_number,
                           frame_index, 6'd0, drain_flags, 8'd0, 4'd0, mask, 6'd0, drain_ticks,
                           16'd0, frame_tick};
    reg    [3:0] header_load;
    reg  [303:0] header_shift;
    wire   [7:0] header_data = header_shift[303:296];
    integer lane;

    always @(posedge clk) begin
        header_load <= {pop & !rst & !abort, pop & !abort, pop & !rst, pop};
        header_shift <= {header_shift[295:0], 8'd0};
        for (lane = 0; lane < 4; lane = lane + 1)
            if (header_load[lane])
                header_shift[76*lane +: 76] <= header[76*lane +: 76];
    end

    always @(posedge clk) begin
        buffer_read <= buffer[drain_pointer[9:0]];
        buffer_word <= buffer_read;
    end

    // The frame tick is added in two steps, ten bits and then the carry into the upper 38, so
    // that no 48-bit carry chain ends on it. The next header is loaded at least three cycles
    // after frame_sent.
    always @(posedge clk) begin
        if (frame_tick_carry)
            frame_tick[47:10] <= frame_tick[47:10] + 38'd1;

            if (rst) begin
                draining <= 1'b0;
                frame_sent <= 1'b0;
                frame_tick_carry <= 1'b0;
                byte_valid <= 1'b0;
                finishing <= 1'b0;
                terminator_pending <= 1'b0;
                outstanding <= 2'd0;
            end else begin
                if (!fifo_live)
                    outstanding <= 2'd0;
                else
                    outstanding <= outstanding + {1'b0, accepted & byte_data[8] & !terminator_pending}
                                   - {1'b0, fifo_frame_released};

                if (accepted | !byte_valid)
                    byte_valid <= 1'b0;

                // the next header is selected no sooner than three cycles after a frame ends
                frame_sent <= draining & (drain_header | drain_samples) & drain_at_last;
                frame_tick_carry <= 1'b0;
                if (frame_sent) begin
                    frame_index <= frame_index + 16'd1;
                    {frame_tick_carry, frame_tick[9:0]} <= {1'b0, frame_tick[9:0]} + {1'b0, drain_ticks};
                end

                if (setup_clear) begin
                    drain_pointer <= 11'd0;
                    frame_index <= 16'd0;
                    frame_tick <= start;
                    frame_tick_carry <= 1'b0;
                    finishing <= 1'b0;
                    truncated <= 1'b0;
                end

                if (pop) begin
                    draining <= 1'b1;
                    drain_byte <= 11'h7FF;
                    drain_final_byte <= HEADER_LAST - 11'd1 + {queue_head[11:2], 1'b0};
                    drain_header <= 1'b0;
                    drain_samples <= 1'b0;
                    drain_at_last <= 1'b0;
                    drain_ticks <= queue_head[21:12];
                    drain_flags <= queue_head[1:0];
                end

                // byte classes for the next drain_byte, so that no compare sits ahead of the outputs
                if (draining) begin
                    drain_byte <= drain_byte + 11'd1;
                    drain_header <= (drain_byte == 11'h7FF) | (drain_byte < HEADER_LAST);
                    drain_samples <= (drain_byte >= HEADER_LAST - 11'd1) & (drain_byte != 11'h7FF);
                    drain_at_last <= drain_byte == drain_final_byte;
                end

                if (draining & (drain_header | drain_samples)) begin
                    byte_valid <= 1'b1;
                    byte_data[8] <= drain_at_last;
                    if (drain_header) begin
                        byte_data[7:0] <= header_data;
                    end else if (!drain_byte[0]) begin
                        byte_data[7:0] <= buffer_word[15:8];
                        low_byte <= buffer_word[7:0];
                    end else begin
                        byte_data[7:0] <= low_byte;
                    end

                    // the buffer read takes two cycles, so the address moves on a word early
                    if (drain_byte[0] & drain_samples & !drain_at_last)
                        drain_pointer <= drain_pointer + 11'd1;
                    if (drain_at_last) begin
                        draining <= 1'b0;
                        if (drain_flags[0]) begin
                            finishing <= 1'b1;
                            truncated <= drain_flags[1];
                        end
                    end
                end

                // A flush in mid-frame leaves the fifo discarding until a last byte, so one is
                // written after an abort to close the frame that was cut. Whether a frame was cut is
                // taken at the fifo port, because the skid buffer is emptied by the abort.
                if (terminator_pending & fifo_live & !byte_valid) begin
                    byte_valid <= 1'b1;
                    byte_data <= 9'h100;
                end
                if (terminator_pending & accepted)
                    terminator_pending <= 1'b0;

                if (abort) begin
                    draining <= 1'b0;
                    byte_valid <= 1'b0;
                    finishing <= 1'b0;
                    terminator_pending <= frame_open;
                end
            end
    end

    // skid buffer by the fifo
    // The fifo's write enable and discard flag see only these flops, and the reader sees the
    // fifo's ready a cycle late through fifo_live. An abort empties the buffer, which is safe
    // because the fifo is held in its flush for several cycles after ready falls.
    always @(posedge clk)
        fifo_live <= fifo_ready;

    // The frame state at the fifo port is kept for the byte last loaded and the one before it,
    // so that no term of the fifo's write enable is shared with this logic.
    always @(posedge clk)
        if (rst) begin
            fifo_valid <= 1'b0;
            spare_valid <= 1'b0;
            loaded_open <= 1'b0;
            previous_open <= 1'b0;
        end else if (abort) begin
            fifo_valid <= 1'b0;
            spare_valid <= 1'b0;
            loaded_open <= frame_open;
        end else if (fifo_ready | !fifo_valid) begin
            fifo_valid <= spare_valid | accepted;
            spare_valid <= 1'b0;
            if (spare_valid | accepted) begin
                previous_open <= loaded_open;
                loaded_open <= spare_valid ? !spare_data[8] : !byte_data[8];
            end
        end else if (accepted) begin
            spare_valid <= 1'b1;
        end

    // the data registers take no reset or abort, and the spare follows the input while empty
    always @(posedge clk) begin
        if (fifo_ready | !fifo_valid)
            fifo_data <= spare_valid ? spare_data : byte_data;
        if (!spare_valid)
            spare_data <= byte_data;
    end

endmodule

`default_nettype wire
