`default_nettype none

module fft_butterfly #(
  parameter integer DELAY = 1,
  parameter integer SHIFT = 0,
  parameter integer ROTATE_MASK = 0,
  parameter integer ROTATE_PLUS_J = 0
) (
  input  wire               clk,
  input  wire               rst,
  input  wire [9:0]         in_position,
  input  wire signed [17:0] in_re,
  input  wire signed [17:0] in_im,
  output reg  [9:0]         out_position,
  output wire [9:0]         next_position,
  output reg  signed [17:0] out_re,
  output reg  signed [17:0] out_im
);

  localparam integer SELECT_BIT = $clog2(DELAY);
  localparam [9:0] MASK = ROTATE_MASK[9:0];

  function signed [17:0] saturate;
    input signed [18:0] value;
    begin
      case (value[18:17])
        2'b01:   saturate = 18'sd131071;
        2'b10:   saturate = -18'sd131072;
        default: saturate = value[17:0];
      endcase
    end
  endfunction

  function signed [17:0] negate;
    input signed [17:0] value;
    begin
      negate = (value == -18'sd131072) ? 18'sd131071 : -value;
    end
  endfunction

  // -value and -negate(value), in 19 bits
  function signed [18:0] opposite;
    input signed [17:0] value;
    begin
      opposite = -{value[17], value};
    end
  endfunction

  function signed [18:0] restore;
    input signed [17:0] value;
    begin
      restore = (value == -18'sd131072) ? -19'sd131071 : {value[17], value};
    end
  endfunction

  // input register with the trivial rotation
  reg  [9:0]         position;
  reg  signed [17:0] x_re;
  reg  signed [17:0] x_im;
  wire               rotate = (MASK != 10'd0) && ((in_position & MASK) == MASK);

  always @(posedge clk) begin
    if (rst)
      position <= 10'd0;
    else
      position <= in_position;

    if (rotate && ROTATE_PLUS_J != 0) begin
      x_re <= negate(in_im);
      x_im <= in_re;
    end else if (rotate) begin
      x_re <= in_im;
      x_im <= negate(in_re);
    end else begin
      x_re <= in_re;
      x_im <= in_im;
    end
  end

  // butterfly against the feedback delay
  wire               second = position[SELECT_BIT];
  wire [35:0]        feedback;
  wire signed [17:0] feedback_re = feedback[35:18];
  wire signed [17:0] feedback_im = feedback[17:0];

  wire signed [17:0] sum_re;
  wire signed [17:0] sum_im;
  wire signed [17:0] diff_re;
  wire signed [17:0] diff_im;

  generate
    if (SHIFT == 0) begin : exact
      wire signed [18:0] wide_sum_re  = feedback_re + x_re;
      wire signed [18:0] wide_sum_im  = feedback_im + x_im;
      wire signed [18:0] wide_diff_re = feedback_re - x_re;
      wire signed [18:0] wide_diff_im = feedback_im - x_im;

      assign sum_re  = saturate(wide_sum_re);
      assign sum_im  = saturate(wide_sum_im);
      assign diff_re = saturate(wide_diff_re);
      assign diff_im = saturate(wide_diff_im);
    end else if (SHIFT == 1) begin : halved
      // Halves round to even. The round-up bit of a sum depends only on the two
      // low bits of each operand, so it enters the adder as an appended carry,
      // since {f, c} + {x, c} = 2 (f + x + c). The difference is formed as
      // f + (-x), with -x registered beside x, so that its round-up bit is the
      // only carry it needs and one adder does. A halved sum always fits in 18
      // bits, and only the difference (2^17 - 1) - (-2^17) overflows, so that
      // one case is clamped.
      reg  signed [18:0] minus_re;
      reg  signed [18:0] minus_im;

      always @(posedge clk) begin
        if (rotate && ROTATE_PLUS_J != 0) begin
          minus_re <= restore(in_im);
          minus_im <= opposite(in_re);
        end else if (rotate) begin
          minus_re <= opposite(in_im);
          minus_im <= restore(in_re);
        end else begin
          minus_re <= opposite(in_re);
          minus_im <= opposite(in_im);
        end
      end

      wire               sum_up_re = (feedback_re[0] ^ x_re[0]) && (feedback_re[1] ^ x_re[1]);
      wire               sum_up_im = (feedback_im[0] ^ x_im[0]) && (feedback_im[1] ^ x_im[1]);
      wire               diff_up_re = (feedback_re[0] ^ minus_re[0]) &&
                                      (feedback_re[1] ^ minus_re[1] ^ (feedback_re[0] & minus_re[0]));
      wire               diff_up_im = (feedback_im[0] ^ minus_im[0]) &&
                                      (feedback_im[1] ^ minus_im[1] ^ (feedback_im[0] & minus_im[0]));
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [19:0] twice_sum_re = {feedback_re[17], feedback_re, sum_up_re} + {x_re[17], x_re, sum_up_re};
      wire signed [19:0] twice_sum_im = {feedback_im[17], feedback_im, sum_up_im} + {x_im[17], x_im, sum_up_im};
      wire signed [20:0] twice_diff_re = {{2{feedback_re[17]}}, feedback_re, 1'b1} + {minus_re[18], minus_re, diff_up_re};
      wire signed [20:0] twice_diff_im = {{2{feedback_im[17]}}, feedback_im, 1'b1} + {minus_im[18], minus_im, diff_up_im};
      /* verilator lint_on UNUSEDSIGNAL */
      wire signed [18:0] half_diff_re = twice_diff_re[20:2];
      wire signed [18:0] half_diff_im = twice_diff_im[20:2];

      assign sum_re  = twice_sum_re[19:2];
      assign sum_im  = twice_sum_im[19:2];
      assign diff_re = (half_diff_re[18:17] == 2'b01) ? 18'sd131071 : half_diff_re[17:0];
      assign diff_im = (half_diff_im[18:17] == 2'b01) ? 18'sd131071 : half_diff_im[17:0];
    end else begin : rounded
      // halves to even, and with a shift of two or more every result fits
      localparam [18:0] BELOW_HALF = (19'd1 << (SHIFT - 1)) - 19'd1;
      wire signed [18:0] wide [0:3];
      wire signed [18:0] result [0:3];

      assign wide[0] = feedback_re + x_re;
      assign wide[1] = feedback_im + x_im;
      assign wide[2] = feedback_re - x_re;
      assign wide[3] = feedback_im - x_im;

      genvar k;
      for (k = 0; k < 4; k = k + 1) begin : part
        wire round_up = wide[k][SHIFT-1] && (((wide[k] & BELOW_HALF) != 19'd0) || wide[k][SHIFT]);

        assign result[k] = (wide[k] >>> SHIFT) + $signed({18'd0, round_up});
      end

      assign sum_re  = result[0][17:0];
      assign sum_im  = result[1][17:0];
      assign diff_re = result[2][17:0];
      assign diff_im = result[3][17:0];
    end
  endgenerate

  wire [35:0] store = second ? {diff_re, diff_im} : {x_re, x_im};

  fft_delay #(.WIDTH(36), .DELAY(DELAY)) feedback_delay (
    .clk(clk),
    .rst(rst),
    .in_data(store),
    .out_data(feedback)
  );

  // The next stage starts its table read from the position one cycle ahead. The reset
  // stays off that path, because the transform's reset copy spans a whole correlator, and a
  // table word read in reset meets no valid sample.
  assign next_position = position - DELAY[9:0];

  always @(posedge clk) begin
    if (rst)
      out_position <= 10'd0;
    else
      out_position <= next_position;

    if (second) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= feedback_re;
      out_im <= feedback_im;
    end
  end

endmodule

`default_nettype wire
