`default_nettype none

`ifndef PLC_TWIDDLE_HEX
`define PLC_TWIDDLE_HEX "rtl/generated/twiddle.hex"
`endif

module fft_twiddle_rom #(
  parameter integer LOGIC = 0
) (
  input  wire        clk,
  input  wire [9:0]  address_a,
  input  wire [9:0]  address_b,
  output reg  [35:0] data_a,
  output reg  [35:0] data_b
);

  generate
    if (LOGIC != 0) begin : logic_table
      // the stages that use this copy ask for every 16th entry or fewer, so synthesis
      // prunes the table to about a hundred luts
      (* rom_style = "logic" *) reg [35:0] table_data [0:767];

      initial $readmemh(`PLC_TWIDDLE_HEX, table_data);

      always @(posedge clk) begin
        data_a <= table_data[address_a];
        data_b <= table_data[address_b];
      end
    end else begin : block_table
      (* ram_style = "block" *) reg [35:0] table_data [0:767];

      initial $readmemh(`PLC_TWIDDLE_HEX, table_data);

      always @(posedge clk) begin
        data_a <= table_data[address_a];
        data_b <= table_data[address_b];
      end
    end
  endgenerate

endmodule

`default_nettype wire
