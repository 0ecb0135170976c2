`timescale 1ns/1ps
`default_nettype none

module tb_conditioner_scheduler;

    localparam integer MAX_TICKS = 1 << 17;
    localparam integer DRAIN = 16384;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // tick stream
    reg          tick_strobe = 1'b0;
    reg  [47:0]  tick_count = 48'd0;
    reg  [191:0] tick_samples = 192'd0;
    reg  [11:0]  tick_valid = 12'd0;

    // conditioners and buffers
    wire [11:0]  cond_strobe;
    wire [575:0] cond_count;
    wire [191:0] cond_samples;
    wire [11:0]  cond_valid;
    wire [10:0]  rd_addr;
    wire [203:0] rd_data;

    genvar c;
    generate
        for (c = 0; c < 12; c = c + 1) begin : channel
            channel_conditioner conditioner (
                .clk         (clk),
                .rst         (rst),
                .tick_strobe (tick_strobe),
                .tick_count  (tick_count),
                .tick_sample (tick_samples[16*c +: 16]),
                .tick_valid  (tick_valid[c]),
                .cond_strobe (cond_strobe[c]),
                .cond_count  (cond_count[48*c +: 48]),
                .cond_sample (cond_samples[16*c +: 16]),
                .cond_valid  (cond_valid[c])
            );

            overlap_buffer buffer (
                .clk          (clk),
                .cond_strobe  (cond_strobe[c]),
                .cond_address (cond_count[48*c +: 11]),
                .cond_valid   (cond_valid[c]),
                .cond_sample  (cond_samples[16*c +: 16]),
                .rd_addr      (rd_addr),
                .rd_data      (rd_data[17*c +: 17])
            );
        end
    endgenerate

    // scheduler
    wire        win_valid;
    wire        win_first;
    wire [15:0] win_sample;
    wire [3:0]  win_channel;
    wire [47:0] win_start;
    wire [10:0] win_inv_first;
    wire [10:0] win_inv_end;
    wire        hop_overrun;

    overlap_scheduler scheduler (
        .clk           (clk),
        .rst           (rst),
        .cond_strobe   (cond_strobe[0]),
        .cond_count    (cond_count[47:0]),
        .cond_valid    (cond_valid),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_sample    (win_sample),
        .win_channel   (win_channel),
        .win_start     (win_start),
        .win_inv_first (win_inv_first),
        .win_inv_end   (win_inv_end),
        .hop_overrun   (hop_overrun)
    );

    // stimulus
    reg [251:0] tick_data [0:MAX_TICKS-1];
    reg [15:0]  tick_gap  [0:MAX_TICKS-1];
    string      directory;
    integer     ticks, delay, index, errors;
    integer     cond_file, win_file, status_file;

    initial begin
        errors = 0;
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("ticks=%d", ticks) ||
            !$value$plusargs("delay=%d", delay))
            $fatal(1, "missing +dir, +ticks or +delay");
        if (ticks < 1 || ticks > MAX_TICKS)
            $fatal(1, "tick count %0d out of range", ticks);
        $readmemh({directory, "/tick_data.mem"}, tick_data, 0, ticks - 1);
        $readmemh({directory, "/tick_gap.mem"}, tick_gap, 0, ticks - 1);
        cond_file = $fopen({directory, "/cond.out"}, "w");
        win_file = $fopen({directory, "/win.out"}, "w");

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (delay) @(posedge clk);

        // every input field carries junk between ticks
        for (index = 0; index < ticks; index = index + 1) begin
            tick_strobe  <= 1'b1;
            tick_count   <= tick_data[index][251:204];
            tick_samples <= tick_data[index][203:12];
            tick_valid   <= tick_data[index][11:0];
            @(posedge clk);
            repeat (tick_gap[index] - 1) begin
                tick_strobe  <= 1'b0;
                tick_count   <= {$urandom, $urandom};
                tick_samples <= {6{$urandom}};
                tick_valid   <= $urandom;
                @(posedge clk);
            end
        end
        tick_strobe <= 1'b0;
        repeat (DRAIN) @(posedge clk);

        if (window_left != 0) begin
            $display("ERROR: the stream ends inside a window");
            errors = errors + 1;
        end
        $fclose(cond_file);
        $fclose(win_file);
        status_file = $fopen({directory, "/status.out"}, "w");
        $fwrite(status_file, "errors %0d\n", errors);
        $fclose(status_file);
        $display("conditioner_scheduler: %0d ticks, %0d windows, %0d protocol errors",
                 ticks, windows_seen, errors);
        $finish;
    end

    // records
    always @(posedge clk)
        if (!rst) begin
            if (cond_strobe[0])
                $fwrite(cond_file, "%h %h %h\n", cond_count[47:0], cond_samples, cond_valid);
            if (win_valid)
                $fwrite(win_file, "%h %h %h %h %h %h\n", win_first, win_channel, win_start,
                        win_inv_first, win_inv_end, win_sample);
        end

    // lockstep of the twelve conditioners
    integer k;
    always @(posedge clk)
        if (!rst)
            for (k = 1; k < 12; k = k + 1)
                if (cond_strobe[k] != cond_strobe[0] ||
                    (cond_strobe[0] && cond_count[48*k +: 48] != cond_count[47:0])) begin
                    $display("ERROR: conditioner %0d out of step at %0t", k, $time);
                    errors = errors + 1;
                end

    // window length and grid
    integer    window_left = 0;
    integer    windows_seen = 0;
    reg [63:0] cycle = 0;
    reg [63:0] grid_origin = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (hop_overrun) begin
                $display("ERROR: hop_overrun at %0t", $time);
                errors = errors + 1;
            end
            if (win_first && !win_valid) begin
                $display("ERROR: win_first without win_valid at %0t", $time);
                errors = errors + 1;
            end
            if (win_valid && win_first) begin
                if (window_left != 0) begin
                    $display("ERROR: window cut short at %0t", $time);
                    errors = errors + 1;
                end
                if (windows_seen == 0)
                    grid_origin = cycle;
                else if ((cycle - grid_origin) % 1024 != 0) begin
                    $display("ERROR: window off the 1,024-cycle grid at %0t", $time);
                    errors = errors + 1;
                end
                windows_seen = windows_seen + 1;
                window_left = 1023;
            end else if (win_valid) begin
                if (window_left == 0) begin
                    $display("ERROR: win_valid outside a window at %0t", $time);
                    errors = errors + 1;
                end else
                    window_left = window_left - 1;
            end else if (window_left != 0) begin
                $display("ERROR: gap inside a window at %0t", $time);
                errors = errors + 1;
                window_left = 0;
            end
        end
    end

endmodule

`default_nettype wire
