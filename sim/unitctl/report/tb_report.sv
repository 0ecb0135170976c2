`timescale 1ns/1ps
`default_nettype none

module tb_report;

    // clk_tx about 100 ppm slow, with its own phase
    reg clk_dsp = 1'b0;
    reg clk_tx = 1'b0;
    reg rst_dsp = 1'b1;
    reg rst_tx = 1'b1;

    always #5 clk_dsp = ~clk_dsp;

    // clk_tx pauses low while tx_pause is set, so that whole frames queue up
    reg tx_pause = 1'b0;

    initial begin
        #2.7;
        forever begin
            #4.0004;
            if (!(tx_pause && !clk_tx))
                clk_tx = ~clk_tx;
        end
    end

    localparam [47:0] HOST_MAC = 48'hFFFF_FFFF_FFFF;
    localparam [47:0] DEVICE_MAC = 48'h0200_0000_0001;

    // event record
    reg          evt_valid = 1'b0;
    wire         evt_ready;
    reg  [1:0]   evt_mode;
    reg  [3:0]   evt_channel;
    reg  [11:0]  evt_mask;
    reg  [2:0]   evt_flags;
    reg  [11:0]  evt_live;
    reg  [1:0]   evt_phase;
    reg  [31:0]  evt_metric;
    reg  [55:0]  evt_first;
    reg  [55:0]  evt_last;
    reg  [31:0]  evt_relative;
    reg  [55:0]  evt_time;
    reg  [671:0] evt_times;
    reg  [383:0] evt_metrics;

    wire       report_valid;
    wire       report_ready;
    wire [7:0] report_data;
    wire       report_last;

    report_framer framer (
        .clk          (clk_dsp),
        .rst          (rst_dsp),
        .host_mac     (HOST_MAC),
        .device_mac   (DEVICE_MAC),
        .evt_valid    (evt_valid),
        .evt_ready    (evt_ready),
        .evt_mode     (evt_mode),
        .evt_channel  (evt_channel),
        .evt_mask     (evt_mask),
        .evt_flags    (evt_flags),
        .evt_live     (evt_live),
        .evt_phase    (evt_phase),
        .evt_metric   (evt_metric),
        .evt_first    (evt_first),
        .evt_last     (evt_last),
        .evt_relative (evt_relative),
        .evt_time     (evt_time),
        .evt_times    (evt_times),
        .evt_metrics  (evt_metrics),
        .out_valid    (report_valid),
        .out_ready    (report_ready),
        .out_data     (report_data),
        .out_last     (report_last)
    );

    wire       tx_valid;
    wire       tx_ready;
    wire [8:0] tx_data;
    wire       tx_frame_ready;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(11), .FRAMED(1)) report_fifo (
        .wr_clk         (clk_dsp),
        .wr_rst         (rst_dsp),
        .wr_valid       (report_valid),
        .wr_ready       (report_ready),
        .wr_data        ({report_last, report_data}),
        .rd_clk         (clk_tx),
        .rd_rst         (rst_tx),
        .rd_valid       (tx_valid),
        .rd_ready       (tx_ready),
        .rd_data        (tx_data),
        .rd_frame_ready (tx_frame_ready)
    );

    wire [3:0] txd_rise, txd_fall;
    wire       txctl_rise, txctl_fall;

    mac_tx transmitter (
        .clk            (clk_tx),
        .rst            (rst_tx),
        .in_valid       (tx_valid),
        .in_ready       (tx_ready),
        .in_data        (tx_data[7:0]),
        .in_last        (tx_data[8]),
        .in_frame_ready (tx_frame_ready),
        .txd_rise       (txd_rise),
        .txd_fall       (txd_fall),
        .txctl_rise     (txctl_rise),
        .txctl_fall     (txctl_fall)
    );

    integer errors = 0;
    string  test_name;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %.1f ns: %s", $realtime, message);
        end
    endtask

    // expected payloads of the records taken since the last clk_dsp reset, by sequence number
    reg [8*188-1:0] payloads [0:255];
    real            committed [0:255];
    integer         accepted = 0;
    integer         taken_total = 0;
    integer         commits = 0;

    function automatic [8*188-1:0] payload_of(input integer sequence_number);
        integer c;
        reg [8*188-1:0] data;
        begin
            data = {8'h01, 8'h01, sequence_number[15:0], 6'd0, evt_mode, 4'd0, evt_channel, 4'd0, evt_mask,
                    5'd0, evt_flags, 6'd0, evt_phase, 4'd0, evt_live, evt_metric, 8'd0, evt_first, 8'd0, evt_last,
                    evt_relative, 8'd0, evt_time, 768'd0, 384'd0};
            for (c = 0; c < 12; c = c + 1) begin
                data[8*188 - 8*44 - 64*c - 1 -: 64] = {8'd0, evt_times[56*c +: 56]};
                data[8*188 - 8*140 - 32*c - 1 -: 32] = evt_metrics[32*c +: 32];
            end
            payload_of = data;
        end
    endfunction

    task automatic new_record;
        integer c;
        begin
            evt_mode = $urandom;
            evt_channel = $urandom_range(0, 11);
            evt_mask = $urandom;
            evt_flags = $urandom;
            evt_live = $urandom;
            evt_phase = $urandom_range(0, 2);
            evt_metric = $urandom;
            evt_first = {$urandom, $urandom};
            evt_last = {$urandom, $urandom};
            evt_relative = $urandom;
            evt_time = {$urandom, $urandom};
            for (c = 0; c < 12; c = c + 1) begin
                evt_times[56*c +: 56] = {$urandom, $urandom};
                evt_metrics[32*c +: 32] = $urandom;
            end
        end
    endtask

    // Source, changes 1 ns after the edge. An event offered in the first cycle after a
    // reset must be taken within 210 cycles, the 8 cycles in which the FIFO accepts again
    // and its 202 bytes.
    integer source_gap = 0;
    real    ready_deadline = 0.0;
    integer first_accept = -1;
    integer cycles_since_release = 0;
    reg     source_on = 1'b0;

    always @(posedge clk_dsp) begin : source
        reg taken;
        taken = evt_valid && evt_ready;
        if (taken) begin
            if (rst_dsp || rst_tx)
                fail("event accepted during a reset");
            payloads[accepted & 255] = payload_of(accepted);
            accepted = accepted + 1;
            taken_total = taken_total + 1;
            if (first_accept < 0)
                first_accept = cycles_since_release;
        end
        if (report_valid && report_ready && report_last) begin
            committed[commits & 255] = $realtime;
            commits = commits + 1;
        end
        if ((rst_dsp || rst_tx) && $realtime >= ready_deadline && (report_ready || evt_ready))
            fail("the report path is ready during a reset");
        if (rst_dsp && report_valid)
            fail("the framer offers a byte during its reset");
        cycles_since_release = (rst_dsp || rst_tx) ? 0 : cycles_since_release + 1;

        #1;
        if (taken || !evt_valid) begin
            evt_valid = source_on && $urandom_range(0, 99) < 100 - source_gap;
            new_record();
        end
    end

    // rgmii sink, low nibble on the rising edge
    reg  [7:0] frame [0:2047];
    integer    length = 0;
    reg        in_frame = 1'b0;
    reg        error_seen = 1'b0;
    integer    idle = 100;
    integer    shortest_gap = 100;
    integer    flushed_below = 0;
    integer    frames_good = 0;
    integer    frames_cut = 0;
    integer    cut_with_error = 0;
    integer    last_sequence = -1;
    reg        gap_allowed = 1'b0;
    real       frame_start;

    function automatic [31:0] fcs_of(input integer count);
        integer i, k;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 8; i < 8 + count; i = i + 1)
                for (k = 0; k < 8; k = k + 1)
                    crc = (crc >> 1) ^ ((crc[0] ^ frame[i][k]) ? 32'hEDB88320 : 32'h0);
            fcs_of = ~crc;
        end
    endfunction

    task automatic frame_done;
        integer i;
        integer sequence_number;
        reg [31:0] fcs;
        reg [8*188-1:0] data;
        reg good;
        begin
            good = !error_seen && length == 8 + 202 + 4;
            for (i = 0; i < 7 && good; i = i + 1)
                good = frame[i] == 8'h55;
            if (good)
                good = frame[7] == 8'hD5;
            if (good) begin
                fcs = fcs_of(202);
                good = {frame[213], frame[212], frame[211], frame[210]} == fcs;
            end
            if (!good) begin
                frames_cut = frames_cut + 1;
                if (error_seen)
                    cut_with_error = cut_with_error + 1;
                else
                    fail($sformatf("frame of %0d bytes ends without TX_ER and is not a whole report", length));
            end else begin
                frames_good = frames_good + 1;
                for (i = 0; i < 6; i = i + 1)
                    if (frame[8 + i] != HOST_MAC[47 - 8*i -: 8] || frame[14 + i] != DEVICE_MAC[47 - 8*i -: 8])
                        fail("frame addresses");
                if ({frame[20], frame[21]} != 16'h88B5)
                    fail("frame type");
                for (i = 0; i < 188; i = i + 1)
                    data[8*188 - 8*i - 1 -: 8] = frame[22 + i];
                sequence_number = {frame[24], frame[25]};
                if (sequence_number >= accepted)
                    fail($sformatf("report %0d sent but only %0d taken", sequence_number, accepted));
                else if (data != payloads[sequence_number & 255])
                    fail($sformatf("report %0d payload differs from its record", sequence_number));
                if (sequence_number < flushed_below)
                    fail($sformatf("report %0d was queued before the clk_tx reset and sent after it",
                        sequence_number));
                if (sequence_number <= last_sequence)
                    fail($sformatf("report %0d after report %0d", sequence_number, last_sequence));
                else if (sequence_number != last_sequence + 1 && !gap_allowed)
                    fail($sformatf("report %0d follows report %0d", sequence_number, last_sequence));
                if (sequence_number < commits && frame_start <= committed[sequence_number & 255])
                    fail($sformatf("report %0d started before its last byte was queued", sequence_number));
                last_sequence = sequence_number;
                gap_allowed = 1'b0;
            end
        end
    endtask

    // a frame cut by the reset may end with its tx_er byte inside the reset, nothing more
    integer enable_in_reset = 0;

    always @(posedge clk_tx) begin
        // Icarus misreads $isunknown of a concatenation, so unknowns are found by reduction
        if ((^{txctl_rise, txctl_fall, txd_rise, txd_fall}) === 1'bx)
            fail("unknown value at the RGMII outputs");
        enable_in_reset = (rst_tx && txctl_rise) ? enable_in_reset + 1 : 0;
        if (enable_in_reset > 2)
            fail("TX_EN held during the clk_tx reset");
        if (txctl_rise) begin
            if (!in_frame) begin
                if (idle < 12)
                    fail($sformatf("gap of %0d bytes", idle));
                if (idle < shortest_gap)
                    shortest_gap = idle;
                in_frame = 1'b1;
                length = 0;
                error_seen = 1'b0;
                frame_start = $realtime;
            end
            if (txctl_rise ^ txctl_fall)
                error_seen = 1'b1;
            if (length < 2048)
                frame[length] = {txd_fall, txd_rise};
            length = length + 1;
            idle = 0;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                frame_done();
            end
            idle = idle + 1;
        end
    end

    task automatic wait_bytes_on_wire(input integer count);
        begin
            @(posedge clk_tx);
            while (!(in_frame && length > count))
                @(posedge clk_tx);
        end
    endtask

    integer round;

    initial begin
        test_name = "frames";
        new_record();
        #40;
        @(posedge clk_dsp);
        #1 rst_dsp = 1'b0;
        @(posedge clk_tx);
        #1 rst_tx = 1'b0;
        source_on = 1'b1;

        if ($test$plusargs("tx_reset")) begin
            test_name = "tx_reset";
            for (round = 0; round < 12; round = round + 1) begin
                wait_bytes_on_wire(20 + 15 * round);
                #0.5 rst_tx = 1'b1;
                ready_deadline = $realtime + 8.0008 + 3.0 * 10.0;
                gap_allowed = 1'b1;
                flushed_below = commits;
                #(300.0 + 23.1 * round);
                @(posedge clk_tx);
                #1 rst_tx = 1'b0;
                first_accept = -1;
                #20us;
                if (first_accept < 0 || first_accept > 210)
                    fail($sformatf("first event after the clk_tx reset taken after %0d cycles", first_accept));
                else
                    $display("tx_reset %0d: first event taken %0d cycles after the release", round, first_accept);
            end
        end else if ($test$plusargs("dsp_reset")) begin
            test_name = "dsp_reset";
            for (round = 0; round < 12; round = round + 1) begin
                wait_bytes_on_wire(20 + 15 * round);
                @(posedge clk_dsp);
                #0.5 rst_dsp = 1'b1;
                ready_deadline = $realtime + 10.0;
                #(300.0 + 23.1 * round);
                @(posedge clk_dsp);
                #1 rst_dsp = 1'b0;
                accepted = 0;
                commits = 0;
                flushed_below = 0;
                last_sequence = -1;
                first_accept = -1;
                #20us;
                if (first_accept < 0 || first_accept > 210)
                    fail($sformatf("first event after the clk_dsp reset taken after %0d cycles", first_accept));
                else
                    $display("dsp_reset %0d: first event taken %0d cycles after the release", round, first_accept);
            end
        end else begin
            // steady, then a queue of whole frames sent back to back, then with gaps
            #50us;
            tx_pause = 1'b1;
            #30us;
            tx_pause = 1'b0;
            #50us;
            source_gap = 90;
            #100us;
        end

        source_on = 1'b0;
        #20us;
        if (in_frame)
            fail("frame still on the wire at the end");
        if (frames_good < 40)
            fail($sformatf("only %0d whole frames", frames_good));
        if (last_sequence != accepted - 1)
            fail($sformatf("last report sent %0d, %0d taken", last_sequence, accepted));
        $display("%s: %0d taken, %0d whole frames, %0d cut (%0d with TX_ER), shortest gap %0d bytes, %0d errors",
            test_name, taken_total, frames_good, frames_cut, cut_with_error, shortest_gap, errors);
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s", test_name);
        $finish;
    end

    initial begin
        #5ms;
        fail("time limit");
        $finish;
    end

endmodule

`default_nettype wire
