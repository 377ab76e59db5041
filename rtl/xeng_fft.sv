// ===========================================================================
// xeng_fft.sv : 64-point radix-2^2 SDF FFT, variable length
// ===========================================================================

module xeng_fft (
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

  // Nodes 0 to 8 join the input, six stages and two twiddle multipliers in
  // stream order. Every node carries the position tag of its value.
  logic signed [11:0] node_re    [9];
  logic signed [11:0] node_im    [9];
  logic               node_valid [9];
  logic               node_first [9];
  logic [1:0]         node_width [9];

  assign node_re[0]    = in_re;
  assign node_im[0]    = in_im;
  assign node_valid[0] = in_valid;
  assign node_first[0] = in_first;
  assign node_width[0] = in_width;

  // ---------------------------------------------------------------------------
  // Stages 1 and 2 and the first twiddle
  // ---------------------------------------------------------------------------

  xeng_fft_stage #(
    .STAGE (1)
  ) u_stage_1 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[0]),
    .in_im     (node_im[0]),
    .in_valid  (node_valid[0]),
    .in_first  (node_first[0]),
    .in_width  (node_width[0]),
    .out_re    (node_re[1]),
    .out_im    (node_im[1]),
    .out_valid (node_valid[1]),
    .out_first (node_first[1]),
    .out_width (node_width[1])
  );

  xeng_fft_stage #(
    .STAGE (2)
  ) u_stage_2 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[1]),
    .in_im     (node_im[1]),
    .in_valid  (node_valid[1]),
    .in_first  (node_first[1]),
    .in_width  (node_width[1]),
    .out_re    (node_re[2]),
    .out_im    (node_im[2]),
    .out_valid (node_valid[2]),
    .out_first (node_first[2]),
    .out_width (node_width[2])
  );

  xeng_twiddle #(
    .STAGE (2)
  ) u_twiddle_2 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[2]),
    .in_im     (node_im[2]),
    .in_valid  (node_valid[2]),
    .in_first  (node_first[2]),
    .in_width  (node_width[2]),
    .out_re    (node_re[3]),
    .out_im    (node_im[3]),
    .out_valid (node_valid[3]),
    .out_first (node_first[3]),
    .out_width (node_width[3])
  );

  // ---------------------------------------------------------------------------
  // Stages 3 and 4 and the second twiddle
  // ---------------------------------------------------------------------------

  xeng_fft_stage #(
    .STAGE (3)
  ) u_stage_3 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[3]),
    .in_im     (node_im[3]),
    .in_valid  (node_valid[3]),
    .in_first  (node_first[3]),
    .in_width  (node_width[3]),
    .out_re    (node_re[4]),
    .out_im    (node_im[4]),
    .out_valid (node_valid[4]),
    .out_first (node_first[4]),
    .out_width (node_width[4])
  );

  xeng_fft_stage #(
    .STAGE (4)
  ) u_stage_4 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[4]),
    .in_im     (node_im[4]),
    .in_valid  (node_valid[4]),
    .in_first  (node_first[4]),
    .in_width  (node_width[4]),
    .out_re    (node_re[5]),
    .out_im    (node_im[5]),
    .out_valid (node_valid[5]),
    .out_first (node_first[5]),
    .out_width (node_width[5])
  );

  xeng_twiddle #(
    .STAGE (4)
  ) u_twiddle_4 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[5]),
    .in_im     (node_im[5]),
    .in_valid  (node_valid[5]),
    .in_first  (node_first[5]),
    .in_width  (node_width[5]),
    .out_re    (node_re[6]),
    .out_im    (node_im[6]),
    .out_valid (node_valid[6]),
    .out_first (node_first[6]),
    .out_width (node_width[6])
  );

  // ---------------------------------------------------------------------------
  // Stages 5 and 6
  // ---------------------------------------------------------------------------

  xeng_fft_stage #(
    .STAGE (5)
  ) u_stage_5 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[6]),
    .in_im     (node_im[6]),
    .in_valid  (node_valid[6]),
    .in_first  (node_first[6]),
    .in_width  (node_width[6]),
    .out_re    (node_re[7]),
    .out_im    (node_im[7]),
    .out_valid (node_valid[7]),
    .out_first (node_first[7]),
    .out_width (node_width[7])
  );

  xeng_fft_stage #(
    .STAGE (6)
  ) u_stage_6 (
    .clk       (clk),
    .reset     (reset),
    .in_re     (node_re[7]),
    .in_im     (node_im[7]),
    .in_valid  (node_valid[7]),
    .in_first  (node_first[7]),
    .in_width  (node_width[7]),
    .out_re    (node_re[8]),
    .out_im    (node_im[8]),
    .out_valid (node_valid[8]),
    .out_first (node_first[8]),
    .out_width (node_width[8])
  );

  assign out_re    = node_re[8];
  assign out_im    = node_im[8];
  assign out_valid = node_valid[8];
  assign out_first = node_first[8];
  assign out_width = node_width[8];

endmodule
