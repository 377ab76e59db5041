// ===========================================================================
// xeng_station_port.sv : station skid buffer and two-beat packer
// ===========================================================================

module xeng_station_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [31:0] st_data,
  input  logic        st_valid,
  output logic        st_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  // -------------------------------------------------------------------------
  // Pin registers
  // -------------------------------------------------------------------------

  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_ready;
  logic        beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_data  <= 32'd0;
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_data  <= st_data;
      pin_valid <= st_valid;
      pin_ready <= st_ready;
    end
  end

  assign beat = pin_valid & pin_ready;

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  logic [31:0] skid_data [2];
  logic [1:0]  skid_count;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic        skid_empty;
  logic        source_valid;
  logic [31:0] source_data;
  logic        take;
  logic        push;
  logic        pop;
  logic [1:0]  skid_count_next;
  logic        ready_next;
  logic        skid_clk;

  assign skid_empty   = (skid_count == 2'd0);
  assign source_valid = beat | ~skid_empty;
  assign source_data  = skid_empty ? pin_data : skid_data[skid_read_pointer];

  // A beat goes straight to the packer when the buffer is empty.
  assign push = beat & ~(skid_empty & take);
  assign pop  = ~skid_empty & take;

  always_comb begin
    skid_count_next = skid_count;
    if (push & ~pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop & ~push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready is decided a cycle ahead and the pin register adds one more, so a
  // beat may still arrive in each of the next two cycles.
  assign ready_next = enable & ((skid_count_next + {1'b0, st_ready}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count         <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      st_ready           <= 1'b0;
    end else begin
      if (push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
      st_ready   <= ready_next;
    end
  end

  // Both entries share one gate, because an array written on two clocks
  // is read as a memory by the mutation and proof flows.
  xeng_clock_gate u_skid_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_data[0] <= 32'd0;
      skid_data[1] <= 32'd0;
    end else begin
      skid_data[skid_write_pointer] <= pin_data;
    end
  end

  // -------------------------------------------------------------------------
  // Packer
  // -------------------------------------------------------------------------

  logic        half_valid;
  logic [31:0] half_data;
  logic        take_first;
  logic        take_second;
  logic        half_clk;
  logic        word_clk;

  assign take        = source_valid & (~half_valid | ~word_valid | word_ready);
  assign take_first  = take & ~half_valid;
  assign take_second = take & half_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (take_first) begin
        half_valid <= 1'b1;
      end else if (take_second) begin
        half_valid <= 1'b0;
      end
      if (take_second) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Gated data registers
  xeng_clock_gate u_half_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  xeng_clock_gate u_word_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (take_second),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge half_clk) begin
    if (reset) begin
      half_data <= 32'd0;
    end else begin
      half_data <= source_data;
    end
  end

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word_data <= 64'd0;
    end else begin
      word_data <= {source_data, half_data};
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  skid_no_overflow : assert property (@(posedge clk) disable iff (reset)
    ~(push & ~pop & (skid_count == 2'd2)));

endmodule
