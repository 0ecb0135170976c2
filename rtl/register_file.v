`default_nettype none

module register_file (
    input  wire        clk,
    input  wire        rst,

    input  wire        wr_en,
    input  wire [15:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [15:0] rd_addr,
    output reg  [31:0] rd_data,

    output reg  [31:0] thresh_0,
    output reg  [31:0] thresh_1,
    output reg  [31:0] thresh_2,
    output reg  [31:0] thresh_3,
    output reg  [11:0] mask_ratio,
    output reg   [2:0] alpha,
    output reg   [7:0] epoch_hops,
    output reg  [11:0] hold_hops,
    output reg  [11:0] merge_tol,
    output reg  [15:0] zc_adc_latency,
    output reg   [7:0] zc_glitch,
    output reg  [47:0] host_mac,
    output reg  [47:0] device_mac
);

    `include "plc_params.vh"

    localparam [15:0] ADDR_THRESH_0 = 16'h0000, ADDR_THRESH_1 = 16'h0001,
                      ADDR_THRESH_2 = 16'h0002, ADDR_THRESH_3 = 16'h0003,
                      ADDR_MASK_RATIO = 16'h0004, ADDR_ALPHA = 16'h0005,
                      ADDR_EPOCH_HOPS = 16'h0006, ADDR_HOLD_HOPS = 16'h0007,
                      ADDR_MERGE_TOL = 16'h0008, ADDR_ZC_ADC_LATENCY = 16'h0009,
                      ADDR_ZC_GLITCH = 16'h000A, ADDR_HOST_MAC_LOW = 16'h000C,
                      ADDR_HOST_MAC_HIGH = 16'h000D, ADDR_DEVICE_MAC_LOW = 16'h000E,
                      ADDR_DEVICE_MAC_HIGH = 16'h000F;

    always @(posedge clk)
        if (rst) begin
            thresh_0 <= THRESH_0[31:0];
            thresh_1 <= THRESH_1[31:0];
            thresh_2 <= THRESH_2[31:0];
            thresh_3 <= THRESH_3[31:0];
            mask_ratio <= MASK_RATIO[11:0];
            alpha <= ALPHA[2:0];
            epoch_hops <= EPOCH_HOPS[7:0];
            hold_hops <= HOLD_HOPS[11:0];
            merge_tol <= MERGE_TOL[11:0];
            zc_adc_latency <= ZC_ADC_LATENCY[15:0];
            zc_glitch <= ZC_GLITCH[7:0];
            host_mac <= HOST_MAC;
            device_mac <= DEVICE_MAC;
        end else if (wr_en)
            case (wr_addr)
                ADDR_THRESH_0: thresh_0 <= wr_data;
                ADDR_THRESH_1: thresh_1 <= wr_data;
                ADDR_THRESH_2: thresh_2 <= wr_data;
                ADDR_THRESH_3: thresh_3 <= wr_data;
                ADDR_MASK_RATIO: mask_ratio <= wr_data[11:0];
                ADDR_ALPHA: alpha <= wr_data[2:0];
                ADDR_EPOCH_HOPS: epoch_hops <= wr_data[7:0];
                ADDR_HOLD_HOPS: hold_hops <= wr_data[11:0];
                ADDR_MERGE_TOL: merge_tol <= wr_data[11:0];
                ADDR_ZC_ADC_LATENCY: zc_adc_latency <= wr_data[15:0];
                ADDR_ZC_GLITCH: zc_glitch <= wr_data[7:0];
                ADDR_HOST_MAC_HIGH: host_mac[47:32] <= wr_data[15:0];
                ADDR_HOST_MAC_LOW: host_mac[31:0] <= wr_data;
                ADDR_DEVICE_MAC_HIGH: device_mac[47:32] <= wr_data[15:0];
                ADDR_DEVICE_MAC_LOW: device_mac[31:0] <= wr_data;
                default: ;
            endcase

    always @(posedge clk)
        if (rst)
            rd_data <= 32'd0;
        else if (rd_en)
            case (rd_addr)
                ADDR_THRESH_0: rd_data <= thresh_0;
                ADDR_THRESH_1: rd_data <= thresh_1;
                ADDR_THRESH_2: rd_data <= thresh_2;
                ADDR_THRESH_3: rd_data <= thresh_3;
                ADDR_MASK_RATIO: rd_data <= {20'd0, mask_ratio};
                ADDR_ALPHA: rd_data <= {29'd0, alpha};
                ADDR_EPOCH_HOPS: rd_data <= {24'd0, epoch_hops};
                ADDR_HOLD_HOPS: rd_data <= {20'd0, hold_hops};
                ADDR_MERGE_TOL: rd_data <= {20'd0, merge_tol};
                ADDR_ZC_ADC_LATENCY: rd_data <= {16'd0, zc_adc_latency};
                ADDR_ZC_GLITCH: rd_data <= {24'd0, zc_glitch};
                ADDR_HOST_MAC_HIGH: rd_data <= {16'd0, host_mac[47:32]};
                ADDR_HOST_MAC_LOW: rd_data <= host_mac[31:0];
                ADDR_DEVICE_MAC_HIGH: rd_data <= {16'd0, device_mac[47:32]};
                ADDR_DEVICE_MAC_LOW: rd_data <= device_mac[31:0];
                default: rd_data <= 32'd0;
            endcase

endmodule
