`timescale 1ns/1ps
`default_nettype none

module tb_report_mac;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    `include "plc_params.vh"

    localparam [6:0] HOST_LOW = 7'h0C, HOST_HIGH = 7'h0D, DEVICE_LOW = 7'h0E, DEVICE_HIGH = 7'h0F;

    // register file port, driven as the bridge drives it
    reg         access = 1'b0;
    reg         write = 1'b0;
    reg   [6:0] address = 7'd0;
    reg  [31:0] write_data = 32'd0;
    wire  [1:0] access_status;
    wire [31:0] access_data;
    wire [47:0] host_mac, device_mac;

    register_file registers (
        .clk (clk), .rst (rst),
        .access (access), .write (write), .address (address), .address_in_range (1'b1),
        .write_data (write_data), .access_status (access_status), .access_data (access_data),
        .count_fcs_error (1'b0), .count_discarded (1'b0), .rx_dropped_fcs_error (1'b0),
        .rx_dropped_discarded (1'b0), .count_replayed (1'b0), .count_stale (1'b0), .session (32'd0),
        .thresh_0 (), .thresh_1 (), .thresh_2 (), .thresh_3 (), .mask_ratio (), .alpha (),
        .epoch_hops (), .hold_hops (), .merge_tol (), .zc_adc_latency (), .zc_glitch (),
        .host_mac (host_mac), .device_mac (device_mac),
        .blank_enable (), .blank_k (), .blank_t_min (), .blank_hold (), .blank_budget (),
        .adc_live (3'd0), .all_lost (1'b0), .channel_valid (12'd0), .zc_missing (3'd0),
        .tick_count (48'd0), .ring_cont_tick (48'd0), .ring_end_tick (48'd0),
        .ring_blocks_dropped (32'd0), .capture_state (3'd0), .capture_state_sequence (16'd0),
        .capture_frames_sent (32'd0), .detections_dropped (32'd0), .frames_sent_toggle (1'b0),
        .blank_counted (1'b0),
        .soft_reset_adc (), .soft_reset_sdram (), .soft_reset_tx (), .soft_reset_rx (),
        .phy_reset_n (), .spi_start (), .spi_command (), .spi_busy (1'b0), .spi_read_data (8'd0),
        .mdio_start (), .mdio_command (), .mdio_busy (1'b0), .mdio_read_data (16'd0)
    );

    // framer with a fixed record and no back-pressure
    reg        evt_valid = 1'b0;
    wire       evt_ready;
    wire       out_valid;
    wire [7:0] out_data;
    wire       out_last;

    report_framer framer (
        .clk (clk), .rst (rst),
        .host_mac (host_mac), .device_mac (device_mac),
        .evt_valid (evt_valid), .evt_ready (evt_ready),
        .evt_mode (2'd1), .evt_channel (4'd5), .evt_mask (12'h0A5), .evt_flags (3'd0),
        .evt_live (12'hFFF), .evt_phase (2'd2), .evt_metric (32'h1234_5678),
        .evt_first (56'd1000), .evt_last (56'd2000), .evt_relative (32'd77), .evt_time (56'd1000),
        .evt_times (672'd0), .evt_metrics (384'd0),
        .out_valid (out_valid), .out_ready (1'b1), .out_data (out_data), .out_last (out_last)
    );

    integer errors = 0;
    string  test_name;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("FAIL %.1f ns: %s", $realtime, message);
        end
    endtask

    // edge count, read 1 ns after an edge it gives that edge's number
    integer edges = 0;

    always @(posedge clk)
        edges <= edges + 1;

    task automatic wait_edge(input integer number);
        while (edges < number) begin
            @(posedge clk);
            #1;
        end
    endtask

    // framing edge, the edge that ends the cycle in which byte 0 is issued
    integer framing_edge = -1;

    always @(posedge clk)
        if (!rst && framer.issue && framer.record_load[0])
            framing_edge = edges + 1;

    // sweep offsets and the outcome that the rule gives and the frame shows at each
    localparam integer FIRST_OFFSET = -9;
    localparam integer LAST_OFFSET = 12;
    localparam integer IN_USE_OFFSET = 3;

    bit host_seen [FIRST_OFFSET:LAST_OFFSET];
    bit device_seen [FIRST_OFFSET:LAST_OFFSET];
    bit host_observed [FIRST_OFFSET:LAST_OFFSET];
    bit device_observed [FIRST_OFFSET:LAST_OFFSET];

    // expected frames, checked in order as they leave the framer
    reg  [47:0] want_host [0:255];
    reg  [47:0] other_host [0:255];
    reg  [47:0] want_device [0:255];
    reg  [47:0] other_device [0:255];
    string      label [0:255];
    integer     sweep_of [0:255];
    integer     launched = 0;
    integer     checked = 0;
    reg   [7:0] header [0:13];
    integer     position = 0;

    task automatic check_address(input string name, input integer index, input [47:0] got,
                                 input [47:0] want, input [47:0] other);
        begin
            if (got == want)
                ;
            else if (got == other)
                fail($sformatf("%s: %s %h, the rule gives %h", label[index], name, got, want));
            else if (got[47:32] == want[47:32] || got[31:0] == want[31:0])
                fail($sformatf("%s: %s %h has one word of %h and one of %h", label[index], name, got, want,
                    other));
            else
                fail($sformatf("%s: %s %h is neither %h nor %h", label[index], name, got, want, other));
        end
    endtask

    always @(posedge clk)
        if (!rst && out_valid) begin
            if (position < 14)
                header[position] = out_data;
            position = position + 1;
            if (out_last) begin
                if (position != 202)
                    fail($sformatf("frame of %0d bytes", position));
                if (checked >= launched)
                    fail("frame that the bench did not launch");
                else begin
                    if (sweep_of[checked % 256] >= FIRST_OFFSET) begin
                        host_observed[sweep_of[checked % 256]] =
                            {header[0], header[1], header[2], header[3], header[4], header[5]}
                            == (host_seen[sweep_of[checked % 256]] ? want_host[checked % 256]
                                                                   : other_host[checked % 256]);
                        device_observed[sweep_of[checked % 256]] =
                            {header[6], header[7], header[8], header[9], header[10], header[11]}
                            == (device_seen[sweep_of[checked % 256]] ? want_device[checked % 256]
                                                                     : other_device[checked % 256]);
                    end
                    check_address("HOST_MAC", checked % 256,
                        {header[0], header[1], header[2], header[3], header[4], header[5]},
                        want_host[checked % 256], other_host[checked % 256]);
                    check_address("DEVICE_MAC", checked % 256,
                        {header[6], header[7], header[8], header[9], header[10], header[11]},
                        want_device[checked % 256], other_device[checked % 256]);
                end
                if ({header[12], header[13]} != 16'h88B5)
                    fail("EtherType");
                checked = checked + 1;
                position = 0;
            end
        end

    // A frame is offered to the idle framer in the cycle that ends at edge `number`, so that
    // edge frames byte 0. The bench drops the record after its last byte.
    task automatic frame_at(input integer number, input string name, input [47:0] host,
                            input [47:0] host_other, input [47:0] device, input [47:0] device_other,
                            input integer swept = -1000);
        begin
            wait_edge(number - 1);
            sweep_of[launched % 256] = swept;
            want_host[launched % 256] = host;
            other_host[launched % 256] = host_other;
            want_device[launched % 256] = device;
            other_device[launched % 256] = device_other;
            label[launched % 256] = name;
            launched = launched + 1;
            evt_valid = 1'b1;
            @(posedge clk);
            #1;
            if (framing_edge != number)
                fail($sformatf("%s: byte 0 framed at edge %0d, not %0d", name, framing_edge, number));
            do @(posedge clk); while (!evt_ready);
            #1 evt_valid = 1'b0;
        end
    endtask

    // one operation in the cycle that ends at edge `number`
    task automatic operation(input integer number, input bit is_write, input [6:0] where,
                             input [31:0] data);
        begin
            wait_edge(number - 1);
            access = 1'b1;
            write = is_write;
            address = where;
            write_data = data;
            @(posedge clk);
            #1 access = 1'b0;
            write = 1'b0;
        end
    endtask

    // a read returns the value four edges after the edge that takes it
    task automatic read_check(input integer number, input [6:0] where, input [31:0] want,
                              input string name);
        begin
            operation(number, 1'b0, where, 32'd0);
            wait_edge(number + 3);
            if (access_data !== want || access_status !== 2'd0)
                fail($sformatf("%s: read of 0x%02h gives %h status %0d, expected %h", name, where,
                    access_data, access_status, want));
        end
    endtask

    task automatic drain;
        begin
            while (evt_valid || checked < launched) @(posedge clk);
            repeat (10) @(posedge clk);
            #1;
        end
    endtask

    task automatic release_reset;
        begin
            @(posedge clk);
            #1 rst = 1'b0;
            repeat (4) @(posedge clk);
            #1;
        end
    endtask

    // sweep
    // The write that completes HOST_MAC is taken at edge F - offset, that of DEVICE_MAC two
    // edges later, where F frames byte 0. It is stored at the next edge, and the address is in
    // use from the second cycle after that one, so a frame takes it from offset 3 on.

    reg [47:0] host_old, host_new, device_old, device_new;
    integer    offset, frame_edge, complete_edge, host_from, device_from;

    task automatic pair(input integer second, input [6:0] low, input [47:0] value, input bit low_first);
        begin
            if (low_first) begin
                operation(second - 1, 1'b1, low, value[31:0]);
                operation(second, 1'b1, low + 7'd1, {16'd0, value[47:32]});
            end else begin
                operation(second - 1, 1'b1, low + 7'd1, {16'd0, value[47:32]});
                operation(second, 1'b1, low, value[31:0]);
            end
        end
    endtask

    task automatic sweep;
        begin
            host_old = HOST_MAC;
            device_old = DEVICE_MAC;
            host_from = LAST_OFFSET + 1;
            device_from = LAST_OFFSET + 1;
            for (offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset = offset + 1) begin
                host_new = {16'h0A00 + offset[15:0] + 16'd16, 32'hC0DE_0000 + offset + 32'd16};
                device_new = {16'h0200 + offset[15:0] + 16'd16, 32'h0042_0000 + offset + 32'd16};
                frame_edge = edges + 20;
                complete_edge = frame_edge - offset;
                host_seen[offset] = offset >= IN_USE_OFFSET;
                device_seen[offset] = offset - 2 >= IN_USE_OFFSET;
                fork
                    frame_at(frame_edge, $sformatf("offset %0d", offset),
                        host_seen[offset] ? host_new : host_old, host_seen[offset] ? host_old : host_new,
                        device_seen[offset] ? device_new : device_old,
                        device_seen[offset] ? device_old : device_new, offset);
                    begin
                        pair(complete_edge, HOST_LOW, host_new, offset[0]);
                        pair(complete_edge + 2, DEVICE_LOW, device_new, !offset[0]);
                    end
                join
                drain();

                // the next frame takes the new pair whole
                frame_at(edges + 5, $sformatf("after offset %0d", offset), host_new, host_old,
                         device_new, device_old);
                drain();
                host_old = host_new;
                device_old = device_new;
            end
        end
    endtask

    // word alone
    reg [47:0] waiting_value;
    integer    start;

    task automatic word_alone;
        begin
            host_old = HOST_MAC;
            device_old = DEVICE_MAC;

            // low word of HOST_MAC alone, then written again while it waits
            start = edges + 5;
            operation(start, 1'b1, HOST_LOW, 32'hA1B2_C3D4);
            frame_at(start + 3, "host low alone, framed 3 edges on", host_old, 48'hFFFF_A1B2_C3D4,
                     device_old, device_old);
            drain();
            frame_at(edges + 5, "host low alone, next frame", host_old, 48'hFFFF_A1B2_C3D4,
                     device_old, device_old);
            drain();
            start = edges + 5;
            read_check(start, HOST_LOW, 32'hA1B2_C3D4, "waiting low word");
            read_check(start + 5, HOST_HIGH, {16'd0, host_old[47:32]}, "high word beside it");
            drain();
            start = edges + 5;
            operation(start, 1'b1, HOST_LOW, 32'h1122_3344);
            frame_at(start + 40, "host low written again", host_old, 48'hFFFF_1122_3344,
                     device_old, device_old);
            drain();
            repeat (500) @(posedge clk);
            #1;
            frame_at(edges + 5, "host low waiting 500 cycles", host_old, 48'hFFFF_1122_3344,
                     device_old, device_old);
            drain();

            // the high word completes it much later
            start = edges + 20;
            fork
                operation(start, 1'b1, HOST_HIGH, 32'h0000_0A0B);
                frame_at(start + 2, "host high completes, framed 2 edges on", host_old,
                         48'h0A0B_1122_3344, device_old, device_old);
            join
            drain();
            host_new = 48'h0A0B_1122_3344;
            start = edges + 20;
            frame_at(start, "host pair complete", host_new, host_old, device_old, device_old);
            drain();
            host_old = host_new;

            // high word of DEVICE_MAC alone, then its low word
            start = edges + 5;
            operation(start, 1'b1, DEVICE_HIGH, 32'h0000_0200);
            frame_at(start + 3, "device high alone", host_old, host_old, device_old,
                     {16'h0200, device_old[31:0]});
            drain();
            start = edges + 300;
            fork
                operation(start, 1'b1, DEVICE_LOW, 32'h0000_0099);
                frame_at(start + 3, "device low completes, framed 3 edges on", host_old, host_old,
                         48'h0200_0000_0099, device_old);
            join
            drain();
            device_old = 48'h0200_0000_0099;

            // a clk_dsp reset drops the waiting word
            start = edges + 5;
            operation(start, 1'b1, HOST_LOW, 32'h5555_6666);
            drain();
            rst = 1'b1;
            repeat (3) @(posedge clk);
            release_reset();
            host_old = HOST_MAC;
            device_old = DEVICE_MAC;
            start = edges + 5;
            operation(start, 1'b1, HOST_HIGH, 32'h0000_0C0C);
            frame_at(start + 5, "host high alone after a reset", host_old, 48'h0C0C_5555_6666,
                     device_old, device_old);
            drain();
            start = edges + 5;
            read_check(start, HOST_LOW, HOST_MAC[31:0], "low word after the reset");
            read_check(start + 5, HOST_HIGH, 32'h0000_0C0C, "high word waiting after the reset");
            drain();
            start = edges + 5;
            operation(start, 1'b1, HOST_LOW, 32'h7777_8888);
            frame_at(start + 3, "host pair after the reset", 48'h0C0C_7777_8888, host_old,
                     device_old, device_old);
            drain();
        end
    endtask

    // the first offset from which every frame shows the new address, or a failure when the
    // frames switch more than once
    task automatic boundary(input bit host, output integer first_new);
        integer k, from, switches;
        bit shown, earlier;
        begin
            from = LAST_OFFSET + 1;
            switches = 0;
            for (k = FIRST_OFFSET; k <= LAST_OFFSET; k = k + 1) begin
                shown = host ? host_observed[k] : device_observed[k];
                if (k > FIRST_OFFSET && shown != earlier)
                    switches = switches + 1;
                if (shown && from > LAST_OFFSET)
                    from = k;
                earlier = shown;
            end
            if (switches != 1 || (host ? host_observed[FIRST_OFFSET] : device_observed[FIRST_OFFSET]))
                fail($sformatf("%s changes %0d times over the sweep, not once from old to new",
                    host ? "HOST_MAC" : "DEVICE_MAC", switches));
            first_new = from;
        end
    endtask

    initial begin
        if ($test$plusargs("mac_sweep"))
            test_name = "mac_sweep";
        else if ($test$plusargs("mac_word_alone"))
            test_name = "mac_word_alone";
        else begin
            $display("FAIL no test named");
            $finish;
        end
        #23;
        release_reset();

        if (test_name == "mac_sweep") begin
            sweep();
            drain();
            boundary(1'b1, host_from);
            boundary(1'b0, device_from);
            $display("mac_sweep: completing writes from %0d edges before to %0d after the framing edge, the new HOST_MAC framed from %0d edges after its write, the new DEVICE_MAC from %0d",
                LAST_OFFSET, -FIRST_OFFSET, host_from, device_from - 2);
            if (host_from != IN_USE_OFFSET || device_from - 2 != IN_USE_OFFSET)
                fail($sformatf("the change is not at %0d edges, the second cycle after the storing edge",
                    IN_USE_OFFSET));
        end else
            word_alone();

        drain();
        if (checked != launched || checked == 0)
            fail($sformatf("%0d frames launched, %0d checked", launched, checked));
        $display("%s: %0d frames checked, %0d errors", test_name, checked, errors);
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s", test_name);
        $finish;
    end

    initial begin
        #2ms;
        fail("time limit");
        $finish;
    end

endmodule

`default_nettype wire
