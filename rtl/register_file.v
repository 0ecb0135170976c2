`default_nettype none

module register_file (
    input  wire        clk,
    input  wire        rst,

    input  wire        access,
    input  wire        write,
    input  wire  [6:0] address,
    input  wire        address_in_range,
    input  wire [31:0] write_data,
    output reg   [1:0] access_status,
    output reg  [31:0] access_data,

    input  wire        count_fcs_error,
    input  wire        count_discarded,
    input  wire        rx_dropped_fcs_error,
    input  wire        rx_dropped_discarded,
    input  wire        count_replayed,
    input  wire        count_stale,
    input  wire [31:0] session,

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
    output reg  [47:0] device_mac,
    output reg  [11:0] blank_enable,
    output reg   [1:0] blank_k,
    output reg  [11:0] blank_t_min,
    output reg   [5:0] blank_hold,
    output reg   [9:0] blank_budget,

    input  wire  [2:0] adc_live,
    input  wire        all_lost,
    input  wire [11:0] channel_valid,
    input  wire  [2:0] zc_missing,
    input  wire [47:0] tick_count,
    input  wire [47:0] ring_cont_tick,
    input  wire [47:0] ring_end_tick,
    input  wire [31:0] ring_blocks_dropped,
    input  wire  [2:0] capture_state,
    input  wire [15:0] capture_state_sequence,
    input  wire [31:0] capture_frames_sent,
    input  wire [31:0] detections_dropped,
    input  wire        frames_sent_toggle,
    input  wire        blank_counted,

    output wire  [2:0] soft_reset_adc,
    output wire        soft_reset_sdram,
    output wire        soft_reset_tx,
    output wire        soft_reset_rx,
    // the power-up value equals the reset value, so the PHY is held from configuration
    /* verilator lint_off PROCASSINIT */
    output reg         phy_reset_n = 1'b0,
    /* verilator lint_on PROCASSINIT */
    output reg         spi_start,
    output reg  [25:0] spi_command,
    input  wire        spi_busy,
    input  wire  [7:0] spi_read_data,
    output reg         mdio_start,
    output reg  [31:0] mdio_command,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data
);

    `include "plc_params.vh"

    localparam [6:0] ADDR_THRESH_0 = 7'h00, ADDR_THRESH_1 = 7'h01,
                     ADDR_THRESH_2 = 7'h02, ADDR_THRESH_3 = 7'h03,
                     ADDR_MASK_RATIO = 7'h04, ADDR_ALPHA = 7'h05,
                     ADDR_EPOCH_HOPS = 7'h06, ADDR_HOLD_HOPS = 7'h07,
                     ADDR_MERGE_TOL = 7'h08, ADDR_ZC_ADC_LATENCY = 7'h09,
                     ADDR_ZC_GLITCH = 7'h0A, ADDR_HOST_MAC_LOW = 7'h0C,
                     ADDR_HOST_MAC_HIGH = 7'h0D, ADDR_DEVICE_MAC_LOW = 7'h0E,
                     ADDR_DEVICE_MAC_HIGH = 7'h0F;

    localparam [6:0] ADDR_BLANK_ENABLE = 7'h10, ADDR_BLANK_K = 7'h11, ADDR_BLANK_T_MIN = 7'h12,
                     ADDR_BLANK_HOLD = 7'h13, ADDR_BLANK_BUDGET = 7'h14;

    localparam [6:0] ADDR_SOFT_RESET = 7'h20, ADDR_ADC_SPI_COMMAND = 7'h24,
                     ADDR_ADC_SPI_STATUS = 7'h25, ADDR_MDIO_COMMAND = 7'h26,
                     ADDR_MDIO_STATUS = 7'h27;

    localparam [6:0] ADDR_ADC_STATUS = 7'h30, ADDR_MAINS_STATUS = 7'h31,
                     ADDR_CAPTURE_STATE = 7'h32, ADDR_CHANNEL_VALID = 7'h33,
                     ADDR_TICK_COUNT_LOW = 7'h34, ADDR_TICK_COUNT_HIGH = 7'h35,
                     ADDR_RING_CONT_TICK_LOW = 7'h36, ADDR_RING_CONT_TICK_HIGH = 7'h37,
                     ADDR_RING_END_TICK_LOW = 7'h38, ADDR_RING_END_TICK_HIGH = 7'h39,
                     ADDR_SESSION = 7'h3A;

    localparam [6:0] ADDR_DETECTIONS_DROPPED = 7'h40, ADDR_RING_BLOCKS_DROPPED = 7'h41,
                     ADDR_FRAMES_SENT = 7'h42, ADDR_CAPTURE_FRAMES_SENT = 7'h43,
                     ADDR_RX_FCS_ERRORS = 7'h44, ADDR_RX_DISCARDED = 7'h45,
                     ADDR_REQUESTS_REPLAYED = 7'h46, ADDR_REQUESTS_STALE = 7'h47,
                     ADDR_ADC0_LOSSES = 7'h48, ADDR_ADC1_LOSSES = 7'h49,
                     ADDR_ADC2_LOSSES = 7'h4A, ADDR_BLANK_COUNT = 7'h4B,
                     ADDR_DEVICE_ID = 7'h7F;

    localparam [31:0] DEVICE_ID = 32'h504C4301;
    localparam [1:0] DONE = 2'd0, UNKNOWN = 2'd1, READ_ONLY = 2'd2, BUSY = 2'd3;
    localparam integer LINK_RESET_CYCLES = 64;
    localparam integer PHY_RESET_CYCLES = 1000000;

    // decode, the cycle before the access
    // The two status ranges are looked up by the low address bits, because the range
    // compares were built as carry chains in the slowest decode path.
    localparam [15:0] STATUS_RANGE = (16'hFFFF >> (4'd15 - ADDR_SESSION[3:0]))
                                     & (16'hFFFF << ADDR_ADC_STATUS[3:0]);
    localparam [15:0] COUNTER_RANGE = (16'hFFFF >> (4'd15 - ADDR_BLANK_COUNT[3:0]))
                                      & (16'hFFFF << ADDR_DETECTIONS_DROPPED[3:0]);

    reg writable, readable;

    always @(*) begin
        writable = 1'b0;
        readable = 1'b0;
        case (address[6:0])
            7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A,
            7'h0C, 7'h0D, 7'h0E, 7'h0F, ADDR_BLANK_ENABLE, ADDR_BLANK_K, ADDR_BLANK_T_MIN,
            ADDR_BLANK_HOLD, ADDR_BLANK_BUDGET, ADDR_SOFT_RESET, ADDR_ADC_SPI_COMMAND,
            ADDR_MDIO_COMMAND:
                writable = 1'b1;
            ADDR_ADC_SPI_STATUS, ADDR_MDIO_STATUS, ADDR_DEVICE_ID:
                readable = 1'b1;
            default:
                readable = (address[6:4] == ADDR_ADC_STATUS[6:4] && STATUS_RANGE[address[3:0]])
                           || (address[6:4] == ADDR_DETECTIONS_DROPPED[6:4]
                               && COUNTER_RANGE[address[3:0]]);
        endcase
    end

    wire [15:0] hit = 16'd1 << address[3:0];

    reg        request, request_write, in_range, unknown, read_only, storable;
    reg  [6:0] index;
    reg [31:0] request_data;
    reg [15:0] configuration_select, setting_select, control_select, status_select, counter_select;

    always @(posedge clk)
        if (rst) begin
            request <= 1'b0;
            request_write <= 1'b0;
            in_range <= 1'b0;
            unknown <= 1'b0;
            read_only <= 1'b0;
            storable <= 1'b0;
            index <= 7'd0;
            request_data <= 32'd0;
            configuration_select <= 16'd0;
            setting_select <= 16'd0;
            control_select <= 16'd0;
            status_select <= 16'd0;
            counter_select <= 16'd0;
        end else begin
            request <= access;
            request_write <= write;
            in_range <= address_in_range;
            unknown <= !address_in_range || (!writable && !readable);
            read_only <= address_in_range && readable && write;
            storable <= access && write && address_in_range && writable;
            index <= address[6:0];
            request_data <= write_data;
            configuration_select <= (address_in_range && address[6:4] == 3'd0) ? hit : 16'd0;
            setting_select <= (address_in_range && address[6:4] == 3'd1) ? hit : 16'd0;
            control_select <= (address_in_range && address[6:4] == 3'd2) ? hit : 16'd0;
            status_select <= (address_in_range && address[6:4] == 3'd3) ? hit : 16'd0;
            counter_select <= (address_in_range && address[6:4] == 3'd4) ? hit : 16'd0;
        end

    // access
    wire spi_active = spi_start | spi_busy;
    wire mdio_active = mdio_start | mdio_busy;
    wire command_busy = (control_select[ADDR_ADC_SPI_COMMAND[3:0]] && spi_active)
                        || (control_select[ADDR_MDIO_COMMAND[3:0]] && mdio_active);

    reg [1:0] status;

    always @(*)
        if (unknown)
            status = UNKNOWN;
        else if (read_only)
            status = READ_ONLY;
        else if (request_write && command_busy)
            status = BUSY;
        else
            status = DONE;

    // configuration
    // The busy term is left to the command writes, because no other select is ever set
    // together with a command register and the term was the slowest input of these enables.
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
            blank_enable <= BLANK_ENABLE[11:0];
            blank_k <= BLANK_K[1:0];
            blank_t_min <= BLANK_T_MIN[11:0];
            blank_hold <= BLANK_HOLD[5:0];
            blank_budget <= BLANK_BUDGET[9:0];
        end else if (storable) begin
            if (configuration_select[ADDR_THRESH_0[3:0]])
                thresh_0 <= request_data;
            if (configuration_select[ADDR_THRESH_1[3:0]])
                thresh_1 <= request_data;
            if (configuration_select[ADDR_THRESH_2[3:0]])
                thresh_2 <= request_data;
            if (configuration_select[ADDR_THRESH_3[3:0]])
                thresh_3 <= request_data;
            if (configuration_select[ADDR_MASK_RATIO[3:0]])
                mask_ratio <= request_data[11:0];
            if (configuration_select[ADDR_ALPHA[3:0]])
                alpha <= request_data[2:0];
            if (configuration_select[ADDR_EPOCH_HOPS[3:0]])
                epoch_hops <= request_data[7:0];
            if (configuration_select[ADDR_HOLD_HOPS[3:0]])
                hold_hops <= request_data[11:0];
            if (configuration_select[ADDR_MERGE_TOL[3:0]])
                merge_tol <= request_data[11:0];
            if (configuration_select[ADDR_ZC_ADC_LATENCY[3:0]])
                zc_adc_latency <= request_data[15:0];
            if (configuration_select[ADDR_ZC_GLITCH[3:0]])
                zc_glitch <= request_data[7:0];
            if (setting_select[ADDR_BLANK_ENABLE[3:0]])
                blank_enable <= request_data[11:0];
            if (setting_select[ADDR_BLANK_K[3:0]])
                blank_k <= request_data[1:0];
            if (setting_select[ADDR_BLANK_T_MIN[3:0]])
                blank_t_min <= request_data[11:0];
            if (setting_select[ADDR_BLANK_HOLD[3:0]])
                blank_hold <= request_data[5:0];
            if (setting_select[ADDR_BLANK_BUDGET[3:0]])
                blank_budget <= request_data[9:0];
        end

    // mac addresses
    // Each word is written into a shadow, and the address in use takes the whole shadow at the
    // edge after the one that stores the second word of a pair, in either order. Copying the
    // shadow a cycle late leaves no multiplexer before the address flops.
    reg [47:0] host_mac_shadow, device_mac_shadow;
    reg  [1:0] host_mac_waiting, device_mac_waiting;
    reg        host_mac_complete, device_mac_complete;

    wire [1:0] host_mac_write = {2{storable}} & {configuration_select[ADDR_HOST_MAC_HIGH[3:0]],
                                                 configuration_select[ADDR_HOST_MAC_LOW[3:0]]};
    wire [1:0] device_mac_write = {2{storable}} & {configuration_select[ADDR_DEVICE_MAC_HIGH[3:0]],
                                                   configuration_select[ADDR_DEVICE_MAC_LOW[3:0]]};
    wire host_mac_pair = |(host_mac_write & {host_mac_waiting[0], host_mac_waiting[1]});
    wire device_mac_pair = |(device_mac_write & {device_mac_waiting[0], device_mac_waiting[1]});

    always @(posedge clk)
        if (rst) begin
            host_mac_shadow <= HOST_MAC;
            device_mac_shadow <= DEVICE_MAC;
            host_mac <= HOST_MAC;
            device_mac <= DEVICE_MAC;
            host_mac_waiting <= 2'd0;
            device_mac_waiting <= 2'd0;
            host_mac_complete <= 1'b0;
            device_mac_complete <= 1'b0;
        end else begin
            if (host_mac_write[0])
                host_mac_shadow[31:0] <= request_data;
            if (host_mac_write[1])
                host_mac_shadow[47:32] <= request_data[15:0];
            if (|host_mac_write)
                host_mac_waiting <= host_mac_pair ? 2'd0 : host_mac_waiting | host_mac_write;
            host_mac_complete <= host_mac_pair;
            if (host_mac_complete)
                host_mac <= host_mac_shadow;

            if (device_mac_write[0])
                device_mac_shadow[31:0] <= request_data;
            if (device_mac_write[1])
                device_mac_shadow[47:32] <= request_data[15:0];
            if (|device_mac_write)
                device_mac_waiting <= device_mac_pair ? 2'd0 : device_mac_waiting | device_mac_write;
            device_mac_complete <= device_mac_pair;
            if (device_mac_complete)
                device_mac <= device_mac_shadow;
        end

    // command registers
    wire spi_write = storable && control_select[ADDR_ADC_SPI_COMMAND[3:0]] && !spi_active;
    wire mdio_write = storable && control_select[ADDR_MDIO_COMMAND[3:0]] && !mdio_active;

    always @(posedge clk)
        if (rst) begin
            spi_start <= 1'b0;
            spi_command <= 26'd0;
            mdio_start <= 1'b0;
            mdio_command <= 32'd0;
        end else begin
            spi_start <= spi_write;
            mdio_start <= mdio_write;
            if (spi_write)
                spi_command <= request_data[25:0];
            if (mdio_write)
                mdio_command <= request_data;
        end

    // soft resets
    // A write never shortens or restarts a running self-clearing bit, so a repeated write
    // cannot stretch a link reset beyond its fixed length.
    reg  [6:0] soft_reset;
    reg  [5:0] tx_reset_count, rx_reset_count;
    reg [19:0] phy_reset_count;

    wire soft_reset_write = storable && control_select[ADDR_SOFT_RESET[3:0]];

    always @(posedge clk)
        if (rst) begin
            soft_reset <= 7'd0;
            tx_reset_count <= 6'd0;
            rx_reset_count <= 6'd0;
            phy_reset_count <= 20'd0;
            phy_reset_n <= 1'b0;
        end else begin
            if (soft_reset_write)
                soft_reset[3:0] <= request_data[3:0];

            if (soft_reset[4]) begin
                tx_reset_count <= tx_reset_count + 6'd1;
                if (tx_reset_count == LINK_RESET_CYCLES[5:0] - 6'd1)
                    soft_reset[4] <= 1'b0;
            end else if (soft_reset_write && request_data[4]) begin
                soft_reset[4] <= 1'b1;
                tx_reset_count <= 6'd0;
            end

            if (soft_reset[5]) begin
                rx_reset_count <= rx_reset_count + 6'd1;
                if (rx_reset_count == LINK_RESET_CYCLES[5:0] - 6'd1)
                    soft_reset[5] <= 1'b0;
            end else if (soft_reset_write && request_data[5]) begin
                soft_reset[5] <= 1'b1;
                rx_reset_count <= 6'd0;
            end

            // the power-up hold runs with bit 6 clear, and a request restarts it
            if (soft_reset_write && request_data[6] && !soft_reset[6]) begin
                soft_reset[6] <= 1'b1;
                phy_reset_count <= 20'd0;
                phy_reset_n <= 1'b0;
            end else if (!phy_reset_n) begin
                phy_reset_count <= phy_reset_count + 20'd1;
                if (phy_reset_count == PHY_RESET_CYCLES[19:0] - 20'd1) begin
                    phy_reset_n <= 1'b1;
                    soft_reset[6] <= 1'b0;
                end
            end
        end

    assign soft_reset_adc = soft_reset[2:0];
    assign soft_reset_sdram = soft_reset[3];
    assign soft_reset_tx = soft_reset[4];
    assign soft_reset_rx = soft_reset[5];

    // counters
    reg  [2:0] adc_live_seen;
    reg  [2:0] adc_lost_edge;
    reg        replayed_seen, stale_seen, frame_sent_seen, blank_seen;
    reg  [1:0] fcs_error_step, discarded_step;
    reg [31:0] frames_sent, rx_fcs_errors, rx_discarded, requests_replayed, requests_stale;
    reg [31:0] blank_count;
    reg [31:0] adc_losses [0:2];
    integer a;

    // frames sent, a clk_tx toggle through two flops
    // The synchronizer takes no reset, so that a reset of either side never looks like a frame.
    reg sent_meta, sent_sync, sent_last;

    initial begin
        sent_meta = 1'b0;
        sent_sync = 1'b0;
        sent_last = 1'b0;
    end

    always @(posedge clk) begin
        sent_meta <= frames_sent_toggle;
        sent_sync <= sent_meta;
        sent_last <= sent_sync;
    end

    always @(posedge clk)
        if (rst) begin
            adc_live_seen <= 3'd0;
            adc_lost_edge <= 3'd0;
            replayed_seen <= 1'b0;
            stale_seen <= 1'b0;
            frame_sent_seen <= 1'b0;
            blank_seen <= 1'b0;
            fcs_error_step <= 2'd0;
            discarded_step <= 2'd0;
            frames_sent <= 32'd0;
            rx_fcs_errors <= 32'd0;
            rx_discarded <= 32'd0;
            requests_replayed <= 32'd0;
            requests_stale <= 32'd0;
            blank_count <= 32'd0;
            for (a = 0; a < 3; a = a + 1)
                adc_losses[a] <= 32'd0;
        end else begin
            adc_live_seen <= adc_live;
            adc_lost_edge <= adc_live_seen & ~adc_live;
            replayed_seen <= count_replayed;
            stale_seen <= count_stale;
            frame_sent_seen <= sent_sync ^ sent_last;
            blank_seen <= blank_counted;
            fcs_error_step <= {1'b0, count_fcs_error} + {1'b0, rx_dropped_fcs_error};
            discarded_step <= {1'b0, count_discarded} + {1'b0, rx_dropped_discarded};

            frames_sent <= frames_sent + {31'd0, frame_sent_seen};
            rx_fcs_errors <= rx_fcs_errors + {30'd0, fcs_error_step};
            rx_discarded <= rx_discarded + {30'd0, discarded_step};
            requests_replayed <= requests_replayed + {31'd0, replayed_seen};
            requests_stale <= requests_stale + {31'd0, stale_seen};
            blank_count <= blank_count + {31'd0, blank_seen};
            for (a = 0; a < 3; a = a + 1)
                adc_losses[a] <= adc_losses[a] + {31'd0, adc_lost_edge[a]};
        end

    // read, one cycle behind the access
    // The read sees the write of its own operation and not that of the next, which is stored
    // at the same edge, so a request reads its own writes in order. The value is picked within
    // five groups and then across them, because one multiplexer over every register missed
    // the clock.
    reg        read_valid, read_write, read_in_range;
    reg  [6:0] read_index;
    reg  [1:0] read_status;
    reg [15:0] configuration_hit, setting_hit, control_hit, status_hit, counter_hit;

    always @(posedge clk)
        if (rst) begin
            read_valid <= 1'b0;
            read_write <= 1'b0;
            read_in_range <= 1'b0;
            read_index <= 7'd0;
            read_status <= DONE;
            configuration_hit <= 16'd0;
            setting_hit <= 16'd0;
            control_hit <= 16'd0;
            status_hit <= 16'd0;
            counter_hit <= 16'd0;
        end else begin
            read_valid <= request;
            read_write <= request_write;
            read_in_range <= in_range;
            read_index <= index;
            read_status <= status;
            configuration_hit <= configuration_select;
            setting_hit <= setting_select;
            control_hit <= control_select;
            status_hit <= status_select;
            counter_hit <= counter_select;
        end

    reg [15:0] tick_count_hold, ring_cont_tick_hold, ring_end_tick_hold;
    reg [31:0] configuration_read, setting_read, control_read, status_read, counter_read;
    reg        identity;
    reg  [1:0] group_status;

    function [31:0] pick(input select, input [31:0] value);
        pick = {32{select}} & value;
    endfunction

    wire [31:0] configuration_value =
        pick(configuration_hit[ADDR_THRESH_0[3:0]], thresh_0)
        | pick(configuration_hit[ADDR_THRESH_1[3:0]], thresh_1)
        | pick(configuration_hit[ADDR_THRESH_2[3:0]], thresh_2)
        | pick(configuration_hit[ADDR_THRESH_3[3:0]], thresh_3)
        | pick(configuration_hit[ADDR_MASK_RATIO[3:0]], {20'd0, mask_ratio})
        | pick(configuration_hit[ADDR_ALPHA[3:0]], {29'd0, alpha})
        | pick(configuration_hit[ADDR_EPOCH_HOPS[3:0]], {24'd0, epoch_hops})
        | pick(configuration_hit[ADDR_HOLD_HOPS[3:0]], {20'd0, hold_hops})
        | pick(configuration_hit[ADDR_MERGE_TOL[3:0]], {20'd0, merge_tol})
        | pick(configuration_hit[ADDR_ZC_ADC_LATENCY[3:0]], {16'd0, zc_adc_latency})
        | pick(configuration_hit[ADDR_ZC_GLITCH[3:0]], {24'd0, zc_glitch})
        | pick(configuration_hit[ADDR_HOST_MAC_LOW[3:0]], host_mac_shadow[31:0])
        | pick(configuration_hit[ADDR_HOST_MAC_HIGH[3:0]], {16'd0, host_mac_shadow[47:32]})
        | pick(configuration_hit[ADDR_DEVICE_MAC_LOW[3:0]], device_mac_shadow[31:0])
        | pick(configuration_hit[ADDR_DEVICE_MAC_HIGH[3:0]], {16'd0, device_mac_shadow[47:32]});

    wire [31:0] setting_value =
        pick(setting_hit[ADDR_BLANK_ENABLE[3:0]], {20'd0, blank_enable})
        | pick(setting_hit[ADDR_BLANK_K[3:0]], {30'd0, blank_k})
        | pick(setting_hit[ADDR_BLANK_T_MIN[3:0]], {20'd0, blank_t_min})
        | pick(setting_hit[ADDR_BLANK_HOLD[3:0]], {26'd0, blank_hold})
        | pick(setting_hit[ADDR_BLANK_BUDGET[3:0]], {22'd0, blank_budget});

    wire [31:0] control_value =
        pick(control_hit[ADDR_SOFT_RESET[3:0]], {25'd0, soft_reset})
        | pick(control_hit[ADDR_ADC_SPI_COMMAND[3:0]], {6'd0, spi_command})
        | pick(control_hit[ADDR_ADC_SPI_STATUS[3:0]], {spi_active, 23'd0, spi_read_data})
        | pick(control_hit[ADDR_MDIO_COMMAND[3:0]], mdio_command)
        | pick(control_hit[ADDR_MDIO_STATUS[3:0]], {mdio_active, 15'd0, mdio_read_data});

    wire [31:0] status_value =
        pick(status_hit[ADDR_ADC_STATUS[3:0]], {23'd0, all_lost, 1'b0, ~adc_live, 1'b0, adc_live})
        | pick(status_hit[ADDR_MAINS_STATUS[3:0]], {29'd0, zc_missing})
        | pick(status_hit[ADDR_CAPTURE_STATE[3:0]], {capture_state_sequence, 13'd0, capture_state})
        | pick(status_hit[ADDR_CHANNEL_VALID[3:0]], {20'd0, channel_valid})
        | pick(status_hit[ADDR_TICK_COUNT_LOW[3:0]], tick_count[31:0])
        | pick(status_hit[ADDR_TICK_COUNT_HIGH[3:0]], {16'd0, tick_count_hold})
        | pick(status_hit[ADDR_RING_CONT_TICK_LOW[3:0]], ring_cont_tick[31:0])
        | pick(status_hit[ADDR_RING_CONT_TICK_HIGH[3:0]], {16'd0, ring_cont_tick_hold})
        | pick(status_hit[ADDR_RING_END_TICK_LOW[3:0]], ring_end_tick[31:0])
        | pick(status_hit[ADDR_RING_END_TICK_HIGH[3:0]], {16'd0, ring_end_tick_hold})
        | pick(status_hit[ADDR_SESSION[3:0]], session);

    wire [31:0] counter_value =
        pick(counter_hit[ADDR_DETECTIONS_DROPPED[3:0]], detections_dropped)
        | pick(counter_hit[ADDR_RING_BLOCKS_DROPPED[3:0]], ring_blocks_dropped)
        | pick(counter_hit[ADDR_FRAMES_SENT[3:0]], frames_sent)
        | pick(counter_hit[ADDR_CAPTURE_FRAMES_SENT[3:0]], capture_frames_sent)
        | pick(counter_hit[ADDR_RX_FCS_ERRORS[3:0]], rx_fcs_errors)
        | pick(counter_hit[ADDR_RX_DISCARDED[3:0]], rx_discarded)
        | pick(counter_hit[ADDR_REQUESTS_REPLAYED[3:0]], requests_replayed)
        | pick(counter_hit[ADDR_REQUESTS_STALE[3:0]], requests_stale)
        | pick(counter_hit[ADDR_ADC0_LOSSES[3:0]], adc_losses[0])
        | pick(counter_hit[ADDR_ADC1_LOSSES[3:0]], adc_losses[1])
        | pick(counter_hit[ADDR_ADC2_LOSSES[3:0]], adc_losses[2])
        | pick(counter_hit[ADDR_BLANK_COUNT[3:0]], blank_count);

    wire read_copy = read_valid & !read_write & read_in_range;

    always @(posedge clk)
        if (rst) begin
            configuration_read <= 32'd0;
            setting_read <= 32'd0;
            control_read <= 32'd0;
            status_read <= 32'd0;
            counter_read <= 32'd0;
            identity <= 1'b0;
            group_status <= DONE;
            tick_count_hold <= 16'd0;
            ring_cont_tick_hold <= 16'd0;
            ring_end_tick_hold <= 16'd0;
        end else begin
            configuration_read <= configuration_value;
            setting_read <= setting_value;
            control_read <= control_value;
            status_read <= status_value;
            counter_read <= counter_value;
            identity <= read_in_range && read_index == ADDR_DEVICE_ID;
            group_status <= read_status;
            if (read_copy && read_index == ADDR_TICK_COUNT_LOW)
                tick_count_hold <= tick_count[47:32];
            if (read_copy && read_index == ADDR_RING_CONT_TICK_LOW)
                ring_cont_tick_hold <= ring_cont_tick[47:32];
            if (read_copy && read_index == ADDR_RING_END_TICK_LOW)
                ring_end_tick_hold <= ring_end_tick[47:32];
        end

    always @(posedge clk)
        if (rst) begin
            access_status <= DONE;
            access_data <= 32'd0;
        end else begin
            access_status <= group_status;
            access_data <= configuration_read | setting_read | control_read | status_read | counter_read
                           | (identity ? DEVICE_ID : 32'd0);
        end

endmodule

`default_nettype wire
