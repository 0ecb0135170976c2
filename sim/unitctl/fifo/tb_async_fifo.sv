`timescale 1ns/1ps
`default_nettype none

module tb_async_fifo;

    // word: frame end mark, epoch, sequence
    localparam integer WIDTH = 17;

    real wr_period = 10.0;
    real rd_period = 8.0008;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;

    initial begin
        if ($test$plusargs("slow_read"))
            rd_period = 23.3;
        if ($test$plusargs("slow_write"))
            wr_period = 31.7;
        #3.3;
        forever #(wr_period / 2.0) wr_clk = ~wr_clk;
    end

    initial forever #(rd_period / 2.0) rd_clk = ~rd_clk;

    reg              wr_valid = 1'b0;
    wire             wr_ready;
    reg  [WIDTH-1:0] wr_data = '0;
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire             rd_frame_ready;

    async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(4), .FRAMED(1)) dut (
        .wr_clk         (wr_clk),
        .wr_rst         (wr_rst),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_data        (wr_data),
        .rd_clk         (rd_clk),
        .rd_rst         (rd_rst),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_data        (rd_data),
        .rd_frame_ready (rd_frame_ready)
    );

    integer errors = 0;
    reg     started = 1'b0;
    integer written = 0;
    integer compared = 0;
    integer first_accept = -1;
    integer write_percent = 70;
    integer read_percent = 60;
    string  test_name;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %.1f ns: %s", $realtime, message);
        end
    endtask

    // Scoreboard. Every word carries the epoch of the writer, which moves on once the
    // write side is cleared by a reset of either side. Words of an older epoch may still
    // be read until the read side must be cleared, and never after.
    reg [WIDTH-1:0] expected [$];
    reg [3:0]  epoch = 4'd0;
    reg [3:0]  read_epoch = 4'd0;
    reg [11:0] sequence_number = 12'd0;
    integer    cycles_since_release = 0;

    // deadlines by which each side must show not-ready after a reset
    real       reset_at = -1.0;
    real       write_deadline = 1.0e12;
    real       read_deadline = 1.0e12;
    reg        closing = 1'b0;
    integer    reset_side_index = 0;

    wire either_rst = wr_rst | rd_rst;

    // writer, a new word only after the last one was taken
    reg taken;

    // a read-side flush in the middle of a frame drops the rest of that frame
    reg in_frame = 1'b0;
    reg discarding = 1'b0;

    always @(posedge wr_clk) begin
        taken = wr_valid && wr_ready;
        if (taken) begin
            if (discarding)
                discarding = !wr_data[WIDTH-1];
            else
                expected.push_back(wr_data);
            in_frame = !wr_data[WIDTH-1];
            written = written + 1;
            if (first_accept < 0)
                first_accept = cycles_since_release;
            sequence_number = sequence_number + 1'b1;
        end

        // the write side is cleared from its deadline on, and its epoch moves on there
        if (closing && $realtime >= write_deadline) begin
            closing = 1'b0;
            epoch = epoch + 1'b1;
            discarding = reset_side_index == 1 && in_frame;
            if (reset_side_index == 0)
                in_frame = 1'b0;
        end
        if (either_rst && $realtime >= write_deadline && wr_ready)
            fail("wr_ready during a reset");
        cycles_since_release = either_rst ? 0 : cycles_since_release + 1;

        // a word still waiting when the write side was cleared belongs to the new epoch
        #1;
        if (wr_valid && !taken)
            wr_data[15:12] = epoch;
        if (wr_rst || (either_rst && $realtime >= write_deadline))
            wr_valid = 1'b0;
        else if (!wr_valid || taken) begin
            wr_valid = ($urandom_range(0, 99) < write_percent) || cycles_since_release == 1;
            wr_data = {($urandom_range(0, 3) == 0), epoch, sequence_number};
        end
    end

    // reader
    always @(posedge rd_clk) begin
        if (either_rst && $realtime >= read_deadline && (rd_valid || rd_frame_ready))
            fail("rd_valid or rd_frame_ready during a reset");
        if (started && ((^{rd_valid, wr_ready, rd_frame_ready}) === 1'bx || (rd_valid && (^rd_data) === 1'bx)))
            fail("unknown value at the outputs");
        if (rd_frame_ready && !either_rst && !mark_expected())
            fail("frame ready without a whole frame written");
        if (rd_valid && rd_ready) begin
            // words of a flushed epoch are dropped from the scoreboard once a newer one is read
            while (expected.size() != 0 && head_epoch() != rd_data[15:12] && rd_data[15:12] == epoch)
                void'(expected.pop_front());
            if (rd_data[15:12] != epoch && $realtime >= read_deadline)
                fail($sformatf("word %05x of epoch %0d read after the flush", rd_data, rd_data[15:12]));
            else if (expected.size() == 0)
                fail($sformatf("word %05x read but never written", rd_data));
            else begin
                if (rd_data != expected[0])
                    fail($sformatf("read %05x, expected %05x", rd_data, expected[0]));
                void'(expected.pop_front());
                compared = compared + 1;
            end
        end
        #1 rd_ready = $urandom_range(0, 99) < read_percent;
    end

    // Icarus takes no bit select of a queue entry, so entries are copied first
    function automatic reg mark_expected;
        integer k;
        reg [WIDTH-1:0] word;
        begin
            mark_expected = 1'b0;
            for (k = 0; k < expected.size(); k = k + 1) begin
                word = expected[k];
                if (word[WIDTH-1])
                    mark_expected = 1'b1;
            end
        end
    endfunction

    function automatic [3:0] head_epoch;
        reg [WIDTH-1:0] word;
        begin
            word = expected[0];
            head_epoch = word[15:12];
        end
    endfunction

    // one side in reset in mid-traffic, asserted and released on its own clock edge
    task automatic reset_side(input integer side, input integer cycles);
        begin
            reset_side_index = side;
            if (side == 0) begin
                @(posedge wr_clk);
                #0.5 wr_rst = 1'b1;
                write_deadline = $realtime + wr_period;
                read_deadline = $realtime + wr_period + 3.0 * rd_period;
            end else begin
                @(posedge rd_clk);
                #0.5 rd_rst = 1'b1;
                read_deadline = $realtime + rd_period;
                write_deadline = $realtime + rd_period + 3.0 * wr_period;
            end
            closing = 1'b1;
            if (side == 0) begin
                repeat (cycles) @(posedge wr_clk);
                #0.5 wr_rst = 1'b0;
            end else begin
                repeat (cycles) @(posedge rd_clk);
                #0.5 rd_rst = 1'b0;
            end
            first_accept = -1;
        end
    endtask

    integer round;
    integer scenario;

    initial begin
        // Icarus compares strings unreliably, so the test is picked by flag
        test_name = "random";
        scenario = 0;
        if ($test$plusargs("slow_read"))
            test_name = "slow_read";
        if ($test$plusargs("slow_write"))
            test_name = "slow_write";
        if ($test$plusargs("wr_reset")) begin
            test_name = "wr_reset";
            scenario = 1;
        end
        if ($test$plusargs("rd_reset")) begin
            test_name = "rd_reset";
            scenario = 2;
        end
        void'($value$plusargs("write_percent=%d", write_percent));
        void'($value$plusargs("read_percent=%d", read_percent));
        #50;
        @(posedge wr_clk);
        #0.5 wr_rst = 1'b0;
        @(posedge rd_clk);
        #0.5 rd_rst = 1'b0;
        started = 1'b1;

        case (scenario)
            0: #200us;
            default: begin
                for (round = 0; round < 40; round = round + 1) begin
                    #(1000.0 + 137.3 * round);
                    reset_side(scenario - 1, 2 + round % 9);
                    #300;
                    if (first_accept < 0 || first_accept > 8)
                        fail($sformatf("first write after the reset taken %0d cycles after release", first_accept));
                    write_deadline = 1.0e12;
                    read_deadline = 1.0e12;
                end
            end
        endcase

        // drain
        write_percent = 0;
        read_percent = 100;
        #2us;
        while (expected.size() != 0 && head_epoch() != epoch)
            void'(expected.pop_front());
        if (expected.size() != 0)
            fail($sformatf("%0d words written but never read", expected.size()));
        if (compared < 1000)
            fail($sformatf("only %0d words compared", compared));
        $display("%s: %0d written, %0d compared, %0d errors", test_name, written, compared, errors);
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s", test_name);
        $finish;
    end

endmodule

`default_nettype wire
