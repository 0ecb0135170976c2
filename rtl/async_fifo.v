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

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data,
    output wire             rd_frame_ready
);

    localparam integer DEPTH = 1 << ADDR_WIDTH;

    // either reset clears both sides, released on each side through two flops
    wire either_rst = wr_rst | rd_rst;
    reg [1:0] wr_hold, rd_hold;

    always @(posedge wr_clk or posedge either_rst)
        if (either_rst)
            wr_hold <= 2'b11;
        else
            wr_hold <= {wr_hold[0], 1'b0};

    always @(posedge rd_clk or posedge either_rst)
        if (either_rst)
            rd_hold <= 2'b11;
        else
            rd_hold <= {rd_hold[0], 1'b0};

    wire wr_clear = wr_hold[1];
    wire rd_clear = rd_hold[1];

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

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg  [ADDR_WIDTH:0] wr_pointer, wr_gray;
    reg  [ADDR_WIDTH:0] rd_pointer, rd_gray;
    reg  [ADDR_WIDTH:0] wr_frames, wr_frames_gray;

    // write side
    reg  [ADDR_WIDTH:0] rd_gray_meta, rd_gray_sync;
    wire [ADDR_WIDTH:0] rd_pointer_seen = from_gray(rd_gray_sync);
    wire [ADDR_WIDTH:0] wr_used = wr_pointer - rd_pointer_seen;
    wire                wr_full = wr_used[ADDR_WIDTH];
    wire                write_mark = (FRAMED != 0) & wr_data[WIDTH-1];
    reg                 wr_in_frame, wr_discard;
    wire                write = wr_valid & wr_ready & !wr_discard;

    assign wr_ready = !wr_clear & (wr_discard | !wr_full);

    always @(posedge wr_clk)
        if (write)
            memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;

    // a flush in the middle of a frame drops the rest of that frame, so that no
    // tail is ever sent as a frame of its own
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_in_frame <= 1'b0;
            wr_discard <= 1'b0;
        end else if (FRAMED != 0) begin
            if (wr_clear) begin
                if (wr_in_frame)
                    wr_discard <= 1'b1;
            end else if (wr_valid & wr_ready) begin
                wr_in_frame <= !write_mark;
                if (write_mark)
                    wr_discard <= 1'b0;
            end
        end

    always @(posedge wr_clk or posedge either_rst)
        if (either_rst) begin
            wr_pointer <= 0;
            wr_gray <= 0;
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
            wr_frames <= 0;
            wr_frames_gray <= 0;
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            if (write) begin
                wr_pointer <= wr_pointer + 1'b1;
                wr_gray <= to_gray(wr_pointer + 1'b1);
            end
            if (write & write_mark) begin
                wr_frames <= wr_frames + 1'b1;
                wr_frames_gray <= to_gray(wr_frames + 1'b1);
            end
        end

    // read side
    reg  [ADDR_WIDTH:0] wr_gray_meta, wr_gray_sync;
    reg  [ADDR_WIDTH:0] frames_gray_meta, frames_gray_sync;
    reg  [ADDR_WIDTH:0] rd_frames;
    wire                rd_empty = (rd_gray == wr_gray_sync);
    wire                fetch = !rd_clear & !rd_empty & (!rd_valid | rd_ready);
    wire                read_mark = (FRAMED != 0) & rd_data[WIDTH-1];

    assign rd_frame_ready = !rd_clear & (frames_gray_sync != to_gray(rd_frames));

    always @(posedge rd_clk)
        if (fetch)
            rd_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk or posedge either_rst)
        if (either_rst) begin
            rd_pointer <= 0;
            rd_gray <= 0;
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
            frames_gray_meta <= 0;
            frames_gray_sync <= 0;
            rd_frames <= 0;
            rd_valid <= 1'b0;
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            frames_gray_meta <= wr_frames_gray;
            frames_gray_sync <= frames_gray_meta;
            if (fetch) begin
                rd_pointer <= rd_pointer + 1'b1;
                rd_gray <= to_gray(rd_pointer + 1'b1);
            end
            if (rd_valid & rd_ready & read_mark)
                rd_frames <= rd_frames + 1'b1;
            if (fetch)
                rd_valid <= 1'b1;
            else if (rd_ready | rd_clear)
                rd_valid <= 1'b0;
        end

endmodule
