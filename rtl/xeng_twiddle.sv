// ===========================================================================
// xeng_twiddle.sv : twiddle table and complex multiplier
// ===========================================================================

module xeng_twiddle #(
  parameter int STAGE = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_width,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_width
);

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------

  // round(2047 * cos(2 pi e / 64)) and round(2047 * sin(2 pi e / 64)). Entry
  // 0 is zero because exponent 0 passes through the unity row instead, and
  // exponents above 45 never occur.
  localparam logic signed [11:0] COSINE [64] = '{
        0,  2037,  2008,  1959,  1891,  1805,  1702,  1582,
     1447,  1299,  1137,   965,   783,   594,   399,   201,
        0,  -201,  -399,  -594,  -783,  -965, -1137, -1299,
    -1447, -1582, -1702, -1805, -1891, -1959, -2008, -2037,
    -2047, -2037, -2008, -1959, -1891, -1805, -1702, -1582,
    -1447, -1299, -1137,  -965,  -783,  -594,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0
  };

  localparam logic signed [11:0] SINE [64] = '{
        0,   201,   399,   594,   783,   965,  1137,  1299,
     1447,  1582,  1702,  1805,  1891,  1959,  2008,  2037,
     2047,  2037,  2008,  1959,  1891,  1805,  1702,  1582,
     1447,  1299,  1137,   965,   783,   594,   399,   201,
        0,  -201,  -399,  -594,  -783,  -965, -1137, -1299,
    -1447, -1582, -1702, -1805, -1891, -1959,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0
  };

  // ---------------------------------------------------------------------------
  // Exponent and coefficient lookup
  // ---------------------------------------------------------------------------

  logic [5:0] position;
  logic [5:0] position_count;
  logic [5:0] base;
  logic [1:0] factor;
  logic [5:0] exponent;

  assign position = in_first ? 6'd0 : position_count + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_count <= '0;
    end else begin
      position_count <= position;
    end
  end

  if (STAGE == 2) begin : g_after_stage_2
    assign base   = {2'b00, position[3:0]};
    assign factor = in_width[1] ? {position[4], position[5]} : {in_width[0] & position[4], 1'b0};
  end else begin : g_after_stage_4
    assign base   = {2'b00, position[1:0], 2'b00};
    assign factor = {position[2], position[3]};
  end

  assign exponent = (factor[0] ? base : 6'd0) + (factor[1] ? base << 1 : 6'd0);

  logic signed [11:0] x_re_0;
  logic signed [11:0] x_im_0;
  logic signed [11:0] cos_0;
  logic signed [11:0] sin_0;
  logic signed [11:0] minus_sin_0;
  logic               unity_0;
  logic               valid_0;
  logic               first_0;
  logic [1:0]         width_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_re_0      <= '0;
      x_im_0      <= '0;
      cos_0       <= '0;
      sin_0       <= '0;
      minus_sin_0 <= '0;
      unity_0     <= 1'b0;
      valid_0     <= 1'b0;
      first_0     <= 1'b0;
      width_0     <= '0;
    end else begin
      x_re_0      <= in_re;
      x_im_0      <= in_im;
      cos_0       <= COSINE[exponent];
      sin_0       <= SINE[exponent];
      minus_sin_0 <= -SINE[exponent];
      unity_0     <= exponent == 6'd0;
      valid_0     <= in_valid;
      first_0     <= in_first;
      width_0     <= in_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products and compression
  // ---------------------------------------------------------------------------

  // Rows are kept modulo 2^23. That still gives bits 22:10 of every product
  // sum exactly, because each rounded result fits in 12 bits.
  //
  // Each row is sign-extended by inverting its sign bit and adding the
  // constant -2^(11 + shift), which keeps the long runs of sign bits out of
  // the compressor. An inverted row still needs +1 at its shift to complete
  // the negation.
  function automatic logic [22:0] product_row(
    input logic               select,
    input logic               sign_bit,
    input logic signed [11:0] multiplicand,
    input int                 shift
  );
    logic [11:0] value;
    value = select ? multiplicand : 12'd0;
    if (select & sign_bit) begin
      value = ~value;
    end
    return 23'({~value[11], value[10:0]}) << shift;
  endfunction

  function automatic logic [22:0] sign_offset();
    logic [22:0] offset;
    offset = '0;
    for (int shift = 0; shift < 12; shift++) begin
      offset = offset - (23'd2 << (11 + shift));
    end
    return offset - (23'd1 << 22);
  endfunction

  localparam logic [22:0] SIGN_OFFSET = sign_offset();

  logic [25:0][22:0] real_rows;
  logic [25:0][22:0] imag_rows;
  logic [22:0]       real_sum;
  logic [22:0]       real_carry;
  logic [22:0]       imag_sum;
  logic [22:0]       imag_carry;

  for (genvar i = 0; i < 12; i++) begin : g_rows
    assign real_rows[i]    = product_row(cos_0[i], i == 11, x_re_0, i);
    assign real_rows[12+i] = product_row(sin_0[i], i == 11, x_im_0, i);
    assign imag_rows[i]    = product_row(cos_0[i], i == 11, x_im_0, i);
    assign imag_rows[12+i] = product_row(minus_sin_0[i], i == 11, x_re_0, i);
  end

  // Exponent 0 multiplies by exactly 2048 through this row, which returns the
  // input unchanged after rounding, so the value needs no bypass registers.
  assign real_rows[24] = product_row(unity_0, 1'b0, x_re_0, 11);
  assign imag_rows[24] = product_row(unity_0, 1'b0, x_im_0, 11);

  assign real_rows[25] = SIGN_OFFSET + (23'(cos_0[11]) << 11) + (23'(sin_0[11]) << 11);
  assign imag_rows[25] = SIGN_OFFSET + (23'(cos_0[11]) << 11) + (23'(minus_sin_0[11]) << 11);

  xeng_csa_tree #(
    .ROWS  (26),
    .WIDTH (23)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  xeng_csa_tree #(
    .ROWS  (26),
    .WIDTH (23)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // The compressor leaves bits 3:0 of its carry row at zero, so bits 3:0 of
  // the sum row never carry into the result and are not registered.
  logic [22:4] real_sum_1;
  logic [22:4] real_carry_1;
  logic [22:4] imag_sum_1;
  logic [22:4] imag_carry_1;
  logic        valid_1;
  logic        first_1;
  logic [1:0]  width_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      real_sum_1   <= '0;
      real_carry_1 <= '0;
      imag_sum_1   <= '0;
      imag_carry_1 <= '0;
      valid_1      <= 1'b0;
      first_1      <= 1'b0;
      width_1      <= '0;
    end else begin
      real_sum_1   <= real_sum[22:4];
      real_carry_1 <= real_carry[22:4];
      imag_sum_1   <= imag_sum[22:4];
      imag_carry_1 <= imag_carry[22:4];
      valid_1      <= valid_0;
      first_1      <= first_0;
      width_1      <= width_0;
    end
  end

  // ---------------------------------------------------------------------------
  // Final add
  // ---------------------------------------------------------------------------

  logic [22:4]        real_total;
  logic [22:4]        imag_total;
  logic signed [12:0] real_half_2;
  logic signed [12:0] imag_half_2;
  logic               valid_2;
  logic               first_2;
  logic [1:0]         width_2;

  assign real_total = real_sum_1 + real_carry_1;
  assign imag_total = imag_sum_1 + imag_carry_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      real_half_2 <= '0;
      imag_half_2 <= '0;
      valid_2     <= 1'b0;
      first_2     <= 1'b0;
      width_2     <= '0;
    end else begin
      real_half_2 <= signed'(real_total[22:10]);
      imag_half_2 <= signed'(imag_total[22:10]);
      valid_2     <= valid_1;
      first_2     <= first_1;
      width_2     <= width_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Round
  // ---------------------------------------------------------------------------

  // Adding 1 at bit 10 and dropping it is the +1024 and >> 11 of the rounding.
  logic signed [12:0] real_rounded;
  logic signed [12:0] imag_rounded;

  assign real_rounded = real_half_2 + 13'sd1;
  assign imag_rounded = imag_half_2 + 13'sd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_re    <= '0;
      out_im    <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_width <= '0;
    end else begin
      out_re    <= real_rounded[12:1];
      out_im    <= imag_rounded[12:1];
      out_valid <= valid_2;
      out_first <= first_2;
      out_width <= width_2;
    end
  end

endmodule
