`default_nettype none

module rx_fifo #(
    parameter integer ADDR_WIDTH = 12
) (
    input  wire       wr_clk,
    // the handshake takes wr_rst asynchronously and the frame logic synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire       wr_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire       wr_valid,
    input  wire [8:0] wr_data,
    input  wire       wr_end,
    input  wire [1:0] wr_status,

    input  wire       rd_clk,
    input  wire       rd_rst,
    output wire       rd_valid,
    input  wire       rd_ready,
    output reg  [9:0] rd_data,
    output reg        rd_dropped_fcs_error,
    output reg        rd_dropped_discarded
);

    localparam integer DEPTH = 1 << ADDR_WIDTH;

    localparam [1:0] GOOD = 2'd0, FCS_ERROR = 2'd1;

    function [ADDR_WIDTH:0] to_gray(input [ADDR_WIDTH:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_WIDTH:0] from_gray(input [ADDR_WIDTH:0] value);
        integer i;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // reset handshake, as in async_fifo
    /* verilator lint_off PROCASSINIT */
    reg       wr_request = 1'b1;
    reg       rd_request = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg       wr_acknowledge, rd_acknowledge;
    reg [1:0] rd_handshake_meta, rd_handshake_seen;
    reg [1:0] wr_handshake_meta, wr_handshake_seen;

    always @(posedge wr_clk) begin
        rd_handshake_meta <= {rd_request, rd_acknowledge};
        rd_handshake_seen <= rd_handshake_meta;
    end

    always @(posedge rd_clk) begin
        wr_handshake_meta <= {wr_request, wr_acknowledge};
        wr_handshake_seen <= wr_handshake_meta;
    end

    wire rd_request_seen = rd_handshake_seen[1];
    wire rd_acknowledge_seen = rd_handshake_seen[0];
    wire wr_request_seen = wr_handshake_seen[1];
    wire wr_acknowledge_seen = wr_handshake_seen[0];

    // Each held flop is registered ahead from the next values of every term of its side's
    // clear, and its reset sets it at once, so the clear is the held flop alone and reaches
    // the enables straight from a flop.
    /* verilator lint_off PROCASSINIT */
    reg  wr_held = 1'b1;
    reg  rd_held = 1'b1;
    /* verilator lint_on PROCASSINIT */
    wire wr_clear = wr_held;
    wire wr_zero = rd_acknowledge_seen | rd_request_seen;
    wire rd_clear = rd_held;
    wire rd_zero = wr_acknowledge_seen | wr_request_seen;

    // Both sides are set at once by their resets. RXC can stop while clk_rx is in reset, and
    // the read side must still see the request and stop, so that the crossing is not ready
    // on either side while the write side is in reset.
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_request <= 1'b1;
            wr_held <= 1'b1;
        end else begin
            if (rd_acknowledge_seen)
                wr_request <= 1'b0;
            wr_held <= (wr_request & !rd_acknowledge_seen) | (|rd_handshake_meta) | rd_request_seen;
        end

    always @(posedge wr_clk)
        wr_acknowledge <= rd_request_seen;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_request <= 1'b1;
            rd_held <= 1'b1;
        end else begin
            if (wr_acknowledge_seen)
                rd_request <= 1'b0;
            rd_held <= (rd_request & !wr_acknowledge_seen) | (|wr_handshake_meta) | wr_request_seen;
        end

    always @(posedge rd_clk)
        rd_acknowledge <= wr_request_seen;

    reg [9:0] memory [0:DEPTH-1];

    reg [ADDR_WIDTH:0] rd_pointer, rd_gray;

    // write side
    // A frame is written at the work pointer and becomes part of the fifo when the committed
    // pointer moves over it. The published pointer follows the committed one by one word per
    // cycle, so that its Gray code crossing into clk_dsp never changes more than one bit.
    reg  [ADDR_WIDTH:0] committed, work, published, published_gray;
    reg  [ADDR_WIDTH:0] rd_gray_meta, rd_gray_sync, rd_seen;
    reg                 work_full, behind;
    reg                 in_frame, dropping, overflow;

    reg                 record_room;
    wire [ADDR_WIDTH:0] work_used = work - rd_seen;
    wire [ADDR_WIDTH:0] committed_used = committed - rd_seen;

    wire                accept = !wr_clear & !dropping;
    wire                frame_end = wr_end & accept;
    wire                lost = overflow | (wr_valid & work_full);
    wire                commit = frame_end & (wr_status == GOOD) & !lost;
    wire                record = frame_end & !commit;
    wire                store = wr_valid & accept & !lost & !record;
    wire          [1:0] record_kind = (wr_status == FCS_ERROR) ? 2'd1 : 2'd2;

    wire [ADDR_WIDTH-1:0] write_address = record ? committed[ADDR_WIDTH-1:0] : work[ADDR_WIDTH-1:0];
    wire          [9:0] write_word = record ? {1'b1, 7'd0, record_kind} : {1'b0, wr_data};

    // the increments take no control input, so that only the last multiplexer waits for it
    wire [ADDR_WIDTH:0] work_step = work + 1'b1;
    wire [ADDR_WIDTH:0] committed_step = committed + 1'b1;
    wire [ADDR_WIDTH:0] record_next = record_room ? committed_step : committed;
    wire [ADDR_WIDTH:0] work_next = store ? work_step : work;
    wire [ADDR_WIDTH:0] published_step = published + 1'b1;
    wire [ADDR_WIDTH:0] published_next = behind ? published_step : published;

    always @(posedge wr_clk)
        if (store | (record & record_room))
            memory[write_address] <= write_word;

    // a frame cut by a flush of either side is dropped to its end without a record
    always @(posedge wr_clk)
        if (wr_rst) begin
            in_frame <= 1'b0;
            dropping <= 1'b0;
            overflow <= 1'b0;
        end else if (wr_end) begin
            in_frame <= 1'b0;
            dropping <= 1'b0;
            overflow <= 1'b0;
        end else begin
            if (wr_valid)
                in_frame <= 1'b1;
            if (wr_clear & (in_frame | wr_valid))
                dropping <= 1'b1;
            if (wr_valid & work_full & accept)
                overflow <= 1'b1;
        end

    // frames lost without a record
    // The toggles and their synchronizers take no reset and are never flushed, so that a
    // reset neither looks like a drop nor loses one already counted. A toggle flips at most
    // every other clk_rx cycle, which is longer than a clk_dsp cycle, so no edge is missed.
    reg  fcs_drop_toggle, discard_drop_toggle;
    wire silent = wr_end & !wr_clear & (dropping | (record & !record_room));

    initial begin
        fcs_drop_toggle = 1'b0;
        discard_drop_toggle = 1'b0;
    end

    always @(posedge wr_clk) begin
        if (silent & (wr_status == FCS_ERROR))
            fcs_drop_toggle <= ~fcs_drop_toggle;
        if (silent & (wr_status != FCS_ERROR))
            discard_drop_toggle <= ~discard_drop_toggle;
    end

    always @(posedge wr_clk)
        if (wr_clear) begin
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
            rd_seen <= 0;
            work_full <= 1'b0;
            record_room <= 1'b0;
            behind <= 1'b0;
            work <= committed;
            if (wr_zero) begin
                committed <= 0;
                work <= 0;
                published <= 0;
                published_gray <= 0;
            end
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_seen <= from_gray(rd_gray_sync);

            // Both flags are registered, so they lag the read side by a cycle more and can only
            // show less room than there is. The committed pointer never moves in two cycles in a
            // row, because mac_rx ends two frames at least two cycles apart.
            work_full <= work_used[ADDR_WIDTH] | (&work_used[ADDR_WIDTH-1:0]);
            record_room <= !committed_used[ADDR_WIDTH];

            if (record) begin
                committed <= record_next;
                work <= record_next;
            end else begin
                work <= work_next;
                if (commit)
                    committed <= work_next;
            end

            // The step is decided a cycle ahead against the committed pointer of that cycle,
            // which can only have grown since, so the published pointer never passes it.
            behind <= (published_next != committed);
            if (behind) begin
                published <= published_step;
                published_gray <= to_gray(published_step);
            end
        end

    // read side, as in async_fifo
    reg  [ADDR_WIDTH:0] wr_gray_meta, wr_gray_sync;
    reg                 memory_valid;
    reg                 rd_valid_reg;
    /* verilator lint_off PROCASSINIT */
    reg                 rd_stop = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg           [9:0] memory_data;
    wire                rd_empty = (rd_gray == wr_gray_sync);
    wire                move = memory_valid & (!rd_valid_reg | rd_ready);
    wire                fetch = !rd_stop & !rd_empty & (!memory_valid | move);

    assign rd_valid = rd_valid_reg & !rd_clear;

    always @(posedge rd_clk)
        if (fetch)
            memory_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk)
        if (move)
            rd_data <= memory_data;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_stop <= 1'b1;
        else
            rd_stop <= rd_clear;

    // drop toggles, two flops then an edge
    reg [1:0] drop_meta, drop_sync, drop_last;

    initial begin
        drop_meta = 2'd0;
        drop_sync = 2'd0;
        drop_last = 2'd0;
        rd_dropped_fcs_error = 1'b0;
        rd_dropped_discarded = 1'b0;
    end

    always @(posedge rd_clk) begin
        drop_meta <= {fcs_drop_toggle, discard_drop_toggle};
        drop_sync <= drop_meta;
        drop_last <= drop_sync;
        {rd_dropped_fcs_error, rd_dropped_discarded} <= drop_sync ^ drop_last;
    end

    always @(posedge rd_clk)
        if (rd_stop) begin
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
            memory_valid <= 1'b0;
            rd_valid_reg <= 1'b0;
            if (rd_zero) begin
                rd_pointer <= 0;
                rd_gray <= 0;
            end
        end else begin
            wr_gray_meta <= published_gray;
            wr_gray_sync <= wr_gray_meta;
            if (fetch) begin
                rd_pointer <= rd_pointer + 1'b1;
                rd_gray <= to_gray(rd_pointer + 1'b1);
            end
            if (fetch)
                memory_valid <= 1'b1;
            else if (move)
                memory_valid <= 1'b0;
            if (move)
                rd_valid_reg <= 1'b1;
            else if (rd_ready)
                rd_valid_reg <= 1'b0;
        end

endmodule

`default_nettype wire
