// ===========================================================================
// xeng_rechan_lane.sv : rechannelizer lane
// ===========================================================================

module xeng_rechan_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic        in_first,
  input  logic [58:0] in_desc,
  output logic        out_valid,
  output logic [2:0]  out_station,
  output logic [7:0]  out_set,
  output logic [3:0]  out_bin,
  output logic [7:0]  out_byte,
  output logic        out_clip
);

  // Cycles from a sample at position p to the output at position p: four in
  // the rotator, 77 in the FFT and two in the requantizer.
  localparam int D_LANE = 83;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  logic [2:0]  desc_station;
  logic [7:0]  desc_set;
  logic [1:0]  desc_width;
  logic [5:0]  desc_k0;
  logic [7:0]  desc_gain;
  logic [15:0] desc_phase;
  logic [15:0] desc_inc;

  assign desc_station = in_desc[2:0];
  assign desc_set     = in_desc[10:3];
  assign desc_width   = in_desc[12:11];
  assign desc_k0      = in_desc[18:13];
  assign desc_gain    = in_desc[26:19];
  assign desc_phase   = in_desc[42:27];
  assign desc_inc     = in_desc[58:43];

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The gate stays open for D_LANE cycles after the last valid sample, so
  // the block's tail drains and every valid bit is clear before it closes.
  logic       lane_clk;
  logic       lane_enable;
  logic [6:0] drain_count;

  assign lane_enable = in_valid | (drain_count != 7'd0);

  xeng_clock_gate u_clock_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= 7'(D_LANE);
    end else if (drain_count != 7'd0) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  logic start;

  assign start = in_valid & in_first;

  // Blocks leave in the order they arrive, so the fields that only the output
  // needs wait in a queue instead of travelling with every sample. At most
  // seven 16-point blocks are inside the lane at once.
  logic [2:0] queue_station [8];
  logic [7:0] queue_set     [8];
  logic [5:0] queue_k0      [8];
  logic [7:0] queue_gain    [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        queue_station[i] <= '0;
        queue_set[i]     <= '0;
        queue_k0[i]      <= '0;
        queue_gain[i]    <= '0;
      end
      write_pointer <= '0;
    end else if (start) begin
      queue_station[write_pointer] <= desc_station;
      queue_set[write_pointer]     <= desc_set;
      queue_k0[write_pointer]      <= desc_k0;
      queue_gain[write_pointer]    <= desc_gain;
      write_pointer                <= write_pointer + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase rotator and FFT
  // ---------------------------------------------------------------------------

  logic signed [11:0] rotated_re;
  logic signed [11:0] rotated_im;
  logic               rotated_valid;
  logic               rotated_first;
  logic [1:0]         rotated_width;

  xeng_phase_rotator u_rotator (
    .clk             (lane_clk),
    .reset           (reset),
    .in_valid        (in_valid),
    .in_first        (start),
    .in_width        (desc_width),
    .in_sample       (in_sample),
    .start_phase     (desc_phase),
    .phase_increment (desc_inc),
    .out_re          (rotated_re),
    .out_im          (rotated_im),
    .out_valid       (rotated_valid),
    .out_first       (rotated_first),
    .out_width       (rotated_width)
  );

  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;
  logic               spectrum_valid;
  logic               spectrum_first;
  logic [1:0]         spectrum_width;

  xeng_fft u_fft (
    .clk       (lane_clk),
    .reset     (reset),
    .in_re     (rotated_re),
    .in_im     (rotated_im),
    .in_valid  (rotated_valid),
    .in_first  (rotated_first),
    .in_width  (rotated_width),
    .out_re    (spectrum_re),
    .out_im    (spectrum_im),
    .out_valid (spectrum_valid),
    .out_first (spectrum_first),
    .out_width (spectrum_width)
  );

  // ---------------------------------------------------------------------------
  // Bin selection
  // ---------------------------------------------------------------------------

  logic [5:0] position;
  logic [5:0] position_count;
  logic [5:0] last_position;
  logic [5:0] fft_index;
  logic [5:0] index_mask;
  logic [5:0] bin_offset;
  logic       kept;
  logic       block_end;
  logic [2:0] next_pointer;
  logic [2:0] head_station;
  logic [7:0] head_set;
  logic [5:0] head_k0;
  logic [7:0] head_gain;

  assign position = spectrum_first ? 6'd0 : position_count + 6'd1;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      position_count <= '0;
    end else begin
      position_count <= position;
    end
  end

  always_comb begin
    if (spectrum_width[1]) begin
      fft_index  = {position[0], position[1], position[2], position[3], position[4], position[5]};
      index_mask = 6'd63;
    end else if (spectrum_width[0]) begin
      fft_index  = {1'b0, position[0], position[1], position[2], position[3], position[4]};
      index_mask = 6'd31;
    end else begin
      fft_index  = {2'b00, position[0], position[1], position[2], position[3]};
      index_mask = 6'd15;
    end
  end

  assign last_position = index_mask;
  assign bin_offset    = (fft_index - head_k0) & index_mask;
  assign kept          = spectrum_valid & (bin_offset[5:4] == 2'b00);
  assign block_end     = spectrum_valid & (position == last_position);
  assign next_pointer  = block_end ? read_pointer + 3'd1 : read_pointer;

  // The head of the queue is registered to keep the queue read out of the
  // requantizer path. It is reloaded every cycle, so an entry written while
  // the queue was empty reaches it long before its block leaves the FFT.
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      read_pointer <= '0;
      head_station <= '0;
      head_set     <= '0;
      head_k0      <= '0;
      head_gain    <= '0;
    end else begin
      read_pointer <= next_pointer;
      head_station <= queue_station[next_pointer];
      head_set     <= queue_set[next_pointer];
      head_k0      <= queue_k0[next_pointer];
      head_gain    <= queue_gain[next_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Requantizer and outputs
  // ---------------------------------------------------------------------------

  logic [3:0] level_i;
  logic [3:0] level_q;

  xeng_requantizer u_requantizer (
    .clk      (lane_clk),
    .reset    (reset),
    .in_re    (spectrum_re),
    .in_im    (spectrum_im),
    .gain     (head_gain),
    .out_i    (level_i),
    .out_q    (level_q),
    .out_clip (out_clip)
  );

  logic       kept_1;
  logic [2:0] station_1;
  logic [7:0] set_1;
  logic [3:0] bin_1;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      kept_1      <= 1'b0;
      station_1   <= '0;
      set_1       <= '0;
      bin_1       <= '0;
      out_valid   <= 1'b0;
      out_station <= '0;
      out_set     <= '0;
      out_bin     <= '0;
    end else begin
      kept_1      <= kept;
      station_1   <= head_station;
      set_1       <= head_set;
      bin_1       <= bin_offset[3:0];
      out_valid   <= kept_1;
      out_station <= station_1;
      out_set     <= set_1;
      out_bin     <= bin_1;
    end
  end

  assign out_byte = {level_q, level_i};

endmodule
