// ===========================================================================
// xeng_requantizer.sv : gain, rounding and saturation to 4 bits
// ===========================================================================

module xeng_requantizer (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  input  logic [7:0]         gain,
  output logic [3:0]         out_i,
  output logic [3:0]         out_q,
  output logic               out_clip
);

  // ---------------------------------------------------------------------------
  // Gain and rounding offset
  // ---------------------------------------------------------------------------

  // Half away from zero is (t + 128 - sign) >> 8. The sign of t is the sign
  // of the value, and a zero gain still gives zero with the smaller offset.
  logic signed [8:0]  gain_signed;
  logic signed [19:0] real_product;
  logic signed [19:0] imag_product;
  logic signed [19:0] real_offset;
  logic signed [19:0] imag_offset;
  logic signed [11:0] real_level;
  logic signed [11:0] imag_level;

  assign gain_signed  = signed'({1'b0, gain});
  assign real_product = in_re * gain_signed;
  assign imag_product = in_im * gain_signed;
  assign real_offset  = in_re[11] ? 20'sd127 : 20'sd128;
  assign imag_offset  = in_im[11] ? 20'sd127 : 20'sd128;

  always_ff @(posedge clk) begin
    if (reset) begin
      real_level <= '0;
      imag_level <= '0;
    end else begin
      real_level <= 12'((real_product + real_offset) >>> 8);
      imag_level <= 12'((imag_product + imag_offset) >>> 8);
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] saturate(input logic signed [11:0] level);
    if (level > 12'sd7) begin
      return 4'd7;
    end else if (level < -12'sd7) begin
      return 4'b1001;
    end else begin
      return level[3:0];
    end
  endfunction

  function automatic logic clips(input logic signed [11:0] level);
    return (level > 12'sd7) || (level < -12'sd7);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      out_i    <= '0;
      out_q    <= '0;
      out_clip <= 1'b0;
    end else begin
      out_i    <= saturate(real_level);
      out_q    <= saturate(imag_level);
      out_clip <= clips(real_level) | clips(imag_level);
    end
  end

endmodule
