`default_nettype none

module sdram_controller (
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_rst,

    input  wire        block_pending,
    input  wire        block_stopped,
    input  wire [40:0] pending_block,
    input  wire [13:0] pending_slot,
    output reg  [10:0] fetch_word,
    input  wire [15:0] fetch_data,
    output reg         block_release,

    input  wire        read_request,
    input  wire [14:0] read_row,
    input  wire [5:0]  read_column,
    input  wire        read_readable,
    output reg         read_grant,
    output reg         read_refused,
    output reg         read_valid,
    output reg  [15:0] read_data,

    output reg  [40:0] first,
    output reg  [40:0] written_end,
    output reg  [13:0] last_slot,
    output reg         first_advance,
    output reg         ring_restart,
    output reg         powering_up,

    // power-up values, since the pins copy the sequencer a cycle late
    /* verilator lint_off PROCASSINIT */
    output reg         sdram_cke = 1'b0,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output reg  [1:0]  sdram_ba = 2'd0,
    output reg  [12:0] sdram_a = 13'd0,
    output reg  [1:0]  sdram_dqm = 2'b11,
    output reg  [15:0] sdram_dq_o = 16'd0,
    output wire [15:0] sdram_dq_oe,
    /* verilator lint_on PROCASSINIT */
    input  wire [15:0] sdram_dq_i
);

    // 7.5 ns cycles, figures of the part assumed
    localparam [14:0] POWER_UP_WAIT = 15'd13334;
    localparam [10:0] REFRESH_DUE = 11'd512;
    localparam [12:0] MODE = 13'h033;
    localparam [13:0] RING_SLOTS = 14'd10922;

    // The input register in the I/O cell of each data pin takes read data at the fourth edge
    // after the edge that launches READ from the pin, the fifth after the sequencer chose READ,
    // and the capture flop here takes it at the sixth. Move this if the board's delays leave
    // the range of the pin plan.
    localparam [3:0] CAPTURE_EDGE = 4'd6;

    localparam [3:0] NOP = 4'b0111;
    localparam [3:0] ACTIVATE = 4'b0011;
    localparam [3:0] READ = 4'b0101;
    localparam [3:0] WRITE = 4'b0100;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH = 4'b0001;
    localparam [3:0] LOAD_MODE = 4'b0000;

    localparam [2:0] JOB_POWER_UP = 3'd0;
    localparam [2:0] JOB_CHOOSE = 3'd1;
    localparam [2:0] JOB_BLOCK_START = 3'd2;
    localparam [2:0] JOB_ROW = 3'd3;
    localparam [2:0] JOB_BURST = 3'd4;
    localparam [2:0] JOB_REFRESH = 3'd5;

    reg  [2:0] job;
    reg [14:0] step;
    reg [10:0] refresh_timer;
    reg        refresh_due;

    // block in progress
    reg        block_active;
    reg        block_aborted;
    reg [40:0] block_number;
    reg [40:0] block_next;
    reg [13:0] block_slot;
    reg [13:0] span;
    reg        continues;
    reg        block_matches;
    reg        slot_matches;
    reg [14:0] row_linear;
    reg  [1:0] row_index;
    reg [40:0] expected;
    reg [13:0] expected_slot;
    reg [13:0] slot_after;
    reg        expected_known;
    reg [40:0] start_first;
    reg [40:0] start_end;
    reg [13:0] start_span;
    reg        start_restart;
    reg        start_advance;
    reg [13:0] span_after;
    reg [40:0] first_after;

    // read burst
    // The reader's request, its readability and the crossing's pending flag are each taken
    // through a flop, so the choice sees only registers of its own.
    reg        request_seen;
    reg        readable_seen;
    reg        pending_seen;
    reg        answered;
    reg [14:0] burst_row;
    reg  [5:0] burst_column;
    reg  [3:0] since_read;
    reg [15:0] write_word;
    reg [15:0] dq_capture;

    // The pins copy these flops a cycle later, so the flops and the pin stage power up at
    // their reset values, and the pins show no command before the first reset takes effect.
    /* verilator lint_off PROCASSINIT */
    reg  [3:0] command = NOP;
    reg        clock_enable = 1'b0;
    reg  [1:0] bank = 2'd0;
    reg [12:0] address = 13'd0;
    reg  [1:0] mask = 2'b11;
    reg [15:0] write_data = 16'd0;
    reg        data_release = 1'b1;
    reg  [3:0] command_pins = NOP;
    reg [15:0] dq_tristate = 16'hFFFF;
    /* verilator lint_on PROCASSINIT */

    wire [8:0] write_column = step[8:0] - 9'd3;

    // row steps decoded a cycle ahead
    reg row_write;
    reg row_data;
    reg row_precharge;
    reg row_done;
    reg row_last;
    reg row_release;
    reg row_expect;
    reg start_apply;
    reg start_ring;
    reg span_full;
    reg block_entering;
    reg row_entering;
    reg burst_entering;
    reg burst_read;
    reg burst_precharge;
    reg burst_done;
    reg power_precharge;
    reg power_refresh;
    reg power_mode;
    reg power_done;
    reg refresh_done;

    // The fetch address runs free and is set at the first step of every row.
    always @(posedge clk)
        fetch_word <= row_entering ? {row_index, 9'd0} : fetch_word + 11'd1;

    // The block start compares are made every cycle, on the pending descriptor, which holds
    // still while the entry is pending, so they are ready one cycle after the choice.
    always @(posedge clk) begin
        block_next <= block_number + 41'd1;
        block_matches <= pending_block == expected;
        slot_matches <= pending_slot == expected_slot;
        continues <= expected_known & block_matches & slot_matches;
        slot_after <= (block_slot == RING_SLOTS - 14'd1) ? 14'd0 : block_slot + 14'd1;
    end

    // Both continuity rules are formed ahead into registers, ready at start_apply three cycles
    // after the choice, and the pulses to the reader are taken from the same decision.
    // A block that continues the ring has the number written_end, so the rule that keeps
    // first above n - 10,921 comes down to dropping the oldest block of a full ring.
    always @(posedge clk) begin
        start_first <= !continues ? block_number : span_full ? first_after : first;
        start_end <= !continues ? block_number : written_end;
        start_span <= !continues ? 14'd0 : span_full ? RING_SLOTS - 14'd1 : span;
        start_restart <= !continues;
        start_advance <= continues & span_full;
        span_after <= span + 14'd1;
        first_after <= first + 41'd1;
    end

    // ring registers, on copies of their own of the reset and of start_apply
    (* keep *)
    always @(posedge clk)
        start_ring <= (job == JOB_BLOCK_START) & (step == 15'd1);

    always @(posedge clk)
        if (ring_rst) begin
            first <= 41'd0;
            written_end <= 41'd0;
            span <= 14'd0;
            first_advance <= 1'b0;
            ring_restart <= 1'b0;
        end else begin
            first_advance <= start_ring & start_advance;
            ring_restart <= start_ring & start_restart;
            if (start_ring) begin
                first <= start_first;
                written_end <= start_end;
                span <= start_span;
            end
            if (row_release) begin
                written_end <= block_next;
                span <= span_after;
            end
        end

    always @(posedge clk) begin
        start_apply <= (job == JOB_BLOCK_START) & (step == 15'd1);
        span_full <= span == RING_SLOTS;
        row_write <= (job == JOB_ROW) & (step[2:0] == 3'd2) & (step >= 15'd2) & (step <= 15'd506);
        row_data <= (job == JOB_ROW) & (step >= 15'd2) & (step <= 15'd513);
        row_precharge <= (job == JOB_ROW) & (step == 15'd515);
        row_done <= (job == JOB_ROW) & (step == 15'd516);
        row_last <= (job == JOB_ROW) & (step == 15'd515) & (row_index == 2'd2);
        burst_read <= (job == JOB_BURST) & (step == 15'd2);
        burst_precharge <= (job == JOB_BURST) & (step == 15'd10);
        burst_done <= (job == JOB_BURST) & (step == 15'd11);
        power_precharge <= (job == JOB_POWER_UP) & (step == POWER_UP_WAIT - 15'd1);
        power_refresh <= (job == JOB_POWER_UP) & ((step == POWER_UP_WAIT + 15'd2) | (step == POWER_UP_WAIT + 15'd10));
        power_mode <= (job == JOB_POWER_UP) & (step == POWER_UP_WAIT + 15'd18);
        power_done <= (job == JOB_POWER_UP) & (step == POWER_UP_WAIT + 15'd19);
        refresh_done <= (job == JOB_REFRESH) & (step == 15'd5);
        row_release <= (job == JOB_ROW) & (step == 15'd515) & (row_index == 2'd2)
                       & !block_aborted & !block_stopped;
    end

    // read data capture, a cycle behind the input registers of the pins
    always @(posedge clk)
        dq_capture <= sdram_dq_i;

    always @(posedge clk)
        write_word <= fetch_data;

    // refresh timer
    always @(posedge clk)
        if (rst) begin
            refresh_timer <= 11'd0;
            refresh_due <= 1'b0;
        end else begin
            if (command == REFRESH)
                refresh_timer <= 11'd0;
            else if (!refresh_due)
                refresh_timer <= refresh_timer + 11'd1;
            refresh_due <= (refresh_timer >= REFRESH_DUE) & (command != REFRESH);
        end

    // A released entry still shows pending in the cycle of the release.
    always @(posedge clk) begin
        readable_seen <= read_readable;
        pending_seen <= block_pending & !block_release;
    end

    // The burst address and the pending descriptor are taken in every choosing cycle, so their
    // enable does not wait for the choice. Each is only used after the cycle that chooses its
    // job, and a block in progress takes its own descriptor again, because its entry stays
    // pending until it is released.
    always @(posedge clk)
        if (job == JOB_CHOOSE) begin
            burst_row <= read_row;
            burst_column <= read_column;
            block_number <= pending_block;
            block_slot <= pending_slot;
        end

    // command sequencer
    always @(posedge clk)
        if (rst) begin
            job <= JOB_POWER_UP;
            powering_up <= 1'b1;
            step <= 15'd0;
            command <= NOP;
            clock_enable <= 1'b0;
            bank <= 2'd0;
            address <= 13'd0;
            mask <= 2'b11;
            data_release <= 1'b1;
            block_active <= 1'b0;
            block_aborted <= 1'b0;
            block_release <= 1'b0;
            block_entering <= 1'b0;
            row_entering <= 1'b0;
            burst_entering <= 1'b0;
            expected_known <= 1'b0;
            read_grant <= 1'b0;
            read_refused <= 1'b0;
            request_seen <= 1'b0;
            answered <= 1'b0;
            since_read <= 4'd0;
        end else begin
            command <= NOP;
            step <= step + 15'd1;
            block_release <= 1'b0;
            block_entering <= 1'b0;
            row_entering <= 1'b0;
            burst_entering <= 1'b0;
            read_grant <= 1'b0;
            read_refused <= 1'b0;
            // The reader drops a request two cycles after its answer, so no further answer is
            // given until the request has been seen low.
            request_seen <= read_request;
            if (!request_seen)
                answered <= 1'b0;
            data_release <= !row_data;

            if (block_stopped)
                block_aborted <= 1'b1;

            if (since_read != 4'd0)
                since_read <= (since_read == CAPTURE_EDGE + 4'd8) ? 4'd0 : since_read + 4'd1;

            case (job)
                JOB_POWER_UP: begin
                    clock_enable <= 1'b1;
                    if (power_precharge) begin
                        command <= PRECHARGE;
                        address <= 13'h0400;
                    end
                    if (power_refresh)
                        command <= REFRESH;
                    if (power_mode) begin
                        command <= LOAD_MODE;
                        bank <= 2'd0;
                        address <= MODE;
                    end
                    if (power_done) begin
                        mask <= 2'b00;
                        powering_up <= 1'b0;
                        job <= JOB_CHOOSE;
                    end
                end

                // work in the order refresh, block, capture burst
                JOB_CHOOSE: begin
                    step <= 15'd0;
                    if (refresh_due) begin
                        job <= JOB_REFRESH;
                    end else if (block_active & block_aborted) begin
                        block_active <= 1'b0;
                        block_aborted <= 1'b0;
                        expected_known <= 1'b0;
                    end else if (block_active) begin
                        job <= JOB_ROW;
                        row_entering <= 1'b1;
                    end else if (pending_seen) begin
                        job <= JOB_BLOCK_START;
                        block_entering <= 1'b1;
                        block_aborted <= 1'b0;
                    end else if (request_seen & !answered) begin
                        answered <= 1'b1;
                        if (readable_seen) begin
                            job <= JOB_BURST;
                            burst_entering <= 1'b1;
                            read_grant <= 1'b1;
                        end else begin
                            read_refused <= 1'b1;
                        end
                    end
                end

                // continuity rules, applied above before the first command of the block
                JOB_BLOCK_START: begin
                    if (block_entering)
                        row_linear <= {block_slot, 1'b0} + {1'b0, block_slot};
                    if (start_apply) begin
                        block_active <= 1'b1;
                        row_index <= 2'd0;
                        job <= JOB_CHOOSE;
                    end
                end

                // one row: activate, 64 bursts of 8, precharge
                JOB_ROW: begin
                    if (row_entering) begin
                        command <= ACTIVATE;
                        bank <= row_linear[1:0];
                        address <= row_linear[14:2];
                    end
                    if (row_write) begin
                        command <= WRITE;
                        address <= {4'd0, write_column};
                    end
                    if (row_precharge) begin
                        command <= PRECHARGE;
                        address <= 13'd0;
                        row_index <= row_index + 2'd1;
                        row_linear <= row_linear + 15'd1;
                    end
                    if (row_done)
                        job <= JOB_CHOOSE;
                end

                // one capture burst: activate, read 8, precharge
                JOB_BURST: begin
                    if (burst_entering) begin
                        command <= ACTIVATE;
                        bank <= burst_row[1:0];
                        address <= burst_row[14:2];
                    end
                    if (burst_read) begin
                        command <= READ;
                        address <= {4'd0, burst_column, 3'd0};
                        since_read <= 4'd1;
                    end
                    if (burst_precharge) begin
                        command <= PRECHARGE;
                        address <= 13'd0;
                    end
                    if (burst_done)
                        job <= JOB_CHOOSE;
                end

                JOB_REFRESH: begin
                    if (step == 15'd0)
                        command <= REFRESH;
                    if (refresh_done)
                        job <= JOB_CHOOSE;
                end

                default: job <= JOB_CHOOSE;
            endcase

            // end of a block, decoded a cycle ahead and only ever in a row job
            if (row_last) begin
                block_active <= 1'b0;
                if (!row_release) begin
                    expected_known <= 1'b0;
                end else begin
                    expected_known <= 1'b1;
                    block_release <= 1'b1;
                end
            end
        end

    // next block expected, valid with expected_known, from a copy of row_release
    (* keep *)
    always @(posedge clk)
        row_expect <= (job == JOB_ROW) & (step == 15'd515) & (row_index == 2'd2)
                      & !block_aborted & !block_stopped;

    always @(posedge clk)
        if (row_expect) begin
            expected <= block_next;
            expected_slot <= slot_after;
        end

    always @(posedge clk)
        if (ring_rst)
            last_slot <= 14'd0;
        else if (row_expect)
            last_slot <= block_slot;

    // write data, two cycles behind the fetch address
    always @(posedge clk)
        write_data <= write_word;

    // pin stage
    // Every output leaves through one more flop, the I/O register of its pin, so the pins follow
    // the sequencer by a cycle. The flops are kept, and each tristate flop has a process of its
    // own, because synthesis shares one flop among pins of equal value (the two masks, the
    // sixteen tristates) and no I/O cell can take a shared flop.
    (* keep *)
    always @(posedge clk) begin
        command_pins <= command;
        sdram_cke <= clock_enable;
        sdram_ba <= bank;
        sdram_a <= address;
        sdram_dqm <= mask;
        sdram_dq_o <= write_data;
    end

    genvar pin;
    generate
        for (pin = 0; pin < 16; pin = pin + 1) begin : data_tristate
            (* keep *)
            always @(posedge clk)
                dq_tristate[pin] <= data_release;
        end
    endgenerate

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pins;
    assign sdram_dq_oe = ~dq_tristate;

    always @(posedge clk)
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= (since_read > CAPTURE_EDGE) & (since_read <= CAPTURE_EDGE + 4'd8);

    always @(posedge clk)
        read_data <= dq_capture;

endmodule

`default_nettype wire
