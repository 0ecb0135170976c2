`default_nettype none

module mdio_master (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [31:0] command,
    output wire        busy,
    output reg  [15:0] read_data,
    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);

    localparam [5:0] RISE = 6'd19;
    localparam [5:0] FALL = 6'd39;
    localparam [5:0] LAST_BIT = 6'd63;
    localparam [5:0] RELEASE_BIT = 6'd46;
    localparam [5:0] DATA_BIT = 6'd48;

    reg  [1:0] mdio_sync;
    reg        running, read;
    reg  [5:0] phase, bit_index;
    reg [31:0] frame;
    reg [15:0] received;

    wire [5:0] bit_next = bit_index + 1'b1;

    assign busy = running;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, command[29:26]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        mdio_sync <= {mdio_sync[0], mdio_i};

    // Every bit takes 40 cycles, with mdc low for the first 20. A bit is driven from the falling
    // edge, and a read bit is taken from the synchronizer as mdc rises, which shows the pin
    // about 20 ns before that edge.
    always @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            read <= 1'b0;
            phase <= 6'd0;
            bit_index <= 6'd0;
            frame <= 32'd0;
            received <= 16'd0;
            read_data <= 16'd0;
            mdc <= 1'b0;
            mdio_o <= 1'b1;
            mdio_oe <= 1'b0;
        end else if (!running) begin
            if (start) begin
                running <= 1'b1;
                read <= (command[31:30] == 2'b10);
                phase <= 6'd0;
                bit_index <= 6'd0;
                frame <= {2'b01, command[31:30], command[25:16],
                          (command[31:30] == 2'b10) ? 18'h3FFFF : {2'b10, command[15:0]}};
                mdio_o <= 1'b1;
                mdio_oe <= 1'b1;
            end
        end else begin
            phase <= (phase == FALL) ? 6'd0 : phase + 1'b1;

            if (phase == RISE) begin
                mdc <= 1'b1;
                if (read & (bit_index >= DATA_BIT))
                    received <= {received[14:0], mdio_sync[1]};
            end

            // preamble of 32 ones, then the frame
            if (phase == FALL) begin
                mdc <= 1'b0;
                bit_index <= bit_next;
                if (bit_index == LAST_BIT) begin
                    running <= 1'b0;
                    mdio_o <= 1'b1;
                    mdio_oe <= 1'b0;
                    if (read)
                        read_data <= received;
                end else begin
                    mdio_o <= bit_next[5] ? frame[31] : 1'b1;
                    mdio_oe <= !(read & (bit_next >= RELEASE_BIT));
                    if (bit_next[5])
                        frame <= {frame[30:0], 1'b0};
                end
            end
        end

endmodule

`default_nettype wire
