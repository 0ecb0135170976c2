`default_nettype none

module fft_twiddle #(
  parameter integer STRIDE = 1,
  parameter integer CONJUGATE = 0
) (
  input  wire               clk,
  input  wire               rst,
  input  wire [9:0]         in_position,
  input  wire [9:0]         in_position_next,
  input  wire signed [17:0] in_re,
  input  wire signed [17:0] in_im,
  output reg  [9:0]         rom_address,
  input  wire [35:0]        rom_data,
  output reg  [9:0]         out_position,
  output reg  signed [17:0] out_re,
  output reg  signed [17:0] out_im
);

  localparam integer BLOCK_BITS = 10 - $clog2(STRIDE);
  localparam integer STRIDE_BITS = $clog2(STRIDE);

  // exponent e = n3 (k1 + 2 k2) of the position inside its block
  // The exponent is taken from the position of the next cycle, so the table word has a
  // cycle in a fabric register on its way from the block ram to the multipliers.
  wire       k1 = in_position_next[BLOCK_BITS-1];
  wire       k2 = in_position_next[BLOCK_BITS-2];
  wire [9:0] n3 = {{(12-BLOCK_BITS){1'b0}}, in_position_next[BLOCK_BITS-3:0]};
  reg  [9:0] exponent;

  always @(*) begin
    case ({k2, k1})
      2'b00:   exponent = 10'd0;
      2'b01:   exponent = n3;
      2'b10:   exponent = {n3[8:0], 1'b0};
      default: exponent = n3 + {n3[8:0], 1'b0};
    endcase
  end

  // address, rom read
  reg signed [17:0] early_re;
  reg signed [17:0] early_im;
  reg signed [17:0] late_re;
  reg signed [17:0] late_im;

  always @(posedge clk) begin
    rom_address <= exponent << STRIDE_BITS;
    early_re <= in_re;
    early_im <= in_im;
    late_re <= early_re;
    late_im <= early_im;
  end

  // table word, one copy per multiplier
  (* keep *) reg [17:0] cosine_ac;
  (* keep *) reg [17:0] sine_bd;
  (* keep *) reg [17:0] sine_ad;
  (* keep *) reg [17:0] cosine_bc;

  always @(posedge clk) begin
    cosine_ac <= rom_data[35:18];
    sine_bd <= rom_data[17:0];
    sine_ad <= rom_data[17:0];
    cosine_bc <= rom_data[35:18];
  end

  // products, with the operand and product registers inside the multipliers
  wire signed [35:0] product_ac;
  wire signed [35:0] product_bd;
  wire signed [35:0] product_ad;
  wire signed [35:0] product_bc;

  dsp_mult18 multiply_ac (.clk(clk), .enable(1'b1), .a(late_re), .b(cosine_ac), .product(product_ac));
  dsp_mult18 multiply_bd (.clk(clk), .enable(1'b1), .a(late_im), .b(sine_bd), .product(product_bd));
  dsp_mult18 multiply_ad (.clk(clk), .enable(1'b1), .a(late_re), .b(sine_ad), .product(product_ad));
  dsp_mult18 multiply_bc (.clk(clk), .enable(1'b1), .a(late_im), .b(cosine_bc), .product(product_bc));

  // sums, kept exact
  reg signed [36:0] sum_re;
  reg signed [36:0] sum_im;

  always @(posedge clk) begin
    if (CONJUGATE != 0) begin
      sum_re <= product_ac + product_bd;
      sum_im <= product_bc - product_ad;
    end else begin
      sum_re <= product_ac - product_bd;
      sum_im <= product_ad + product_bc;
    end
  end

  // round by 16 with halves to even, then saturate to 18 bits
  reg signed [20:0] quotient_re;
  reg signed [20:0] quotient_im;
  reg               round_re;
  reg               round_im;

  always @(posedge clk) begin
    quotient_re <= sum_re[36:16];
    quotient_im <= sum_im[36:16];
    round_re <= sum_re[15] && ((sum_re[14:0] != 15'd0) || sum_re[16]);
    round_im <= sum_im[15] && ((sum_im[14:0] != 15'd0) || sum_im[16]);
  end

  // the limits are tested on the quotient so that the increment runs beside them
  function signed [17:0] round_saturate;
    input signed [20:0] quotient;
    input               round;
    reg                 above;
    reg                 below;
    begin
      above = !quotient[20] && ((quotient[19:17] != 3'd0) || (round && (&quotient[16:0])));
      below = quotient[20] && (quotient[19:17] != 3'b111);
      if (above)
        round_saturate = 18'sd131071;
      else if (below)
        round_saturate = -18'sd131072;
      else
        round_saturate = quotient[17:0] + {17'd0, round};
    end
  endfunction

  always @(posedge clk) begin
    out_re <= round_saturate(quotient_re, round_re);
    out_im <= round_saturate(quotient_im, round_im);
    if (rst)
      out_position <= 10'd0;
    else
      out_position <= in_position - 10'd6;
  end

endmodule

`default_nettype wire
