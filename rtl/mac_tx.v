`default_nettype none

module mac_tx (
    input  wire       clk,
    input  wire       rst,

    input  wire       in_valid,
    output wire       in_ready,
    input  wire [7:0] in_data,
    input  wire       in_last,
    input  wire       in_frame_ready,
    output wire       pick,

    // power-up values, so that the outputs are known before the first reset edge
    /* verilator lint_off PROCASSINIT */
    output reg  [3:0] txd_rise = 4'd0,
    output reg  [3:0] txd_fall = 4'd0,
    output reg        txctl_rise = 1'b0,
    output reg        txctl_fall = 1'b0
    /* verilator lint_on PROCASSINIT */
);

    localparam [2:0] IDLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, PAD = 3'd3, FCS = 3'd4,
                     GAP = 3'd5;

    localparam [5:0] MIN_LENGTH = 6'd60;
    localparam [3:0] GAP_BYTES = 4'd12;

    reg  [2:0] state;
    reg  [3:0] count;
    reg  [5:0] length;
    reg [31:0] crc;
    reg  [7:0] byte_out;
    reg        enable, error;

    wire [7:0] crc_byte = (state == DATA) ? in_data : 8'h00;
    wire [31:0] crc_next;

    crc32 crc_step (
        .crc_in(crc),
        .data(crc_byte),
        .crc_out(crc_next)
    );

    assign in_ready = (state == DATA);

    // the source of the next frame may change at this edge. in_valid is left out, because an
    // idle cycle without it keeps the source until in_frame_ready falls a cycle later.
    assign pick = ((state == IDLE) & !in_frame_ready) |
                  ((state == GAP) & (count == GAP_BYTES - 1'b1));

    wire [5:0] length_next = (length == MIN_LENGTH) ? length : length + 1'b1;

    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            count <= 4'd0;
            length <= 6'd0;
            crc <= 32'hFFFFFFFF;
            byte_out <= 8'h00;
            enable <= 1'b0;
            error <= 1'b0;
        end else begin
            enable <= 1'b0;
            error <= 1'b0;
            byte_out <= 8'h00;
            case (state)
                IDLE: begin
                    count <= 4'd0;
                    if (in_frame_ready & in_valid)
                        state <= PREAMBLE;
                end

                // seven preamble bytes then the delimiter
                PREAMBLE: begin
                    enable <= 1'b1;
                    byte_out <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    count <= count + 1'b1;
                    crc <= 32'hFFFFFFFF;
                    length <= 6'd0;
                    if (count == 4'd7)
                        state <= DATA;
                end

                // an empty fifo inside a frame only follows a flush, so the frame is
                // marked with tx_er and abandoned
                DATA: begin
                    enable <= 1'b1;
                    count <= 4'd0;
                    if (in_valid) begin
                        byte_out <= in_data;
                        crc <= crc_next;
                        length <= length_next;
                        if (in_last)
                            state <= (length_next == MIN_LENGTH) ? FCS : PAD;
                    end else begin
                        error <= 1'b1;
                        state <= GAP;
                    end
                end

                PAD: begin
                    enable <= 1'b1;
                    crc <= crc_next;
                    length <= length_next;
                    if (length_next == MIN_LENGTH)
                        state <= FCS;
                end

                FCS: begin
                    enable <= 1'b1;
                    byte_out <= ~crc[7:0];
                    crc <= {8'h00, crc[31:8]};
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        state <= GAP;
                        count <= 4'd0;
                    end
                end

                default: begin
                    count <= count + 1'b1;
                    if (count == GAP_BYTES - 1'b1)
                        state <= IDLE;
                end
            endcase
        end

    // low nibble on the rising edge, tx_ctl carries en then en xor er. a frame cut by the
    // reset ends with one tx_er byte.
    always @(posedge clk)
        if (rst) begin
            txd_rise <= 4'd0;
            txd_fall <= 4'd0;
            txctl_rise <= txctl_rise & txctl_fall;
            txctl_fall <= 1'b0;
        end else begin
            txd_rise <= byte_out[3:0];
            txd_fall <= byte_out[7:4];
            txctl_rise <= enable;
            txctl_fall <= enable ^ error;
        end

endmodule
