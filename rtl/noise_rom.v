`default_nettype none

module noise_rom #(
    parameter integer WIDTH = 18,
    parameter integer DEPTH = 1024,
    parameter integer ADDRESS_BITS = 10,
    parameter FILE = "rtl/generated/recip.hex"
) (
    input  wire                    clk,
    input  wire [ADDRESS_BITS-1:0] address,
    output reg  [WIDTH-1:0]        data
);

    (* rom_style = "block" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

    initial $readmemh(FILE, memory);

    always @(posedge clk)
        data <= memory[address];

endmodule

`default_nettype wire
