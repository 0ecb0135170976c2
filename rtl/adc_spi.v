`default_nettype none

module adc_spi (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [25:0] command,
    output wire        busy,
    output reg  [7:0]  read_data,
    output reg         sclk,
    output reg         sdio_o,
    output reg         sdio_oe,
    input  wire        sdio_i,
    output reg  [2:0]  cs_n
);

    localparam [3:0] RISE = 4'd4;
    localparam [3:0] FALL = 4'd9;
    localparam [4:0] LAST_BIT = 5'd23;
    localparam [4:0] DATA_BIT = 5'd16;

    reg  [1:0] sdio_sync;
    reg        running, ending, read;
    reg  [3:0] phase;
    reg  [4:0] bit_index;
    reg [23:0] frame;
    reg  [6:0] received;

    wire [4:0] bit_next = bit_index + 1'b1;

    assign busy = running;

    always @(posedge clk)
        sdio_sync <= {sdio_sync[0], sdio_i};

    // Every bit takes 10 cycles, with sclk low for the first 5. A bit is driven from the falling
    // edge. A read bit is taken in the last cycle before the next falling edge, so the
    // synchronizer shows the pin 70 ns after the adc changed it and 30 ns before it may change
    // again.
    always @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            ending <= 1'b0;
            read <= 1'b0;
            phase <= 4'd0;
            bit_index <= 5'd0;
            frame <= 24'd0;
            received <= 7'd0;
            read_data <= 8'd0;
            sclk <= 1'b0;
            sdio_o <= 1'b0;
            sdio_oe <= 1'b0;
            cs_n <= 3'b111;
        end else if (!running) begin
            if (start) begin
                running <= 1'b1;
                ending <= 1'b0;
                read <= command[23];
                phase <= 4'd0;
                bit_index <= 5'd0;
                frame <= {command[22:0], 1'b0};
                sdio_o <= command[23];
                sdio_oe <= 1'b1;
                cs_n <= ~(3'b001 << command[25:24]);
            end
        end else begin
            phase <= (phase == FALL) ? 4'd0 : phase + 1'b1;

            // chip select held for half a bit after the last falling edge
            if (ending) begin
                if (phase == RISE) begin
                    running <= 1'b0;
                    cs_n <= 3'b111;
                end
            end else begin
                if (phase == RISE)
                    sclk <= 1'b1;

                if (phase == FALL) begin
                    sclk <= 1'b0;
                    if (read & (bit_index >= DATA_BIT))
                        received <= {received[5:0], sdio_sync[1]};
                    bit_index <= bit_next;
                    if (bit_index == LAST_BIT) begin
                        ending <= 1'b1;
                        sdio_oe <= 1'b0;
                        if (read)
                            read_data <= {received[6:0], sdio_sync[1]};
                    end else begin
                        sdio_o <= frame[23];
                        sdio_oe <= !(read & (bit_next >= DATA_BIT));
                        frame <= {frame[22:0], 1'b0};
                    end
                end
            end
        end

endmodule

`default_nettype wire
