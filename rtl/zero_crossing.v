`default_nettype none

module zero_crossing (
    input  wire         clk,
    input  wire         rst,
    input  wire   [2:0] zc_in,
    input  wire         tick_strobe,
    input  wire  [47:0] tick_count,
    input  wire   [5:0] tick_phase,
    input  wire   [7:0] zc_glitch,

    output reg  [161:0] zc_latest,
    output reg  [161:0] zc_previous,
    output reg    [2:0] zc_latest_valid,
    output reg    [2:0] zc_previous_valid,
    output wire   [2:0] zc_missing
);

    localparam [15:0] MISSING_TICKS = 16'd50000;

    // the first tick after reset stands for a crossing, and every later one counts
    reg counting;
    wire counted_tick = tick_strobe & counting;

    always @(posedge clk)
        if (rst)
            counting <= 1'b0;
        else if (tick_strobe)
            counting <= 1'b1;

    wire [2:0] zc_sync;

    sync_bits #(
        .WIDTH(3)
    ) zc_synchronizer (
        .clk(clk),
        .rst(rst),
        .in(zc_in),
        .out(zc_sync)
    );

    // The inputs are delayed one cycle behind the synchronizer to match the registered tick
    // set, so every crossing keeps the stamp it had with the unregistered tick stream.
    reg [2:0] zc_late;

    always @(posedge clk)
        if (rst)
            zc_late <= 3'd0;
        else
            zc_late <= zc_sync;

    // synchronizer and delay hold their reset value for three cycles
    reg [1:0] fill;

    always @(posedge clk)
        if (rst)
            fill <= 2'd0;
        else if (fill != 2'd3)
            fill <= fill + 1'b1;

    genvar phase;
    generate
        for (phase = 0; phase < 3; phase = phase + 1) begin : phases
            reg [7:0] stable;
            reg       primed, level, level_delayed, rising;
            reg [15:0] silent;

            // deglitch, a zc_glitch of 0 acts as 1
            // After a reset the first stable level is taken as it is, without an edge, so an
            // input held high across the reset is not stamped as a crossing.
            always @(posedge clk)
                if (rst) begin
                    stable <= 8'd0;
                    primed <= 1'b0;
                    level <= 1'b0;
                    level_delayed <= 1'b0;
                    rising <= 1'b0;
                end else if (!primed) begin
                    if (fill != 2'd3 || zc_late[phase] != level) begin
                        stable <= 8'd0;
                        level <= zc_late[phase];
                    end else if (stable + 1'b1 >= zc_glitch) begin
                        stable <= 8'd0;
                        primed <= 1'b1;
                    end else
                        stable <= stable + 1'b1;
                    level_delayed <= zc_late[phase];
                end else begin
                    if (zc_late[phase] == level)
                        stable <= 8'd0;
                    else if (stable + 1'b1 >= zc_glitch) begin
                        stable <= 8'd0;
                        level <= zc_late[phase];
                    end else
                        stable <= stable + 1'b1;
                    level_delayed <= level;
                    rising <= level & ~level_delayed;
                end

            always @(posedge clk)
                if (rst) begin
                    zc_latest[54*phase +: 54] <= 54'd0;
                    zc_previous[54*phase +: 54] <= 54'd0;
                    zc_latest_valid[phase] <= 1'b0;
                    zc_previous_valid[phase] <= 1'b0;
                end else if (rising) begin
                    zc_latest[54*phase +: 54] <= {tick_count, tick_phase};
                    zc_previous[54*phase +: 54] <= zc_latest[54*phase +: 54];
                    zc_latest_valid[phase] <= 1'b1;
                    zc_previous_valid[phase] <= zc_latest_valid[phase];
                end

            // ticks since the last crossing, saturating
            always @(posedge clk)
                if (rst)
                    silent <= 16'd0;
                else if (rising)
                    silent <= 16'd0;
                else if (counted_tick && silent != MISSING_TICKS)
                    silent <= silent + 1'b1;

            // the tick being issued already counts, so a copy taken with it sees it
            assign zc_missing[phase] = (silent == MISSING_TICKS) |
                                       (counted_tick & (silent == MISSING_TICKS - 1'b1));
        end
    endgenerate

endmodule
