`default_nettype none

module fft_delay #(
  parameter integer WIDTH = 36,
  parameter integer DELAY = 1
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] in_data,
  output wire [WIDTH-1:0] out_data
);

  localparam integer ADDRESS_BITS = (DELAY < 4) ? 2 : $clog2(DELAY);
  localparam [ADDRESS_BITS-1:0] LOOKAHEAD = 3;

  generate
    if (DELAY >= 64) begin : block_ram
      // every delay is a power of two, so the address wraps by itself
      reg [WIDTH-1:0] in_reg;
      reg [WIDTH-1:0] read_reg;
      reg [WIDTH-1:0] out_reg;
      reg [ADDRESS_BITS-1:0] write_address;
      (* ram_style = "block" *) reg [WIDTH-1:0] memory [0:DELAY-1];

      // read three entries ahead to cover the input, read and output registers
      always @(posedge clk) begin
        in_reg <= in_data;
        if (rst)
          write_address <= {ADDRESS_BITS{1'b0}};
        else
          write_address <= write_address + 1'b1;
        memory[write_address] <= in_reg;
        read_reg <= memory[write_address + LOOKAHEAD];
        out_reg <= read_reg;
      end

      assign out_data = out_reg;
    end else if (DELAY >= 16) begin : distributed_ram
      reg [WIDTH-1:0] in_reg;
      reg [WIDTH-1:0] read_reg;
      reg [WIDTH-1:0] out_reg;
      reg [ADDRESS_BITS-1:0] write_address;
      (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DELAY-1];

      always @(posedge clk) begin
        in_reg <= in_data;
        if (rst)
          write_address <= {ADDRESS_BITS{1'b0}};
        else
          write_address <= write_address + 1'b1;
        memory[write_address] <= in_reg;
        read_reg <= memory[write_address + LOOKAHEAD];
        out_reg <= read_reg;
      end

      assign out_data = out_reg;
    end else begin : registers
      reg [WIDTH*DELAY-1:0] chain;

      // a shift register has no address to reset
      /* verilator lint_off UNUSEDSIGNAL */
      wire unused_rst = rst;
      /* verilator lint_on UNUSEDSIGNAL */

      if (DELAY == 1) begin : single
        always @(posedge clk)
          chain <= in_data;
      end else begin : shift
        always @(posedge clk)
          chain <= {chain[WIDTH*(DELAY-1)-1:0], in_data};
      end

      assign out_data = chain[WIDTH*DELAY-1 -: WIDTH];
    end
  endgenerate

endmodule

`default_nettype wire
