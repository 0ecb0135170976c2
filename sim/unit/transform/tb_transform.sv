`timescale 1ns/1ps
`default_nettype none

module tb_transform;

`include "plc_params.vh"

    localparam integer MAX_WINDOWS = 4096;
    localparam integer LATENCY = 1074;
    localparam integer DRAIN = 3072;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         win_valid = 1'b0;
    reg         win_first = 1'b0;
    reg  [15:0] win_sample = 16'd0;
    reg  [3:0]  win_channel = 4'd0;
    reg  [47:0] win_start = 48'd0;
    reg  [10:0] win_inv_first = 11'd0;
    reg  [10:0] win_inv_end = 11'd0;
    reg  [127:0] thresh = 128'd0;
    reg  [2:0]  alpha = 3'd0;
    reg  [7:0]  epoch_hops = 8'd0;
    reg  [11:0] mask_ratio = 12'd0;
    reg  [11:0] hold_hops = 12'd0;

    // settings of the case, driven only with the first sample of a window
    reg  [162:0] settings = {THRESH_3[31:0], THRESH_2[31:0], THRESH_1[31:0], THRESH_0[31:0],
                             ALPHA[2:0], EPOCH_HOPS[7:0], MASK_RATIO[11:0], HOLD_HOPS[11:0]};
    integer      value;

    initial begin
        if ($value$plusargs("thresh0=%d", value)) settings[66:35] = value;
        if ($value$plusargs("thresh1=%d", value)) settings[98:67] = value;
        if ($value$plusargs("thresh2=%d", value)) settings[130:99] = value;
        if ($value$plusargs("thresh3=%d", value)) settings[162:131] = value;
        if ($value$plusargs("alpha=%d", value)) settings[34:32] = value;
        if ($value$plusargs("epoch_hops=%d", value)) settings[31:24] = value;
        if ($value$plusargs("mask_ratio=%d", value)) settings[23:12] = value;
        if ($value$plusargs("hold_hops=%d", value)) settings[11:0] = value;
    end

    wire        fft_valid;
    wire        fft_first;
    wire [17:0] fft_re;
    wire [17:0] fft_im;
    wire [3:0]  fft_channel;
    wire [47:0] fft_start;
    wire [10:0] fft_inv_first;
    wire [10:0] fft_inv_end;
    wire [127:0] fft_thresh;
    wire [2:0]  fft_alpha;
    wire [7:0]  fft_epoch_hops;
    wire [11:0] fft_mask_ratio;
    wire [11:0] fft_hold_hops;

    forward_transform dut (
        .clk           (clk),
        .rst           (rst),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_sample    (win_sample),
        .win_channel   (win_channel),
        .win_start     (win_start),
        .win_inv_first (win_inv_first),
        .win_inv_end   (win_inv_end),
        .thresh        (thresh),
        .alpha         (alpha),
        .epoch_hops    (epoch_hops),
        .mask_ratio    (mask_ratio),
        .hold_hops     (hold_hops),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_channel   (fft_channel),
        .fft_start     (fft_start),
        .fft_inv_first (fft_inv_first),
        .fft_inv_end   (fft_inv_end),
        .fft_thresh    (fft_thresh),
        .fft_alpha     (fft_alpha),
        .fft_epoch_hops(fft_epoch_hops),
        .fft_mask_ratio(fft_mask_ratio),
        .fft_hold_hops (fft_hold_hops)
    );

    // stimulus
    reg [15:0] sample_mem [0:MAX_WINDOWS*1024-1];
    reg [75:0] head_mem   [0:MAX_WINDOWS-1];
    reg [35:0] schedule   [0:MAX_WINDOWS-1];
    string     directory;
    integer    windows, delay, sent, position, errors;
    integer    fft_file, head_file, status_file;
    reg [63:0] slot, index;

    initial begin
        errors = 0;
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("windows=%d", windows) ||
            !$value$plusargs("delay=%d", delay))
            $fatal(1, "missing +dir, +windows or +delay");
        if (windows < 1 || windows > MAX_WINDOWS)
            $fatal(1, "window count %0d out of range", windows);
        $readmemh({directory, "/schedule.mem"}, schedule, 0, windows - 1);
        $readmemh({directory, "/head.mem"}, head_mem, 0, windows - 1);
        $readmemh({directory, "/sample.mem"}, sample_mem, 0, 1024 * windows - 1);
        fft_file = $fopen({directory, "/fft.out"}, "w");
        head_file = $fopen({directory, "/head.out"}, "w");

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (delay) @(posedge clk);

        // windows on their slots, junk on every input outside them
        slot = 0;
        for (sent = 0; sent < windows; sent = sent + 1) begin
            while (slot < {44'd0, schedule[sent][35:16]}) begin
                repeat (1024) begin
                    win_valid   <= 1'b0;
                    win_first   <= 1'b0;
                    win_sample  <= $urandom;
                    win_channel <= $urandom;
                    win_start   <= {$urandom, $urandom};
                    {thresh, alpha, epoch_hops, mask_ratio, hold_hops} <= {6{$urandom}};
                    @(posedge clk);
                end
                slot = slot + 1;
            end
            index = {48'd0, schedule[sent][15:0]};
            for (position = 0; position < 1024; position = position + 1) begin
                win_valid  <= 1'b1;
                win_first  <= position == 0;
                win_sample <= sample_mem[index * 1024 + position];
                if (position == 0) begin
                    {win_channel, win_start, win_inv_first, win_inv_end} <=
                        {head_mem[index][75:24], head_mem[index][22:12], head_mem[index][10:0]};
                    {thresh, alpha, epoch_hops, mask_ratio, hold_hops} <= settings;
                end else begin
                    {win_channel, win_start, win_inv_first, win_inv_end} <= {$urandom, $urandom, $urandom};
                    {thresh, alpha, epoch_hops, mask_ratio, hold_hops} <= {6{$urandom}};
                end
                @(posedge clk);
            end
            slot = slot + 1;
        end
        win_valid <= 1'b0;
        win_first <= 1'b0;
        repeat (DRAIN) @(posedge clk);

        if (pending != 0 || window_left != 0) begin
            $display("ERROR: %0d windows still in flight at the end", pending);
            errors = errors + 1;
        end
        $fclose(fft_file);
        $fclose(head_file);
        status_file = $fopen({directory, "/status.out"}, "w");
        $fwrite(status_file, "errors %0d\n", errors);
        $fclose(status_file);
        $display("transform: %0d windows sent, %0d received, %0d protocol errors",
                 windows, received, errors);
        $finish;
    end

    // records
    always @(posedge clk)
        if (!rst) begin
            if (fft_valid)
                $fwrite(fft_file, "%h %h %h\n", fft_first, fft_re, fft_im);
            if (fft_valid && fft_first)
                $fwrite(head_file, "%h %h %h %h %h %h %h %h %h\n", fft_channel, fft_start, fft_inv_first,
                        fft_inv_end, fft_thresh, fft_alpha, fft_epoch_hops, fft_mask_ratio, fft_hold_hops);
        end

    // fixed latency and 1,024 consecutive cycles per window
    reg [63:0] cycle = 0;
    reg [63:0] first_cycle [0:MAX_WINDOWS-1];
    integer    written = 0;
    integer    received = 0;
    integer    pending = 0;
    integer    window_left = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (win_valid && win_first) begin
                first_cycle[written % MAX_WINDOWS] = cycle;
                written = written + 1;
                pending = pending + 1;
            end
            if (fft_first && !fft_valid) begin
                $display("ERROR: fft_first without fft_valid at %0t", $time);
                errors = errors + 1;
            end
            if (fft_valid && fft_first) begin
                if (pending == 0 || cycle != first_cycle[received % MAX_WINDOWS] + LATENCY) begin
                    $display("ERROR: fft_first of window %0d at %0t, not %0d cycles after its win_first",
                             received, $time, LATENCY);
                    errors = errors + 1;
                end
                if (window_left != 0) begin
                    $display("ERROR: output window cut short at %0t", $time);
                    errors = errors + 1;
                end
                received = received + 1;
                pending = pending - 1;
                window_left = 1023;
            end else if (fft_valid) begin
                if (window_left == 0) begin
                    $display("ERROR: fft_valid outside a window at %0t", $time);
                    errors = errors + 1;
                end else
                    window_left = window_left - 1;
            end else if (window_left != 0) begin
                $display("ERROR: gap inside an output window at %0t", $time);
                errors = errors + 1;
                window_left = 0;
            end
        end
    end

endmodule

`default_nettype wire
