`timescale 1ns/1ps
`default_nettype none

module tb_correlator;

`include "plc_params.vh"

    localparam integer MAX_WINDOWS = 4096;
    localparam integer LATENCY = 2268;
    localparam integer DRAIN = 4096;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg          y_valid = 1'b0;
    reg          y_first = 1'b0;
    reg  [17:0]  y_re = 18'd0;
    reg  [17:0]  y_im = 18'd0;
    reg  [3:0]   y_channel = 4'd0;
    reg  [47:0]  y_start = 48'd0;
    reg  [10:0]  y_inv_first = 11'd0;
    reg  [10:0]  y_inv_end = 11'd0;
    reg  [127:0] y_thresh = 128'd0;
    reg          y_done = 1'b0;
    reg  [191:0] y_norm = 192'd0;

    // reset values unless the case sets its own, driven only with y_first
    reg  [127:0] thresholds = {THRESH_3[31:0], THRESH_2[31:0], THRESH_1[31:0], THRESH_0[31:0]};
    integer      value;

    initial begin
        if ($value$plusargs("thresh0=%d", value)) thresholds[31:0] = value;
        if ($value$plusargs("thresh1=%d", value)) thresholds[63:32] = value;
        if ($value$plusargs("thresh2=%d", value)) thresholds[95:64] = value;
        if ($value$plusargs("thresh3=%d", value)) thresholds[127:96] = value;
    end
    wire [3:0]   det_done;
    wire [3:0]   det_hit;
    wire [15:0]  det_channel;
    wire [191:0] det_start;
    wire [39:0]  det_lag;
    wire [23:0]  det_frac;
    wire [127:0] det_metric;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : mode
            mode_correlator #(.MODE(m)) correlator (
                .clk         (clk),
                .rst         (rst),
                .y_valid     (y_valid),
                .y_first     (y_first),
                .y_re        (y_re),
                .y_im        (y_im),
                .y_channel   (y_channel),
                .y_start     (y_start),
                .y_inv_first (y_inv_first),
                .y_inv_end   (y_inv_end),
                .y_thresh    (y_thresh[32*m +: 32]),
                .y_done      (y_done),
                .y_norm      (y_norm),
                .det_done    (det_done[m]),
                .det_hit     (det_hit[m]),
                .det_channel (det_channel[4*m +: 4]),
                .det_start   (det_start[48*m +: 48]),
                .det_lag     (det_lag[10*m +: 10]),
                .det_frac    (det_frac[6*m +: 6]),
                .det_metric  (det_metric[32*m +: 32])
            );
        end
    endgenerate

    // stimulus
    reg [39:0]  bin_mem  [0:MAX_WINDOWS*1024-1];
    reg [75:0]  head_mem [0:MAX_WINDOWS-1];
    reg [191:0] norm_mem [0:MAX_WINDOWS-1];
    reg [35:0]  schedule [0:MAX_WINDOWS-1];
    string      directory;
    integer     windows, delay, sent, errors;
    integer     det_file, status_file;
    reg [63:0]  elapsed, index, position, slot, last_index;
    reg         done_next;

    initial begin
        errors = 0;
        if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("windows=%d", windows) ||
            !$value$plusargs("delay=%d", delay))
            $fatal(1, "missing +dir, +windows or +delay");
        if (windows < 1 || windows > MAX_WINDOWS)
            $fatal(1, "window count %0d out of range", windows);
        $readmemh({directory, "/schedule.mem"}, schedule, 0, windows - 1);
        $readmemh({directory, "/head.mem"}, head_mem, 0, windows - 1);
        $readmemh({directory, "/norm.mem"}, norm_mem, 0, windows - 1);
        $readmemh({directory, "/bin.mem"}, bin_mem, 0, 1024 * windows - 1);
        det_file = $fopen({directory, "/det.out"}, "w");

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (delay) @(posedge clk);

        // windows on their slots, y_done with D the cycle after position 1,023, junk elsewhere
        sent = 0;
        elapsed = 0;
        done_next = 1'b0;
        last_index = 0;
        while (sent < windows || done_next) begin
            slot = elapsed / 1024;
            position = elapsed % 1024;
            if (sent < windows && slot == {44'd0, schedule[sent][35:16]}) begin
                index = {48'd0, schedule[sent][15:0]};
                y_valid <= 1'b1;
                y_first <= position == 0;
                {y_re, y_im} <= {bin_mem[index * 1024 + position][37:20],
                                 bin_mem[index * 1024 + position][17:0]};
                if (position == 0) begin
                    {y_channel, y_start, y_inv_first, y_inv_end} <=
                        {head_mem[index][75:24], head_mem[index][22:12], head_mem[index][10:0]};
                    y_thresh <= thresholds;
                end else begin
                    {y_channel, y_start, y_inv_first, y_inv_end} <= {$urandom, $urandom, $urandom};
                    y_thresh <= {4{$urandom}};
                end
            end else begin
                y_valid <= 1'b0;
                y_first <= 1'b0;
                {y_re, y_im} <= {$urandom, $urandom};
                {y_channel, y_start, y_inv_first, y_inv_end} <= {$urandom, $urandom, $urandom};
                y_thresh <= {4{$urandom}};
            end
            y_done <= done_next;
            y_norm <= done_next ? norm_mem[last_index] : {6{$urandom}};
            done_next = 1'b0;
            if (sent < windows && slot == {44'd0, schedule[sent][35:16]} && position == 1023) begin
                done_next = 1'b1;
                last_index = index;
                sent = sent + 1;
            end
            @(posedge clk);
            elapsed = elapsed + 1;
        end
        y_valid <= 1'b0;
        y_first <= 1'b0;
        y_done <= 1'b0;
        repeat (DRAIN) @(posedge clk);

        if (received != written) begin
            $display("ERROR: %0d windows sent, %0d records at the end", written, received);
            errors = errors + 1;
        end
        $fclose(det_file);
        status_file = $fopen({directory, "/status.out"}, "w");
        $fwrite(status_file, "errors %0d\n", errors);
        $fclose(status_file);
        $display("correlator: %0d windows sent, %0d records, %0d protocol errors",
                 windows, received, errors);
        $finish;
    end

    // records, in mode order
    integer k;
    always @(posedge clk)
        if (!rst && det_done[0])
            for (k = 0; k < 4; k = k + 1)
                $fwrite(det_file, "%h %h %h %h %h %h %h\n", k[3:0], {3'd0, det_hit[k]},
                        det_channel[4*k +: 4], det_start[48*k +: 48], det_lag[10*k +: 10],
                        det_frac[6*k +: 6], det_metric[32*k +: 32]);

    // lockstep and fixed latency
    reg [63:0] cycle = 0;
    reg [63:0] first_cycle [0:MAX_WINDOWS-1];
    integer    written = 0;
    integer    received = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (y_valid && y_first) begin
                first_cycle[written % MAX_WINDOWS] = cycle;
                written = written + 1;
            end
            if (det_done != 4'b0000 && det_done != 4'b1111) begin
                $display("ERROR: det_done %b, the correlators are out of step at %0t", det_done, $time);
                errors = errors + 1;
            end
            if (det_done[0]) begin
                if (received >= written || cycle != first_cycle[received % MAX_WINDOWS] + LATENCY) begin
                    $display("ERROR: det_done of window %0d at %0t, not %0d cycles after its y_first",
                             received, $time, LATENCY);
                    errors = errors + 1;
                end
                received = received + 1;
            end
        end
    end

endmodule

`default_nettype wire
