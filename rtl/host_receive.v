`default_nettype none

module host_receive (
    input  wire       clk_rx,
    input  wire       rst_rx,
    input  wire [3:0] rxd_rise,
    input  wire [3:0] rxd_fall,
    input  wire       rxctl_rise,
    input  wire       rxctl_fall,

    input  wire       clk_dsp,
    input  wire       rst_dsp,
    output wire       rx_valid,
    input  wire       rx_ready,
    output wire [9:0] rx_data,
    output wire       dropped_fcs_error,
    output wire       dropped_discarded
);

    wire       frame_valid;
    wire [7:0] frame_data;
    wire       frame_last;
    wire       frame_end;
    wire [1:0] frame_status;

    // reset copies, one per part and clock, as the reset sat in the FIFO's commit path
    // set at once by the reset and cleared at an edge, as in plc_core
    /* verilator lint_off PROCASSINIT */
    reg       mac_reset = 1'b1;
    reg       write_reset = 1'b1;
    reg       read_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            mac_reset <= 1'b1;
        else
            mac_reset <= 1'b0;

    (* keep *)
    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            write_reset <= 1'b1;
        else
            write_reset <= 1'b0;

    (* keep *)
    always @(posedge clk_dsp or posedge rst_dsp)
        if (rst_dsp)
            read_reset <= 1'b1;
        else
            read_reset <= 1'b0;

    mac_rx receiver (
        .clk        (clk_rx),
        .rst        (mac_reset),
        .rxd_rise   (rxd_rise),
        .rxd_fall   (rxd_fall),
        .rxctl_rise (rxctl_rise),
        .rxctl_fall (rxctl_fall),
        .out_valid  (frame_valid),
        .out_data   (frame_data),
        .out_last   (frame_last),
        .out_end    (frame_end),
        .out_status (frame_status)
    );

    rx_fifo #(.ADDR_WIDTH(12)) command_fifo (
        .wr_clk               (clk_rx),
        .wr_rst               (write_reset),
        .wr_valid             (frame_valid),
        .wr_data              ({frame_last, frame_data}),
        .wr_end               (frame_end),
        .wr_status            (frame_status),
        .rd_clk               (clk_dsp),
        .rd_rst               (read_reset),
        .rd_valid             (rx_valid),
        .rd_ready             (rx_ready),
        .rd_data              (rx_data),
        .rd_dropped_fcs_error (dropped_fcs_error),
        .rd_dropped_discarded (dropped_discarded)
    );

endmodule

`default_nettype wire
