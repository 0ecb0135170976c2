`default_nettype none

module mac_rx (
    input  wire       clk,
    input  wire       rst,

    input  wire [3:0] rxd_rise,
    input  wire [3:0] rxd_fall,
    input  wire       rxctl_rise,
    input  wire       rxctl_fall,

    output reg        out_valid,
    output reg  [7:0] out_data,
    output reg        out_last,
    output reg        out_end,
    output reg  [1:0] out_status
);

    localparam [1:0] IDLE = 2'd0, PREAMBLE = 2'd1, DATA = 2'd2, SKIP = 2'd3;

    localparam [1:0] GOOD = 2'd0, FCS_ERROR = 2'd1, DISCARD = 2'd2;

    localparam [10:0] MIN_LENGTH = 11'd64;
    localparam [10:0] MAX_LENGTH = 11'd1518;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // pin pair to byte
    reg  [7:0] rx_byte;
    reg        rx_valid, rx_error;

    always @(posedge clk)
        if (rst) begin
            rx_byte <= 8'h00;
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
        end else begin
            rx_byte <= {rxd_fall, rxd_rise};
            rx_valid <= rxctl_rise;
            rx_error <= rxctl_rise ^ rxctl_fall;
        end

    reg  [1:0] state;
    reg [31:0] crc;
    reg [10:0] length;
    reg  [7:0] held;
    reg        held_valid;
    reg        error_seen, type_wrong, too_long;

    wire [31:0] crc_next;

    crc32 crc_step (
        .crc_in(crc),
        .data(rx_byte),
        .crc_out(crc_next)
    );

    wire [10:0] length_next = (length == MAX_LENGTH + 1'b1) ? length : length + 1'b1;
    wire        type_byte_wrong = (length == 11'd12 && rx_byte != 8'h88) ||
                                  (length == 11'd13 && rx_byte != 8'hB5);
    wire        frame_bad = error_seen || crc != CRC_RESIDUE;
    wire        frame_discarded = type_wrong || too_long || length < MIN_LENGTH;

    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            crc <= 32'hFFFFFFFF;
            length <= 11'd0;
            held <= 8'h00;
            held_valid <= 1'b0;
            error_seen <= 1'b0;
            type_wrong <= 1'b0;
            too_long <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 8'h00;
            out_last <= 1'b0;
            out_end <= 1'b0;
            out_status <= GOOD;
        end else begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_end <= 1'b0;
            case (state)
                IDLE: begin
                    crc <= 32'hFFFFFFFF;
                    length <= 11'd0;
                    held_valid <= 1'b0;
                    error_seen <= 1'b0;
                    type_wrong <= 1'b0;
                    too_long <= 1'b0;
                    if (rx_valid)
                        state <= (rx_error || (rx_byte != 8'h55 && rx_byte != 8'hD5)) ? SKIP :
                                 (rx_byte == 8'hD5) ? DATA : PREAMBLE;
                end

                // any number of preamble bytes, then the delimiter
                PREAMBLE:
                    if (!rx_valid)
                        state <= IDLE;
                    else if (rx_error || (rx_byte != 8'h55 && rx_byte != 8'hD5))
                        state <= SKIP;
                    else if (rx_byte == 8'hD5)
                        state <= DATA;

                // each byte waits a cycle, so that the last one leaves with its mark and the end
                DATA:
                    if (rx_valid) begin
                        crc <= crc_next;
                        length <= length_next;
                        error_seen <= error_seen | rx_error;
                        type_wrong <= type_wrong | type_byte_wrong;
                        too_long <= too_long | (length == MAX_LENGTH);
                        held <= rx_byte;
                        held_valid <= 1'b1;
                        out_valid <= held_valid & !type_wrong & !too_long;
                        out_data <= held;
                    end else begin
                        state <= IDLE;
                        out_valid <= held_valid & !type_wrong & !too_long;
                        out_data <= held;
                        out_last <= 1'b1;
                        out_end <= 1'b1;
                        out_status <= frame_bad ? FCS_ERROR : frame_discarded ? DISCARD : GOOD;
                    end

                default:
                    if (!rx_valid)
                        state <= IDLE;
            endcase
        end

endmodule

`default_nettype wire
