// ===========================================================================
// xeng_phase_rotator.sv : phase accumulator, phasor table and rotator
// ===========================================================================

module xeng_phase_rotator (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_width,
  input  logic [15:0]        in_sample,
  input  logic [15:0]        start_phase,
  input  logic [15:0]        phase_increment,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_width
);

  // ---------------------------------------------------------------------------
  // Quarter-wave table
  // ---------------------------------------------------------------------------

  // round(511 * sin(pi * m / 512)) for m = 0 to 256
  localparam logic [8:0] QUARTER_WAVE [257] = '{
      0,   3,   6,   9,  13,  16,  19,  22,  25,  28,  31,  34,
     38,  41,  44,  47,  50,  53,  56,  59,  63,  66,  69,  72,
     75,  78,  81,  84,  87,  90,  94,  97, 100, 103, 106, 109,
    112, 115, 118, 121, 124, 127, 130, 133, 136, 139, 142, 145,
    148, 151, 154, 157, 160, 163, 166, 169, 172, 175, 178, 181,
    184, 187, 190, 193, 196, 198, 201, 204, 207, 210, 213, 216,
    218, 221, 224, 227, 230, 233, 235, 238, 241, 244, 246, 249,
    252, 255, 257, 260, 263, 265, 268, 271, 273, 276, 279, 281,
    284, 286, 289, 292, 294, 297, 299, 302, 304, 307, 309, 312,
    314, 317, 319, 322, 324, 327, 329, 331, 334, 336, 338, 341,
    343, 345, 348, 350, 352, 355, 357, 359, 361, 364, 366, 368,
    370, 372, 374, 377, 379, 381, 383, 385, 387, 389, 391, 393,
    395, 397, 399, 401, 403, 405, 407, 409, 410, 412, 414, 416,
    418, 420, 421, 423, 425, 427, 428, 430, 432, 433, 435, 437,
    438, 440, 441, 443, 445, 446, 448, 449, 451, 452, 454, 455,
    456, 458, 459, 461, 462, 463, 465, 466, 467, 468, 470, 471,
    472, 473, 474, 476, 477, 478, 479, 480, 481, 482, 483, 484,
    485, 486, 487, 488, 489, 490, 491, 492, 492, 493, 494, 495,
    496, 496, 497, 498, 499, 499, 500, 501, 501, 502, 502, 503,
    503, 504, 505, 505, 505, 506, 506, 507, 507, 508, 508, 508,
    509, 509, 509, 509, 510, 510, 510, 510, 510, 511, 511, 511,
    511, 511, 511, 511, 511
  };

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  logic [15:0] phase_accumulator;
  logic [15:0] block_increment;
  logic [15:0] sample_phase;
  logic [15:0] sample_increment;
  logic [1:0]  sample_width;
  logic [9:0]  index_1;
  logic [15:0] sample_1;
  logic        valid_1;
  logic        first_1;
  logic [1:0]  width_1;

  assign sample_phase     = in_first ? start_phase : phase_accumulator;
  assign sample_increment = in_first ? phase_increment : block_increment;
  assign sample_width     = in_first ? in_width : width_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_accumulator <= '0;
      block_increment   <= '0;
    end else if (in_valid) begin
      phase_accumulator <= sample_phase + sample_increment;
      block_increment   <= sample_increment;
    end
  end

  // The width register also holds the block width between first samples.
  always_ff @(posedge clk) begin
    if (reset) begin
      index_1  <= '0;
      sample_1 <= '0;
      valid_1  <= 1'b0;
      first_1  <= 1'b0;
      width_1  <= '0;
    end else begin
      index_1  <= sample_phase[15:6];
      sample_1 <= in_sample;
      valid_1  <= in_valid;
      first_1  <= in_first;
      width_1  <= sample_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Phasor lookup
  // ---------------------------------------------------------------------------

  logic [1:0]         quadrant;
  logic [8:0]         step;
  logic [8:0]         step_back;
  logic signed [9:0]  sin_part;
  logic signed [9:0]  cos_part;
  logic signed [9:0]  phasor_cos;
  logic signed [9:0]  phasor_sin;

  assign quadrant  = index_1[9:8];
  assign step      = {1'b0, index_1[7:0]};
  assign step_back = 9'd256 - step;
  assign sin_part  = signed'({1'b0, QUARTER_WAVE[step]});
  assign cos_part  = signed'({1'b0, QUARTER_WAVE[step_back]});

  always_comb begin
    case (quadrant)
      2'd0: begin
        phasor_cos = cos_part;
        phasor_sin = sin_part;
      end
      2'd1: begin
        phasor_cos = -sin_part;
        phasor_sin = cos_part;
      end
      2'd2: begin
        phasor_cos = -cos_part;
        phasor_sin = -sin_part;
      end
      default: begin
        phasor_cos = sin_part;
        phasor_sin = -cos_part;
      end
    endcase
  end

  logic signed [9:0]  cos_2;
  logic signed [9:0]  sin_2;
  logic signed [9:0]  minus_sin_2;
  logic [15:0]        sample_2;
  logic               valid_2;
  logic               first_2;
  logic [1:0]         width_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      cos_2       <= '0;
      sin_2       <= '0;
      minus_sin_2 <= '0;
      sample_2    <= '0;
      valid_2     <= 1'b0;
      first_2     <= 1'b0;
      width_2     <= '0;
    end else begin
      cos_2       <= phasor_cos;
      sin_2       <= phasor_sin;
      minus_sin_2 <= -phasor_sin;
      sample_2    <= sample_1;
      valid_2     <= valid_1;
      first_2     <= first_1;
      width_2     <= width_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotator partial products and compression
  // ---------------------------------------------------------------------------

  // Rows are kept modulo 2^18, which holds every product sum of valid data.
  // Each row is sign-extended by inverting its sign bit and adding the
  // constant -2^(9 + shift), which keeps the long runs of sign bits out of
  // the compressor.
  function automatic logic [17:0] product_row(
    input logic              select,
    input logic              sign_bit,
    input logic signed [9:0] multiplicand,
    input int                shift
  );
    logic [9:0] value;
    value = select ? multiplicand : 10'd0;
    if (select & sign_bit) begin
      value = ~value;
    end
    return 18'({~value[9], value[8:0]}) << shift;
  endfunction

  function automatic logic [17:0] sign_offset();
    logic [17:0] offset;
    offset = '0;
    for (int shift = 0; shift < 8; shift++) begin
      offset = offset - (18'd2 << (9 + shift));
    end
    return offset;
  endfunction

  localparam logic [17:0] SIGN_OFFSET = sign_offset();

  logic [7:0]        sample_i;
  logic [7:0]        sample_q;
  logic [16:0][17:0] real_rows;
  logic [16:0][17:0] imag_rows;
  logic [17:0]       real_sum;
  logic [17:0]       real_carry;
  logic [17:0]       imag_sum;
  logic [17:0]       imag_carry;

  assign sample_i = sample_2[7:0];
  assign sample_q = sample_2[15:8];

  // Each sample bit selects one row, and the sign bit row is inverted. The
  // ones that complete those two negations join the rounding constant.
  for (genvar i = 0; i < 8; i++) begin : g_rows
    assign real_rows[i]   = product_row(sample_i[i], i == 7, cos_2, i);
    assign real_rows[8+i] = product_row(sample_q[i], i == 7, sin_2, i);
    assign imag_rows[i]   = product_row(sample_q[i], i == 7, cos_2, i);
    assign imag_rows[8+i] = product_row(sample_i[i], i == 7, minus_sin_2, i);
  end

  assign real_rows[16] = SIGN_OFFSET + 18'd32 + (18'(sample_i[7]) << 7) + (18'(sample_q[7]) << 7);
  assign imag_rows[16] = real_rows[16];

  xeng_csa_tree #(
    .ROWS  (17),
    .WIDTH (18)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  xeng_csa_tree #(
    .ROWS  (17),
    .WIDTH (18)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // The compressor leaves bits 3:0 of its carry row at zero, so bits 3:0 of
  // the sum row never carry into the result and are not registered.
  logic [17:4] real_sum_3;
  logic [17:4] real_carry_3;
  logic [17:4] imag_sum_3;
  logic [17:4] imag_carry_3;
  logic        valid_3;
  logic        first_3;
  logic [1:0]  width_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      real_sum_3   <= '0;
      real_carry_3 <= '0;
      imag_sum_3   <= '0;
      imag_carry_3 <= '0;
      valid_3      <= 1'b0;
      first_3      <= 1'b0;
      width_3      <= '0;
    end else begin
      real_sum_3   <= real_sum[17:4];
      real_carry_3 <= real_carry[17:4];
      imag_sum_3   <= imag_sum[17:4];
      imag_carry_3 <= imag_carry[17:4];
      valid_3      <= valid_2;
      first_3      <= first_2;
      width_3      <= width_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Final add and shift
  // ---------------------------------------------------------------------------

  logic [17:4] real_total;
  logic [17:4] imag_total;

  assign real_total = real_sum_3 + real_carry_3;
  assign imag_total = imag_sum_3 + imag_carry_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_re    <= '0;
      out_im    <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_width <= '0;
    end else begin
      out_re    <= signed'(real_total[17:6]);
      out_im    <= signed'(imag_total[17:6]);
      out_valid <= valid_3;
      out_first <= first_3;
      out_width <= width_3;
    end
  end

endmodule
