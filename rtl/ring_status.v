`default_nettype none

module ring_status (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] capture_sequence,
    input  wire        command_done,
    input  wire        command_refused,
    input  wire [7:0]  command_result,
    input  wire [40:0] command_first,
    input  wire [40:0] command_end,

    input  wire        status_busy,
    input  wire        status_done,
    input  wire        status_refused,
    input  wire [40:0] status_first,
    input  wire [40:0] status_end,
    input  wire [2:0]  status_state,
    input  wire [15:0] status_sequence,

    output reg         capture_done,
    output reg  [7:0]  capture_result,
    output reg  [47:0] capture_cont_tick,
    output reg  [47:0] capture_end_tick,
    output reg  [47:0] ring_cont_tick,
    output reg  [47:0] ring_end_tick,
    output reg  [2:0]  capture_state,
    output reg  [15:0] capture_state_sequence
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] RUNNING = 3'd1;
    localparam [2:0] ABORTED = 3'd4;
    localparam [7:0] ACCEPTED = 8'h10;
    localparam [7:0] BEFORE_RING = 8'h11;

    reg        status_stale;

    wire accepted = command_done & !command_refused & (command_result == ACCEPTED);

    // capture answers
    always @(posedge clk)
        if (rst)
            capture_done <= 1'b0;
        else
            capture_done <= command_done;

    // a refusal while clk_sdram is in reset reports the empty ring that it restarts with
    always @(posedge clk)
        if (command_done) begin
            capture_result <= command_refused ? BEFORE_RING : command_result;
            capture_cont_tick <= command_refused ? 48'd0 : {command_first, 7'd0};
            capture_end_tick <= command_refused ? 48'd0 : {command_end, 7'd0};
        end

    // ring and capture status
    // A status answer sampled before an accepted capture would show the previous capture,
    // so the answer in flight at the acceptance is not taken for the capture state.
    always @(posedge clk)
        if (rst) begin
            ring_cont_tick <= 48'd0;
            ring_end_tick <= 48'd0;
            capture_state <= IDLE;
            capture_state_sequence <= 16'd0;
            status_stale <= 1'b0;
        end else begin
            if (status_done & status_refused) begin
                ring_cont_tick <= 48'd0;
                ring_end_tick <= 48'd0;
                status_stale <= 1'b0;
                if (capture_state == RUNNING)
                    capture_state <= ABORTED;
            end else if (status_done) begin
                ring_cont_tick <= {status_first, 7'd0};
                ring_end_tick <= {status_end, 7'd0};
                status_stale <= 1'b0;
                if (!status_stale) begin
                    if (status_state != IDLE) begin
                        capture_state <= status_state;
                        capture_state_sequence <= status_sequence;
                    end else if (capture_state == RUNNING) begin
                        capture_state <= ABORTED;
                    end
                end
            end

            if (accepted) begin
                capture_state <= RUNNING;
                capture_state_sequence <= capture_sequence;
                status_stale <= status_busy & !status_done;
            end
        end

endmodule

`default_nettype wire
