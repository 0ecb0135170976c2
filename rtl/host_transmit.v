`default_nettype none

module host_transmit (
    input  wire       clk,
    input  wire       rst,

    input  wire       report_valid,
    output wire       report_ready,
    input  wire [7:0] report_data,
    input  wire       report_last,
    input  wire       report_frame_ready,

    input  wire       response_valid,
    output wire       response_ready,
    input  wire [7:0] response_data,
    input  wire       response_last,
    input  wire       response_frame_ready,

    input  wire       capture_valid,
    output wire       capture_ready,
    input  wire [7:0] capture_data,
    input  wire       capture_last,
    input  wire       capture_frame_ready,

    output wire [3:0] txd_rise,
    output wire [3:0] txd_fall,
    output wire       txctl_rise,
    output wire       txctl_fall,
    output wire       frame_toggle,
    output reg        frames_sent_toggle,
    output reg        capture_sent_toggle
);

    // reset copies
    // Each consumer takes its own copy, because the single copy that reached the transmitter's
    // enables was the worst clk_tx path of the device. Each is set at once by the reset and
    // cleared at an edge, as in plc_core.
    /* verilator lint_off PROCASSINIT */
    reg mac_reset = 1'b1, select_reset = 1'b1, toggle_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            mac_reset <= 1'b1;
        else
            mac_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            select_reset <= 1'b1;
        else
            select_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            toggle_reset <= 1'b1;
        else
            toggle_reset <= 1'b0;

    // source select
    // The queue flags are registered before the choice, because the FIFO clears reached the
    // select through them. The choice is made at the end of the gap, and the frame starts
    // only while its queue is still seen waiting, so pick never waits on a FIFO output.
    localparam [1:0] REPORT = 2'd0, RESPONSE = 2'd1, CAPTURE = 2'd2;

    reg  [1:0] source;
    reg        source_ready;
    reg  [2:0] waiting_seen;
    wire       pick;
    wire [2:0] waiting = {capture_frame_ready & capture_valid,
                          response_frame_ready & response_valid,
                          report_frame_ready & report_valid};
    wire       source_waiting = (source == REPORT) ? waiting_seen[0] :
                                (source == RESPONSE) ? waiting_seen[1] : waiting_seen[2];

    always @(posedge clk)
        if (select_reset) begin
            waiting_seen <= 3'd0;
            source <= REPORT;
            source_ready <= 1'b0;
        end else begin
            waiting_seen <= waiting;
            if (pick) begin
                source_ready <= |waiting_seen;
                source <= waiting_seen[0] ? REPORT : waiting_seen[1] ? RESPONSE : CAPTURE;
            end
        end

    wire       in_ready;
    wire       in_valid = (source == REPORT) ? report_valid :
                          (source == RESPONSE) ? response_valid : capture_valid;
    wire [7:0] in_data = (source == REPORT) ? report_data :
                         (source == RESPONSE) ? response_data : capture_data;
    wire       in_last = (source == REPORT) ? report_last :
                         (source == RESPONSE) ? response_last : capture_last;

    assign report_ready = in_ready & (source == REPORT);
    assign response_ready = in_ready & (source == RESPONSE);
    assign capture_ready = in_ready & (source == CAPTURE);

    mac_tx transmitter (
        .clk            (clk),
        .rst            (mac_reset),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_last        (in_last),
        .in_frame_ready (source_ready & source_waiting),
        .pick           (pick),
        .txd_rise       (txd_rise),
        .txd_fall       (txd_fall),
        .txctl_rise     (txctl_rise),
        .txctl_fall     (txctl_fall)
    );

    // frame toggles
    // A frame counts as sent when TX_EN falls after a byte without TX_ER, so a frame cut by a
    // flush or a reset never flips any toggle. The detector and the two counting toggles take no
    // reset, so that a frame that ends whole just before a reset is still counted and the
    // reset itself never looks like a frame. The source is that of the frame until the end of
    // its gap.
    reg  enable_seen, error_seen, toggle;
    wire frame_sent = enable_seen & !txctl_rise & !error_seen;

    assign frame_toggle = toggle;

    initial begin
        enable_seen = 1'b0;
        error_seen = 1'b0;
        frames_sent_toggle = 1'b0;
        capture_sent_toggle = 1'b0;
    end

    always @(posedge clk) begin
        enable_seen <= txctl_rise;
        error_seen <= txctl_rise & !txctl_fall;
        if (frame_sent & (source != CAPTURE))
            frames_sent_toggle <= ~frames_sent_toggle;
        if (frame_sent & (source == CAPTURE))
            capture_sent_toggle <= ~capture_sent_toggle;
    end

    always @(posedge clk)
        if (toggle_reset)
            toggle <= 1'b0;
        else if (frame_sent)
            toggle <= ~toggle;

endmodule

`default_nettype wire
