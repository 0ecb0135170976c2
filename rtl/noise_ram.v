`default_nettype none

module noise_ram #(
    parameter integer WIDTH = 18,
    parameter integer DEPTH = 1024,
    parameter integer ADDRESS_BITS = 10
) (
    input  wire                    clk,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]        read_data
);

    (* ram_style = "block" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
