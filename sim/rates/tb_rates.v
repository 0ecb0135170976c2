`timescale 1ps/1ps
`default_nettype none

module tb_rates;

    tb_top bench ();

    wire clk = bench.dut.clk_dsp;

    reg [63:0]      cycle;
    reg [8*256-1:0] directory;
    reg [8*256-1:0] path;
    integer         log;

    initial begin
        cycle = 64'd0;
        directory = 0;
        if (!$value$plusargs("scenario=%s", directory)) begin
            $display("tb_rates: +scenario=<directory> is required");
            $fatal(1);
        end
        path = 0;
        $sformat(path, "%0s/rates.txt", directory);
        log = $fopen(path, "w");
        if (log == 0) begin
            $display("tb_rates: cannot open %0s", path);
            $fatal(1);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 64'd1;
        if (cycle == 64'd1000)
            $fwrite(log, "clock %0d %0.0f\n", cycle, $realtime);
    end

    // window streams of the signal path
    window_monitor #(.UNIT("window")) window_stream (
        .clk       (clk),
        .cycle     (cycle),
        .valid     (bench.dut.core.win_valid),
        .first     (bench.dut.core.win_first),
        .channel   (bench.dut.core.win_channel),
        .start     (bench.dut.core.win_start),
        .inv_first (bench.dut.core.win_inv_first),
        .inv_end   (bench.dut.core.win_inv_end),
        .mark      (1'b0)
    );

    window_monitor #(.UNIT("spectrum")) spectrum_stream (
        .clk       (clk),
        .cycle     (cycle),
        .valid     (bench.dut.core.fft_valid),
        .first     (bench.dut.core.fft_first),
        .channel   (bench.dut.core.fft_channel),
        .start     (bench.dut.core.fft_start),
        .inv_first (bench.dut.core.fft_inv_first),
        .inv_end   (bench.dut.core.fft_inv_end),
        .mark      (1'b0)
    );

    // the mark counts writes of the live noise average
    window_monitor #(.UNIT("weighted")) weighted_stream (
        .clk       (clk),
        .cycle     (cycle),
        .valid     (bench.dut.core.y_valid),
        .first     (bench.dut.core.y_first),
        .channel   (bench.dut.core.y_channel),
        .start     (bench.dut.core.y_start),
        .inv_first (bench.dut.core.y_inv_first),
        .inv_end   (bench.dut.core.y_inv_end),
        .mark      (bench.dut.core.noise.s10_write_live)
    );

    // correlators, the search mark counts the lags searched
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : correlator
            localparam [7:0] DIGIT = 8'd48 + m;

            window_monitor #(.UNIT({"input", DIGIT})) input_stream (
                .clk       (clk),
                .cycle     (cycle),
                .valid     (bench.dut.core.leaf_valid[m]),
                .first     (bench.dut.core.leaf_first[m]),
                .channel   (bench.dut.core.leaf_channel[4*m +: 4]),
                .start     (bench.dut.core.leaf_header[70*m+22 +: 48]),
                .inv_first (bench.dut.core.leaf_header[70*m+11 +: 11]),
                .inv_end   (bench.dut.core.leaf_header[70*m +: 11]),
                .mark      (1'b0)
            );

            window_monitor #(.UNIT({"product", DIGIT})) product_stream (
                .clk       (clk),
                .cycle     (cycle),
                .valid     (bench.dut.core.mode[m].correlator.z_valid),
                .first     (bench.dut.core.mode[m].correlator.z_first),
                .channel   (4'd0),
                .start     (48'd0),
                .inv_first (11'd0),
                .inv_end   (11'd0),
                .mark      (1'b0)
            );

            window_monitor #(.UNIT({"inverse", DIGIT})) inverse_stream (
                .clk       (clk),
                .cycle     (cycle),
                .valid     (bench.dut.core.mode[m].correlator.r_valid),
                .first     (bench.dut.core.mode[m].correlator.r_first),
                .channel   (4'd0),
                .start     (48'd0),
                .inv_first (11'd0),
                .inv_end   (11'd0),
                .mark      (1'b0)
            );

            window_monitor #(.UNIT({"search", DIGIT})) search_stream (
                .clk       (clk),
                .cycle     (cycle),
                .valid     (bench.dut.core.mode[m].correlator.peak.s1_valid),
                .first     (bench.dut.core.mode[m].correlator.peak.s1_first),
                .channel   (4'd0),
                .start     (48'd0),
                .inv_first (11'd0),
                .inv_end   (11'd0),
                .mark      (bench.dut.core.mode[m].correlator.peak.s1_allowed)
            );

            integer refine_busy;

            initial refine_busy = 0;

            always @(posedge clk) begin
                if (bench.dut.core.det_done[m])
                    $fwrite(log, "det %0d %0d %0d %h %0d %0d %0d %0d\n", m, cycle,
                            bench.dut.core.det_channel[4*m +: 4], bench.dut.core.det_start[48*m +: 48],
                            bench.dut.core.det_hit[m], bench.dut.core.det_lag[10*m +: 10],
                            $signed(bench.dut.core.det_frac[6*m +: 6]),
                            bench.dut.core.det_metric[32*m +: 32]);

                // a refinement restarted before its record left, or a norm with no window
                if (bench.dut.core.mode[m].correlator.peak_done &&
                        bench.dut.core.mode[m].correlator.refine.step != 8'd0)
                    $fwrite(log, "overflow refine%0d %0d\n", m, cycle);
                if (bench.dut.core.leaf_done[m] && !bench.dut.core.mode[m].correlator.window_open)
                    $fwrite(log, "overflow norm%0d %0d\n", m, cycle);

                if (bench.dut.core.mode[m].correlator.refine.step != 8'd0)
                    refine_busy = refine_busy + 1;
            end

            final $fwrite(log, "count refine_busy%0d %0d\n", m, refine_busy);
        end
    endgenerate

    // ready ticks written, hops accepted and dropped by the scheduler
    always @(posedge clk) begin
        if (bench.dut.core.scheduler.cond_strobe && bench.dut.core.scheduler.cond_count[8:0] == 9'd511)
            $fwrite(log, "ready %0d %h\n", cycle, bench.dut.core.scheduler.cond_count);
        if (bench.dut.core.scheduler.accept)
            $fwrite(log, "hop %0d %h\n", cycle, {bench.dut.core.scheduler.cond_count[47:9] - 39'd1, 9'd0});
        if (bench.dut.core.hop_overrun)
            $fwrite(log, "overflow hop %0d\n", cycle);
    end

    // Every buffer read must find its tick written and not yet overwritten, which
    // happens 2,048 ticks later. The write and read of one edge see the old word.
    reg [47:0] written;
    reg        written_any;
    reg [47:0] read_tick;
    integer    reads;
    integer    overruns;
    longint    margin;
    longint    margin_least;

    initial begin
        written_any = 1'b0;
        reads = 0;
        overruns = 0;
        margin_least = 64'sd1 << 40;
    end

    always @(posedge clk) begin
        if (bench.dut.core.scheduler.busy) begin
            read_tick = bench.dut.core.scheduler.hop_start + {38'd0, bench.dut.core.scheduler.slot};
            margin = $signed({16'd0, read_tick}) + 2047 - $signed({16'd0, written});
            reads = reads + 1;
            if (!written_any || written < read_tick || margin < 0) begin
                if (overruns < 10)
                    $fwrite(log, "overflow buffer %0d %0d %0d\n", cycle, read_tick, written);
                overruns = overruns + 1;
            end
            if (margin < margin_least)
                margin_least = margin;
        end
        if (bench.dut.core.cond_strobe[0]) begin
            written = bench.dut.core.scheduler.cond_count;
            written_any = 1'b1;
        end
    end

    // event arbiter
    // A window record still draining when the next one arrives is overwritten.
    integer queue_stall;
    integer queue_drops;
    integer event_stall;
    integer events_taken;
    integer report_stall;

    initial begin
        queue_stall = 0;
        queue_drops = 0;
        event_stall = 0;
        events_taken = 0;
        report_stall = 0;
    end

    always @(posedge clk) begin
        if (bench.dut.core.arbiter.queue_pop && bench.dut.core.arbiter.queue_head[93])
            $fwrite(log, "complete %0d %0d\n", cycle, bench.dut.core.arbiter.queue_head[86:48]);
        if (bench.dut.core.arbiter.group &&
                (bench.dut.core.arbiter.pending_hits != 4'd0 || bench.dut.core.arbiter.pending_marker))
            $fwrite(log, "overflow record %0d\n", cycle);
        if ((bench.dut.core.arbiter.pending_hits != 4'd0 || bench.dut.core.arbiter.pending_marker) &&
                bench.dut.core.arbiter.queue_full)
            queue_stall = queue_stall + 1;
        if (bench.dut.core.arbiter.drop_event)
            queue_drops = queue_drops + 1;
        if (bench.dut.core.evt_valid && !bench.dut.core.evt_ready)
            event_stall = event_stall + 1;
        if (bench.dut.core.evt_valid && bench.dut.core.evt_ready)
            events_taken = events_taken + 1;
        if (bench.dut.core.report_valid && !bench.dut.core.report_ready)
            report_stall = report_stall + 1;
    end

    // ring blocks dropped, with the cycle of every change
    reg [31:0] ring_dropped_seen;

    initial ring_dropped_seen = 32'd0;

    always @(posedge clk) begin
        if (bench.dut.core.ring_blocks_dropped != ring_dropped_seen)
            $fwrite(log, "ring %0d %0d\n", cycle, bench.dut.core.ring_blocks_dropped);
        ring_dropped_seen <= bench.dut.core.ring_blocks_dropped;
    end

    final begin
        $fwrite(log, "count buffer_reads %0d\n", reads);
        $fwrite(log, "count buffer_overruns %0d\n", overruns);
        $fwrite(log, "count buffer_margin %0d\n", margin_least);
        $fwrite(log, "count queue_stall %0d\n", queue_stall);
        $fwrite(log, "count queue_drops %0d\n", queue_drops);
        $fwrite(log, "count drop_count %0d\n", bench.dut.core.drop_count);
        $fwrite(log, "count event_stall %0d\n", event_stall);
        $fwrite(log, "count events_taken %0d\n", events_taken);
        $fwrite(log, "count report_stall %0d\n", report_stall);
        $fwrite(log, "count ring_blocks_dropped %0d\n", bench.dut.core.ring_blocks_dropped);
        $fwrite(log, "end %0d %0.0f\n", cycle, $realtime);
        $fflush(log);
    end

endmodule

`default_nettype wire
