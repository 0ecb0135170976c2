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

  input  wire [127:0]       thresh,
  input  wire [2:0]         alpha,
  input  wire [7:0]         epoch_hops,
  input  wire [11:0]        mask_ratio,
  input  wire [11:0]        hold_hops,

  output reg                fft_valid,
  output reg                fft_first,
  output reg  signed [17:0] fft_re,
  output reg  signed [17:0] fft_im,
  output reg  [3:0]         fft_channel,
  output reg  [47:0]        fft_start,
  output reg  [10:0]        fft_inv_first,
  output reg  [10:0]        fft_inv_end,
  output reg  [127:0]       fft_thresh,
  output reg  [2:0]         fft_alpha,
  output reg  [7:0]         fft_epoch_hops,
  output reg  [11:0]        fft_mask_ratio,
  output reg  [11:0]        fft_hold_hops
);

  // reset copy of the header queue and the outputs, released with those of the transform
  /* verilator lint_off PROCASSINIT */
  reg header_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always @(posedge clk or posedge rst)
    if (rst)
      header_reset <= 1'b1;
    else
      header_reset <= 1'b0;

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
  // apart and the transform latency is below 2,048 cycles. The configuration
  // registers are queued with the header, so a window keeps the values it entered with.
  reg  [236:0] header [0:1];
  reg          write_slot;
  reg          read_slot;
  wire [236:0] header_out = header[read_slot];

  always @(posedge clk) begin
    if (win_valid && win_first)
      header[write_slot] <= {win_channel, win_start, win_inv_first, win_inv_end,
                             thresh, alpha, epoch_hops, mask_ratio, hold_hops};

    if (header_reset) begin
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
    if (header_reset) begin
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
        {fft_channel, fft_start, fft_inv_first, fft_inv_end} <= header_out[236:163];
    end

    fft_re <= spectrum_re;
    fft_im <= spectrum_im;
    if (spectrum_first)
      {fft_thresh, fft_alpha, fft_epoch_hops, fft_mask_ratio, fft_hold_hops} <= header_out[162:0];
  end

endmodule

`default_nettype wire
