`default_nettype none

module forward_transform (
  input  wire               clk,
  input  wire               rst,

  input  wire               win_valid,
  input  wire               win_first,
  input  wire signed [15:0] win_sample,
  input  wire [3:0]         win_channel,
  input  wire [47:0]        win_start,
  input  wire [10:0]        win_inv_first,
  input  wire [10:0]        win_inv_end,

  output reg                fft_valid,
  output reg                fft_first,
  output reg  signed [17:0] fft_re,
  output reg  signed [17:0] fft_im,
  output reg  [3:0]         fft_channel,
  output reg  [47:0]        fft_start,
  output reg  [10:0]        fft_inv_first,
  output reg  [10:0]        fft_inv_end
);

  wire               spectrum_valid;
  wire               spectrum_first;
  wire signed [17:0] spectrum_re;
  wire signed [17:0] spectrum_im;

  fft_dif_r22 transform (
    .clk(clk),
    .rst(rst),
    .in_valid(win_valid),
    .in_first(win_first),
    .in_re({{2{win_sample[15]}}, win_sample}),
    .in_im(18'sd0),
    .out_valid(spectrum_valid),
    .out_first(spectrum_first),
    .out_re(spectrum_re),
    .out_im(spectrum_im)
  );

  // header queue
  // At most two windows are in flight, because they start at least 1,024 cycles
  // apart and the transform latency is below 2,048 cycles.
  reg  [73:0] header [0:1];
  reg         write_slot;
  reg         read_slot;
  wire [73:0] header_out = header[read_slot];

  always @(posedge clk) begin
    if (win_valid && win_first)
      header[write_slot] <= {win_channel, win_start, win_inv_first, win_inv_end};

    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (win_valid && win_first)
        write_slot <= ~write_slot;
      if (spectrum_first)
        read_slot <= ~read_slot;
    end
  end

  // spectrum and header out
  always @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_channel <= 4'd0;
      fft_start <= 48'd0;
      fft_inv_first <= 11'd0;
      fft_inv_end <= 11'd0;
    end else begin
      fft_valid <= spectrum_valid;
      fft_first <= spectrum_first;
      if (spectrum_first)
        {fft_channel, fft_start, fft_inv_first, fft_inv_end} <= header_out;
    end

    fft_re <= spectrum_re;
    fft_im <= spectrum_im;
  end

endmodule

`default_nettype wire
