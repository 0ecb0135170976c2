`timescale 1ns/1ps
`default_nettype none

module tb_conditioner_scheduler;

    localparam integer MAX_TICKS = 1 << 17;
    localparam integer MAX_WINDOWS = MAX_TICKS / 512;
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
    wire        win_blanked;
    wire        blank_counted;

    // blanker settings
    reg  [11:0] blank_enable;
    reg  [1:0]  blank_k;
    reg  [11:0] blank_t_min;
    reg  [5:0]  blank_hold;
    reg  [9:0]  blank_budget;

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
        .hop_overrun   (hop_overrun),
        .blank_enable  (blank_enable),
        .blank_k       (blank_k),
        .blank_t_min   (blank_t_min),
        .blank_hold    (blank_hold),
        .blank_budget  (blank_budget),
        .win_blanked   (win_blanked),
        .blank_counted (blank_counted)
    );

    // stimulus
    reg [251:0] tick_data [0:MAX_TICKS-1];
    reg [15:0]  tick_gap  [0:MAX_TICKS-1];
    reg [41:0]  settings  [0:MAX_WINDOWS-1];
    reg [1:0]   hop_write [0:MAX_WINDOWS-1];
    string      directory;
    integer     ticks, windows, delay, index, errors;
    integer     align_tick, overruns_allowed, hop_file;
    integer     aligns, align_next;
    reg [26:0]  align_list [0:15];
    integer     resets, reset_next;
    reg [39:0]  reset_list [0:15];
    reg [9:0]   grid_slot = 10'd0;
    integer     cond_file, win_file, blank_file, status_file;

    initial begin
        errors = 0;
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("ticks=%d", ticks) ||
            !$value$plusargs("windows=%d", windows) || !$value$plusargs("delay=%d", delay))
            $fatal(1, "missing +dir, +ticks, +windows or +delay");
        if (ticks < 1 || ticks > MAX_TICKS)
            $fatal(1, "tick count %0d out of range", ticks);
        if (windows < 1 || windows > MAX_WINDOWS || 512 * windows + 512 > ticks)
            $fatal(1, "window count %0d out of range", windows);
        $readmemh({directory, "/tick_data.mem"}, tick_data, 0, ticks - 1);
        $readmemh({directory, "/tick_gap.mem"}, tick_gap, 0, ticks - 1);
        $readmemh({directory, "/settings.mem"}, settings, 0, windows - 1);
        $readmemh({directory, "/hop_write.mem"}, hop_write, 0, windows - 1);
        if (!$value$plusargs("align=%d", align_tick))
            align_tick = -1;
        if (!$value$plusargs("aligns=%d", aligns))
            aligns = 0;
        if (aligns < 0 || aligns > 16)
            $fatal(1, "%0d aligned ticks, at most 16", aligns);
        if (aligns > 0)
            $readmemh({directory, "/align.mem"}, align_list, 0, aligns - 1);
        align_next = 0;
        if (!$value$plusargs("resets=%d", resets))
            resets = 0;
        if (resets < 0 || resets > 16)
            $fatal(1, "%0d resets, at most 16", resets);
        if (resets > 0)
            $readmemh({directory, "/reset.mem"}, reset_list, 0, resets - 1);
        reset_next = 0;
        overruns_allowed = $test$plusargs("overruns");
        hop_file = $fopen({directory, "/hop.out"}, "w");
        cond_file = $fopen({directory, "/cond.out"}, "w");
        win_file = $fopen({directory, "/win.out"}, "w");
        blank_file = $fopen({directory, "/blank.out"}, "w");
        {blank_enable, blank_k, blank_t_min, blank_hold, blank_budget} = settings[0];

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (delay) @(posedge clk);

        // every input field carries junk between ticks
        for (index = 0; index < ticks; index = index + 1) begin
            // The settings of window w change 32 ticks after window w - 1 is ready. Its read has
            // started by then and is still running, so a hop that does not hold its own settings fails.
            if (index % 512 == 31 && index >= 543 && index / 512 - 1 < windows &&
                    hop_write[index / 512 - 1] != 2'd1)
                {blank_enable, blank_k, blank_t_min, blank_hold, blank_budget} <=
                    settings[index / 512 - 1];

            // Send this tick just after a grid boundary, so that its hop waits most of a grid
            // period and the next hop, sent at 25-cycle ticks, is ready while it is read.
            if (index == align_tick)
                while (grid_slot != 10'd5) begin
                    tick_strobe <= 1'b0;
                    @(posedge clk);
                end
            // each listed tick waits for its grid slot, which sets the slot of its hop's accept
            if (align_next < aligns && index == align_list[align_next][26:10]) begin
                while (grid_slot != align_list[align_next][9:0]) begin
                    tick_strobe <= 1'b0;
                    @(posedge clk);
                end
                align_next = align_next + 1;
            end

            // A listed tick is held back for a clk_dsp reset at a chosen grid position, either
            // while the last hop streams (channel and slot) or once it has ended (idle periods
            // and slot). The ticks then resume at this one.
            if (reset_next < resets && index == reset_list[reset_next][39:20]) begin
                tick_strobe <= 1'b0;
                if (reset_list[reset_next][19:16] == 4'd0)
                    while (!(scheduler.busy && scheduler.channel_now == reset_list[reset_next][15:12] &&
                             grid_slot == reset_list[reset_next][9:0]))
                        @(posedge clk);
                else begin
                    while (!scheduler.busy)
                        @(posedge clk);
                    while (scheduler.busy)
                        @(posedge clk);
                    repeat (1024 * (reset_list[reset_next][19:16] - 1))
                        @(posedge clk);
                    while (grid_slot != reset_list[reset_next][9:0])
                        @(posedge clk);
                end
                rst <= 1'b1;
                repeat (4) @(posedge clk);
                rst <= 1'b0;
                reset_next = reset_next + 1;
            end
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
        $fclose(blank_file);
        $fclose(hop_file);
        status_file = $fopen({directory, "/status.out"}, "w");
        $fwrite(status_file, "errors %0d\nblank_counted %0d\n", errors, counted_total);
        $fclose(status_file);
        $display("conditioner_scheduler: %0d ticks, %0d windows, %0d counted blanks, %0d resets, %0d cycles of win_blanked without win_valid, %0d protocol errors",
                 ticks, windows_total, counted_total, reset_next, blanked_idle, errors);
        $finish;
    end

    // first cycle of a reset after the start
    reg  rst_last = 1'b1;
    wire reset_start = rst && !rst_last;

    always @(posedge clk)
        rst_last <= rst;

    // records
    // A reset after the start puts a line into the window and blank records, so that the
    // check can split them into runs.
    always @(posedge clk)
        if (!rst) begin
            if (cond_strobe[0])
                $fwrite(cond_file, "%h %h %h\n", cond_count[47:0], cond_samples, cond_valid);
            if (win_valid)
                $fwrite(win_file, "%h %h %h %h %h %h\n", win_first, win_channel, win_start,
                        win_inv_first, win_inv_end, win_sample);
        end else if (reset_start) begin
            $fwrite(win_file, "reset\n");
            $fwrite(hop_file, "reset %0d %0d %0d\n", scheduler.slot, scheduler.busy,
                    scheduler.channel_now);
        end

    // blanked positions and counted samples of every window
    reg [1023:0] blanked_mask = 0;
    reg [11:0]   counted_window = 0;
    integer      position = 0;
    integer      counted_total = 0;
    integer      blanked_idle = 0;

    // the count restarts at every reset, like BLANK_COUNT
    always @(posedge clk)
        if (reset_start) begin
            $fwrite(blank_file, "reset %0d\n", counted_total);
            counted_total = 0;
            position = 1024;
        end else if (!rst) begin
            if (blank_counted)
                counted_total = counted_total + 1;
            if (win_blanked && !win_valid)
                blanked_idle = blanked_idle + 1;
            if (blank_counted && !win_valid) begin
                $display("ERROR: blank_counted without win_valid at %0t", $time);
                errors = errors + 1;
            end
            if (win_valid && blank_counted && !win_blanked) begin
                $display("ERROR: blank_counted on a sample that was not blanked at %0t", $time);
                errors = errors + 1;
            end
            if (win_valid && win_blanked && win_sample != 16'd0) begin
                $display("ERROR: blanked sample %h is not zero at %0t", win_sample, $time);
                errors = errors + 1;
            end
            if (win_valid) begin
                if (win_first) begin
                    position = 0;
                    blanked_mask = 0;
                    counted_window = 0;
                end
                if (position < 1024) begin
                    blanked_mask[position] = win_blanked;
                    counted_window = counted_window + {11'd0, blank_counted};
                end
                if (position == 1023)
                    $fwrite(blank_file, "%h %h %h %h\n", win_channel, win_start, counted_window,
                            blanked_mask);
                position = position + 1;
            end
        end

    // hop starts from the ports
    // A hop starts in the first slot 1023 that is at least two cycles after the scheduler
    // registers its ready block end. hop_write stores the next settings one cycle before (1),
    // at (2) or one cycle after (3) the edge that ends that cycle and takes them.
    reg        block_seen = 1'b0;
    reg [63:0] edge_index = 0, ready_edge = 0, take_edge = 0;
    integer    ready_hop = -1, start_hop = -1;

    always @(posedge clk) begin
        edge_index = edge_index + 1;
        grid_slot <= rst ? 10'd0 : grid_slot + 10'd1;
        if (rst) begin
            block_seen = 1'b0;
            ready_hop = -1;
        end else begin
            if (cond_strobe[0] && cond_count[8:0] == 9'h1ff) begin
                if (block_seen) begin
                    ready_hop = cond_count[47:9] - 1;
                    ready_edge = edge_index;
                    $fwrite(hop_file, "ready %0d %0d\n", ready_hop, ready_edge);
                end
                block_seen = 1'b1;
            end

            if (ready_hop >= 0 && grid_slot == 10'd1022 && edge_index >= ready_edge + 2) begin
                start_hop = ready_hop;
                take_edge = edge_index + 1;
                ready_hop = -1;
            end

            if (start_hop >= 0 && start_hop < windows && hop_write[start_hop] != 2'd0) begin
                if (edge_index + 2 == take_edge + hop_write[start_hop])
                    {blank_enable, blank_k, blank_t_min, blank_hold, blank_budget} <=
                        settings[hop_write[start_hop] == 2'd1 ? start_hop : start_hop + 1];
                if (edge_index == take_edge + 1) begin
                    if (rd_addr != 11'(512 * start_hop))
                        begin
                            $display("ERROR: hop %0d did not present its first address at edge %0d",
                                     start_hop, take_edge);
                            errors = errors + 1;
                        end
                    else
                        $fwrite(hop_file, "write %0d %0d %0d\n", start_hop, hop_write[start_hop],
                                take_edge);
                end
            end
        end
    end

    // accepted hops, by the slot of the accepting cycle
    reg       pending_seen = 1'b0;
    reg [9:0] slot_seen = 10'd0;

    always @(posedge clk) begin
        if (!rst && scheduler.pending && !pending_seen)
            $fwrite(hop_file, "accept %0d\n", slot_seen);
        pending_seen <= !rst && scheduler.pending;
        slot_seen <= scheduler.slot;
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

    // look-ahead hop decode
    // The flops are read by name, which the netlist keeps, so this also runs on the netlist.
    wire slot_end = scheduler.slot == 10'd1023;
    wire hop_due  = slot_end && !(scheduler.busy && scheduler.channel_now != 4'd11) && scheduler.pending;

    always @(posedge clk)
        if (!rst && (scheduler.slot_last != slot_end || scheduler.next_hop != hop_due)) begin
            $display("ERROR: slot_last %b next_hop %b against slot %0d decode %b at %0t", scheduler.slot_last,
                     scheduler.next_hop, scheduler.slot, hop_due, $time);
            errors = errors + 1;
        end

    // window length and grid
    // The grid restarts with every reset. A window may be cut by a reset, and the first
    // valid sample after one must carry the first flag.
    integer    window_left = 0;
    integer    windows_seen = 0;
    integer    windows_total = 0;
    reg        first_due = 1'b1;
    reg [63:0] cycle = 0;
    reg [63:0] grid_origin = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset_start) begin
            window_left = 0;
            windows_seen = 0;
            first_due = 1'b1;
        end else if (!rst) begin
            if (win_valid && !win_first && first_due) begin
                $display("ERROR: valid sample before the first window flag after a reset at %0t", $time);
                errors = errors + 1;
                first_due = 1'b0;
            end
            if (win_valid && win_first)
                first_due = 1'b0;
            if (hop_overrun && overruns_allowed)
                $fwrite(hop_file, "overrun %0d\n", edge_index);
            else if (hop_overrun) begin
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
                windows_total = windows_total + 1;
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
