`timescale 1ns/1ps
`default_nettype none

module tb_noise;

`include "plc_params.vh"

    localparam integer MAX_WINDOWS = 4096;
    localparam integer MAX_HOLDS = 4096;
    localparam integer Y_LATENCY = 74;
    localparam integer DONE_LATENCY = 1098;
    localparam integer DRAIN = 3072;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         fft_valid = 1'b0;
    reg         fft_first = 1'b0;
    reg  [17:0] fft_re = 18'd0;
    reg  [17:0] fft_im = 18'd0;
    reg  [3:0]  fft_channel = 4'd0;
    reg  [47:0] fft_start = 48'd0;
    reg  [10:0] fft_inv_first = 11'd0;
    reg  [10:0] fft_inv_end = 11'd0;
    reg  [2:0]  fft_alpha = 3'd0;
    reg  [7:0]  fft_epoch_hops = 8'd0;
    reg  [11:0] fft_mask_ratio = 12'd0;
    reg  [11:0] fft_hold_hops = 12'd0;
    reg         hold_strobe = 1'b0;
    reg  [3:0]  hold_channel = 4'd0;
    reg  [1:0]  hold_mode = 2'd0;

    // settings of the case, reset values unless it sets its own, driven only with fft_first
    reg  [2:0]  alpha = ALPHA[2:0];
    reg  [7:0]  epoch_hops = EPOCH_HOPS[7:0];
    reg  [11:0] mask_ratio = MASK_RATIO[11:0];
    reg  [11:0] hold_hops = HOLD_HOPS[11:0];
    integer     value;

    initial begin
        if ($value$plusargs("alpha=%d", value)) alpha = value;
        if ($value$plusargs("epoch_hops=%d", value)) epoch_hops = value;
        if ($value$plusargs("mask_ratio=%d", value)) mask_ratio = value;
        if ($value$plusargs("hold_hops=%d", value)) hold_hops = value;
    end

    wire         y_valid;
    wire         y_first;
    wire [17:0]  y_re;
    wire [17:0]  y_im;
    wire [3:0]   y_channel;
    wire [47:0]  y_start;
    wire [10:0]  y_inv_first;
    wire [10:0]  y_inv_end;
    wire         y_done;
    wire [191:0] y_norm;

    noise_estimator dut (
        .clk           (clk),
        .rst           (rst),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_channel   (fft_channel),
        .fft_start     (fft_start),
        .fft_inv_first (fft_inv_first),
        .fft_inv_end   (fft_inv_end),
        .hold_strobe   (hold_strobe),
        .hold_channel  (hold_channel),
        .hold_mode     (hold_mode),
        .alpha         (fft_alpha),
        .epoch_hops    (fft_epoch_hops),
        .mask_ratio    (fft_mask_ratio),
        .hold_hops     (fft_hold_hops),
        .y_valid       (y_valid),
        .y_first       (y_first),
        .y_re          (y_re),
        .y_im          (y_im),
        .y_channel     (y_channel),
        .y_start       (y_start),
        .y_inv_first   (y_inv_first),
        .y_inv_end     (y_inv_end),
        .y_done        (y_done),
        .y_norm        (y_norm)
    );

    // stimulus
    reg [39:0] bin_mem  [0:MAX_WINDOWS*1024-1];
    reg [75:0] head_mem [0:MAX_WINDOWS-1];
    reg [35:0] schedule [0:MAX_WINDOWS-1];
    reg [39:0] hold_mem [0:MAX_HOLDS-1];
    string     directory;
    integer    windows, holds, delay, sent, held, errors;
    integer    y_file, norm_file, head_file, status_file;
    reg [63:0] elapsed, index, position, slot;

    initial begin
        errors = 0;
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("windows=%d", windows) ||
            !$value$plusargs("holds=%d", holds) || !$value$plusargs("delay=%d", delay))
            $fatal(1, "missing +dir, +windows, +holds or +delay");
        if (windows < 1 || windows > MAX_WINDOWS || holds < 0 || holds > MAX_HOLDS)
            $fatal(1, "window count %0d or hold count %0d out of range", windows, holds);
        $readmemh({directory, "/schedule.mem"}, schedule, 0, windows - 1);
        $readmemh({directory, "/head.mem"}, head_mem, 0, windows - 1);
        $readmemh({directory, "/bin.mem"}, bin_mem, 0, 1024 * windows - 1);
        if (holds > 0)
            $readmemh({directory, "/hold.mem"}, hold_mem, 0, holds - 1);
        y_file = $fopen({directory, "/y.out"}, "w");
        norm_file = $fopen({directory, "/norm.out"}, "w");
        head_file = $fopen({directory, "/head.out"}, "w");

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (delay) @(posedge clk);

        // windows on their slots and detections at their cycles, junk on every input outside them
        sent = 0;
        held = 0;
        elapsed = 0;
        while (sent < windows || held < holds) begin
            slot = elapsed / 1024;
            position = elapsed % 1024;
            if (sent < windows && slot == {44'd0, schedule[sent][35:16]}) begin
                index = {48'd0, schedule[sent][15:0]};
                fft_valid <= 1'b1;
                fft_first <= position == 0;
                {fft_re, fft_im} <= {bin_mem[index * 1024 + position][37:20],
                                     bin_mem[index * 1024 + position][17:0]};
                if (position == 0) begin
                    {fft_channel, fft_start, fft_inv_first, fft_inv_end} <=
                        {head_mem[index][75:24], head_mem[index][22:12], head_mem[index][10:0]};
                    {fft_alpha, fft_epoch_hops, fft_mask_ratio, fft_hold_hops} <=
                        {alpha, epoch_hops, mask_ratio, hold_hops};
                end else begin
                    {fft_channel, fft_start, fft_inv_first, fft_inv_end} <= {$urandom, $urandom, $urandom};
                    {fft_alpha, fft_epoch_hops, fft_mask_ratio, fft_hold_hops} <= $urandom;
                end
                if (position == 1023)
                    sent = sent + 1;
            end else begin
                fft_valid <= 1'b0;
                fft_first <= 1'b0;
                {fft_re, fft_im} <= {$urandom, $urandom};
                {fft_channel, fft_start, fft_inv_first, fft_inv_end} <= {$urandom, $urandom, $urandom};
                {fft_alpha, fft_epoch_hops, fft_mask_ratio, fft_hold_hops} <= $urandom;
            end
            if (held < holds && elapsed == {32'd0, hold_mem[held][39:8]}) begin
                hold_strobe  <= 1'b1;
                hold_channel <= hold_mem[held][7:4];
                hold_mode    <= hold_mem[held][1:0];
                held = held + 1;
            end else begin
                hold_strobe  <= 1'b0;
                hold_channel <= $urandom;
                hold_mode    <= $urandom;
            end
            @(posedge clk);
            elapsed = elapsed + 1;
        end
        fft_valid <= 1'b0;
        fft_first <= 1'b0;
        hold_strobe <= 1'b0;
        repeat (DRAIN) @(posedge clk);

        if (pending != 0 || window_left != 0) begin
            $display("ERROR: %0d windows still in flight at the end", pending);
            errors = errors + 1;
        end
        $fclose(y_file);
        $fclose(norm_file);
        $fclose(head_file);
        status_file = $fopen({directory, "/status.out"}, "w");
        $fwrite(status_file, "errors %0d\n", errors);
        $fclose(status_file);
        $display("noise: %0d windows sent, %0d received, %0d detections, %0d protocol errors",
                 windows, received, holds, errors);
        $finish;
    end

    // records
    always @(posedge clk)
        if (!rst) begin
            if (y_valid)
                $fwrite(y_file, "%h %h %h\n", y_first, y_re, y_im);
            if (y_valid && y_first)
                $fwrite(head_file, "%h %h %h %h\n", y_channel, y_start, y_inv_first, y_inv_end);
            if (y_done)
                $fwrite(norm_file, "%h %h %h %h\n", y_norm[47:0], y_norm[95:48], y_norm[143:96],
                        y_norm[191:144]);
        end

    // fixed latencies and 1,024 consecutive cycles per window
    reg [63:0] cycle = 0;
    reg [63:0] first_cycle [0:MAX_WINDOWS-1];
    integer    written = 0;
    integer    received = 0;
    integer    done_seen = 0;
    integer    pending = 0;
    integer    window_left = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (fft_valid && fft_first) begin
                first_cycle[written % MAX_WINDOWS] = cycle;
                written = written + 1;
                pending = pending + 1;
            end
            if (y_first && !y_valid) begin
                $display("ERROR: y_first without y_valid at %0t", $time);
                errors = errors + 1;
            end
            if (y_done) begin
                if (done_seen >= received ||
                    cycle != first_cycle[done_seen % MAX_WINDOWS] + DONE_LATENCY) begin
                    $display("ERROR: y_done of window %0d at %0t, not %0d cycles after its fft_first",
                             done_seen, $time, DONE_LATENCY);
                    errors = errors + 1;
                end
                done_seen = done_seen + 1;
                pending = pending - 1;
            end
            if (y_valid && y_first) begin
                if (received >= written || cycle != first_cycle[received % MAX_WINDOWS] + Y_LATENCY) begin
                    $display("ERROR: y_first of window %0d at %0t, not %0d cycles after its fft_first",
                             received, $time, Y_LATENCY);
                    errors = errors + 1;
                end
                if (window_left != 0) begin
                    $display("ERROR: output window cut short at %0t", $time);
                    errors = errors + 1;
                end
                received = received + 1;
                window_left = 1023;
            end else if (y_valid) begin
                if (window_left == 0) begin
                    $display("ERROR: y_valid outside a window at %0t", $time);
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
