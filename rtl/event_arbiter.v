`default_nettype none

module event_arbiter (
    input  wire         clk,
    input  wire         rst,

    input  wire   [3:0] det_done,
    input  wire   [3:0] det_hit,
    input  wire  [15:0] det_channel,
    input  wire [191:0] det_start,
    input  wire  [39:0] det_lag,
    input  wire  [23:0] det_frac,
    input  wire [127:0] det_metric,

    input  wire         tick_hop,
    input  wire  [47:0] tick_count,

    input  wire [161:0] zc_latest,
    input  wire [161:0] zc_previous,
    input  wire   [2:0] zc_latest_valid,
    input  wire   [2:0] zc_previous_valid,
    input  wire   [2:0] zc_missing,

    input  wire   [2:0] adc_live,
    input  wire  [11:0] merge_tol,
    input  wire  [15:0] zc_adc_latency,
    input  wire   [7:0] zc_glitch,

    output reg          hold_strobe,
    output reg    [3:0] hold_channel,
    output reg    [1:0] hold_mode,
    output reg   [31:0] drop_count,

    output reg          evt_valid,
    input  wire         evt_ready,
    output reg    [1:0] evt_mode,
    output reg    [3:0] evt_channel,
    output reg   [11:0] evt_mask,
    output reg    [2:0] evt_flags,
    output reg   [11:0] evt_live,
    output reg    [1:0] evt_phase,
    output reg   [31:0] evt_metric,
    output reg   [55:0] evt_first,
    output reg   [55:0] evt_last,
    output reg   [31:0] evt_relative,
    output reg   [55:0] evt_time,
    output reg  [671:0] evt_times,
    output reg  [383:0] evt_metrics
);

    `include "plc_params.vh"

    localparam integer STEP_0 = 50 * MODE_L_0;
    localparam integer STEP_1 = 50 * MODE_L_1;
    localparam integer STEP_2 = 50 * MODE_L_2;
    localparam integer STEP_3 = 50 * MODE_L_3;
    localparam integer SPAN_0 = (MODE_R_0 - 1) * STEP_0;
    localparam integer SPAN_1 = (MODE_R_1 - 1) * STEP_1;
    localparam integer SPAN_2 = (MODE_R_2 - 1) * STEP_2;
    localparam integer SPAN_3 = (MODE_R_3 - 1) * STEP_3;

    // the four correlators finish a window together, so mode 0 carries the window
    wire        group = det_done[0];
    wire [38:0] group_window = det_start[47:9];

    // verilator lint_off UNUSEDSIGNAL
    // channel and start of modes 1 to 3 repeat those of mode 0
    wire [11:0] unused_channel = det_channel[15:4];
    wire [143:0] unused_start = det_start[191:48];
    wire [8:0] unused_offset = det_start[8:0];
    wire [46:0] unused_tick = {tick_count[47:10], tick_count[8:0]};
    // verilator lint_on UNUSEDSIGNAL

    // window record, drained into the queue in mode order
    reg   [3:0] pending_hits;
    reg         pending_marker;
    reg   [3:0] pending_channel;
    reg  [38:0] pending_window;
    reg  [39:0] pending_lag;
    reg  [23:0] pending_frac;
    reg [127:0] pending_metric;

    // next_mode is the lowest pending hit, kept in a flop from the next value of the hits so
    // that the queue's write data starts at flops
    reg   [1:0] next_mode;

    function [1:0] lowest_hit(input [2:0] hits);
        lowest_hit = hits[0] ? 2'd0 : hits[1] ? 2'd1 : hits[2] ? 2'd2 : 2'd3;
    endfunction

    wire [2:0] hits_loaded = det_hit[2:0] & det_done[2:0];
    wire [2:0] hits_left = pending_hits[2:0] & ~(3'd1 << next_mode);

    // detection queue
    localparam integer ENTRY_WIDTH = 94;
    reg  [ENTRY_WIDTH-1:0] queue [0:15];
    reg              [3:0] queue_write, queue_read;
    reg              [4:0] queue_used;
    wire                   queue_full = queue_used[4];
    wire                   queue_empty = (queue_used == 5'd0);
    reg                    queue_push;
    reg  [ENTRY_WIDTH-1:0] queue_data;
    wire                   queue_pop;
    wire [ENTRY_WIDTH-1:0] queue_head = queue[queue_read];

    reg drop_event;

    reg [47:0] next_hit;

    always @(*)
        case (next_mode)
            2'd0: next_hit = {pending_lag[9:0], pending_frac[5:0], pending_metric[31:0]};
            2'd1: next_hit = {pending_lag[19:10], pending_frac[11:6], pending_metric[63:32]};
            2'd2: next_hit = {pending_lag[29:20], pending_frac[17:12], pending_metric[95:64]};
            default: next_hit = {pending_lag[39:30], pending_frac[23:18], pending_metric[127:96]};
        endcase

    always @(*) begin
        queue_push = 1'b0;
        queue_data = {1'b0, next_mode, pending_channel, pending_window, next_hit};
        if (pending_hits != 4'd0)
            queue_push = !queue_full;
        else if (pending_marker) begin
            queue_push = !queue_full;
            queue_data = {1'b1, 2'd0, pending_channel, pending_window, 48'd0};
        end
    end

    always @(posedge clk)
        if (queue_push)
            queue[queue_write] <= queue_data;

    always @(posedge clk)
        if (rst) begin
            pending_hits <= 4'd0;
            pending_marker <= 1'b0;
            pending_channel <= 4'd0;
            pending_window <= 39'd0;
            pending_lag <= 40'd0;
            pending_frac <= 24'd0;
            pending_metric <= 128'd0;
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            queue_used <= 5'd0;
            hold_strobe <= 1'b0;
            hold_channel <= 4'd0;
            hold_mode <= 2'd0;
            next_mode <= 2'd3;
        end else begin
            hold_strobe <= 1'b0;
            if (group) begin
                pending_hits <= det_hit & det_done;
                next_mode <= lowest_hit(hits_loaded);
                pending_marker <= (det_channel[3:0] == 4'd11);
                pending_channel <= det_channel[3:0];
                pending_window <= group_window;
                pending_lag <= det_lag;
                pending_frac <= det_frac;
                pending_metric <= det_metric;
            end else if (pending_hits != 4'd0) begin
                // every hit is held, whether or not the queue takes it
                pending_hits[next_mode] <= 1'b0;
                next_mode <= lowest_hit(hits_left);
                hold_strobe <= 1'b1;
                hold_channel <= pending_channel;
                hold_mode <= next_mode;
            end else if (queue_push)
                pending_marker <= 1'b0;

            if (queue_push)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            queue_used <= queue_used + {4'd0, queue_push} - {4'd0, queue_pop};
        end

    always @(*)
        drop_event = !group & (pending_hits != 4'd0) & queue_full;

    // zero-crossing copies, indexed by the parity of the window made ready
    // tick_hop and tick_count come from one registered tick set, so the parity is that of the
    // hop tick itself. Tick 511 after reset is taken as a hop tick too, because tick 511 after
    // the wrap is one. Its copy is never read, since the copy of window 1 replaces it first.
    wire copy_index = ~tick_count[9];
    reg   [2:0] copy_missing [0:1];
    reg   [2:0] copy_live [0:1];

    always @(posedge clk)
        if (rst) begin
            copy_missing[0] <= 3'd0;
            copy_missing[1] <= 3'd0;
            copy_live[0] <= 3'd0;
            copy_live[1] <= 3'd0;
        end else if (tick_hop) begin
            copy_live[copy_index] <= adc_live;
            copy_missing[copy_index] <= zc_missing;
        end

    // the stamps are held at the hop tick and then written one per cycle into a memory
    // addressed by parity, phase and age, so that reading one costs no wide multiplexer
    reg [161:0] held_latest, held_previous;
    reg   [2:0] held_latest_valid, held_previous_valid;
    reg         held_index;
    reg   [2:0] copy_step;
    reg  [54:0] stamp_memory [0:15];
    reg  [54:0] stamp_write_data;

    always @(posedge clk)
        if (tick_hop) begin
            held_latest <= zc_latest;
            held_previous <= zc_previous;
            held_latest_valid <= zc_latest_valid;
            held_previous_valid <= zc_previous_valid;
            held_index <= copy_index;
        end

    always @(posedge clk)
        if (rst)
            copy_step <= 3'd6;
        else if (tick_hop)
            copy_step <= 3'd0;
        else if (copy_step != 3'd6)
            copy_step <= copy_step + 1'b1;

    always @(*)
        case (copy_step)
            3'd0: stamp_write_data = {held_latest_valid[0], held_latest[53:0]};
            3'd1: stamp_write_data = {held_previous_valid[0], held_previous[53:0]};
            3'd2: stamp_write_data = {held_latest_valid[1], held_latest[107:54]};
            3'd3: stamp_write_data = {held_previous_valid[1], held_previous[107:54]};
            3'd4: stamp_write_data = {held_latest_valid[2], held_latest[161:108]};
            default: stamp_write_data = {held_previous_valid[2], held_previous[161:108]};
        endcase

    // The selected word is registered before the write, so copy_step's fan-out into the
    // selects does not meet the memory's data setup. Each stamp lands a cycle later, still
    // thousands of cycles before a window of that parity closes an event.
    reg  [54:0] stamp_write_word;
    reg   [3:0] stamp_write_address;
    reg         stamp_write_enable;

    always @(posedge clk) begin
        stamp_write_word <= stamp_write_data;
        stamp_write_address <= {held_index, copy_step};
        stamp_write_enable <= !rst && copy_step != 3'd6;
    end

    always @(posedge clk)
        if (stamp_write_enable)
            stamp_memory[stamp_write_address] <= stamp_write_word;

    // event slots: valid bits in flops, fields in distributed memory
    localparam integer SLOT_WIDTH = 56 + 4 + 4 + 39 + 2 + 8 + 12;
    reg  [SLOT_WIDTH-1:0] slot_memory [0:7];
    reg             [7:0] slot_valid;
    reg             [2:0] slot_index;
    reg                   slot_write;
    reg  [SLOT_WIDTH-1:0] slot_write_data;
    reg  [SLOT_WIDTH-1:0] slot_read;
    wire           [55:0] slot_anchor = slot_read[124:69];
    wire signed     [3:0] slot_lo = slot_read[68:65];
    wire signed     [3:0] slot_hi = slot_read[64:61];
    wire           [38:0] slot_window = slot_read[60:22];
    wire            [1:0] slot_mode = slot_read[21:20];
    wire            [7:0] slot_order = slot_read[19:12];
    wire           [11:0] slot_mask = slot_read[11:0];

    // fields are seen one cycle after slot_index moves
    always @(posedge clk) begin
        if (slot_write)
            slot_memory[slot_index] <= slot_write_data;
        slot_read <= slot_memory[slot_index];
    end

    // per slot and channel: metric and offset from the matched repeat
    reg  [44:0] channel_memory [0:127];
    reg   [6:0] channel_address;
    reg         channel_write;
    reg  [44:0] channel_write_data;
    reg  [44:0] channel_fetch, channel_read;
    wire [31:0] channel_metric = channel_read[44:13];
    wire [12:0] channel_offset = channel_read[12:0];

    always @(posedge clk) begin
        if (channel_write)
            channel_memory[channel_address] <= channel_write_data;
        channel_fetch <= channel_memory[channel_address];
        channel_read <= channel_fetch;
    end

    // times fifty plus a signed correction, three cycles after its inputs
    reg  [47:0] fifty_in, fifty_held;
    reg signed [17:0] fifty_add, fifty_add_held;
    reg  [55:0] fifty_part, fifty_rest, fifty_out;

    always @(posedge clk) begin
        fifty_held <= fifty_in;
        fifty_add_held <= fifty_add;
        fifty_part <= {3'd0, fifty_held, 5'd0} + {4'd0, fifty_held, 4'd0};
        fifty_rest <= {7'd0, fifty_held, 1'b0} + {{38{fifty_add_held[17]}}, fifty_add_held};
        fifty_out <= fifty_part + fifty_rest;
    end

    // mode constants
    reg [16:0] step;
    reg [17:0] span;
    reg  [3:0] repeats;

    // current entry
    reg   [1:0] entry_mode;
    reg   [3:0] entry_channel;
    reg  [38:0] entry_window;
    reg   [9:0] entry_lag;
    reg signed [5:0] entry_frac;
    reg  [31:0] entry_metric;
    reg  [55:0] entry_time;
    // MERGE_TOL is copied with the entry, so every test of one detection uses one value
    reg  [11:0] entry_tolerance;

    // The constants are loaded wherever entry_mode is, so the offset adders start at flops.
    function [38:0] mode_constants(input [1:0] mode);
        case (mode)
            2'd0: mode_constants = {STEP_0[16:0], SPAN_0[17:0], MODE_R_0[3:0]};
            2'd1: mode_constants = {STEP_1[16:0], SPAN_1[17:0], MODE_R_1[3:0]};
            2'd2: mode_constants = {STEP_2[16:0], SPAN_2[17:0], MODE_R_2[3:0]};
            default: mode_constants = {STEP_3[16:0], SPAN_3[17:0], MODE_R_3[3:0]};
        endcase
    endfunction

    wire signed [4:0] last_repeat = {1'b0, repeats} - 5'sd1;

    // Times wrap at 50 x 2^48, a multiple of 2^49, so the low 49 bits of a difference
    // are exact across the wrap and are compared as a signed number.
    reg  [48:0] minuend, subtrahend;
    reg  [48:0] difference;

    always @(posedge clk)
        difference <= minuend - subtrahend;

    wire        near = (difference[48:19] == 30'd0) | (&difference[48:19]);

    // back into 0 .. 50 x 2^48 - 1 from at most one wrap either side
    function [55:0] wrap_time(input [55:0] value);
        begin
            wrap_time = value;
            if (value[55:49] == 7'h7F)
                wrap_time[55:49] = 7'd24;
            else if (value[55:49] == 7'd25)
                wrap_time[55:49] = 7'd0;
        end
    endfunction

    // shared offset adder
    reg  [55:0] offset_base;
    reg signed [21:0] offset_value;
    wire [55:0] offset_sum = offset_base + {{34{offset_value[21]}}, offset_value};

    // state
    localparam [4:0] IDLE = 5'd0, TIME_WAIT = 5'd1, TIME_LOAD = 5'd2, SCAN = 5'd3, TRY = 5'd4,
                     DECIDE = 5'd5, MERGE_READ = 5'd6, MERGE_WRITE = 5'd7, OPEN = 5'd8,
                     CLOSE_FIND = 5'd9, CLOSE_REPEATS = 5'd10, CLOSE_FIRST = 5'd11,
                     CLOSE_LAST = 5'd12, CHANNEL_READ = 5'd13, CHANNEL_WAIT = 5'd14,
                     CHANNEL_LOAD = 5'd15, REFERENCE = 5'd16, REFERENCE_WAIT = 5'd17,
                     REFERENCE_TEST = 5'd18, OUTPUT = 5'd19;

    reg   [4:0] state;
    reg   [2:0] wait_count;
    reg   [3:0] scan_slot;
    reg signed [21:0] distance;
    reg signed [4:0] repeat_index;
    reg         best_found;
    reg   [2:0] best_slot;
    reg   [7:0] best_order;
    reg signed [4:0] best_repeat;
    reg signed [12:0] best_offset;
    reg   [7:0] next_order;
    reg         dropped;

    reg   [3:0] channel_index;
    reg   [3:0] lo_count, hi_count;
    reg signed [21:0] hi_offset;
    reg   [2:0] close_slot;
    reg  [38:0] close_window;
    reg  [11:0] close_mask;
    reg         winner_found;
    reg         reference_previous;
    reg         no_reference;
    reg         copy_select;

    assign queue_pop = (state == IDLE) & !queue_empty;

    // detections lost to a full queue or a full table
    wire table_full_drop = (state == DECIDE) & !best_found & (slot_valid == 8'hFF);
    // The count follows the drop decode a cycle later, from flops, because the decode of the
    // table and the queue reached all 32 enables through logic. No event reads the count.
    reg         drop_one;
    reg         drop_two;
    wire [31:0] drop_count_one = drop_count + 32'd1;
    wire [31:0] drop_count_two = drop_count + 32'd2;

    always @(posedge clk)
        if (rst) begin
            drop_one <= 1'b0;
            drop_two <= 1'b0;
        end else begin
            drop_one <= drop_event != table_full_drop;
            drop_two <= drop_event && table_full_drop;
        end

    // matching tests
    wire signed [21:0] tolerance = {10'd0, entry_tolerance};
    wire signed [4:0] wide_lo = $signed({slot_lo[3], slot_lo});
    wire signed [4:0] wide_hi = $signed({slot_hi[3], slot_hi});
    wire signed [3:0] span_low = (repeat_index < wide_lo) ? repeat_index[3:0] : slot_lo;
    wire signed [3:0] span_high = (repeat_index > wide_hi) ? repeat_index[3:0] : slot_hi;
    reg signed [4:0] repeat_low, repeat_high;

    // The SCAN decision and the first repeat test are registered in the third SCAN cycle and
    // used in the fourth. reach is the next repeat's offset plus the tolerance, so one unsigned
    // compare covers both bounds. The bounds settle during TIME_WAIT, long before the first test.
    reg  signed [21:0] enter_start, reach_start;
    reg         [12:0] twice_tolerance;
    reg  signed [21:0] reach;
    // repeat_index + 1, kept beside it
    reg  signed [4:0]  repeat_ahead;
    reg                scan_hit;
    reg                scan_repeats;
    reg  signed [21:0] scan_distance, scan_enter, scan_reach;
    wire               enter_match = (scan_enter[21:13] == 9'd0) &&
                                     (scan_enter[12:0] <= twice_tolerance) && scan_repeats;
    wire               step_match = (reach[21:13] == 9'd0) && (reach[12:0] <= twice_tolerance) &&
                                    (repeat_ahead >= repeat_low) && (repeat_ahead <= repeat_high);
    reg                try_match;

    always @(posedge clk) begin
        enter_start <= tolerance + $signed({4'd0, span});
        reach_start <= tolerance + $signed({4'd0, span}) - $signed({5'd0, step});
        twice_tolerance <= {entry_tolerance, 1'b0};
        scan_hit <= slot_valid[slot_index] && slot_mode == entry_mode && near;
        scan_repeats <= (-last_repeat >= wide_hi - last_repeat) &&
                        (-last_repeat <= wide_lo + last_repeat);
        scan_distance <= $signed(difference[21:0]) + $signed({4'd0, span});
        scan_enter <= $signed(difference[21:0]) + enter_start;
        scan_reach <= $signed(difference[21:0]) + reach_start;
        try_match <= (state == TRY) ? step_match : enter_match;
    end

    wire older = $signed(slot_order - best_order) < 0;
    wire window_before = $signed(slot_window - close_window) < 0;

    wire [6:0] free_slots = ~slot_valid[6:0];
    wire [2:0] free_slot = free_slots[0] ? 3'd0 : free_slots[1] ? 3'd1 : free_slots[2] ? 3'd2 :
                           free_slots[3] ? 3'd3 : free_slots[4] ? 3'd4 : free_slots[5] ? 3'd5 :
                           free_slots[6] ? 3'd6 : 3'd7;

    // crossing copy of the winning phase
    // The stamp is read with the registered phase, which the four wait cycles cover.
    wire  [54:0] stamp_entry = stamp_memory[{copy_select, evt_phase, reference_previous}];
    wire         phase_missing = copy_missing[copy_select][evt_phase];
    wire  [53:0] stamp_raw = stamp_entry[53:0];

    // The test reads registered copies, because the phase select and the stamp RAM sat in
    // one path with the enables of evt_relative. The wait cycles cover the extra stage.
    reg          phase_missing_seen;
    reg          stamp_valid_seen;

    always @(posedge clk) begin
        phase_missing_seen <= phase_missing;
        stamp_valid_seen <= stamp_entry[54];
    end

    // The settings' part of the correction is kept in a flop, because the two registers sit
    // in the host link and their difference reached the stamp adder through a carry chain.
    reg  signed [17:0] setting_correction;

    always @(posedge clk)
        setting_correction <= $signed({2'b00, zc_adc_latency}) - $signed({10'd0, zc_glitch}) - 18'sd3;

    wire signed [17:0] stamp_correction = setting_correction + $signed({12'd0, stamp_raw[5:0]});

    always @(*) begin
        minuend = entry_time[48:0];
        subtrahend = slot_anchor[48:0];
        if (state == REFERENCE_WAIT || state == REFERENCE_TEST) begin
            minuend = evt_time[48:0];
            subtrahend = fifty_out[48:0];
        end
    end

    // CHANNEL_LOAD decoded a cycle early, so the winner compare sees a flop
    reg channel_loading;

    always @(posedge clk)
        if (rst)
            channel_loading <= 1'b0;
        else
            channel_loading <= state == CHANNEL_WAIT && wait_count == 3'd2;

    // Both adder operands are flops, so no select sits in front of the 56-bit chain. The base
    // trails slot_read by a cycle, which the wait in CLOSE_REPEATS covers.
    always @(posedge clk)
        offset_base <= (state == CHANNEL_WAIT) ? evt_first : slot_anchor;

    // The winner of a channel is taken in the cycle after its CHANNEL_LOAD from registered
    // copies, so the metric compare drives one flop instead of the winner's 93 enables. The
    // next reader is five cycles later, except REFERENCE, which gets the channel bypassed.
    reg       winner_late;
    reg [3:0] winner_channel;
    reg [55:0] winner_time;
    reg [31:0] winner_metric;

    always @(posedge clk) begin
        if (rst)
            winner_late <= 1'b0;
        else
            winner_late <= channel_loading && close_mask[channel_index] &&
                           (!winner_found || channel_metric > evt_metric);
        winner_channel <= channel_index;
        winner_time <= offset_sum;
        winner_metric <= channel_metric;
    end

    // phase of the winning channel
    wire [3:0] winner_now = winner_late ? winner_channel : evt_channel;
    wire [1:0] winner_phase = (winner_now == 4'd0 || winner_now == 4'd3 || winner_now == 4'd6 ||
                               winner_now == 4'd9) ? 2'd0 :
                              (winner_now == 4'd1 || winner_now == 4'd4 || winner_now == 4'd7 ||
                               winner_now == 4'd10) ? 2'd1 : 2'd2;

    always @(*) begin
        fifty_in = {entry_window, 9'd0} + {38'd0, entry_lag};
        fifty_add = {{12{entry_frac[5]}}, entry_frac};
        if (state == REFERENCE || state == REFERENCE_WAIT || state == REFERENCE_TEST) begin
            fifty_in = stamp_raw[53:6];
            fifty_add = stamp_correction;
        end
    end

    always @(*) begin
        slot_write = 1'b0;
        slot_write_data = {slot_anchor, slot_lo, slot_hi, entry_window, slot_mode, slot_order,
                           slot_mask | (12'd1 << entry_channel)};
        channel_write = 1'b0;
        channel_write_data = {entry_metric, best_offset};
        if (state == MERGE_WRITE) begin
            slot_write = 1'b1;
            slot_write_data[68:65] = span_low;
            slot_write_data[64:61] = span_high;
            channel_write = !slot_mask[entry_channel] | (entry_metric > channel_metric);
        end else if (state == OPEN) begin
            slot_write = 1'b1;
            slot_write_data = {entry_time, 4'd0, 4'd0, entry_window, entry_mode, next_order,
                               12'd1 << entry_channel};
            channel_write = 1'b1;
            channel_write_data = {entry_metric, 13'd0};
        end
    end

    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            wait_count <= 3'd0;
            scan_slot <= 4'd0;
            slot_index <= 3'd0;
            slot_valid <= 8'd0;
            distance <= 22'sd0;
            repeat_index <= 5'sd0;
            repeat_ahead <= 5'sd1;
            repeat_low <= 5'sd0;
            repeat_high <= 5'sd0;
            best_found <= 1'b0;
            best_slot <= 3'd0;
            best_order <= 8'd0;
            best_repeat <= 5'sd0;
            best_offset <= 13'sd0;
            next_order <= 8'd0;
            dropped <= 1'b0;
            drop_count <= 32'd0;
            entry_mode <= 2'd0;
            {step, span, repeats} <= mode_constants(2'd0);
            entry_channel <= 4'd0;
            entry_window <= 39'd0;
            entry_lag <= 10'd0;
            entry_frac <= 6'sd0;
            entry_metric <= 32'd0;
            entry_time <= 56'd0;
            entry_tolerance <= 12'd0;
            channel_address <= 7'd0;
            channel_index <= 4'd0;
            lo_count <= 4'd0;
            hi_count <= 4'd0;
            offset_value <= 22'sd0;
            hi_offset <= 22'sd0;
            reach <= 22'sd0;
            close_slot <= 3'd0;
            close_window <= 39'd0;
            close_mask <= 12'd0;
            winner_found <= 1'b0;
            reference_previous <= 1'b0;
            no_reference <= 1'b0;
            copy_select <= 1'b0;
            evt_valid <= 1'b0;
            evt_mode <= 2'd0;
            evt_channel <= 4'd0;
            evt_mask <= 12'd0;
            evt_flags <= 3'd0;
            evt_live <= 12'd0;
            evt_phase <= 2'd0;
            evt_metric <= 32'd0;
            evt_first <= 56'd0;
            evt_last <= 56'd0;
            evt_relative <= 32'd0;
            evt_time <= 56'd0;
        end else begin
            if (drop_event || table_full_drop)
                dropped <= 1'b1;
            if (drop_one || drop_two)
                drop_count <= drop_two ? drop_count_two : drop_count_one;

            case (state)
                IDLE:
                    if (!queue_empty) begin
                        {entry_mode, entry_channel, entry_window, entry_lag, entry_frac,
                         entry_metric} <= queue_head[92:0];
                        {step, span, repeats} <= mode_constants(queue_head[92:91]);
                        entry_tolerance <= merge_tol;
                        close_window <= queue_head[86:48];
                        wait_count <= 3'd0;
                        scan_slot <= 4'd0;
                        slot_index <= 3'd0;
                        best_found <= 1'b0;
                        state <= queue_head[93] ? CLOSE_FIND : TIME_WAIT;
                    end

                // detection time 50 (S + lag) + frac
                TIME_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 3'd3)
                        state <= TIME_LOAD;
                end

                TIME_LOAD: begin
                    entry_time <= wrap_time(fifty_out);
                    wait_count <= 3'd0;
                    state <= SCAN;
                end

                // candidate repeats of every open event of this mode
                SCAN:
                    if (scan_slot[3])
                        state <= DECIDE;
                    else if (wait_count != 3'd3)
                        wait_count <= wait_count + 1'b1;
                    else if (scan_hit) begin
                        distance <= scan_distance;
                        reach <= scan_reach;
                        repeat_index <= -last_repeat;
                        repeat_ahead <= 5'sd1 - last_repeat;
                        repeat_low <= wide_hi - last_repeat;
                        repeat_high <= wide_lo + last_repeat;
                        state <= TRY;
                    end else begin
                        scan_slot <= scan_slot + 1'b1;
                        slot_index <= slot_index + 1'b1;
                        wait_count <= 3'd0;
                    end

                // the tolerance is below half a symbol, so at most one repeat fits
                TRY:
                    if (try_match) begin
                        if (!best_found || older) begin
                            best_found <= 1'b1;
                            best_slot <= slot_index;
                            best_order <= slot_order;
                            best_repeat <= repeat_index;
                            best_offset <= distance[12:0];
                        end
                        scan_slot <= scan_slot + 1'b1;
                        slot_index <= slot_index + 1'b1;
                        wait_count <= 3'd0;
                        state <= SCAN;
                    end else if (repeat_index == last_repeat) begin
                        scan_slot <= scan_slot + 1'b1;
                        slot_index <= slot_index + 1'b1;
                        wait_count <= 3'd0;
                        state <= SCAN;
                    end else begin
                        distance <= distance - $signed({5'd0, step});
                        reach <= reach - $signed({5'd0, step});
                        repeat_index <= repeat_ahead;
                        repeat_ahead <= repeat_ahead + 5'sd1;
                    end

                DECIDE:
                    if (best_found) begin
                        slot_index <= best_slot;
                        repeat_index <= best_repeat;
                        repeat_ahead <= best_repeat + 5'sd1;
                        channel_address <= {best_slot, entry_channel};
                        wait_count <= 3'd0;
                        state <= MERGE_READ;
                    end else if (slot_valid != 8'hFF) begin
                        slot_index <= free_slot;
                        channel_address <= {free_slot, entry_channel};
                        state <= OPEN;
                    end else
                        state <= IDLE;

                MERGE_READ: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count[0])
                        state <= MERGE_WRITE;
                end

                MERGE_WRITE:
                    state <= IDLE;

                OPEN: begin
                    slot_valid[slot_index] <= 1'b1;
                    next_order <= next_order + 1'b1;
                    state <= IDLE;
                end

                // oldest event whose next window is finished on every channel
                CLOSE_FIND:
                    if (scan_slot[3]) begin
                        if (best_found) begin
                            slot_index <= best_slot;
                            close_slot <= best_slot;
                            wait_count <= 3'd0;
                            state <= CLOSE_REPEATS;
                        end else
                            state <= IDLE;
                    end else if (wait_count == 3'd0)
                        wait_count <= 3'd1;
                    else begin
                        if (slot_valid[slot_index] && window_before &&
                            (!best_found || older)) begin
                            best_found <= 1'b1;
                            best_slot <= slot_index;
                            best_order <= slot_order;
                        end
                        scan_slot <= scan_slot + 1'b1;
                        slot_index <= slot_index + 1'b1;
                        wait_count <= 3'd0;
                    end

                // first and last symbol offsets, 50 L per repeat
                CLOSE_REPEATS: if (wait_count == 3'd0)
                    wait_count <= 3'd1;
                else begin
                    entry_mode <= slot_mode;
                    {step, span, repeats} <= mode_constants(slot_mode);
                    close_mask <= slot_mask;
                    lo_count <= -slot_lo;
                    hi_count <= slot_hi;
                    offset_value <= 22'sd0;
                    hi_offset <= 22'sd0;
                    wait_count <= 3'd0;
                    state <= CLOSE_FIRST;
                end

                CLOSE_FIRST:
                    if (lo_count != 4'd0 || hi_count != 4'd0) begin
                        if (lo_count != 4'd0) begin
                            lo_count <= lo_count - 1'b1;
                            offset_value <= offset_value - $signed({5'd0, step});
                        end
                        if (hi_count != 4'd0) begin
                            hi_count <= hi_count - 1'b1;
                            hi_offset <= hi_offset + $signed({5'd0, step});
                        end
                    end else begin
                        evt_first <= offset_sum;
                        offset_value <= hi_offset;
                        state <= CLOSE_LAST;
                    end

                CLOSE_LAST: begin
                    evt_last <= offset_sum;
                    evt_mode <= entry_mode;
                    evt_mask <= close_mask;
                    channel_index <= 4'd0;
                    winner_found <= 1'b0;
                    state <= CHANNEL_READ;
                end

                // channel times referred to the first repeat, strongest channel
                CHANNEL_READ: begin
                    channel_address <= {close_slot, channel_index};
                    wait_count <= 3'd0;
                    state <= CHANNEL_WAIT;
                end

                CHANNEL_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    // The offset is taken from channel_read, a cycle after the EBR output,
                    // because that output has 4.1 ns from clock to output.
                    if (wait_count == 3'd2) begin
                        offset_value <= {{9{channel_offset[12]}}, channel_offset};
                        state <= CHANNEL_LOAD;
                    end
                end

                CHANNEL_LOAD: begin
                    channel_index <= channel_index + 1'b1;
                    state <= (channel_index == 4'd11) ? REFERENCE : CHANNEL_READ;
                end

                // latest crossing of the winning phase not after the winning time
                REFERENCE: begin
                    copy_select <= close_window[0];
                    reference_previous <= 1'b0;
                    wait_count <= 3'd0;
                    evt_phase <= winner_phase;
                    state <= REFERENCE_WAIT;
                end

                REFERENCE_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 3'd3)
                        state <= REFERENCE_TEST;
                end

                REFERENCE_TEST:
                    if (phase_missing_seen) begin
                        evt_relative <= 32'd0;
                        no_reference <= 1'b1;
                        state <= OUTPUT;
                    end else if (stamp_valid_seen && !difference[48]) begin
                        evt_relative <= difference[31:0];
                        no_reference <= 1'b0;
                        state <= OUTPUT;
                    end else if (!reference_previous) begin
                        reference_previous <= 1'b1;
                        wait_count <= 3'd0;
                        state <= REFERENCE_WAIT;
                    end else begin
                        evt_relative <= 32'd0;
                        no_reference <= 1'b1;
                        state <= OUTPUT;
                    end

                // The times are reduced only here and in the channel fields, to keep the
                // reduction off the adder paths. Until then they are at most one wrap out.
                default:
                    if (!evt_valid) begin
                        evt_valid <= 1'b1;
                        evt_first <= wrap_time(evt_first);
                        evt_last <= wrap_time(evt_last);
                        evt_time <= wrap_time(evt_time);
                        evt_flags <= {dropped | drop_event, copy_live[copy_select] == 3'd0, no_reference};
                        evt_live <= {{4{copy_live[copy_select][2]}}, {4{copy_live[copy_select][1]}},
                                     {4{copy_live[copy_select][0]}}};
                        dropped <= 1'b0;
                    end else if (evt_ready) begin
                        evt_valid <= 1'b0;
                        slot_valid[close_slot] <= 1'b0;
                        scan_slot <= 4'd0;
                        slot_index <= 3'd0;
                        best_found <= 1'b0;
                        wait_count <= 3'd0;
                        state <= CLOSE_FIND;
                    end
            endcase

            if (winner_late) begin
                winner_found <= 1'b1;
                evt_channel <= winner_channel;
                evt_metric <= winner_metric;
                evt_time <= winner_time;
            end
        end

    // channel fields of the record, zero outside the mask and left without a reset so that
    // the zeroing maps onto the flop's own clear. Each channel's field is written in the
    // cycle after its CHANNEL_LOAD from a registered copy, because one decode reached all
    // twelve fields. The last one is written during REFERENCE, long before OUTPUT.
    reg  [11:0] channel_load;
    reg         channel_kept;
    reg  [55:0] channel_time;
    reg  [31:0] channel_value;

    always @(posedge clk) begin
        if (rst)
            channel_load <= 12'd0;
        else
            channel_load <= (state == CHANNEL_LOAD) ? (12'd1 << channel_index) : 12'd0;
        channel_kept <= close_mask[channel_index];
        channel_time <= offset_sum;
        channel_value <= channel_metric;
    end

    genvar channel;
    generate
        for (channel = 0; channel < 12; channel = channel + 1) begin : channels
            always @(posedge clk)
                if (channel_load[channel]) begin
                    evt_times[56*channel +: 56] <= channel_kept ? wrap_time(channel_time) : 56'd0;
                    evt_metrics[32*channel +: 32] <= channel_kept ? channel_value : 32'd0;
                end
        end
    endgenerate

endmodule
