`default_nettype none

module async_fifo #(
    parameter integer WIDTH = 9,
    parameter integer ADDR_WIDTH = 11,
    parameter integer FRAMED = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_frame_released,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data,
    output wire             rd_frame_ready
);

    localparam integer DEPTH = 1 << ADDR_WIDTH;
    localparam [ADDR_WIDTH:0] TWO = 2;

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

    // reset handshake
    // A reset of one side raises its request, which the other side acknowledges once it has
    // stopped, and which drops when the acknowledgement is seen. Each side stays stopped
    // until both handshakes have ended. A side clears its pointers only while the other side
    // is known to be stopped, so that no running side sees a pointer jump back. The
    // synchronizers take no reset, so that one side's reset never cuts the other's handshake.
    reg       wr_request, wr_acknowledge;
    /* verilator lint_off PROCASSINIT */
    reg       rd_request = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg       rd_acknowledge;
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

    // Every term of each clear but the reset is a flop, so their sum is registered ahead from
    // their next values to keep the write enable and the read flags short.
    reg  wr_held;
    /* verilator lint_off PROCASSINIT */
    reg  rd_held = 1'b1;
    /* verilator lint_on PROCASSINIT */
    wire wr_clear = wr_rst | wr_held;
    wire wr_held_next = wr_rst | (wr_request & !rd_acknowledge_seen) | (|rd_handshake_meta) | rd_request_seen;
    wire wr_zero = rd_acknowledge_seen | rd_request_seen;
    wire rd_clear = rd_rst | rd_held;
    wire rd_zero = wr_acknowledge_seen | wr_request_seen;

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_request <= 1'b1;
        else if (rd_acknowledge_seen)
            wr_request <= 1'b0;
        wr_acknowledge <= rd_request_seen;
        wr_held <= wr_held_next;
    end

    // The read side's reset sets its flops at once, so a stopped read clock that returns
    // under reset starts from a clear at its first edge. They power up set.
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

    // Above 2,048 words the memory is cut into slices as wide as one block ram holds at
    // the full depth, so that no multiplexer of two rams sits between the ram and rd_data.
    localparam integer SLICE = ADDR_WIDTH <= 11 ? WIDTH : 16384 >> ADDR_WIDTH;
    localparam integer SLICES = (WIDTH + SLICE - 1) / SLICE;

    reg  [ADDR_WIDTH:0] wr_pointer, wr_gray;
    reg  [ADDR_WIDTH:0] rd_pointer, rd_gray;
    reg  [ADDR_WIDTH:0] rd_frames, rd_frames_gray;
    reg  [ADDR_WIDTH:0] wr_frames, wr_frames_gray;

    // write side
    // The synchronized read pointers are decoded into registers, and the fill's top bit is
    // registered for the pointer, the pointer ahead and the one after it, so that this
    // cycle's write and the last one only select between flops. The full flag then lags the
    // read side by two cycles more and can only show the fifo fuller than it is.
    reg  [ADDR_WIDTH:0] rd_gray_meta, rd_gray_sync;
    reg  [ADDR_WIDTH:0] rd_frames_meta, rd_frames_sync;
    reg  [ADDR_WIDTH:0] rd_pointer_seen, rd_frames_seen;
    reg  [ADDR_WIDTH:0] wr_pointer_ahead;
    reg  [ADDR_WIDTH:0] wr_released;
    reg                 frames_unreported;
    wire                write_mark = (FRAMED != 0) & wr_data[WIDTH-1];
    reg                 wr_in_frame, wr_discard;
    wire [ADDR_WIDTH:0] wr_used = wr_pointer - rd_pointer_seen;
    wire [ADDR_WIDTH:0] wr_used_ahead = wr_pointer_ahead - rd_pointer_seen;
    reg                 wr_full_at_pointer, wr_full_at_ahead, wr_full_after_ahead;
    reg                 wr_wrote;

    // The ready and the write are decided by wr_open_ready and wr_open, flops set from the
    // next values of wr_held, wr_discard and the full flag, so that each is one gate from
    // flops and neither waits for the clear, which reaches most of the write side.
    reg  wr_open, wr_open_ready;
    wire write = wr_valid & !wr_rst & wr_open;

    assign wr_ready = !wr_rst & wr_open_ready;

    // Past the reset term the clear is wr_held alone, which keeps the clear's own net out of
    // these terms. The full flag may differ from that of a clear only under wr_rst, which
    // closes both flops anyway.
    wire wr_discard_next = wr_rst ? 1'b0
                           : (FRAMED == 0) ? wr_discard
                           : wr_held ? (wr_discard | wr_in_frame)
                           : (wr_valid & wr_ready & write_mark) ? 1'b0 : wr_discard;
    wire wr_full_next = wr_held ? 1'b0
                        : write ? (wr_wrote ? wr_full_after_ahead : wr_full_at_ahead)
                        : (wr_wrote ? wr_full_at_ahead : wr_full_at_pointer);

    always @(posedge wr_clk) begin
        wr_open <= !wr_held_next & !wr_discard_next & !wr_full_next;
        wr_open_ready <= !wr_held_next & (wr_discard_next | !wr_full_next);
    end

    always @(posedge wr_clk) begin
        wr_full_at_pointer  <= wr_used[ADDR_WIDTH];
        wr_full_at_ahead    <= wr_used_ahead[ADDR_WIDTH];
        wr_full_after_ahead <= wr_used_ahead[ADDR_WIDTH] | (&wr_used_ahead[ADDR_WIDTH-1:0]);
        wr_wrote            <= write;
    end


    // a flush in the middle of a frame drops the rest of that frame, so that no
    // tail is ever sent as a frame of its own
    always @(posedge wr_clk)
        if (wr_rst)
            wr_in_frame <= 1'b0;
        else if ((FRAMED != 0) & !wr_clear & wr_valid & wr_ready)
            wr_in_frame <= !write_mark;

    always @(posedge wr_clk)
        wr_discard <= wr_discard_next;

    always @(posedge wr_clk)
        if (wr_clear) begin
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
            rd_frames_meta <= 0;
            rd_frames_sync <= 0;
            rd_pointer_seen <= 0;
            rd_frames_seen <= 0;
            frames_unreported <= 1'b0;
            wr_frame_released <= 1'b0;
            if (wr_zero)
                wr_released <= 0;
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_frames_meta <= rd_frames_gray;
            rd_frames_sync <= rd_frames_meta;
            rd_pointer_seen <= from_gray(rd_gray_sync);
            rd_frames_seen <= from_gray(rd_frames_sync);

            // One pulse per released frame, at most every other cycle, because the compare is
            // registered and still shows the count from before the previous pulse.
            frames_unreported <= (FRAMED != 0) & (rd_frames_seen != wr_released);
            wr_frame_released <= frames_unreported & !wr_frame_released;
            if (frames_unreported & !wr_frame_released)
                wr_released <= wr_released + 1'b1;
        end

    // A write never falls in a clear, because wr_open is low while wr_held is high, so the
    // pointers decode the zeroing and the write side by side.
    always @(posedge wr_clk)
        if (wr_clear & wr_zero) begin
            wr_pointer <= 0;
            wr_pointer_ahead <= 1;
            wr_gray <= 0;
            wr_frames <= 0;
            wr_frames_gray <= 0;
        end else begin
            if (write) begin
                wr_pointer <= wr_pointer_ahead;
                wr_pointer_ahead <= wr_pointer_ahead + 1'b1;
                wr_gray <= to_gray(wr_pointer_ahead);
            end
            if (write & write_mark) begin
                wr_frames <= wr_frames + 1'b1;
                wr_frames_gray <= to_gray(wr_frames + 1'b1);
            end
        end

    // read side
    // the memory output feeds a fabric register before it leaves, because the block ram's
    // clock-to-output delay alone takes half a clk_tx cycle
    reg  [ADDR_WIDTH:0] wr_gray_meta, wr_gray_sync;
    reg  [ADDR_WIDTH:0] frames_gray_meta, frames_gray_sync;
    reg                 memory_valid;
    reg                 rd_valid_reg;
    /* verilator lint_off PROCASSINIT */
    reg                 rd_stop = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg     [WIDTH-1:0] memory_data;
    reg                 rd_empty;
    reg  [ADDR_WIDTH:0] rd_gray_ahead;
    wire                move = memory_valid & (!rd_valid_reg | rd_ready);
    wire                fetch = !rd_stop & !rd_empty & (!memory_valid | move);
    wire                read_mark = (FRAMED != 0) & rd_data[WIDTH-1];

    assign rd_valid = rd_valid_reg & !rd_clear;
    assign rd_frame_ready = !rd_clear & (frames_gray_sync != rd_frames_gray);

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : ram
            localparam integer LOW = slice * SLICE;
            localparam integer BITS = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

            reg [BITS-1:0] memory [0:DEPTH-1];

            always @(posedge wr_clk)
                if (write)
                    memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data[LOW +: BITS];

            always @(posedge rd_clk)
                if (fetch)
                    memory_data[LOW +: BITS] <= memory[rd_pointer[ADDR_WIDTH-1:0]];
        end
    endgenerate

    always @(posedge rd_clk)
        if (move)
            rd_data <= memory_data;

    // The pointer logic takes the clear a cycle late, so that the reset reaches only the
    // outputs in the tighter clock. A word fetched in that cycle is flushed with the rest.
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_stop <= 1'b1;
        else
            rd_stop <= rd_clear;

    // rd_empty is registered from the next read pointer and the synchronized write pointer, so
    // it sees a write one cycle later than a plain compare and can only show the fifo emptier
    // than it is. The Gray code of the next pointer is kept ahead, so that a fetch only selects
    // between two compares.
    always @(posedge rd_clk)
        if (rd_stop)
            rd_empty <= 1'b1;
        else
            rd_empty <= fetch ? (rd_gray_ahead == wr_gray_sync) : (rd_gray == wr_gray_sync);

    always @(posedge rd_clk)
        if (rd_stop) begin
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
            frames_gray_meta <= 0;
            frames_gray_sync <= 0;
            memory_valid <= 1'b0;
            rd_valid_reg <= 1'b0;
            if (rd_zero) begin
                rd_pointer <= 0;
                rd_gray <= 0;
                rd_gray_ahead <= 1;
                rd_frames <= 0;
                rd_frames_gray <= 0;
            end
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            frames_gray_meta <= wr_frames_gray;
            frames_gray_sync <= frames_gray_meta;
            if (fetch) begin
                rd_pointer <= rd_pointer + 1'b1;
                rd_gray <= rd_gray_ahead;
                rd_gray_ahead <= to_gray(rd_pointer + TWO);
            end
            if (rd_valid & rd_ready & read_mark) begin
                rd_frames <= rd_frames + 1'b1;
                rd_frames_gray <= to_gray(rd_frames + 1'b1);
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
