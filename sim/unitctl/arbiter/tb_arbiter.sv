`timescale 1ns/1ps
`default_nettype none

module tb_arbiter #(
    parameter integer TICK_CYCLES = 50
);

    localparam integer DET_DELAY = 40 * TICK_CYCLES;
    localparam integer CHANNEL_SPACING = 1024;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // stimulus
    reg   [3:0]   det_done = 4'd0;
    reg   [3:0]   det_hit = 4'd0;
    reg   [15:0]  det_channel = 16'd0;
    reg   [191:0] det_start = 192'd0;
    reg   [39:0]  det_lag = 40'd0;
    reg   [23:0]  det_frac = 24'd0;
    reg   [127:0] det_metric = 128'd0;
    reg           tick_strobe = 1'b0;
    reg   [47:0]  tick_count = 48'd0;
    reg   [2:0]   zc = 3'd0;
    reg   [2:0]   adc_live = 3'b111;
    reg   [11:0]  merge_tol = 12'd150;
    reg   [15:0]  zc_adc_latency = 16'd1100;
    reg   [7:0]   zc_glitch = 8'd16;
    reg           evt_ready = 1'b0;

    wire [161:0] zc_latest;
    wire [161:0] zc_previous;
    wire [2:0]   zc_latest_valid;
    wire [2:0]   zc_previous_valid;
    wire [2:0]   zc_missing;

    wire        registered_strobe;
    wire [47:0] registered_count;
    wire [5:0]  registered_phase;
    wire        registered_hop;

    tick_register tick_set (
        .clk         (clk),
        .rst         (rst),
        .tick_strobe (tick_strobe),
        .tick_count  (tick_count),
        .strobe      (registered_strobe),
        .count       (registered_count),
        .phase       (registered_phase),
        .hop         (registered_hop)
    );

    zero_crossing crossings (
        .clk               (clk),
        .rst               (rst),
        .zc_in             (zc),
        .tick_strobe       (registered_strobe),
        .tick_count        (registered_count),
        .tick_phase        (registered_phase),
        .zc_glitch         (zc_glitch),
        .zc_latest         (zc_latest),
        .zc_previous       (zc_previous),
        .zc_latest_valid   (zc_latest_valid),
        .zc_previous_valid (zc_previous_valid),
        .zc_missing        (zc_missing)
    );

    wire         hold_strobe;
    wire [3:0]   hold_channel;
    wire [1:0]   hold_mode;
    wire [15:0]  drop_count;
    wire         evt_valid;
    wire [1:0]   evt_mode;
    wire [3:0]   evt_channel;
    wire [11:0]  evt_mask;
    wire [2:0]   evt_flags;
    wire [11:0]  evt_live;
    wire [1:0]   evt_phase;
    wire [31:0]  evt_metric;
    wire [55:0]  evt_first;
    wire [55:0]  evt_last;
    wire [31:0]  evt_relative;
    wire [55:0]  evt_time;
    wire [671:0] evt_times;
    wire [383:0] evt_metrics;

    event_arbiter dut (
        .clk               (clk),
        .rst               (rst),
        .det_done          (det_done),
        .det_hit           (det_hit),
        .det_channel       (det_channel),
        .det_start         (det_start),
        .det_lag           (det_lag),
        .det_frac          (det_frac),
        .det_metric        (det_metric),
        .tick_hop          (registered_hop),
        .tick_count        (registered_count),
        .zc_latest         (zc_latest),
        .zc_previous       (zc_previous),
        .zc_latest_valid   (zc_latest_valid),
        .zc_previous_valid (zc_previous_valid),
        .zc_missing        (zc_missing),
        .adc_live          (adc_live),
        .merge_tol         (merge_tol),
        .zc_adc_latency    (zc_adc_latency),
        .zc_glitch         (zc_glitch),
        .hold_strobe       (hold_strobe),
        .hold_channel      (hold_channel),
        .hold_mode         (hold_mode),
        .drop_count        (drop_count),
        .evt_valid         (evt_valid),
        .evt_ready         (evt_ready),
        .evt_mode          (evt_mode),
        .evt_channel       (evt_channel),
        .evt_mask          (evt_mask),
        .evt_flags         (evt_flags),
        .evt_live          (evt_live),
        .evt_phase         (evt_phase),
        .evt_metric        (evt_metric),
        .evt_first         (evt_first),
        .evt_last          (evt_last),
        .evt_relative      (evt_relative),
        .evt_time          (evt_time),
        .evt_times         (evt_times),
        .evt_metrics       (evt_metrics)
    );

    // stimulus file
    integer windows;
    longint last_tick;
    longint start_tick;
    integer det_window [$];
    integer det_channel_of [$];
    integer det_hits [$];
    integer det_lags [$];
    integer det_fracs [$];
    longint det_metrics [$];
    integer zc_phase [$];
    longint zc_tick [$];
    integer zc_cycles [$];
    longint live_tick [$];
    integer live_value [$];
    integer change_hit [$];
    integer change_delay [$];
    integer change_value [$];

    task automatic read_stimulus(input string path);
        integer file;
        integer status;
        string  line;
        string  kind;
        integer values [0:13];
        longint metrics [0:3];
        integer merge, latency, glitch, tick_cycles;
        integer k;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("FAIL cannot open %s", path);
                $finish;
            end
            while (!$feof(file)) begin
                status = $fgets(line, file);
                if (status == 0)
                    break;
                kind = line.substr(0, 0);
                if (kind == "R") begin
                    status = $sscanf(line, "R %d %d %d %d %d %d %d", merge, latency, glitch, windows, last_tick,
                        start_tick, tick_cycles);
                    if (status != 7) begin
                        $display("FAIL unparsed line %s", line);
                        $finish;
                    end
                    if (tick_cycles != TICK_CYCLES) begin
                        $display("FAIL stimulus for %0d-cycle ticks on a bench of %0d", tick_cycles, TICK_CYCLES);
                        $finish;
                    end
                    merge_tol = merge[11:0];
                    zc_adc_latency = latency[15:0];
                    zc_glitch = glitch[7:0];
                end else if (kind == "D") begin
                    status = $sscanf(line, "D %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", values[0], values[1],
                        values[2], values[3], values[4], metrics[0], values[5], values[6], metrics[1], values[7],
                        values[8], metrics[2], values[9], values[10], metrics[3]);
                    if (status != 15) begin
                        $display("FAIL unparsed line %s", line);
                        $finish;
                    end
                    det_window.push_back(values[0]);
                    det_channel_of.push_back(values[1]);
                    det_hits.push_back(values[2]);
                    for (k = 0; k < 4; k = k + 1) begin
                        det_lags.push_back(values[3 + 2 * k]);
                        det_fracs.push_back(values[4 + 2 * k]);
                        det_metrics.push_back(metrics[k]);
                    end
                end else if (kind == "Z") begin
                    status = $sscanf(line, "Z %d %d %d", values[0], metrics[0], values[1]);
                    zc_phase.push_back(values[0]);
                    zc_tick.push_back(metrics[0]);
                    zc_cycles.push_back(values[1]);
                end else if (kind == "L") begin
                    status = $sscanf(line, "L %d %d", metrics[0], values[0]);
                    live_tick.push_back(metrics[0]);
                    live_value.push_back(values[0]);
                end else if (kind == "M") begin
                    status = $sscanf(line, "M %d %d %d", values[0], values[1], values[2]);
                    if (status != 3) begin
                        $display("FAIL unparsed line %s", line);
                        $finish;
                    end
                    change_hit.push_back(values[0]);
                    change_delay.push_back(values[1]);
                    change_value.push_back(values[2]);
                end else if (kind == "X") begin
                    $display("stimulus: %0d det groups, %0d crossings, %0d live changes", det_window.size(),
                        zc_phase.size(), live_tick.size());
                end else begin
                    $display("FAIL unparsed line %s", line);
                    $finish;
                end
            end
            $fclose(file);
            if (det_window.size() != windows * 12) begin
                $display("FAIL %0d det groups for %0d windows", det_window.size(), windows);
                $finish;
            end
        end
    endtask

    // Tick stream, one tick every TICK_CYCLES cycles, numbered from start_tick. Inputs change 1 ns
    // after the clock edge, because under Verilator a coroutine that assigns on the edge
    // itself races with the design.
    longint strobe_cycle [longint];
    reg     ticks_done = 1'b0;

    initial begin : ticks
        longint tick;
        wait (!rst);
        @(posedge clk);
        for (tick = 0; tick <= last_tick; tick = tick + 1) begin
            strobe_cycle[tick] = cycle;
            #1;
            tick_strobe = 1'b1;
            tick_count = 48'(start_tick + tick);
            @(posedge clk);
            #1 tick_strobe = 1'b0;
            repeat (TICK_CYCLES - 1) @(posedge clk);
        end
        ticks_done = 1'b1;
    end

    integer log;
    longint window_begin = 0;
    reg [2:0] latest_valid_seen = 3'd0;

    // detection groups of one window, channel c at DET_DELAY + 1024 c after the hop tick
    reg dets_done = 1'b0;

    initial begin : detections
        integer index;
        integer window;
        integer mode;
        longint hop;
        longint target;
        wait (!rst);
        for (index = 0; index < det_window.size(); index = index + 1) begin
            window = det_window[index];
            hop = 512 * window + 1023;
            while (!strobe_cycle.exists(hop)) @(posedge clk);
            target = strobe_cycle[hop] + DET_DELAY + CHANNEL_SPACING * det_channel_of[index];
            while (cycle < target)
                @(posedge clk);
            #1;
            det_done = 4'hF;
            det_hit = det_hits[index][3:0];
            for (mode = 0; mode < 4; mode = mode + 1) begin
                det_channel[4*mode +: 4] = det_channel_of[index][3:0];
                det_start[48*mode +: 48] = 48'(start_tick + 512 * window);
                det_lag[10*mode +: 10] = det_lags[4*index + mode][9:0];
                det_frac[6*mode +: 6] = det_fracs[4*index + mode][5:0];
                det_metric[32*mode +: 32] = det_metrics[4*index + mode][31:0];
            end
            if (det_channel_of[index] == 11)
                $fdisplay(log, "W %0d %0d %0d", window, window_begin, cycle);
            if (det_channel_of[index] == 0)
                window_begin = cycle;
            @(posedge clk);
            #1;
            det_done = 4'h0;
            det_hit = 4'h0;
        end
        dets_done = 1'b1;
    end

    // zero-crossing pins, changed so that the stamp reads the listed tick and cycles
    // The edge is read before the counter moves on it, so crossings of one cycle on several
    // phases rise together and a crossing of the next cycle waits for its own edge.
    initial begin : crossings_in
        integer index;
        longint now;
        wait (!rst);
        while (!strobe_cycle.exists(0)) @(posedge clk);
        index = 0;
        while (index < zc_phase.size()) begin
            @(posedge clk);
            now = cycle;
            if (now > strobe_cycle[0] + TICK_CYCLES * zc_tick[index] + zc_cycles[index] - zc_glitch - 3) begin
                $display("FAIL crossing %0d cannot be driven in time", index);
                $finish;
            end
            #1;
            while (index < zc_phase.size() &&
                   now == strobe_cycle[0] + TICK_CYCLES * zc_tick[index] + zc_cycles[index] - zc_glitch - 3) begin
                automatic integer pin = zc_phase[index];
                zc[pin] = 1'b1;
                fork
                    begin
                        repeat (200) @(posedge clk);
                        #1 zc[pin] = 1'b0;
                    end
                join_none
                index = index + 1;
            end
        end
    end

    // adc live level at the listed ticks
    initial begin : live_levels
        integer index;
        wait (!rst);
        for (index = 0; index < live_tick.size(); index = index + 1) begin
            while (!strobe_cycle.exists(live_tick[index])) @(posedge clk);
            #1 adc_live = live_value[index][2:0];
        end
    end

    // MERGE_TOL changes timed from the pop of a hit
    // The pop is read 1 ns into the cycle, so a change with no delay is on merge_tol in the
    // pop cycle itself, as a register write of the cycle before would be.
    initial begin : tolerance_writes
        integer hits;
        integer k;
        longint due [$];
        hits = 0;
        wait (!rst);
        for (k = 0; k < change_hit.size(); k = k + 1)
            due.push_back(-1);
        forever begin
            @(posedge clk);
            #1;
            if (dut.queue_pop && !dut.queue_head[93]) begin
                $fdisplay(log, "P %0d %0d", cycle, hits);
                for (k = 0; k < change_hit.size(); k = k + 1)
                    if (change_hit[k] == hits)
                        due[k] = cycle + change_delay[k];
                hits = hits + 1;
            end
            for (k = 0; k < change_hit.size(); k = k + 1)
                if (due[k] == cycle) begin
                    merge_tol = change_value[k][11:0];
                    $fdisplay(log, "T %0d %0d", cycle, change_value[k]);
                end
        end
    end

    // report sink with random back-pressure
    integer ready_delay = 0;

    always @(posedge clk) begin
        if (evt_valid && !evt_ready) begin
            if (ready_delay == 0) begin
                evt_ready <= 1'b1;
                ready_delay = $urandom_range(0, 220);
            end else
                ready_delay = ready_delay - 1;
        end else
            evt_ready <= 1'b0;
    end

    // the arbiter's next_mode flop against the lowest pending hit
    wire [1:0] lowest_pending = dut.pending_hits[0] ? 2'd0 : dut.pending_hits[1] ? 2'd1 :
                                dut.pending_hits[2] ? 2'd2 : 2'd3;

    always @(posedge clk)
        if (!rst && log != 0 && dut.next_mode !== lowest_pending)
            $fdisplay(log, "A %0d next_mode %0d hits %b", cycle, dut.next_mode, dut.pending_hits);

    // log of records, holds and stamps
    reg [161:0] latest_seen = 162'd0;

    always @(posedge clk) begin : monitor
        integer c;
        integer phase;
        string  line;
        if (evt_valid && evt_ready) begin
            line = $sformatf("E %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, evt_mode, evt_channel,
                evt_mask, evt_flags, evt_live, evt_phase, evt_metric, evt_first, evt_last, evt_relative, evt_time);
            for (c = 0; c < 12; c = c + 1)
                line = {line, $sformatf(" %0d", evt_times[56*c +: 56])};
            for (c = 0; c < 12; c = c + 1)
                line = {line, $sformatf(" %0d", evt_metrics[32*c +: 32])};
            $fdisplay(log, "%s", line);
        end
        if (hold_strobe)
            $fdisplay(log, "H %0d %0d %0d", cycle, hold_channel, hold_mode);
        for (phase = 0; phase < 3; phase = phase + 1)
            if (zc_latest[54*phase +: 54] != latest_seen[54*phase +: 54] || (zc_latest_valid[phase] &&
                !latest_valid_seen[phase]))
                $fdisplay(log, "S %0d %0d %0d %0d", cycle, phase, zc_latest[54*phase + 6 +: 48],
                    zc_latest[54*phase +: 6]);

        // hop ticks of the aligner and the crossing copy at the registered hop
        if (tick_strobe && tick_count[8:0] == 9'h1FF)
            $fdisplay(log, "J %0d %0d", cycle, tick_count);
        if (registered_hop) begin
            line = $sformatf("K %0d %0d %0d", cycle, registered_count, zc_missing);
            for (phase = 0; phase < 3; phase = phase + 1)
                line = {line, $sformatf(" %0d %0d %0d %0d %0d %0d", zc_previous_valid[phase],
                    zc_previous[54*phase + 6 +: 48], zc_previous[54*phase +: 6], zc_latest_valid[phase],
                    zc_latest[54*phase + 6 +: 48], zc_latest[54*phase +: 6])};
            $fdisplay(log, "%s", line);
        end
        latest_seen <= zc_latest;
        latest_valid_seen <= zc_latest_valid;
    end

    initial begin
        string path;
        string log_path;
        if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("log=%s", log_path)) begin
            $display("FAIL +stimulus= and +log= are required");
            $finish;
        end
        log = $fopen(log_path, "w");
        read_stimulus(path);
        repeat (5) @(posedge clk);
        #1 rst = 1'b0;

        wait (ticks_done && dets_done);
        repeat (200) @(posedge clk);
        $fdisplay(log, "DROP %0d", drop_count);
        $fdisplay(log, "END");
        $fclose(log);
        $finish;
    end

endmodule

`default_nettype wire
