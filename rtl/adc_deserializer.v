`default_nettype none

module adc_deserializer (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  lane_pairs,
    input  wire [1:0]  frame_pair,
    output reg  [63:0] samples,
    output reg         frame_toggle,
    output wire        activity_toggle
);

    // input stage
    reg [7:0] lane_in;
    reg [1:0] frame_in;

    always @(posedge clk) begin
        if (rst) begin
            lane_in  <= 8'd0;
            frame_in <= 2'd0;
        end else begin
            lane_in  <= lane_pairs;
            frame_in <= frame_pair;
        end
    end

    // frame history, newest bit at index 0
    reg [16:0] frame_history;

    always @(posedge clk) begin
        if (rst)
            frame_history <= 17'd0;
        else
            frame_history <= {frame_history[14:0], frame_in[1], frame_in[0]};
    end

    // word alignment on the frame pattern
    // A word can end on either bit of a pair, so the frame pattern is matched at both offsets.
    wire word_even = frame_history[15:0] == 16'hff00;
    wire word_odd  = frame_history[16:1] == 16'hff00;

    // The holding register and the toggle are left alone by reset, because clearing either would look like a delivery to the aligner.
    initial begin
        samples      = 64'd0;
        frame_toggle = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst && (word_even || word_odd))
            frame_toggle <= ~frame_toggle;
    end

    // lane histories and holding register
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            reg [16:0] history;

            always @(posedge clk) begin
                if (rst)
                    history <= 17'd0;
                else
                    history <= {history[14:0], lane_in[2*lane+1], lane_in[2*lane]};
            end

            always @(posedge clk) begin
                if (!rst && (word_even || word_odd))
                    samples[16*lane +: 16] <= word_even ? history[15:0] : history[16:1];
            end
        end
    endgenerate

    // activity divider
    reg [2:0] divider;

    always @(posedge clk) begin
        if (rst)
            divider <= 3'd0;
        else
            divider <= divider + 3'd1;
    end

    assign activity_toggle = divider[2];

endmodule

`default_nettype wire
