`timescale 1ps/1ps
`default_nettype none

module window_monitor #(
    parameter [8*12-1:0] UNIT = "window"
) (
    input wire        clk,
    input wire [63:0] cycle,
    input wire        valid,
    input wire        first,
    input wire [3:0]  channel,
    input wire [47:0] start,
    input wire [10:0] inv_first,
    input wire [10:0] inv_end,
    input wire        mark
);

    reg        open;
    reg [63:0] first_cycle;
    reg [3:0]  held_channel;
    reg [47:0] held_start;
    reg [10:0] held_inv_first;
    reg [10:0] held_inv_end;
    integer    samples;
    integer    gaps;
    integer    marks;
    integer    stray;

    initial begin
        open = 1'b0;
        samples = 0;
        gaps = 0;
        marks = 0;
        stray = 0;
    end

    task close_window(input [8*4-1:0] state);
        $fwrite(tb_rates.log, "window %0s %0d %0d %0d %0d %0d %h %0d %0d %0s\n", UNIT, first_cycle,
                samples, gaps, marks, held_channel, held_start, held_inv_first, held_inv_end, state);
    endtask

    // A first position inside an open window cuts it, and the cut window is logged short.
    always @(posedge clk) begin
        if (valid && first) begin
            if (open)
                close_window("cut");
            open = 1'b1;
            first_cycle = cycle;
            held_channel = channel;
            held_start = start;
            held_inv_first = inv_first;
            held_inv_end = inv_end;
            samples = 1;
            gaps = 0;
            marks = mark ? 1 : 0;
        end else if (open) begin
            if (valid) begin
                samples = samples + 1;
                marks = marks + (mark ? 1 : 0);
            end else
                gaps = gaps + 1;
        end else if (valid)
            stray = stray + 1;

        if (open && samples == 1024) begin
            close_window("done");
            open = 1'b0;
        end
    end

    final begin
        if (open)
            close_window("open");
        $fwrite(tb_rates.log, "stray %0s %0d\n", UNIT, stray);
        $fflush(tb_rates.log);
    end

endmodule

`default_nettype wire
