`default_nettype none

module host_link (
    input  wire         clk,
    input  wire         rst,

    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire   [9:0] rx_data,
    input  wire         rx_dropped_fcs_error,
    input  wire         rx_dropped_discarded,

    output wire         response_valid,
    input  wire         response_ready,
    output wire   [7:0] response_data,
    output wire         response_last,

    output wire         capture_valid,
    output wire  [47:0] capture_start,
    output wire  [31:0] capture_count,
    output wire  [11:0] capture_mask,
    output wire  [31:0] capture_session,
    output wire  [15:0] capture_sequence,
    output wire  [47:0] capture_destination,
    output wire  [47:0] capture_source,
    input  wire         capture_done,
    input  wire   [7:0] capture_result,
    input  wire  [47:0] capture_cont_tick,
    input  wire  [47:0] capture_end_tick,

    output wire  [31:0] thresh_0,
    output wire  [31:0] thresh_1,
    output wire  [31:0] thresh_2,
    output wire  [31:0] thresh_3,
    output wire  [11:0] mask_ratio,
    output wire   [2:0] alpha,
    output wire   [7:0] epoch_hops,
    output wire  [11:0] hold_hops,
    output wire  [11:0] merge_tol,
    output wire  [15:0] zc_adc_latency,
    output wire   [7:0] zc_glitch,
    output wire  [47:0] host_mac,
    output wire  [47:0] device_mac,
    output wire  [11:0] blank_enable,
    output wire   [1:0] blank_k,
    output wire  [11:0] blank_t_min,
    output wire   [5:0] blank_hold,
    output wire   [9:0] blank_budget,

    input  wire   [2:0] adc_live,
    input  wire         all_lost,
    input  wire  [11:0] channel_valid,
    input  wire   [2:0] zc_missing,
    input  wire  [47:0] tick_count,
    input  wire  [47:0] ring_cont_tick,
    input  wire  [47:0] ring_end_tick,
    input  wire  [31:0] ring_blocks_dropped,
    input  wire   [2:0] capture_state,
    input  wire  [15:0] capture_state_sequence,
    input  wire  [31:0] capture_frames_sent,
    input  wire  [31:0] detections_dropped,
    input  wire         frames_sent_toggle,
    input  wire         blank_counted,

    output wire   [2:0] soft_reset_adc,
    output wire         soft_reset_sdram,
    output wire         soft_reset_tx,
    output wire         soft_reset_rx,
    output wire         phy_reset_n,
    output wire         spi_start,
    output wire  [25:0] spi_command,
    input  wire         spi_busy,
    input  wire   [7:0] spi_read_data,
    output wire         mdio_start,
    output wire  [31:0] mdio_command,
    input  wire         mdio_busy,
    input  wire  [15:0] mdio_read_data,
    output wire         frame_received
);

    wire        access;
    wire        write;
    wire  [6:0] address;
    wire        address_in_range;
    wire [31:0] write_data;
    wire  [1:0] access_status;
    wire [31:0] access_data;
    wire [31:0] session;
    wire        count_fcs_error, count_discarded, count_replayed, count_stale;

    assign capture_source = device_mac;

    // reset copies
    // The bridge and the register file each take their own registered copy, because one
    // copy reached both across the die and sat in the bridge's enables. Each is set at once
    // by the reset and cleared at an edge, as in plc_core.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] reset_copy = 2'b11;
    /* verilator lint_on PROCASSINIT */

    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : reset_copies
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    reset_copy[copy] <= 1'b1;
                else
                    reset_copy[copy] <= 1'b0;
        end
    endgenerate

    register_bridge bridge (
        .clk                 (clk),
        .rst                 (reset_copy[0]),
        .rx_valid            (rx_valid),
        .rx_ready            (rx_ready),
        .rx_data             (rx_data),
        .response_valid      (response_valid),
        .response_ready      (response_ready),
        .response_data       (response_data),
        .response_last       (response_last),
        .capture_valid       (capture_valid),
        .capture_start       (capture_start),
        .capture_count       (capture_count),
        .capture_mask        (capture_mask),
        .capture_session     (capture_session),
        .capture_sequence    (capture_sequence),
        .capture_destination (capture_destination),
        .capture_done        (capture_done),
        .capture_result      (capture_result),
        .capture_cont_tick   (capture_cont_tick),
        .capture_end_tick    (capture_end_tick),
        .access              (access),
        .write               (write),
        .address             (address),
        .address_in_range    (address_in_range),
        .write_data          (write_data),
        .access_status       (access_status),
        .access_data         (access_data),
        .device_mac          (device_mac),
        .soft_reset_tx       (soft_reset_tx),
        .soft_reset_rx       (soft_reset_rx),
        .session             (session),
        .count_fcs_error     (count_fcs_error),
        .count_discarded     (count_discarded),
        .count_replayed      (count_replayed),
        .count_stale         (count_stale),
        .frame_received      (frame_received)
    );

    register_file registers (
        .clk                    (clk),
        .rst                    (reset_copy[1]),
        .access                 (access),
        .write                  (write),
        .address                (address),
        .address_in_range       (address_in_range),
        .write_data             (write_data),
        .access_status          (access_status),
        .access_data            (access_data),
        .count_fcs_error        (count_fcs_error),
        .count_discarded        (count_discarded),
        .rx_dropped_fcs_error   (rx_dropped_fcs_error),
        .rx_dropped_discarded   (rx_dropped_discarded),
        .count_replayed         (count_replayed),
        .count_stale            (count_stale),
        .session                (session),
        .thresh_0               (thresh_0),
        .thresh_1               (thresh_1),
        .thresh_2               (thresh_2),
        .thresh_3               (thresh_3),
        .mask_ratio             (mask_ratio),
        .alpha                  (alpha),
        .epoch_hops             (epoch_hops),
        .hold_hops              (hold_hops),
        .merge_tol              (merge_tol),
        .zc_adc_latency         (zc_adc_latency),
        .zc_glitch              (zc_glitch),
        .host_mac               (host_mac),
        .device_mac             (device_mac),
        .blank_enable           (blank_enable),
        .blank_k                (blank_k),
        .blank_t_min            (blank_t_min),
        .blank_hold             (blank_hold),
        .blank_budget           (blank_budget),
        .adc_live               (adc_live),
        .all_lost               (all_lost),
        .channel_valid          (channel_valid),
        .zc_missing             (zc_missing),
        .tick_count             (tick_count),
        .ring_cont_tick         (ring_cont_tick),
        .ring_end_tick          (ring_end_tick),
        .ring_blocks_dropped    (ring_blocks_dropped),
        .capture_state          (capture_state),
        .capture_state_sequence (capture_state_sequence),
        .capture_frames_sent    (capture_frames_sent),
        .detections_dropped     (detections_dropped),
        .frames_sent_toggle     (frames_sent_toggle),
        .blank_counted          (blank_counted),
        .soft_reset_adc         (soft_reset_adc),
        .soft_reset_sdram       (soft_reset_sdram),
        .soft_reset_tx          (soft_reset_tx),
        .soft_reset_rx          (soft_reset_rx),
        .phy_reset_n            (phy_reset_n),
        .spi_start              (spi_start),
        .spi_command            (spi_command),
        .spi_busy               (spi_busy),
        .spi_read_data          (spi_read_data),
        .mdio_start             (mdio_start),
        .mdio_command           (mdio_command),
        .mdio_busy              (mdio_busy),
        .mdio_read_data         (mdio_read_data)
    );

endmodule

`default_nettype wire
