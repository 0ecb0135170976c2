`default_nettype none

module handshake_crossing #(
    parameter integer REQUEST_WIDTH = 1,
    parameter integer RESPONSE_WIDTH = 1
) (
    input  wire                      source_clk,
    input  wire                      source_rst,
    input  wire                      source_valid,
    input  wire [REQUEST_WIDTH-1:0]  source_request,
    output wire                      source_busy,
    output reg                       source_done,
    output reg                       source_refused,
    output reg  [RESPONSE_WIDTH-1:0] source_response,

    input  wire                      dest_clk,
    input  wire                      dest_rst,
    output wire                      dest_valid,
    output wire [REQUEST_WIDTH-1:0]  dest_request,
    input  wire                      dest_done,
    input  wire [RESPONSE_WIDTH-1:0] dest_response
);

    reg                      request;
    reg                      acknowledge;
    reg                      armed;
    reg                      holding;
    reg [RESPONSE_WIDTH-1:0] response_held;

    wire acknowledge_seen, armed_seen, request_seen;

    // The synchronizers take no reset, so that a reset of one side never hides the other
    // side's level from it.
    sync_bits #(.WIDTH(2)) source_sync (
        .clk (source_clk),
        .rst (1'b0),
        .in  ({acknowledge, armed}),
        .out ({acknowledge_seen, armed_seen})
    );

    sync_bits #(.WIDTH(1)) dest_sync (
        .clk (dest_clk),
        .rst (1'b0),
        .in  (request),
        .out (request_seen)
    );

    // source side
    // A request is raised only while the acknowledge from the last one reads low, and a
    // destination that is not armed answers it with a refusal at once. The acknowledge wins
    // when both arrive together, because the response it carries is already held.
    assign source_busy = request;

    always @(posedge source_clk)
        if (source_rst) begin
            request <= 1'b0;
            source_done <= 1'b0;
            source_refused <= 1'b0;
        end else begin
            source_done <= 1'b0;
            source_refused <= 1'b0;
            if (request) begin
                if (acknowledge_seen) begin
                    request <= 1'b0;
                    source_done <= 1'b1;
                end else if (!armed_seen) begin
                    request <= 1'b0;
                    source_done <= 1'b1;
                    source_refused <= 1'b1;
                end
            end else if (source_valid & !source_done) begin
                if (!armed_seen) begin
                    source_done <= 1'b1;
                    source_refused <= 1'b1;
                end else if (!acknowledge_seen) begin
                    request <= 1'b1;
                end
            end
        end

    always @(posedge source_clk)
        if (request & acknowledge_seen)
            source_response <= response_held;

    // destination side
    // After its own reset the destination stays disarmed until it has seen the request low,
    // so a request from before the reset is refused and never executed twice.
    assign dest_valid = armed & request_seen & !acknowledge;
    assign dest_request = source_request;

    always @(posedge dest_clk)
        if (dest_rst) begin
            armed <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_seen)
                armed <= 1'b1;
            if (dest_valid & dest_done)
                acknowledge <= 1'b1;
            else if (!request_seen)
                acknowledge <= 1'b0;
        end

    // The response follows the destination while it is armed and has not answered, so the
    // acknowledge holds it from the answer on and a reset holds it until the request falls.
    // The enable is holding, a flop set from the next values of armed and acknowledge, so no
    // gate sits between a flop and the wide enable.
    always @(posedge dest_clk)
        if (dest_rst)
            holding <= 1'b0;
        else
            holding <= (armed | !request_seen) & !(dest_valid & dest_done) & !(acknowledge & request_seen);

    always @(posedge dest_clk)
        if (holding)
            response_held <= dest_response;

endmodule

`default_nettype wire
