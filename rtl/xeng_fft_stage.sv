// ===========================================================================
// xeng_fft_stage.sv : radix-2 butterfly stage with delay feedback
// ===========================================================================

module xeng_fft_stage #(
  parameter int STAGE = 1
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

  localparam int SPAN   = 6 - STAGE;
  localparam int DELAY  = 1 << SPAN;
  localparam bit ROTATE = (STAGE % 2) == 0;

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic [5:0] position;
  logic [5:0] position_count;
  logic [2:0] length_log;
  logic       active;
  logic       butterfly;
  logic       rotate;

  assign position = in_first ? 6'd0 : position_count + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_count <= '0;
    end else begin
      position_count <= position;
    end
  end

  assign length_log = in_width[1] ? 3'd6 : (in_width[0] ? 3'd5 : 3'd4);
  assign active     = length_log > 3'(SPAN);
  assign butterfly  = in_valid & active & position[SPAN];

  // Stages 2, 4 and 6 turn the later value by -j in the last quarter of each
  // frame of 4M positions. A 32-point block never reaches position 48, so
  // stage 2 needs no length term.
  if (ROTATE) begin : g_rotate
    assign rotate = position[SPAN+1] & position[SPAN];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  logic signed [11:0] delay_re    [DELAY];
  logic signed [11:0] delay_im    [DELAY];
  logic               delay_valid [DELAY];
  logic               delay_first [DELAY];
  logic [1:0]         delay_width [DELAY];
  logic signed [11:0] earlier_re;
  logic signed [11:0] earlier_im;
  logic signed [11:0] feedback_re;
  logic signed [11:0] feedback_im;

  assign earlier_re = delay_re[DELAY-1];
  assign earlier_im = delay_im[DELAY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_re[i]    <= '0;
        delay_im[i]    <= '0;
        delay_valid[i] <= 1'b0;
        delay_first[i] <= 1'b0;
        delay_width[i] <= '0;
      end
    end else begin
      delay_re[0]    <= feedback_re;
      delay_im[0]    <= feedback_im;
      delay_valid[0] <= in_valid;
      delay_first[0] <= in_first;
      delay_width[0] <= in_width;
      for (int i = 1; i < DELAY; i++) begin
        delay_re[i]    <= delay_re[i-1];
        delay_im[i]    <= delay_im[i-1];
        delay_valid[i] <= delay_valid[i-1];
        delay_first[i] <= delay_first[i-1];
        delay_width[i] <= delay_width[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------

  // The -j turn swaps the later value's parts and exchanges the imaginary
  // sum and difference, so no negation is needed.
  logic signed [11:0] later_re;
  logic signed [11:0] later_im;
  logic signed [12:0] real_plus;
  logic signed [12:0] real_minus;
  logic signed [12:0] imag_plus;
  logic signed [12:0] imag_minus;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] diff_re;
  logic signed [12:0] diff_im;

  assign later_re = rotate ? in_im : in_re;
  assign later_im = rotate ? in_re : in_im;

  assign real_plus  = earlier_re + later_re + 13'sd1;
  assign real_minus = earlier_re - later_re + 13'sd1;
  assign imag_plus  = earlier_im + later_im + 13'sd1;
  assign imag_minus = earlier_im - later_im + 13'sd1;

  assign sum_re  = real_plus;
  assign diff_re = real_minus;
  assign sum_im  = rotate ? imag_minus : imag_plus;
  assign diff_im = rotate ? imag_plus : imag_minus;

  assign feedback_re = butterfly ? diff_re[12:1] : in_re;
  assign feedback_im = butterfly ? diff_im[12:1] : in_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_re    <= '0;
      out_im    <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_width <= '0;
    end else begin
      out_re    <= butterfly ? sum_re[12:1] : earlier_re;
      out_im    <= butterfly ? sum_im[12:1] : earlier_im;
      out_valid <= delay_valid[DELAY-1];
      out_first <= delay_first[DELAY-1];
      out_width <= delay_width[DELAY-1];
    end
  end

endmodule
