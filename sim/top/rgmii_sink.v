`timescale 1ps/1ps
`default_nettype none

// gigabit RGMII receiver at the device's transmit pins
module rgmii_sink (
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd
);

    integer log_file;
    integer frame_count;
    integer report_count;
    integer length;
    integer cycle;
    integer start_cycle;
    integer errors;
    integer unknown;
    integer last_cycle;
    real    start_time;
    real    last_time;
    reg [7:0] frame [0:2047];
    reg [3:0] low_nibble;
    reg       enable_rise;
    reg       in_frame;
    integer i;

    initial begin
        frame_count = 0;
        report_count = 0;
        length = 0;
        cycle = 0;
        start_cycle = 0;
        errors = 0;
        unknown = 0;
        start_time = 0.0;
        last_cycle = 0;
        last_time = 0.0;
        in_frame = 1'b0;
        enable_rise = 1'b0;
        low_nibble = 4'd0;
        log_file = 0;
    end

    task open_log(input [8*256-1:0] path);
        begin
            log_file = $fopen(path, "w");
            if (log_file == 0) begin
                $display("rgmii_sink: cannot open %0s", path);
                $finish;
            end
        end
    endtask

    always @(posedge txc) begin
        low_nibble  <= txd;
        enable_rise <= tx_ctl;
        cycle       <= cycle + 1;
    end

    // control on the falling edge is TX_EN xor TX_ER
    always @(negedge txc) begin
        if (enable_rise === 1'b1) begin
            if (!in_frame) begin
                start_cycle = cycle;
                start_time  = $realtime;
                errors      = 0;
                unknown     = 0;
            end
            if (length < 2048)
                frame[length] = {txd, low_nibble};
            if ((^{txd, low_nibble, tx_ctl}) === 1'bx)
                unknown = unknown + 1;
            length = length + 1;
            in_frame = 1'b1;
            if (tx_ctl === 1'b0)
                errors = errors + 1;
            else if (tx_ctl !== 1'b1)
                unknown = unknown + 1;
            last_cycle = cycle;
            last_time  = $realtime;
        end else if (in_frame) begin
            in_frame = 1'b0;
            frame_count = frame_count + 1;
            if (length > 22 && frame[22] == 8'h01)
                report_count = report_count + 1;

            // times in ps, the end is the end of the last byte's falling half
            if (log_file != 0) begin
                $fwrite(log_file, "%0d %0d %0d %0.0f %0.0f %0d %0d %0d", frame_count - 1,
                        start_cycle, last_cycle, start_time, last_time + 4000.0, errors,
                        unknown, length);
                for (i = 0; i < length && i < 2048; i = i + 1)
                    $fwrite(log_file, " %02x", frame[i]);
                $fwrite(log_file, "\n");
                $fflush(log_file);
            end
            length = 0;
        end
    end

endmodule

`default_nettype wire
