`default_nettype none

module fft_dif_r22 (
  input  wire               clk,
  input  wire               rst,
  input  wire               in_valid,
  input  wire               in_first,
  input  wire signed [17:0] in_re,
  input  wire signed [17:0] in_im,
  output reg                out_valid,
  output reg                out_first,
  output reg  signed [17:0] out_re,
  output reg  signed [17:0] out_im
);

`include "plc_params.vh"

  // input register, ten butterflies of 2 + delay, four twiddles of 7, output register
  localparam integer LATENCY = 1 + 20 + 1023 + 28 + 1;

  wire start = in_valid && in_first;

  // reset copies
  // The front and back halves of the pipeline lie apart on the die, so each takes its own
  // copy, set at once by rst and cleared at an edge like the copies of plc_core.
  /* verilator lint_off PROCASSINIT */
  reg front_reset = 1'b1;
  reg back_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always @(posedge clk or posedge rst)
    if (rst)
      front_reset <= 1'b1;
    else
      front_reset <= 1'b0;

  (* keep *)
  always @(posedge clk or posedge rst)
    if (rst)
      back_reset <= 1'b1;
    else
      back_reset <= 1'b0;

  // input register
  reg  [9:0]         position;
  reg  signed [17:0] x_re;
  reg  signed [17:0] x_im;

  always @(posedge clk) begin
    if (front_reset)
      position <= 10'd0;
    else if (start)
      position <= 10'd0;
    else
      position <= position + 10'd1;

    x_re <= in_valid ? in_re : 18'sd0;
    x_im <= in_valid ? in_im : 18'sd0;
  end

  // stage pipeline
  wire [9:0]  stage_position [0:13];
  wire [35:0] stage_data [0:13];
  // only the stages ahead of a twiddle use the position of the next cycle
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0]  next_position [0:13];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [9:0]  rom_address [0:3];
  wire [35:0] rom_data [0:3];

  fft_butterfly #(.DELAY(512), .SHIFT(S_F_0)) butterfly_0 (
    .clk(clk), .rst(front_reset),
    .in_position(position), .in_re(x_re), .in_im(x_im),
    .out_position(stage_position[0]), .next_position(next_position[0]),
    .out_re(stage_data[0][35:18]), .out_im(stage_data[0][17:0]));

  fft_butterfly #(.DELAY(256), .SHIFT(S_F_1), .ROTATE_MASK(768)) butterfly_1 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[0]), .in_re(stage_data[0][35:18]), .in_im(stage_data[0][17:0]),
    .out_position(stage_position[1]), .next_position(next_position[1]),
    .out_re(stage_data[1][35:18]), .out_im(stage_data[1][17:0]));

  fft_twiddle #(.STRIDE(1)) twiddle_0 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[1]), .in_position_next(next_position[1]),
    .in_re(stage_data[1][35:18]), .in_im(stage_data[1][17:0]),
    .rom_address(rom_address[0]), .rom_data(rom_data[0]),
    .out_position(stage_position[2]), .out_re(stage_data[2][35:18]), .out_im(stage_data[2][17:0]));

  fft_butterfly #(.DELAY(128), .SHIFT(S_F_2)) butterfly_2 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[2]), .in_re(stage_data[2][35:18]), .in_im(stage_data[2][17:0]),
    .out_position(stage_position[3]), .next_position(next_position[3]),
    .out_re(stage_data[3][35:18]), .out_im(stage_data[3][17:0]));

  fft_butterfly #(.DELAY(64), .SHIFT(S_F_3), .ROTATE_MASK(192)) butterfly_3 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[3]), .in_re(stage_data[3][35:18]), .in_im(stage_data[3][17:0]),
    .out_position(stage_position[4]), .next_position(next_position[4]),
    .out_re(stage_data[4][35:18]), .out_im(stage_data[4][17:0]));

  fft_twiddle #(.STRIDE(4)) twiddle_1 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[4]), .in_position_next(next_position[4]),
    .in_re(stage_data[4][35:18]), .in_im(stage_data[4][17:0]),
    .rom_address(rom_address[1]), .rom_data(rom_data[1]),
    .out_position(stage_position[5]), .out_re(stage_data[5][35:18]), .out_im(stage_data[5][17:0]));

  fft_butterfly #(.DELAY(32), .SHIFT(S_F_4)) butterfly_4 (
    .clk(clk), .rst(front_reset),
    .in_position(stage_position[5]), .in_re(stage_data[5][35:18]), .in_im(stage_data[5][17:0]),
    .out_position(stage_position[6]), .next_position(next_position[6]),
    .out_re(stage_data[6][35:18]), .out_im(stage_data[6][17:0]));

  fft_butterfly #(.DELAY(16), .SHIFT(S_F_5), .ROTATE_MASK(48)) butterfly_5 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[6]), .in_re(stage_data[6][35:18]), .in_im(stage_data[6][17:0]),
    .out_position(stage_position[7]), .next_position(next_position[7]),
    .out_re(stage_data[7][35:18]), .out_im(stage_data[7][17:0]));

  fft_twiddle #(.STRIDE(16)) twiddle_2 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[7]), .in_position_next(next_position[7]),
    .in_re(stage_data[7][35:18]), .in_im(stage_data[7][17:0]),
    .rom_address(rom_address[2]), .rom_data(rom_data[2]),
    .out_position(stage_position[8]), .out_re(stage_data[8][35:18]), .out_im(stage_data[8][17:0]));

  fft_butterfly #(.DELAY(8), .SHIFT(S_F_6)) butterfly_6 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[8]), .in_re(stage_data[8][35:18]), .in_im(stage_data[8][17:0]),
    .out_position(stage_position[9]), .next_position(next_position[9]),
    .out_re(stage_data[9][35:18]), .out_im(stage_data[9][17:0]));

  fft_butterfly #(.DELAY(4), .SHIFT(S_F_7), .ROTATE_MASK(12)) butterfly_7 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[9]), .in_re(stage_data[9][35:18]), .in_im(stage_data[9][17:0]),
    .out_position(stage_position[10]), .next_position(next_position[10]),
    .out_re(stage_data[10][35:18]), .out_im(stage_data[10][17:0]));

  fft_twiddle #(.STRIDE(64)) twiddle_3 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[10]), .in_position_next(next_position[10]),
    .in_re(stage_data[10][35:18]), .in_im(stage_data[10][17:0]),
    .rom_address(rom_address[3]), .rom_data(rom_data[3]),
    .out_position(stage_position[11]), .out_re(stage_data[11][35:18]), .out_im(stage_data[11][17:0]));

  fft_butterfly #(.DELAY(2), .SHIFT(S_F_8)) butterfly_8 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[11]), .in_re(stage_data[11][35:18]), .in_im(stage_data[11][17:0]),
    .out_position(stage_position[12]), .next_position(next_position[12]),
    .out_re(stage_data[12][35:18]), .out_im(stage_data[12][17:0]));

  fft_butterfly #(.DELAY(1), .SHIFT(S_F_9), .ROTATE_MASK(3)) butterfly_9 (
    .clk(clk), .rst(back_reset),
    .in_position(stage_position[12]), .in_re(stage_data[12][35:18]), .in_im(stage_data[12][17:0]),
    .out_position(stage_position[13]), .next_position(next_position[13]),
    .out_re(stage_data[13][35:18]), .out_im(stage_data[13][17:0]));

  // twiddle tables, the two large stages share one block rom
  fft_twiddle_rom #(.LOGIC(0)) block_rom (
    .clk(clk),
    .address_a(rom_address[0]), .address_b(rom_address[1]),
    .data_a(rom_data[0]), .data_b(rom_data[1]));

  fft_twiddle_rom #(.LOGIC(1)) logic_rom (
    .clk(clk),
    .address_a(rom_address[2]), .address_b(rom_address[3]),
    .data_a(rom_data[2]), .data_b(rom_data[3]));

  // frame timing
  // A frame is due at the second time the output position passes zero after its
  // start, because the latency lies between one and two frame lengths.
  localparam integer RESTART = 2048 + 2 - LATENCY;

  reg [9:0] output_position;
  reg       started;
  reg       pending;
  wire      wrap = (output_position == 10'd0);

  always @(posedge clk) begin
    if (back_reset) begin
      output_position <= 10'd0;
      started <= 1'b0;
      pending <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (start)
        output_position <= RESTART[9:0];
      else
        output_position <= output_position + 10'd1;

      // a start realigns the count, so a wrap in its own cycle belongs to the old grid
      started <= start || (started && !wrap);
      if (wrap) begin
        pending <= started;
        out_valid <= pending;
        out_first <= pending;
      end else begin
        out_first <= 1'b0;
      end
    end

    out_re <= stage_data[13][35:18];
    out_im <= stage_data[13][17:0];
  end

endmodule

`default_nettype wire
