`timescale 1ns/1ps
`default_nettype none

module tb_ring;

    localparam longint SLOTS = 10922;
    localparam longint RING_TICKS = 1398016;
    localparam longint TICK_WRAP = 64'd1 << 48;
    localparam [47:0] DEVICE_MAC = 48'h0200_0000_0001;
    localparam real READ_CAP = 8.0 * 2.0 * 133.33e6 / 45.0 / 1.0e6;

    // clocks
    reg  clk_dsp = 1'b0;
    reg  clk_sdram = 1'b0;
    reg  clk_tx = 1'b0;
    real sdram_half = 3.75;
    real clock_delay = 1.5;

    always #5 clk_dsp = ~clk_dsp;

    initial begin
        #1.3;
        forever #(sdram_half) clk_sdram = ~clk_sdram;
    end

    initial begin
        #2.1;
        forever #4 clk_tx = ~clk_tx;
    end

    // the ODDRX1F sends the clock inverted, after its output delay
    reg sdram_clk_pin = 1'b1;
    always @(clk_sdram)
        sdram_clk_pin <= #(clock_delay) ~clk_sdram;

    reg rst_dsp = 1'b1;
    reg rst_sdram = 1'b1;
    reg rst_tx = 1'b1;

    // unit under test
    reg          tick_strobe = 1'b0;
    reg  [47:0]  tick_count = 48'd0;
    reg  [191:0] tick_samples = 192'd0;
    reg  [11:0]  tick_valid = 12'd0;
    reg          capture_valid = 1'b0;
    reg  [47:0]  capture_start = 48'd0;
    reg  [31:0]  capture_count = 32'd0;
    reg  [11:0]  capture_mask = 12'd0;
    reg  [31:0]  capture_session = 32'd0;
    reg  [15:0]  capture_sequence = 16'd0;
    reg  [47:0]  capture_destination = 48'd0;
    reg  [47:0]  capture_source = DEVICE_MAC;
    wire         capture_done;
    wire [7:0]   capture_result;
    wire [47:0]  capture_cont_tick;
    wire [47:0]  capture_end_tick;
    wire [47:0]  ring_cont_tick;
    wire [47:0]  ring_end_tick;
    wire [31:0]  ring_blocks_dropped;
    wire [2:0]   capture_state;
    wire [15:0]  capture_state_sequence;
    wire         capture_tx_valid;
    reg          capture_tx_ready = 1'b0;
    wire [7:0]   capture_tx_data;
    wire         capture_tx_last;
    wire         capture_tx_frame_ready;
    wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]   sdram_ba;
    wire [12:0]  sdram_a;
    wire [1:0]   sdram_dqm;
    wire [15:0]  sdram_dq_o;
    wire [15:0]  sdram_dq_oe;
    wire [15:0]  sdram_dq;
    reg  [15:0]  sdram_dq_input;

    sdram_ring ring (
        .clk_dsp(clk_dsp), .rst_dsp(rst_dsp),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
        .clk_tx(clk_tx), .rst_tx(rst_tx),
        .tick_strobe(tick_strobe), .tick_count(tick_count),
        .tick_samples(tick_samples), .tick_valid(tick_valid),
        .capture_valid(capture_valid), .capture_start(capture_start),
        .capture_count(capture_count), .capture_mask(capture_mask),
        .capture_session(capture_session), .capture_sequence(capture_sequence),
        .capture_destination(capture_destination), .capture_source(capture_source),
        .capture_done(capture_done), .capture_result(capture_result),
        .capture_cont_tick(capture_cont_tick), .capture_end_tick(capture_end_tick),
        .ring_cont_tick(ring_cont_tick), .ring_end_tick(ring_end_tick),
        .ring_blocks_dropped(ring_blocks_dropped),
        .capture_state(capture_state), .capture_state_sequence(capture_state_sequence),
        .capture_tx_valid(capture_tx_valid), .capture_tx_ready(capture_tx_ready),
        .capture_tx_data(capture_tx_data), .capture_tx_last(capture_tx_last),
        .capture_tx_frame_ready(capture_tx_frame_ready),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
        .sdram_dq_o(sdram_dq_o), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_i(sdram_dq_input)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : pad
            assign sdram_dq[bit_index] = sdram_dq_oe[bit_index] ? sdram_dq_o[bit_index] : 1'bz;
        end
    endgenerate

    // input registers of the data pins, which plc_top places in the I/O cells
    always @(posedge clk_sdram)
        sdram_dq_input <= sdram_dq;

    sdram_model memory (
        .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // errors
    string  test_name;
    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("ERROR %.1f ns: %s", $realtime, message);
        end
    endtask

    // each crossing's registered response enable must equal armed and not yet answered
    always @(posedge clk_sdram) begin
        if (ring.command_crossing.holding !== (ring.command_crossing.armed & !ring.command_crossing.acknowledge)
                && ring.command_crossing.armed !== 1'bx)
            fail("command crossing response enable differs from armed and not answered");
        if (ring.status_crossing.holding !== (ring.status_crossing.armed & !ring.status_crossing.acknowledge)
                && ring.status_crossing.armed !== 1'bx)
            fail("status crossing response enable differs from armed and not answered");
    end

    // the writer's block position and divider flag are registered and must equal their decodes
    // from its first strobe and its first reset on, and its channel count rests between ticks
    reg       writer_strobed = 1'b0;
    reg       writer_reset = 1'b0;
    reg [6:0] writer_position;

    always @(posedge clk_dsp) begin
        if (writer_strobed
                && (ring.writer.block_start !== (writer_position == 7'd0)
                    || ring.writer.block_end !== (writer_position == 7'd127)))
            fail("writer block position differs from its tick number");
        if (writer_reset && ring.writer.dividing !== (ring.writer.divide_steps != 6'd0))
            fail("writer divider flag differs from its step count");
        if (ring.writer.tick_taken === 1'b1 && ring.writer.sending === 1'b1)
            fail("writer takes a tick while the one before is still sent");
        if (ring.writer.tick_strobe === 1'b1) begin
            writer_strobed <= 1'b1;
            writer_position <= ring.writer.tick_count[6:0];
        end
        if (ring.writer.rst === 1'b1)
            writer_reset <= 1'b1;
    end

    // the reader's staged request decode and split frame tick must have settled where they are used,
    // and its burst flag must equal its count from its first range on
    reg reader_loaded = 1'b0;

    always @(posedge clk_sdram) begin
        if (ring.reader.answer_due === 1'b1
                && (ring.reader.verdict == 8'h14) !== ((ring.reader.count == 32'd0)
                                                       || (ring.reader.count > 32'd1398016)
                                                       || (ring.reader.mask == 12'd0)))
            fail("reader answer taken from a malformed decode that differs from count and mask");
        if (ring.reader.header_load[0] === 1'b1 && ring.reader.frame_tick_carry !== 1'b0)
            fail("reader frame header loaded before the frame tick carry");
        if (reader_loaded && ring.reader.bursts_remain !== (ring.reader.bursts_left != 22'd0))
            fail("reader burst flag differs from its burst count");
        if (ring.reader.setup_start[0] === 1'b1)
            reader_loaded <= 1'b1;
    end

    always @(memory.dq_enable or sdram_dq_oe)
        if (memory.dq_enable && sdram_dq_oe != 16'd0)
            fail($sformatf("data bus driven by both sides, output enables %h", sdram_dq_oe));

    // sample stream
    function automatic [31:0] mix(input longint tick, input integer channel, input integer epoch);
        reg [31:0] h;
        begin
            h = tick[31:0] * 32'h9E37_79B1 ^ tick[47:32] * 32'h7FEB_352D
                ^ channel * 32'h85EB_CA77 ^ epoch * 32'hC2B2_AE3D;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B_3C6D;
            h = h ^ (h >> 12);
            h = h * 32'h297A_2D39;
            mix = h ^ (h >> 15);
        end
    endfunction

    // a full-scale sample now and then, and always at one spot of every 97 ticks
    function automatic [15:0] sample_of(input longint tick, input integer channel, input integer epoch);
        reg [31:0] h;
        begin
            h = mix(tick, channel, epoch);
            if (h[23:16] == 8'h5A || (tick % 97 == 3 && channel == 2))
                sample_of = 16'h8000;
            else
                sample_of = h[15:0];
        end
    endfunction

    integer loss_adc = -1;
    longint loss_from = 0;
    longint loss_to = 0;

    function automatic bit valid_of(input longint tick, input integer channel);
        valid_of = !(channel / 4 == loss_adc && tick >= loss_from && tick < loss_to);
    endfunction

    function automatic [15:0] stored_of(input longint tick, input integer channel, input integer epoch);
        reg [15:0] raw;
        begin
            raw = sample_of(tick, channel, epoch);
            if (!valid_of(tick, channel))
                stored_of = 16'h8000;
            else if (raw == 16'h8000)
                stored_of = 16'h8001;
            else
                stored_of = raw;
        end
    endfunction

    // tick generator
    integer tick_period = 50;
    longint start_tick = 0;
    longint restart_tick = 0;
    integer epoch = 0;
    reg     generating = 1'b0;
    longint next_tick;
    integer tick_phase = 0;
    longint ticks_sent = 0;
    longint blocks_started = 0;
    // blocks can wait in the ring FIFO through the controller's power-up, so keep many
    localparam integer RECENT = 64;
    longint recent_block [0:RECENT-1];
    integer recent_epoch [0:RECENT-1];
    real    recent_time [0:RECENT-1];
    integer recent_next = 0;
    integer channel;
    reg [15:0] raw_sample;

    always @(posedge clk_dsp) begin
        tick_strobe <= 1'b0;
        if (rst_dsp) begin
            tick_phase <= 0;
        end else if (generating) begin
            if (tick_phase >= tick_period - 1) begin
                tick_phase <= 0;
                tick_strobe <= 1'b1;
                tick_count <= next_tick[47:0];
                for (channel = 0; channel < 12; channel = channel + 1) begin
                    raw_sample = sample_of(next_tick, channel, epoch);
                    if (!valid_of(next_tick, channel))
                        raw_sample = raw_sample ^ 16'h5A5A;
                    tick_samples[16*channel +: 16] <= raw_sample;
                    tick_valid[channel] <= valid_of(next_tick, channel);
                end
                if (next_tick % 128 == 0) begin
                    blocks_started = blocks_started + 1;
                    recent_block[recent_next] = next_tick / 128;
                    recent_epoch[recent_next] = epoch;
                    recent_time[recent_next] = $realtime;
                    recent_next = (recent_next + 1) % RECENT;
                end
                next_tick = next_tick + 1;
                ticks_sent = ticks_sent + 1;
            end else begin
                tick_phase <= tick_phase + 1;
            end
        end
    end

    // ring writes seen at the SDRAM pins, checked against the layout and the stream
    longint ring_first = 0;
    longint ring_written_end = 0;
    reg     ring_expected_known = 1'b0;
    longint ring_expected = 0;
    longint writing_block = -1;
    integer writing_epoch = 0;
    integer writing_words = 0;
    longint blocks_written = 0;
    longint blocks_restarted = 0;
    longint first_restart_block = 0;
    longint last_written_block = -1;
    integer last_written_epoch = -1;
    reg     powerup_check = 1'b0;

    task automatic ring_restart;
        begin
            ring_first = 0;
            ring_written_end = 0;
            ring_expected_known = 1'b0;
            writing_block = -1;
            writing_words = 0;
        end
    endtask

    always @(memory.words_written) begin : snoop
        reg [23:0] address;
        longint    linear_row, slot, word, tick_offset, block, found;
        integer    word_channel, entry, found_epoch;
        real       found_time;
        reg [15:0] data;

        address = memory.last_write_address;
        data = memory.last_write_data;
        if (memory.words_written == 0)
            disable snoop;
        linear_row = longint'(address[21:9]) * 4 + longint'(address[23:22]);
        slot = linear_row / 3;
        word = (linear_row % 3) * 512 + longint'(address[8:0]);
        tick_offset = word / 12;
        word_channel = word % 12;
        found = -1;
        found_epoch = 0;
        if (linear_row >= 3 * SLOTS) begin
            fail($sformatf("ring write to unused linear row %0d", linear_row));
        end else begin
            // a word can fit blocks of two streams, so the block being written comes first
            if (writing_block >= 0 && writing_block % SLOTS == slot
                    && stored_of(writing_block * 128 + tick_offset, word_channel, writing_epoch) == data) begin
                found = writing_block;
                found_epoch = writing_epoch;
            end
            for (entry = 0; entry < RECENT; entry = entry + 1) begin
                block = recent_block[entry];
                if (block >= 0 && block % SLOTS == slot && (found < 0 || found == block && found_epoch == recent_epoch[entry])
                        && stored_of(block * 128 + tick_offset, word_channel, recent_epoch[entry]) == data) begin
                    found = block;
                    found_epoch = recent_epoch[entry];
                    found_time = recent_time[entry];
                end
            end
            if (found < 0) begin
                fail($sformatf("ring write of %h to slot %0d word %0d (tick offset %0d, channel %0d) fits no recent block",
                    data, slot, word, tick_offset, word_channel));
            end else if (found != writing_block || found_epoch != writing_epoch) begin
                // first word of a block: continuity rules 1 and 2
                if (!ring_expected_known || found != ring_expected) begin
                    if (ring_expected_known)
                        $display("- ring restarts at block %0d of stream %0d at word %0d, expected %0d", found,
                            found_epoch, word, ring_expected);
                    else
                        $display("- ring starts at block %0d of stream %0d at word %0d", found, found_epoch, word);
                    ring_first = found;
                    ring_written_end = found;
                    first_restart_block = found;
                    blocks_restarted = blocks_restarted + 1;
                end else if (found - (SLOTS - 1) > ring_first) begin
                    ring_first = found - (SLOTS - 1);
                end
                // the ring FIFO hands blocks over in order, and takes none during the power-up sequence
                if (found_epoch == last_written_epoch && found <= last_written_block)
                    fail($sformatf("block %0d written after block %0d", found, last_written_block));
                if (powerup_check && found_time < memory.last_mode_load)
                    fail($sformatf("block %0d started at %.0f ns, during the power-up sequence that ended at %.0f ns",
                        found, found_time, memory.last_mode_load));
                last_written_block = found;
                last_written_epoch = found_epoch;
                writing_block = found;
                writing_epoch = found_epoch;
                writing_words = 1;
            end else begin
                writing_words = writing_words + 1;
                if (writing_words == 1536) begin
                    ring_written_end = found + 1;
                    ring_expected = found + 1;
                    ring_expected_known = 1'b1;
                    blocks_written = blocks_written + 1;
                end
            end
        end
    end

    always @(posedge rst_sdram)
        ring_restart;

    // capture bookkeeping, shared by the client and the transmitter side
    localparam integer CAPTURES = 16;
    reg  [15:0] record_sequence [0:CAPTURES-1];
    longint     record_start [0:CAPTURES-1];
    longint     record_count [0:CAPTURES-1];
    reg  [11:0] record_mask [0:CAPTURES-1];
    integer     record_epoch [0:CAPTURES-1];
    reg  [47:0] record_destination [0:CAPTURES-1];
    reg  [31:0] record_session [0:CAPTURES-1];
    integer     record_state [0:CAPTURES-1];
    integer     record_frames [0:CAPTURES-1];
    longint     record_ticks [0:CAPTURES-1];
    reg         record_truncated [0:CAPTURES-1];
    longint     record_samples [0:CAPTURES-1];
    longint     record_full_scale [0:CAPTURES-1];
    longint     record_invalid [0:CAPTURES-1];
    real        record_abort_time [0:CAPTURES-1];
    integer     record_next = 0;

    // record states
    localparam integer PENDING = 0, RUNNING = 1, FINISHED = 2, REFUSED = 3, ABORTED = 4;

    reg [31:0] session = 32'h5e55_0001;
    reg [15:0] sequence_number = 16'h0100;

    function automatic integer per_frame(input [11:0] mask);
        per_frame = 738 / $countones(mask);
    endfunction

    function automatic integer find_record(input [15:0] sequence_value);
        integer index;
        begin
            find_record = -1;
            for (index = 0; index < CAPTURES; index = index + 1)
                if (record_sequence[index] === sequence_value && record_frames[index] >= 0)
                    find_record = index;
        end
    endfunction

    // transmitter side
    integer tx_stall_percent = 0;
    reg     tx_hold = 1'b0;
    byte unsigned frame [$];
    reg     in_frame = 1'b0;
    reg     frame_done = 1'b0;
    real    last_frame_time = 0.0;
    integer idle_in_frame = 0;
    reg     flush_expected = 1'b0;
    longint frames_received = 0;
    real    frame_start_time = 0.0;

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            capture_tx_ready <= 1'b0;
            in_frame = 1'b0;
            frame.delete();
        end else begin
            if (capture_tx_valid && capture_tx_ready) begin
                if (!in_frame && !capture_tx_frame_ready && frame.size() == 0)
                    fail("capture byte taken before a whole frame was ready");
                if (!in_frame)
                    frame_start_time = $realtime;
                in_frame = 1'b1;
                idle_in_frame = 0;
                frame.push_back(capture_tx_data);
                if (capture_tx_last) begin
                    check_frame();
                    frame.delete();
                    in_frame = 1'b0;
                    frame_done = 1'b1;
                end
            end else if (in_frame && capture_tx_ready && !capture_tx_valid) begin
                idle_in_frame = idle_in_frame + 1;
                if (idle_in_frame == 4) begin
                    if (flush_expected) begin
                        $display("- partial frame of %0d bytes dropped by a reset", frame.size());
                        frame.delete();
                        in_frame = 1'b0;
                    end else begin
                        fail("capture frame stalls half way");
                    end
                end
            end
            // frame_ready still counts a frame in the cycle of its last byte
            if (in_frame)
                capture_tx_ready <= !tx_hold && ($urandom % 100 >= tx_stall_percent);
            else
                capture_tx_ready <= capture_tx_frame_ready && !frame_done && !tx_hold
                    && ($urandom % 100 >= tx_stall_percent);
            frame_done = 1'b0;
        end
    end

    // read pacing, no window of T cycles with more than 36 + T / 45 bursts
    localparam integer PACING = 64;
    longint read_edge [0:PACING-1];
    longint reads_seen = 0;
    always @(memory.read_bursts) begin : pacing
        longint back, cycles;
        read_edge[reads_seen % PACING] = memory.last_read_edge;
        for (back = 36; back < PACING && back <= reads_seen; back = back + 1) begin
            cycles = memory.last_read_edge - read_edge[(reads_seen - back) % PACING] + 1;
            if (back + 1 > 36.0 + cycles / 45.0)
                fail($sformatf("%0d read bursts in %0d cycles", back + 1, cycles));
        end
        reads_seen = reads_seen + 1;
    end

    // no transfer while either side of the capture FIFO is in reset, after its handshake
    integer sdram_reset_cycles = 0;
    reg     tx_reset_seen = 1'b0;
    always @(posedge clk_tx) begin
        sdram_reset_cycles <= rst_sdram ? sdram_reset_cycles + 1 : 0;
        tx_reset_seen <= rst_tx;
        if (rst_tx && tx_reset_seen && capture_tx_valid)
            fail("capture_tx_valid during a reset of clk_tx");
        if (sdram_reset_cycles > 16 && capture_tx_valid)
            fail("capture_tx_valid during a reset of clk_sdram");
    end

    reg request_seen = 1'b0;
    always @(posedge clk_dsp) begin
        if (capture_done && !request_seen)
            fail("capture_done without a request");
        request_seen <= capture_valid && !rst_dsp;
    end

    function automatic longint field(input integer offset, input integer size);
        integer index;
        begin
            field = 0;
            for (index = 0; index < size; index = index + 1)
                field = (field << 8) | longint'(frame[offset + index]);
        end
    endfunction

    task automatic check_frame;
        integer record, m, k, expected_k, tick_index, sample_index, channel_index, mismatches;
        longint first, tick;
        reg [15:0] sequence_value, got, want;
        reg [7:0] flags;
        reg [11:0] mask;
        begin
            frames_received = frames_received + 1;
            if (frame.size() < 38) begin
                fail($sformatf("capture frame of %0d bytes", frame.size()));
            end else begin
                sequence_value = field(14 + 6, 2);
                record = find_record(sequence_value);
                mask = field(14 + 12, 2);
                m = $countones(mask);
                k = field(14 + 14, 2);
                first = field(14 + 16, 8);
                flags = field(14 + 10, 1);
                if (record < 0) begin
                    fail($sformatf("capture frame of unknown sequence number %h", sequence_value));
                end else if (record_state[record] == ABORTED && frame_start_time < record_abort_time[record]) begin
                    $display("- frame %0d of an aborted capture, started before the reset", field(14 + 8, 2));
                end else if (record_state[record] == REFUSED) begin
                    fail($sformatf("capture frame %0d of sequence %h, whose capture was refused", field(14 + 8, 2),
                        sequence_value));
                end else if (record_state[record] == ABORTED) begin
                    fail($sformatf("capture frame %0d of sequence %h, whose capture was aborted", field(14 + 8, 2),
                        sequence_value));
                end else if (record_state[record] == FINISHED) begin
                    fail($sformatf("capture frame %0d of sequence %h after its last frame", field(14 + 8, 2),
                        sequence_value));
                end else begin
                    expected_k = per_frame(record_mask[record]);
                    if (field(0, 6) != record_destination[record])
                        fail($sformatf("destination %h, expected %h", field(0, 6), record_destination[record]));
                    if (field(6, 6) != DEVICE_MAC)
                        fail($sformatf("source %h", field(6, 6)));
                    if (field(12, 2) != 16'h88B5 || field(14, 1) != 8'h21 || field(15, 1) != 8'h01)
                        fail($sformatf("EtherType %h type %h version %h", field(12, 2), field(14, 1), field(15, 1)));
                    if (field(16, 4) != record_session[record])
                        fail($sformatf("session %h, expected %h", field(16, 4), record_session[record]));
                    if (field(14 + 8, 2) != record_frames[record])
                        fail($sformatf("frame index %0d, expected %0d", field(14 + 8, 2), record_frames[record]));
                    if (flags[7:2] != 0 || field(14 + 11, 1) != 0 || (flags[1] && !flags[0]))
                        fail($sformatf("flags %b, byte 11 %h", flags, field(14 + 11, 1)));
                    if (mask != record_mask[record])
                        fail($sformatf("mask %h, expected %h", mask, record_mask[record]));
                    if (first != ((record_start[record] + record_ticks[record]) & (TICK_WRAP - 1)))
                        fail($sformatf("first tick %0d, expected %0d", first, record_start[record] + record_ticks[record]));
                    if (!flags[0] && k != expected_k)
                        fail($sformatf("frame %0d carries %0d ticks, expected %0d", record_frames[record], k, expected_k));
                    if (flags[0] && !flags[1] && record_ticks[record] + k != record_count[record])
                        fail($sformatf("last frame ends at %0d of %0d ticks", record_ticks[record] + k, record_count[record]));
                    if (flags[0] && flags[1] && (k > expected_k || record_ticks[record] + k >= record_count[record]))
                        fail($sformatf("truncated frame with %0d ticks after %0d of %0d", k, record_ticks[record], record_count[record]));
                    if (!flags[0] && record_ticks[record] + k >= record_count[record])
                        fail("the frame holding the last tick is not marked last");
                    if (frame.size() != 38 + 2 * m * k) begin
                        fail($sformatf("frame of %0d bytes for %0d ticks of %0d channels", frame.size(), k, m));
                    end else begin
                        mismatches = 0;
                        sample_index = 0;
                        for (tick_index = 0; tick_index < k; tick_index = tick_index + 1) begin
                            tick = record_start[record] + record_ticks[record] + tick_index;
                            for (channel_index = 0; channel_index < 12; channel_index = channel_index + 1) begin
                                if (mask[channel_index]) begin
                                    got = field(38 + 2 * sample_index, 2);
                                    want = stored_of(tick, channel_index, record_epoch[record]);
                                    if (got != want) begin
                                        mismatches = mismatches + 1;
                                        if (mismatches <= 3)
                                            fail($sformatf("tick %0d channel %0d reads %h, expected %h",
                                                tick, channel_index, got, want));
                                    end
                                    if (want == 16'h8001 && sample_of(tick, channel_index, record_epoch[record]) == 16'h8000)
                                        record_full_scale[record] = record_full_scale[record] + 1;
                                    if (want == 16'h8000)
                                        record_invalid[record] = record_invalid[record] + 1;
                                    sample_index = sample_index + 1;
                                end
                            end
                        end
                        record_samples[record] = record_samples[record] + sample_index;
                        if (mismatches > 3)
                            fail($sformatf("%0d samples of frame %0d differ", mismatches, record_frames[record]));
                    end
                    record_frames[record] = record_frames[record] + 1;
                    record_ticks[record] = record_ticks[record] + k;
                    if (flags[0]) begin
                        last_frame_time = $realtime;
                        record_state[record] = FINISHED;
                        record_truncated[record] = flags[1];
                    end
                end
            end
        end
    endtask

    // ticks of the unit wrap at 2^48, those of the bench run on
    function automatic longint unwrap(input longint value);
        longint reference, difference;
        begin
            reference = 128 * ring_written_end;
            difference = (value - reference) & (TICK_WRAP - 1);
            if (difference >= TICK_WRAP / 2)
                difference = difference - TICK_WRAP;
            unwrap = reference + difference;
        end
    endfunction

    // capture client
    longint request_first, request_end, done_first, done_end;
    reg [7:0]  last_result;
    longint    last_cont_tick, last_end_tick;
    reg [47:0] raw_cont_tick, raw_end_tick;
    integer    last_record;

    function automatic [7:0] expected_result(input longint start, input longint count, input [11:0] mask,
            input bit running, input longint first, input longint written_end);
        begin
            if (running)
                expected_result = 8'h13;
            else if (count == 0 || count > RING_TICKS || mask == 0)
                expected_result = 8'h14;
            else if (start < 128 * first || start < 128 * written_end - RING_TICKS)
                expected_result = 8'h11;
            else if (start + count > 128 * written_end)
                expected_result = 8'h12;
            else
                expected_result = 8'h10;
        end
    endfunction

    function automatic bit capture_running_now;
        integer index;
        begin
            capture_running_now = 1'b0;
            for (index = 0; index < CAPTURES; index = index + 1)
                if (record_frames[index] >= 0 && record_state[index] == RUNNING)
                    capture_running_now = 1'b1;
        end
    endfunction

    // one request, held until capture_done. A wanted result of FF takes what the ring's state allows,
    // and FD any refusal of 11 to 13.
    task automatic request(input longint start, input longint count, input [11:0] mask, input [7:0] want,
            input bit sdram_in_reset, input bit at_once = 0);
        integer record, wait_cycles;
        bit running;
        reg [7:0] allowed_request, allowed_done;
        begin
            sequence_number = sequence_number + 16'd1;
            record = record_next;
            record_next = (record_next + 1) % CAPTURES;
            record_sequence[record] = sequence_number;
            record_start[record] = start;
            record_count[record] = count;
            record_mask[record] = mask;
            record_epoch[record] = epoch;
            record_destination[record] = {16'h0a00, 8'h00, sequence_number, 8'h42};
            record_session[record] = session;
            record_state[record] = PENDING;
            record_frames[record] = 0;
            record_ticks[record] = 0;
            record_truncated[record] = 1'b0;
            record_samples[record] = 0;
            record_full_scale[record] = 0;
            record_invalid[record] = 0;
            last_record = record;

            running = capture_running_now();
            request_first = ring_first;
            request_end = ring_written_end;
            // inputs change 1 ns after an edge and outputs are read there, to stay clear of the edge
            if (!at_once)
                @(posedge clk_dsp);
            #1;
            capture_start = start[47:0];
            capture_count = count[31:0];
            capture_mask = mask;
            capture_session = session;
            capture_sequence = sequence_number;
            capture_destination = record_destination[record];
            capture_source = DEVICE_MAC;
            capture_valid = 1'b1;
            wait_cycles = 0;
            do begin
                @(posedge clk_dsp);
                #1;
                wait_cycles = wait_cycles + 1;
            end while (!capture_done && wait_cycles < 100000);
            last_result = capture_result;
            raw_cont_tick = capture_cont_tick;
            raw_end_tick = capture_end_tick;
            last_cont_tick = unwrap(longint'(capture_cont_tick));
            last_end_tick = unwrap(longint'(capture_end_tick));
            capture_valid = 1'b0;
            if (!capture_done) begin
                fail($sformatf("no capture_done within %0d cycles", wait_cycles));
                last_result = 8'hEE;
            end
            @(posedge clk_dsp);
            #1;
            if (capture_done)
                fail("capture_done longer than one cycle");

            // the controller may be a few cycles ahead of the writes seen at the pins
            repeat (4) @(posedge clk_dsp);
            done_first = ring_first;
            done_end = ring_written_end;
            allowed_request = expected_result(start, count, mask, running, request_first, request_end);
            allowed_done = expected_result(start, count, mask, running, done_first, done_end);
            $display("- request %0d+%0d mask %h: result %h cont %0d end %0d (ring seen %0d..%0d to %0d..%0d)",
                start, count, mask, last_result, last_cont_tick, last_end_tick,
                128 * request_first, 128 * request_end, 128 * done_first, 128 * done_end);

            if (sdram_in_reset) begin
                if (last_result != 8'h11 || raw_cont_tick != 0 || raw_end_tick != 0)
                    fail($sformatf("result %h, ticks %0d and %0d while clk_sdram is in reset, expected 11 and zeros",
                        last_result, raw_cont_tick, raw_end_tick));
            end else begin
                if (want != 8'hFF && want != 8'hFD && last_result != want)
                    fail($sformatf("result %h, expected %h", last_result, want));
                if (want == 8'hFF && last_result != allowed_request && last_result != allowed_done)
                    fail($sformatf("result %h, the ring allows %h or %h", last_result, allowed_request, allowed_done));
                if (want == 8'hFD && last_result != 8'h11 && last_result != 8'h12 && last_result != 8'h13)
                    fail($sformatf("result %h, expected a refusal 11, 12 or 13", last_result));
                if (last_result == 8'h10 || last_result == 8'h11 || last_result == 8'h12) begin
                    if (last_end_tick % 128 != 0 || last_cont_tick % 128 != 0)
                        fail("ring ticks not on a block boundary");
                    if (last_end_tick < 128 * (request_end < done_end ? request_end : done_end) - 128
                            || last_end_tick > 128 * (request_end > done_end ? request_end : done_end))
                        fail($sformatf("capture_end_tick %0d outside %0d..%0d", last_end_tick, 128 * request_end, 128 * done_end));
                    if (last_cont_tick < 128 * (request_first < done_first ? request_first : done_first)
                            || last_cont_tick > 128 * (request_first > done_first ? request_first : done_first) + 128)
                        fail($sformatf("capture_cont_tick %0d outside %0d..%0d", last_cont_tick, 128 * request_first, 128 * done_first));
                    if (last_cont_tick > last_end_tick)
                        fail("capture_cont_tick after capture_end_tick");
                end
                if (last_result == 8'h10 && (start < last_cont_tick || start + count > last_end_tick))
                    fail("capture accepted outside the ticks it reported");
                // a request that meets the crossing still in reset is refused with 11 at once
                if (last_result == 8'h11 && start >= last_cont_tick && start >= last_end_tick - RING_TICKS && want != 8'hFD)
                    fail("capture refused with 11 although it starts inside the ring");
                if (last_result == 8'h12 && start + count <= last_end_tick)
                    fail("capture refused with 12 although it ends inside the ring");
            end
            record_state[record] = last_result == 8'h10 ? RUNNING : REFUSED;
        end
    endtask

    // waits for the last frame of the last request, then for the capture state
    task automatic finish_capture(input integer want_state, input real limit);
        real deadline;
        begin
            deadline = $realtime + limit;
            while (record_state[last_record] == RUNNING && $realtime < deadline)
                @(posedge clk_dsp);
            if (record_state[last_record] == RUNNING)
                fail($sformatf("capture not finished after %.0f ns, %0d of %0d ticks in %0d frames",
                    limit, record_ticks[last_record], record_count[last_record], record_frames[last_record]));
            deadline = $realtime + 20000.0;
            while ((capture_state != want_state || capture_state_sequence != record_sequence[last_record])
                    && $realtime < deadline)
                @(posedge clk_dsp);
            if (capture_state != want_state || capture_state_sequence != record_sequence[last_record])
                fail($sformatf("CAPTURE_STATE %0d sequence %h, expected %0d sequence %h", capture_state,
                    capture_state_sequence, want_state, record_sequence[last_record]));
            if (want_state == 3 && !record_truncated[last_record])
                fail("capture not truncated");
            if (want_state == 2 && record_truncated[last_record])
                fail("capture truncated");
        end
    endtask

    // a lap written since the last restart, and the oldest block overwritten a few times
    function automatic bit ring_full;
        ring_full = ring_written_end - ring_first >= SLOTS - 1 && ring_first >= first_restart_block + 3;
    endfunction

    task automatic wait_blocks(input longint count, input real limit);
        real deadline;
        begin
            deadline = $realtime + limit;
            while (ring_written_end - ring_first < count && $realtime < deadline)
                @(posedge clk_dsp);
            if (ring_written_end - ring_first < count)
                fail($sformatf("ring holds %0d blocks after %.0f ns, waited for %0d", ring_written_end - ring_first,
                    limit, count));
        end
    endtask

    task automatic wait_written(input longint block, input real limit);
        real deadline;
        begin
            deadline = $realtime + limit;
            while (ring_written_end < block && $realtime < deadline)
                @(posedge clk_dsp);
            if (ring_written_end < block)
                fail($sformatf("block %0d not written after %.0f ns", block - 1, limit));
        end
    endtask

    // the status registers follow the ring within a block or two
    task automatic check_ring_status;
        real deadline;
        begin
            deadline = $realtime + 300000.0;
            while ((ring_cont_tick != 48'(128 * ring_first) || ring_end_tick != 48'(128 * ring_written_end))
                    && $realtime < deadline)
                @(posedge clk_dsp);
            if (ring_cont_tick != 48'(128 * ring_first) || ring_end_tick != 48'(128 * ring_written_end))
                fail($sformatf("RING_CONT_TICK %0d RING_END_TICK %0d, the pins show %0d and %0d", ring_cont_tick,
                    ring_end_tick, 128 * ring_first, 128 * ring_written_end));
        end
    endtask

    task automatic reset_sdram(input real length);
        begin
            @(posedge clk_sdram);
            rst_sdram <= 1'b1;
            memory.refresh_gap_allowed = 1'b1;
            flush_expected = 1'b1;
            abort_running();
            #(length);
            @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            @(posedge clk_sdram);
        end
    endtask

    task automatic reset_tx(input integer dsp_cycles);
        begin
            @(posedge clk_tx);
            rst_tx <= 1'b1;
            abort_running();
            repeat (dsp_cycles) @(posedge clk_dsp);
            @(posedge clk_tx);
            rst_tx <= 1'b0;
        end
    endtask

    // refresh may lapse only from a reset of clk_sdram to the first refresh after it
    longint refreshes_at_release = 0;
    always @(negedge rst_sdram)
        refreshes_at_release = memory.refreshes;
    always @(memory.refreshes)
        if (!rst_sdram && memory.refreshes > refreshes_at_release + 1 && memory.refresh_gap_allowed) begin
            memory.refresh_gap_allowed = 1'b0;
            flush_expected = 1'b0;
        end

    task automatic abort_running;
        integer index;
        begin
            for (index = 0; index < CAPTURES; index = index + 1)
                if (record_frames[index] >= 0 && (record_state[index] == RUNNING || record_state[index] == PENDING)) begin
                    record_state[index] = ABORTED;
                    record_abort_time[index] = $realtime + 100.0;
                end
        end
    endtask

    task automatic wait_frames(input integer record, input integer count, input real limit);
        real deadline;
        begin
            deadline = $realtime + limit;
            while (record_frames[record] < count && $realtime < deadline)
                @(posedge clk_dsp);
            if (record_frames[record] < count)
                fail($sformatf("%0d frames after %.0f ns, waited for %0d", record_frames[record], limit, count));
        end
    endtask

    task automatic wait_time(input real length);
        #(length);
        @(posedge clk_dsp);
    endtask

    longint dropped_base;

    // tests
    task automatic test_drop_gap;
        longint gap_from, gap_to, fresh;
        begin
            wait_blocks(6, 2.0e6);
            check_ring_status();
            gap_from = ring_written_end;
            dropped_base = ring_blocks_dropped;
            reset_sdram(3 * 128 * tick_period * 10.0);
            wait_blocks(6, 2.0e6);
            check_ring_status();
            gap_to = ring_first;
            fresh = ring_blocks_dropped - dropped_base;
            $display("- ring restarted at block %0d after block %0d, %0d blocks dropped", gap_to, gap_from - 1, fresh);
            if (fresh < 3)
                fail($sformatf("%0d blocks dropped over a reset of three blocks", fresh));
            if (gap_to <= gap_from + 2)
                fail("ring did not restart after the gap");
            request(128 * (gap_from - 2), 128 * (gap_to - gap_from + 4), 12'hFFF, 8'h11, 0);
            request(128 * gap_to - 40, 200, 12'hFFF, 8'h11, 0);
            request(128 * gap_to + 70, 300, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_slow_sdram_drop;
        longint last_drop, dropped_now;
        real deadline;
        begin
            sdram_half = 25.0;
            memory.refresh_limit = 7800.0 * 25.0 / 3.75;
            deadline = $realtime + 6.0e6;
            dropped_base = ring_blocks_dropped;
            while ((ring_blocks_dropped < dropped_base + 4 || blocks_restarted < 3) && $realtime < deadline)
                @(posedge clk_dsp);
            if (ring_blocks_dropped < dropped_base + 4 || blocks_restarted < 3)
                fail($sformatf("%0d blocks dropped and %0d restarts at a slow clk_sdram", ring_blocks_dropped - dropped_base,
                    blocks_restarted));
            // back to full speed, so no block is dropped from here on
            sdram_half = 3.75;
            wait_time(200000.0);
            memory.refresh_limit = 7800.0;
            dropped_now = ring_blocks_dropped;
            last_drop = ring_first;
            $display("- %0d blocks dropped, %0d restarts, ring continuous from block %0d",
                dropped_now - dropped_base, blocks_restarted, last_drop);
            wait_written(last_drop + 5, 2.0e6);
            if (ring_blocks_dropped != dropped_now || ring_first != last_drop)
                fail("blocks still dropped at full speed");
            check_ring_status();
            request(128 * last_drop - 600, 300, 12'hFFF, 8'h11, 0);
            request(128 * last_drop - 100, 300, 12'hFFF, 8'h11, 0);
            request(128 * last_drop + 3, 400, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
            if (memory.refresh_limit != 7800.0)
                fail("refresh limit not restored");
        end
    endtask

    task automatic test_block_overtaken;
        longint start;
        real deadline;
        begin
            deadline = $realtime + 400.0e6;
            while (!ring_full() && $realtime < deadline)
                @(posedge clk_dsp);
            if (!ring_full()) begin
                fail($sformatf("ring not full, %0d blocks written", blocks_written));
            end else begin
                check_ring_status();
                tx_hold = 1'b1;
                start = 128 * ring_first + 128 * 20 + 17;
                request(start, 128 * 40, 12'hFFF, 8'h10, 0);
                deadline = $realtime + 2.0e6;
                while (128 * ring_first < start + 128 * 2 && $realtime < deadline)
                    @(posedge clk_dsp);
                $display("- ring continuous from tick %0d, capture at tick %0d with %0d frames sent",
                    128 * ring_first, start, record_frames[last_record]);
                tx_hold = 1'b0;
                finish_capture(3, 2.0e6);
                $display("- %0d of %0d ticks sent before the capture was overtaken", record_ticks[last_record], 128 * 40);
            end
        end
    endtask

    task automatic test_overwritten;
        longint start;
        real deadline;
        begin
            deadline = $realtime + 400.0e6;
            while (!ring_full() && $realtime < deadline)
                @(posedge clk_dsp);
            if (!ring_full()) begin
                fail($sformatf("ring not full, %0d blocks written", blocks_written));
            end else begin
                check_ring_status();
                request(128 * ring_first - 300, 200, 12'hFFF, 8'h11, 0);
                request(0, 100, 12'hFFF, 8'h11, 0);
                start = 128 * ring_first + 128 * 100 + 5;
                request(start, 300, 12'h0F3, 8'h10, 0);
                finish_capture(2, 2.0e6);
            end
        end
    endtask

    task automatic test_sdram_reset_capture;
        longint old_first, old_end;
        integer record;
        begin
            wait_blocks(20, 4.0e6);
            check_ring_status();
            old_first = ring_first;
            old_end = ring_written_end;
            request(128 * old_first + 10, 128 * 18, 12'hFFF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 2, 1.0e6);
            reset_sdram(2000.0);
            wait_time(20000.0);
            if (capture_state != 4 || capture_state_sequence != record_sequence[record])
                fail($sformatf("CAPTURE_STATE %0d sequence %h after a reset of clk_sdram, expected aborted",
                    capture_state, capture_state_sequence));
            $display("- capture aborted after %0d frames", record_frames[record]);
            request(128 * old_first + 10, 200, 12'hFFF, 8'hFF, 0);
            if (last_result == 8'h10)
                fail("capture of ticks from before the reset accepted");
            wait_blocks(3, 2.0e6);
            check_ring_status();
            if (ring_first < old_end)
                fail($sformatf("ring continues from block %0d, before the reset at block %0d", ring_first, old_end));
            request(128 * ring_first - 5, 100, 12'hFFF, 8'h11, 0);
            request(128 * ring_first + 3, 250, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_reset_first_cycle;
        longint recent;
        begin
            wait_blocks(4, 2.0e6);
            recent = 128 * ring_written_end - 300;
            @(posedge clk_sdram);
            rst_sdram <= 1'b1;
            memory.refresh_gap_allowed = 1'b1;
            repeat (20) @(posedge clk_dsp);
            if (ring_cont_tick != 0 || ring_end_tick != 0)
                fail($sformatf("RING_CONT_TICK %0d RING_END_TICK %0d while clk_sdram is in reset", ring_cont_tick,
                    ring_end_tick));
            request(recent, 200, 12'hFFF, 8'h11, 1);
            @(posedge clk_dsp);
            @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            request(recent, 200, 12'hFFF, 8'hFD, 0, 1);
            if (last_result != 8'h11 && last_result != 8'h12)
                fail($sformatf("request in the first cycle after the reset answered %h", last_result));
            wait_blocks(3, 2.0e6);
            request(128 * ring_first + 1, 200, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_busy;
        integer first_record;
        begin
            wait_blocks(10, 2.0e6);
            request(128 * ring_first + 1, 1000, 12'hFFF, 8'h10, 0);
            first_record = last_record;
            wait_frames(first_record, 1, 1.0e6);
            request(128 * ring_first + 1, 100, 12'hFFF, 8'h13, 0);
            last_record = first_record;
            finish_capture(2, 2.0e6);
            request(128 * ring_first + 200, 100, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_invalid_marking;
        longint start;
        begin
            wait_blocks(2, 2.0e6);
            start = next_tick + 20;
            loss_adc = 1;
            loss_from = start + 150;
            loss_to = start + 420;
            wait_written(start / 128 + 6, 2.0e6);
            request(start, 600, 12'b1000_1011_0100, 8'h10, 0);
            finish_capture(2, 2.0e6);
            $display("- %0d samples, %0d invalid, %0d valid full-scale", record_samples[last_record],
                record_invalid[last_record], record_full_scale[last_record]);
            if (record_invalid[last_record] != 270 * 3 || record_full_scale[last_record] == 0)
                fail("capture does not cover the invalid and full-scale samples");
        end
    endtask

    task automatic test_rate;
        longint reads_before, count;
        real from_time, rate;
        begin
            wait_blocks(82, 8.0e6);
            dropped_base = ring_blocks_dropped;
            count = 10000;
            memory.read_gap_min = 1.0e18;
            reads_before = memory.read_bursts;
            from_time = $realtime;
            request(128 * ring_first + 64, count, 12'hFFF, 8'h10, 0);
            finish_capture(2, 8.0e6);
            rate = (memory.read_bursts - reads_before) * 16.0 / (memory.last_read_time - from_time) * 1000.0;
            $display("- %0d read bursts in %.1f us, %.2f MB/s, closest reads %.1f ns apart, cap %.2f MB/s, last frame after %.3f ms",
                memory.read_bursts - reads_before, (memory.last_read_time - from_time) / 1000.0, rate,
                memory.read_gap_min, READ_CAP, (last_frame_time - from_time) / 1.0e6);
            if (rate > READ_CAP * 1.001)
                fail("capture reads above the cap");
            if (last_frame_time - from_time < 4.9e6 || last_frame_time - from_time > 5.3e6)
                fail("capture of 10,000 ticks not ended within 4.9 to 5.3 ms of the request");
            if (ring_blocks_dropped != dropped_base)
                fail($sformatf("%0d blocks dropped during the capture", ring_blocks_dropped - dropped_base));
        end
    endtask

    task automatic test_refresh_traffic;
        real deadline;
        longint refreshes_before;
        real from_time;
        begin
            wait_blocks(8, 2.0e6);
            dropped_base = ring_blocks_dropped;
            refreshes_before = memory.refreshes;
            from_time = $realtime;
            deadline = $realtime + 3.0e6;
            while ($realtime < deadline && errors == 0) begin
                request(128 * ring_first + ($urandom % 200), 128 * 4 + ($urandom % 300), 12'hFFF, 8'h10, 0);
                finish_capture(2, 2.0e6);
            end
            $display("- %0d refreshes in %.0f us", memory.refreshes - refreshes_before, ($realtime - from_time) / 1000.0);
            if ((memory.refreshes - refreshes_before) * 7800.0 < $realtime - from_time - 7800.0)
                fail("fewer refreshes than one per 7.8 us");
            if (ring_blocks_dropped != dropped_base)
                fail($sformatf("%0d blocks dropped", ring_blocks_dropped - dropped_base));
        end
    endtask

    task automatic test_slot_wrap;
        begin
            wait_written(SLOTS + 3, 4.0e6);
            check_ring_status();
            if (ring_first > SLOTS - 2)
                fail($sformatf("ring starts at block %0d, too late for the wrap", ring_first));
            request(128 * (SLOTS - 1) - 77, 128 * 3, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
            request(128 * SLOTS - 5, 10, 12'h801, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_tick_wrap;
        begin
            wait_written(TICK_WRAP / 128 + 10, 20.0e6);
            check_ring_status();
            request(TICK_WRAP - 500, 1500, 12'hFFF, 8'h10, 0);
            finish_capture(2, 4.0e6);
            request(TICK_WRAP - 100, 700, 12'h0A5, 8'h10, 0);
            finish_capture(2, 4.0e6);
            request(TICK_WRAP - 3, 10, 12'h800, 8'h10, 0);
            finish_capture(2, 2.0e6);
            request(128 * ring_first - 50, 100, 12'hFFF, 8'h11, 0);
            request(128 * ring_written_end - 50, 200, 12'hFFF, 8'h12, 0);
        end
    endtask

    // ticks at the shortest spacing fill the ring FIFO during the power-up wait
    task automatic test_fast_ticks;
        begin
            wait_blocks(10, 4.0e6);
            check_ring_status();
            request(128 * ring_first + 5, 600, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_empty_request;
        longint frames_before;
        begin
            wait_blocks(3, 2.0e6);
            frames_before = frames_received;
            request(128 * ring_first + 1, 0, 12'hFFF, 8'h14, 0);
            request(128 * ring_first + 1, 10, 12'h000, 8'h14, 0);
            request(128 * ring_first + 1, RING_TICKS + 1, 12'hFFF, 8'h14, 0);
            request(128 * ring_first + 1, 100, 12'h010, 8'h10, 0);
            finish_capture(2, 2.0e6);
            if (frames_received != frames_before + 1)
                fail($sformatf("%0d frames for one capture of one frame", frames_received - frames_before));
        end
    endtask

    task automatic test_dsp_reset_capture;
        integer record;
        longint old_end;
        longint dropped_now;
        begin
            wait_blocks(12, 4.0e6);
            request(128 * ring_first + 7, 128 * 10, 12'hFFF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 2, 1.0e6);
            old_end = ring_written_end;
            @(posedge clk_dsp);
            rst_dsp <= 1'b1;
            generating = 1'b0;
            repeat (20) @(posedge clk_dsp);
            rst_dsp <= 1'b0;

            // the tick count starts again, as after a reset of the aligner
            epoch = epoch + 1;
            next_tick = restart_tick;
            request(128 * old_end + 1000, 100, 12'hFFF, 8'hFD, 0, 1);
            dropped_now = ring_blocks_dropped;
            if (dropped_now != 0)
                fail($sformatf("RING_BLOCKS_DROPPED %0d after a reset of clk_dsp", dropped_now));
            generating = 1'b1;
            $display("- capture before the reset: %0d frames, state %0d", record_frames[record], record_state[record]);
            wait_time(1.0e6);
            if (record_state[record] == RUNNING) begin
                fail("capture running across the reset of clk_dsp neither finished nor aborted");
                record_state[record] = ABORTED;
            end
            wait_written(restart_tick / 128 + 6, 2.0e6);
            check_ring_status();
            if (ring_first != restart_tick / 128 && ring_first != restart_tick / 128 + 1)
                fail($sformatf("ring continuous from block %0d after the tick count restarted", ring_first));
            request(128 * ring_first + 9, 300, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    task automatic test_tx_reset_capture;
        integer record;
        real deadline;
        begin
            wait_blocks(12, 4.0e6);
            request(128 * ring_first + 7, 128 * 10, 12'hFFF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 2, 1.0e6);
            reset_tx(64);
            deadline = $realtime + 20000.0;
            while ((capture_state != 4 || capture_state_sequence != record_sequence[record]) && $realtime < deadline)
                @(posedge clk_dsp);
            if (capture_state != 4 || capture_state_sequence != record_sequence[record])
                fail($sformatf("CAPTURE_STATE %0d sequence %h after a reset of clk_tx, expected aborted",
                    capture_state, capture_state_sequence));
            wait_time(100000.0);
            $display("- capture aborted after %0d frames", record_frames[record]);

            // second reset, and a request in the first cycle after it
            request(128 * ring_first + 17, 128 * 10, 12'h7FF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 1, 1.0e6);
            reset_tx(64);
            request(128 * ring_first + 11, 300, 12'hFFF, 8'h10, 0, 1);
            finish_capture(2, 2.0e6);
        end
    endtask

    longint blocks_at_mode_load = 0;
    always @(memory.last_mode_load)
        blocks_at_mode_load = blocks_started;

    task automatic test_powerup_drop;
        longint started_at_reset, dropped_at_reset, expected;
        begin
            powerup_check = 1'b1;
            wait_blocks(4, 2.0e6);
            $display("- %0d blocks started before the power-up sequence ended, %0d dropped", blocks_at_mode_load,
                ring_blocks_dropped);
            if (ring_blocks_dropped != blocks_at_mode_load)
                fail($sformatf("RING_BLOCKS_DROPPED %0d, expected %0d", ring_blocks_dropped, blocks_at_mode_load));

            started_at_reset = blocks_started;
            dropped_at_reset = ring_blocks_dropped;
            reset_sdram(30000.0);
            wait_blocks(4, 2.0e6);
            expected = blocks_at_mode_load - started_at_reset;
            $display("- %0d blocks started during the reset and power-up, %0d more dropped", expected,
                ring_blocks_dropped - dropped_at_reset);
            // the block that was filling when the reset came may count as well
            if (ring_blocks_dropped - dropped_at_reset != expected && ring_blocks_dropped - dropped_at_reset != expected + 1)
                fail($sformatf("%0d blocks dropped over the reset, expected %0d", ring_blocks_dropped - dropped_at_reset,
                    expected));
            request(128 * ring_first + 1, 200, 12'hFFF, 8'h10, 0);
            finish_capture(2, 2.0e6);
        end
    endtask

    // full lap at real rates, captures back to back at the read cap
    task automatic test_lap;
        real deadline, write_rate, read_rate, bus_use;
        longint captures, start, reads_before, busy_before, edges_before, words_before, bursts_before;
        real from_time;
        begin
            wait_blocks(200, 20.0e6);
            dropped_base = ring_blocks_dropped;
            captures = 0;
            reads_before = memory.words_read;
            words_before = memory.words_written;
            busy_before = memory.busy_edges;
            edges_before = memory.edges;
            bursts_before = memory.read_bursts;
            from_time = $realtime;
            deadline = 800.0e6;
            while ($realtime < deadline && errors == 0) begin
                start = 128 * ring_written_end - 30000 - 300000 * (captures % 4);
                if (start < 128 * ring_first)
                    start = 128 * ring_first + 64;
                request(start, 20000, 12'hFFF, 8'h10, 0);
                finish_capture(2, 20.0e6);
                captures = captures + 1;
            end
            write_rate = (memory.words_written - words_before) * 2.0 / ($realtime - from_time) * 1000.0;
            read_rate = (memory.words_read - reads_before) * 2.0 / ($realtime - from_time) * 1000.0;
            bus_use = 1.0 * (memory.busy_edges - busy_before) / (memory.edges - edges_before);
            $display("LAP simulated %.1f ms, blocks written %0d, blocks dropped %0d, ring first block %0d",
                $realtime / 1.0e6, blocks_written, ring_blocks_dropped - dropped_base, ring_first);
            $display("LAP captures %0d, read bursts %0d, model violations %0d", captures,
                memory.read_bursts - bursts_before, memory.violations);
            $display("LAP write %.2f MB/s, read %.2f MB/s, bus busy %.1f%% of cycles (%.1f MB/s of 266.7), usable 186.7 MB/s",
                write_rate, read_rate, 100.0 * bus_use, 266.67 * bus_use);
            $display("LAP command cycles %.1f%%, data cycles %.1f%%, %0d activates, %0d write bursts, %0d refreshes",
                100.0 * memory.command_edges / memory.edges, 100.0 * memory.data_edges / memory.edges,
                memory.activates, memory.write_bursts, memory.refreshes);
            if (ring_first == 0)
                fail("less than one lap written");
            if (ring_blocks_dropped != dropped_base)
                fail("blocks dropped");

            // the Bandwidth section expects no truncation at 0.0125 N + 256 ticks after RING_CONT_TICK
            start = 128 * ring_first + 128 * 5;
            request(start, 20000, 12'hFFF, 8'h10, 0);
            deadline = $realtime + 20.0e6;
            while (record_state[last_record] == RUNNING && $realtime < deadline)
                @(posedge clk_dsp);
            if (record_truncated[last_record])
                $display("LAP capture of 20000 ticks from %0d ticks after RING_CONT_TICK: truncated after %0d ticks",
                    start - 128 * request_first, record_ticks[last_record]);
            else
                $display("LAP capture of 20000 ticks from %0d ticks after RING_CONT_TICK: complete, %0d ticks",
                    start - 128 * request_first, record_ticks[last_record]);
        end
    endtask

    // power-up, then the test
    real    time_limit = 50.0e6;
    integer overwritten_errors = 0;
    integer index;

    initial begin
        for (index = 0; index < RECENT; index = index + 1) begin
            recent_block[index] = -1;
            recent_epoch[index] = 0;
        end
        for (index = 0; index < CAPTURES; index = index + 1) begin
            record_frames[index] = -1;
            record_state[index] = REFUSED;
            record_sequence[index] = 16'hxxxx;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        void'($value$plusargs("tick_period=%d", tick_period));
        void'($value$plusargs("start_tick=%d", start_tick));
        void'($value$plusargs("restart_tick=%d", restart_tick));
        void'($value$plusargs("tx_stall=%d", tx_stall_percent));
        void'($value$plusargs("clock_delay=%f", clock_delay));
        void'($value$plusargs("time_limit=%f", time_limit));
        next_tick = start_tick;
        $display("- test %s, tick every %0d cycles from tick %0d, transmitter stalls %0d%%", test_name,
            tick_period, start_tick, tx_stall_percent);

        repeat (10) @(posedge clk_dsp);
        rst_dsp <= 1'b0;
        @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        @(posedge clk_tx);
        rst_tx <= 1'b0;
        repeat (5) @(posedge clk_dsp);
        generating = 1'b1;

        case (test_name)
        "ring_drop_gap":            test_drop_gap();
        "ring_slow_sdram_drop":     test_slow_sdram_drop();
        "ring_block_overtaken":     test_block_overtaken();
        "ring_overwritten":         test_overwritten();
        "ring_sdram_reset_capture": test_sdram_reset_capture();
        "ring_reset_first_cycle":   test_reset_first_cycle();
        "ring_busy":                test_busy();
        "ring_invalid_marking":     test_invalid_marking();
        "ring_rate":                test_rate();
        "ring_refresh_traffic":     test_refresh_traffic();
        "ring_slot_wrap":           test_slot_wrap();
        "ring_empty_request":       test_empty_request();
        "ring_tick_wrap":           test_tick_wrap();
        "ring_fast_ticks":          test_fast_ticks();
        "ring_dsp_reset_capture":   test_dsp_reset_capture();
        "ring_tx_reset_capture":    test_tx_reset_capture();
        "ring_powerup_drop":        test_powerup_drop();
        "ring_capture_skid":        test_capture_skid();
        "ring_held_capture_lap":    test_held_capture_lap();
        "ring_lap":                 test_lap();
        "ring_lap_pair": begin
            // both tests need a full ring, so they share one lap and give a verdict each
            test_overwritten();
            wait_time(20000.0);
            overwritten_errors = errors + memory.violations;
            test_block_overtaken();
        end
        default:                    fail($sformatf("unknown test %s", test_name));
        endcase

        // quiet time, so that a late frame of a finished capture is seen
        wait_time(20000.0);
        check_ring_status();
        $display("- %0d ticks, %0d blocks started, %0d written, %0d dropped, %0d frames, %0d model violations",
            ticks_sent, blocks_started, blocks_written, ring_blocks_dropped, frames_received, memory.violations);
        if (memory.violations != 0)
            fail($sformatf("%0d SDRAM model violations", memory.violations));
        if (test_name == "ring_lap_pair") begin
            if (overwritten_errors == 0)
                $display("PASS ring_overwritten");
            else
                $display("FAIL ring_overwritten (%0d errors)", overwritten_errors);
            if (errors == overwritten_errors)
                $display("PASS ring_block_overtaken");
            else
                $display("FAIL ring_block_overtaken (%0d errors)", errors - overwritten_errors);
        end else if (errors == 0) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s (%0d errors)", test_name, errors);
        end
        $finish;
    end

    initial begin
        #1;
        #(time_limit);
        fail($sformatf("time limit of %.0f ns", time_limit));
        $display("- %0d ticks, %0d blocks started, %0d written, %0d restarts, %0d dropped, ring %0d..%0d",
            ticks_sent, blocks_started, blocks_written, blocks_restarted, ring_blocks_dropped, ring_first, ring_written_end);
        $display("FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

    // skid buffer orders at the capture fifo's write port
    longint skid_single = 0;
    longint skid_single_held = 0;
    longint skid_both = 0;
    longint skid_last_in_spare = 0;
    longint skid_last_held = 0;
    longint skid_tx_abort = 0;
    longint skid_sdram_reset = 0;
    longint skid_spare_moved = 0;
    longint skid_terminator_abort = 0;
    longint skid_two_frames = 0;
    longint skid_refused = 0;
    longint skid_spare_alone = 0;
    integer skid_since_reset = 0;

    always @(posedge clk_sdram) begin
        if (ring.reader.fifo_valid && !ring.reader.spare_valid) begin
            skid_single = skid_single + 1;
            if (!ring.reader.fifo_ready)
                skid_single_held = skid_single_held + 1;
            if (!ring.reader.fifo_ready && ring.reader.fifo_data[8])
                skid_last_held = skid_last_held + 1;
        end
        if (ring.reader.spare_valid) begin
            skid_both = skid_both + 1;
            if (!ring.reader.fifo_valid)
                skid_spare_alone = skid_spare_alone + 1;
            if (ring.reader.spare_data[8])
                skid_last_in_spare = skid_last_in_spare + 1;
            if (ring.reader.rst)
                skid_sdram_reset = skid_sdram_reset + 1;
            else if (ring.reader.abort)
                skid_tx_abort = skid_tx_abort + 1;
            else if (ring.reader.fifo_ready)
                skid_spare_moved = skid_spare_moved + 1;
        end
        if (ring.reader.abort && ring.reader.terminator_pending && !ring.reader.rst)
            skid_terminator_abort = skid_terminator_abort + 1;
        if (ring.reader.outstanding == 2'd2)
            skid_two_frames = skid_two_frames + 1;

        // the fifo has room for two whole frames, so only a flush may refuse a byte
        skid_since_reset = (rst_sdram || rst_tx) ? 0 : skid_since_reset + 1;
        if (!ring.reader.fifo_ready && skid_since_reset > 200)
            skid_refused = skid_refused + 1;
    end

    // byte of a frame being drained, counted back from its last byte when from_end is set
    task automatic wait_drain(input integer position, input bit from_end, input real limit);
        real deadline;
        bit  found;
        begin
            deadline = $realtime + limit;
            found = 1'b0;
            while (!found && $realtime < deadline) begin
                @(posedge clk_sdram);
                #0.1;
                found = ring.reader.draining && (from_end ? ring.reader.drain_final_byte - ring.reader.drain_byte
                                                          : ring.reader.drain_byte) == 11'(position);
            end
            if (!found)
                fail($sformatf("no frame drained through byte %0d%s within %.0f ns", position,
                    from_end ? " before its end" : "", limit));
        end
    endtask

    task automatic wait_aborted(input integer record);
        real deadline;
        begin
            deadline = $realtime + 20000.0;
            while ((capture_state != 4 || capture_state_sequence != record_sequence[record]) && $realtime < deadline)
                @(posedge clk_dsp);
            if (capture_state != 4 || capture_state_sequence != record_sequence[record])
                fail($sformatf("CAPTURE_STATE %0d sequence %h after the reset, expected aborted", capture_state,
                    capture_state_sequence));
        end
    endtask

    task automatic test_capture_skid;
        integer record, position, tries, drain_cycles;
        bit     from_end;
        real    deadline;
        begin
            wait_blocks(16, 4.0e6);

            // transmitter busy in long stretches, so that two frames wait in the fifo
            request(128 * ring_first + 3, 900, 12'hFFF, 8'h10, 0);
            deadline = $realtime + 4.0e6;
            while (record_state[last_record] == RUNNING && $realtime < deadline) begin
                tx_hold = 1'b1;
                wait_time(30000.0);
                tx_hold = 1'b0;
                wait_time(6000.0);
            end
            finish_capture(2, 100000.0);
            $display("- busy transmitter: %0d frames, two frames waiting for %0d cycles", record_frames[last_record],
                skid_two_frames);
            if (skid_two_frames == 0)
                fail("never two frames waiting in the capture fifo");

            // clk_tx resets swept over the start and the end of a frame
            for (tries = 0; tries < 24; tries = tries + 1) begin
                from_end = tries % 3 != 0;
                position = from_end ? tries / 3 * 2 + (tries % 3 - 1) : tries / 3 * 2;
                request(128 * ring_first + 7 + tries, 600, 12'hFFF, 8'h10, 0);
                record = last_record;
                wait_frames(record, 1, 1.0e6);
                wait_drain(position, from_end, 1.0e6);
                reset_tx(64);
                wait_aborted(record);
                wait_time(5000.0);
                $display("- clk_tx reset %0d bytes from the %s of frame %0d, spare full %0d, last byte in the spare %0d",
                    position, from_end ? "end" : "start", record_frames[record], skid_both, skid_last_in_spare);
            end

            // The sweep above times each reset from the transmitter, so whether the fifo's ready
            // falls while a frame's last byte waits alone at the write port depends on the phase
            // of the read bursts. These resets are timed from the write side instead, by the drain
            // length of the first frame, one cycle earlier on each try.
            for (tries = 0; tries < 24 && skid_last_held == 0; tries = tries + 1) begin
                request(128 * ring_first + 11 + tries, 600, 12'hFFF, 8'h10, 0);
                record = last_record;
                deadline = $realtime + 1.0e6;
                while (!ring.reader.draining && $realtime < deadline)
                    @(posedge clk_sdram);
                drain_cycles = 0;
                while (!(ring.reader.fifo_valid && ring.reader.fifo_data[8]) && $realtime < deadline) begin
                    @(posedge clk_sdram);
                    drain_cycles = drain_cycles + 1;
                end
                while (ring.reader.draining && $realtime < deadline)
                    @(posedge clk_sdram);
                while (!ring.reader.draining && $realtime < deadline)
                    @(posedge clk_sdram);
                repeat (drain_cycles - tries) @(posedge clk_sdram);
                reset_tx(64);
                wait_aborted(record);
                wait_time(5000.0);
            end
            $display("- write side resets: %0d tries, last byte held %0d", tries, skid_last_held);

            // a capture accepted while clk_tx is still in reset is aborted at once, and the last
            // byte owed to the frame cut before it must still be written
            request(128 * ring_first + 13, 600, 12'hFFF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 1, 1.0e6);
            wait_drain(200, 1'b0, 1.0e6);
            @(posedge clk_tx);
            rst_tx <= 1'b1;
            abort_running();
            wait_aborted(record);
            request(128 * ring_first + 15, 600, 12'hFFF, 8'h10, 0);
            record = last_record;
            abort_running();
            wait_aborted(record);
            @(posedge clk_tx);
            rst_tx <= 1'b0;
            wait_time(5000.0);

            // clk_sdram reset in the cycle that fills the spare entry of a clk_tx flush
            request(128 * ring_first + 5, 600, 12'hFFF, 8'h10, 0);
            record = last_record;
            wait_frames(record, 1, 1.0e6);
            wait_drain(300, 1'b0, 1.0e6);
            @(posedge clk_tx);
            rst_tx <= 1'b1;
            abort_running();
            deadline = $realtime + 2000.0;
            do begin
                @(posedge clk_sdram);
                #0.1;
            end while (!(!ring.reader.fifo_ready && ring.reader.fifo_valid && ring.reader.byte_valid
                         && !ring.reader.spare_valid) && $realtime < deadline);

            // the reader's reset copy follows rst_sdram at once, so the reset waits for the
            // edge that fills the spare
            @(posedge clk_sdram);
            #0.1;
            rst_sdram <= 1'b1;
            memory.refresh_gap_allowed = 1'b1;
            flush_expected = 1'b1;
            repeat (64) @(posedge clk_dsp);
            @(posedge clk_tx);
            rst_tx <= 1'b0;
            wait_time(2000.0);
            @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            wait_aborted(record);
            wait_blocks(8, 2.0e6);
            check_ring_status();

            // a whole capture after the aborts
            request(128 * ring_first + 9, 700, 12'hFFF, 8'h10, 0);
            finish_capture(2, 4.0e6);

            // skid_spare_moved is only reported. The spare cannot reach the fifo port while a
            // capture runs, because the abort that follows any not-ready cycle empties both
            // entries first.
            $display("- skid: one entry %0d, one entry held %0d, last byte held %0d, both %0d, last byte in the spare %0d",
                skid_single, skid_single_held, skid_last_held, skid_both, skid_last_in_spare);
            $display("- skid: clk_tx abort with both full %0d, clk_sdram reset with both full %0d, abort owing a last byte %0d, spare moved on %0d",
                skid_tx_abort, skid_sdram_reset, skid_terminator_abort, skid_spare_moved);

            if (skid_single == 0 || skid_single_held == 0)
                fail("the entry at the fifo port was never held alone");
            if (skid_last_held == 0)
                fail("no last byte of a frame held alone at the fifo port");
            if (skid_terminator_abort == 0)
                fail("no abort while the last byte of a cut frame was owed");
            if (skid_both == 0)
                fail("spare_valid never set");
            if (skid_last_in_spare == 0)
                fail("no last byte of a frame in the spare entry");
            if (skid_tx_abort == 0)
                fail("no clk_tx abort while both entries were full");
            if (skid_sdram_reset == 0)
                fail("no clk_sdram reset while both entries were full");
            if (skid_spare_alone != 0)
                fail($sformatf("spare entry full while the entry at the fifo port is empty for %0d cycles",
                    skid_spare_alone));
            if (skid_refused != 0)
                fail($sformatf("capture fifo not ready for %0d cycles away from a reset", skid_refused));
        end
    endtask

    // captures held back by a busy transmitter
    longint held_base = 0;

    // bursts are counted from word 0 of the block of the start tick, 192 to a block
    function automatic longint burst_index(input longint start, input longint bursts);
        burst_index = (start % 128) * 3 / 2 + bursts;
    endfunction

    function automatic longint next_block_of(input longint start, input longint bursts);
        next_block_of = start / 128 + burst_index(start, bursts) / 192;
    endfunction

    // the reader has stopped once no burst is read for 50 us, longer than a block write and its refreshes
    task automatic wait_reader_stopped(output longint bursts);
        longint seen;
        real    quiet_from, deadline;
        begin
            seen = memory.read_bursts;
            quiet_from = $realtime;
            deadline = $realtime + 2.0e6;
            while ($realtime - quiet_from < 50000.0 && $realtime < deadline) begin
                @(posedge clk_dsp);
                if (memory.read_bursts != seen) begin
                    seen = memory.read_bursts;
                    quiet_from = $realtime;
                end
            end
            if ($realtime - quiet_from < 50000.0)
                fail("capture reader still reading with the transmitter held");
            bursts = seen - held_base;
        end
    endtask

    task automatic wait_first(input longint block, input real limit);
        real deadline;
        begin
            deadline = $realtime + limit;
            while (ring_first < block && $realtime < deadline)
                @(posedge clk_dsp);
            if (ring_first != block)
                fail($sformatf("ring continuous from block %0d, waited for block %0d", ring_first, block));
        end
    endtask

    // an overtaken capture sends the whole ticks of the bursts read before and reads nothing more
    task automatic check_held_end(input longint start, input longint count, input longint bursts);
        longint whole;
        begin
            whole = burst_index(start, bursts) * 8 / 12 - start % 128;
            if (whole > count)
                whole = count;
            if (record_ticks[last_record] != whole)
                fail($sformatf("%0d ticks sent, the %0d bursts read before the hold carry %0d whole ticks",
                    record_ticks[last_record], bursts, whole));
            if (memory.read_bursts - held_base != bursts)
                fail($sformatf("%0d bursts read after the writer passed the next block",
                    memory.read_bursts - held_base - bursts));
        end
    endtask

    task automatic test_held_capture_lap;
        longint start, count, bursts, next_block, hold_from;
        integer period;
        real    deadline;
        begin
            period = tick_period;
            count = 128 * 20;

            // near the newest block, held for a lap less one block
            wait_blocks(30, 4.0e6);
            tx_hold = 1'b1;
            held_base = memory.read_bursts;
            start = 128 * (ring_written_end - 24) + 37;
            request(start, count, 12'hFFF, 8'h10, 0);
            wait_reader_stopped(bursts);
            next_block = next_block_of(start, bursts);
            $display("- capture from tick %0d stopped after %0d bursts, next block %0d, ring %0d..%0d", start,
                bursts, next_block, ring_first, ring_written_end);
            wait_first(next_block, 300.0e6);

            // Ticks are slowed while the reader catches up, so that the writer does not reach the
            // next block before it has been read.
            tick_period = 1000;
            tx_hold = 1'b0;
            deadline = $realtime + 2.0e6;
            while (record_state[last_record] == RUNNING && start + record_ticks[last_record] < 128 * (next_block + 1)
                    && $realtime < deadline)
                @(posedge clk_dsp);
            $display("- released with block %0d the oldest: %0d ticks in %0d frames, ring %0d..%0d", next_block,
                record_ticks[last_record], record_frames[last_record], ring_first, ring_written_end);
            if (record_state[last_record] != RUNNING || start + record_ticks[last_record] < 128 * (next_block + 1))
                fail($sformatf("capture stopped before the end of block %0d, which the writer had not reached",
                    next_block));

            // held again until the writer has passed the next block by one
            tx_hold = 1'b1;
            wait_reader_stopped(bursts);
            next_block = next_block_of(start, bursts);
            if (ring_first > next_block)
                fail($sformatf("block %0d overtaken before the reader stopped", next_block));
            tick_period = period;
            wait_first(next_block + 1, 2.0e6);
            $display("- stopped again after %0d bursts, released with block %0d overtaken", bursts, next_block);
            tx_hold = 1'b0;
            finish_capture(3, 2.0e6);
            check_held_end(start, count, bursts);

            // near the oldest block of a full ring, held while more than 2^14 blocks start
            tx_hold = 1'b1;
            hold_from = blocks_started;
            held_base = memory.read_bursts;
            start = 128 * (ring_first + 20) + 17;
            request(start, count, 12'hFFF, 8'h10, 0);
            wait_reader_stopped(bursts);
            next_block = next_block_of(start, bursts);
            $display("- capture from tick %0d stopped after %0d bursts, next block %0d, ring %0d..%0d", start,
                bursts, next_block, ring_first, ring_written_end);
            if (ring_first > next_block)
                fail($sformatf("block %0d overtaken before the reader stopped", next_block));
            wait_first(next_block + 16500, 400.0e6);
            $display("- %0d blocks started during the hold, released with block %0d overtaken by %0d blocks",
                blocks_started - hold_from, next_block, ring_first - next_block);
            tx_hold = 1'b0;
            finish_capture(3, 4.0e6);
            check_held_end(start, count, bursts);
        end
    endtask

endmodule

`default_nettype wire
