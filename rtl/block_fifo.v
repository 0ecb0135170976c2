`default_nettype none

module block_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst,
    output wire        wr_stopped,
    output wire        wr_free,
    output wire        wr_empty,
    input  wire        wr_write,
    input  wire [10:0] wr_word,
    input  wire [15:0] wr_data,
    input  wire        wr_commit,
    input  wire [40:0] wr_block,
    input  wire [13:0] wr_slot,

    input  wire        rd_clk,
    input  wire        rd_rst,
    output wire        rd_stopped,
    output wire        rd_pending,
    output reg  [40:0] rd_block,
    output reg  [13:0] rd_slot,
    input  wire [10:0] rd_word,
    output reg  [15:0] rd_data,
    input  wire        rd_release
);

    function [1:0] to_gray(input [1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [1:0] from_gray(input [1:0] value);
        from_gray = {value[1], value[1] ^ value[0]};
    endfunction

    // reset handshake, as in async_fifo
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

    wire wr_clear = wr_rst | wr_request | rd_acknowledge_seen | rd_request_seen | wr_acknowledge;
    wire wr_zero = rd_acknowledge_seen | rd_request_seen;
    wire rd_clear = rd_rst | rd_request | wr_acknowledge_seen | wr_request_seen | rd_acknowledge;
    wire rd_zero = wr_acknowledge_seen | wr_request_seen;

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_request <= 1'b1;
        else if (rd_acknowledge_seen)
            wr_request <= 1'b0;
        wr_acknowledge <= rd_request_seen;
    end

    // the read side's reset sets its flops at once, as in async_fifo
    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_request <= 1'b1;
        else if (wr_acknowledge_seen)
            rd_request <= 1'b0;

    always @(posedge rd_clk)
        rd_acknowledge <= wr_request_seen;

    // entries and descriptors
    // Each entry takes 2,048 words although a block has 1,536, so that the four block rams
    // are each 4 bits wide and need no read multiplexer.
    reg [15:0] memory [0:4095];
    reg [40:0] entry_block [0:1];
    reg [13:0] entry_slot [0:1];

    reg  [1:0] wr_pointer, wr_gray;
    reg  [1:0] rd_pointer, rd_gray;

    // write side
    reg  [1:0] rd_gray_meta, rd_gray_sync;
    wire [1:0] wr_used = wr_pointer - from_gray(rd_gray_sync);
    wire       commit = wr_commit & !wr_clear;
    wire [1:0] wr_pointer_next = wr_pointer + 2'd1;

    assign wr_stopped = wr_clear;
    assign wr_free = !wr_clear & (wr_used < 2'd2);
    assign wr_empty = !wr_clear & (wr_used == 2'd0);

    always @(posedge wr_clk)
        if (wr_write & !wr_clear)
            memory[{wr_pointer[0], wr_word}] <= wr_data;

    always @(posedge wr_clk)
        if (commit) begin
            entry_block[wr_pointer[0]] <= wr_block;
            entry_slot[wr_pointer[0]] <= wr_slot;
        end

    always @(posedge wr_clk)
        if (wr_clear) begin
            rd_gray_meta <= 2'd0;
            rd_gray_sync <= 2'd0;
            if (wr_zero) begin
                wr_pointer <= 2'd0;
                wr_gray <= 2'd0;
            end
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            if (commit) begin
                wr_pointer <= wr_pointer_next;
                wr_gray <= to_gray(wr_pointer_next);
            end
        end

    // read side
    // The descriptor of the read entry is registered in every cycle from the write side
    // registers. It lags the pointer by a cycle, and an entry is only seen pending two cycles
    // after its descriptor was written, so a pending entry always shows a settled descriptor.
    reg  [1:0] wr_gray_meta, wr_gray_sync;
    /* verilator lint_off PROCASSINIT */
    reg        rd_stop = 1'b1;
    /* verilator lint_on PROCASSINIT */
    wire [1:0] rd_pointer_next = rd_pointer + 2'd1;

    assign rd_stopped = rd_clear | rd_stop;
    assign rd_pending = !rd_stopped & (rd_gray != wr_gray_sync);

    always @(posedge rd_clk) begin
        rd_block <= entry_block[rd_pointer[0]];
        rd_slot <= entry_slot[rd_pointer[0]];
    end

    always @(posedge rd_clk)
        rd_data <= memory[{rd_pointer[0], rd_word}];

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_stop <= 1'b1;
        else
            rd_stop <= rd_clear;

    always @(posedge rd_clk)
        if (rd_stop) begin
            wr_gray_meta <= 2'd0;
            wr_gray_sync <= 2'd0;
            if (rd_zero) begin
                rd_pointer <= 2'd0;
                rd_gray <= 2'd0;
            end
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            if (rd_release & rd_pending) begin
                rd_pointer <= rd_pointer_next;
                rd_gray <= to_gray(rd_pointer_next);
            end
        end

endmodule

`default_nettype wire
