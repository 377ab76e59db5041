// ===========================================================================
// xeng_ct_reader.sv : corner-turn read engine and prefetch of one lane
// ===========================================================================

module xeng_ct_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        load,
  input  logic [8:0]  load_address,
  input  logic [58:0] load_desc,

  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  output logic        read_last,
  output logic [2:0]  read_station,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,

  output logic        free,
  output logic [5:0]  holds,

  output logic        lane_valid,
  output logic [15:0] lane_sample,
  output logic        lane_first,
  output logic [58:0] lane_desc
);

  // -------------------------------------------------------------------------
  // Block reads
  // -------------------------------------------------------------------------

  logic       read_active;
  logic [3:0] read_left;
  logic       read_first;
  logic [3:0] load_left;

  always_comb begin
    case (load_desc[12:11])
      2'd0:    load_left = 4'd3;
      2'd1:    load_left = 4'd7;
      default: load_left = 4'd15;
    endcase
  end

  // In-flight read, captured in the cycle it returns
  logic       flight_valid;
  logic       flight_bank;
  logic       flight_first;
  logic       flight_last;
  logic [1:0] fifo_count;
  logic       credit;

  assign credit       = ({1'b0, flight_valid} + fifo_count) < 2'd2;
  assign read_request = read_active & credit;
  assign read_last    = read_grant & (read_left == 4'd0);
  assign free         = ~read_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active  <= 1'b0;
      read_address <= 9'd0;
      read_left    <= 4'd0;
      read_first   <= 1'b0;
      read_station <= 3'd0;
      flight_valid <= 1'b0;
      flight_bank  <= 1'b0;
      flight_first <= 1'b0;
      flight_last  <= 1'b0;
    end else begin
      if (load) begin
        read_active  <= 1'b1;
        read_address <= load_address;
        read_left    <= load_left;
        read_first   <= 1'b1;
        read_station <= load_desc[2:0];
      end else if (read_grant) begin
        read_address <= read_address + 9'd1;
        read_left    <= read_left - 4'd1;
        read_first   <= 1'b0;
        if (read_left == 4'd0) begin
          read_active <= 1'b0;
        end
      end
      flight_valid <= read_grant;
      flight_bank  <= read_address[0];
      flight_first <= read_first;
      flight_last  <= (read_left == 4'd0);
    end
  end

  // -------------------------------------------------------------------------
  // Prefetch buffer
  // -------------------------------------------------------------------------

  logic [63:0] fifo_data  [2];
  logic [1:0]  fifo_first;
  logic [1:0]  fifo_last;
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic        out_load;
  logic        fifo_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer  <= 1'b0;
      fifo_count         <= 2'd0;
    end else begin
      if (flight_valid) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (out_load) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      if (flight_valid & ~out_load) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (out_load & ~flight_valid) begin
        fifo_count <= fifo_count - 2'd1;
      end
    end
  end

  xeng_clock_gate u_fifo_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (flight_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (reset) begin
      fifo_data[0] <= 64'd0;
      fifo_data[1] <= 64'd0;
      fifo_first   <= 2'd0;
      fifo_last    <= 2'd0;
    end else begin
      fifo_data[fifo_write_pointer]  <= flight_bank ? read_data1 : read_data0;
      fifo_first[fifo_write_pointer] <= flight_first;
      fifo_last[fifo_write_pointer]  <= flight_last;
    end
  end

  // -------------------------------------------------------------------------
  // Sample output
  // -------------------------------------------------------------------------

  logic [63:0] out_data;
  logic [3:0]  out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_active;
  logic [2:0]  out_station;
  logic        next_valid;
  logic [58:0] desc_next;

  // Load the next word while the last sample of the current one is shown.
  assign out_load = (fifo_count != 2'd0) & (out_valid[3:1] == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_data    <= 64'd0;
      out_valid   <= 4'd0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_active  <= 1'b0;
      out_station <= 3'd0;
    end else begin
      if (out_load) begin
        out_data   <= fifo_data[fifo_read_pointer];
        out_valid  <= 4'b1111;
        out_first  <= fifo_first[fifo_read_pointer];
        out_last   <= fifo_last[fifo_read_pointer];
        out_active <= 1'b1;
        if (fifo_first[fifo_read_pointer]) begin
          out_station <= desc_next[2:0];
        end
      end else begin
        out_data  <= {16'd0, out_data[63:16]};
        out_valid <= {1'b0, out_valid[3:1]};
        out_first <= 1'b0;
        if ((out_valid == 4'b0001) & out_last) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  logic desc_clk;

  // The descriptor stays in place until the next release, which cannot
  // come before the block's first sample has been shown.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      if (load) begin
        next_valid <= 1'b1;
      end else if (out_load & fifo_first[fifo_read_pointer]) begin
        next_valid <= 1'b0;
      end
    end
  end

  xeng_clock_gate u_desc_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (reset) begin
      desc_next <= 59'd0;
    end else begin
      desc_next <= load_desc;
    end
  end

  assign lane_valid  = out_valid[0];
  assign lane_sample = out_data[15:0];
  assign lane_first  = out_first;
  assign lane_desc   = desc_next;

  // Stations this lane still has samples of
  logic [5:0] next_holds;
  logic [5:0] out_holds;

  assign next_holds = next_valid ? (6'd1 << desc_next[2:0]) : 6'd0;
  assign out_holds  = out_active ? (6'd1 << out_station) : 6'd0;
  assign holds      = next_holds | out_holds;

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  load_only_when_free : assert property (@(posedge clk) disable iff (reset)
    load |-> ~read_active & ~next_valid);

  stream_gap_free : assert property (@(posedge clk) disable iff (reset)
    out_active |-> lane_valid);

  prefetch_no_overflow : assert property (@(posedge clk) disable iff (reset)
    ~(flight_valid & ~out_load & (fifo_count == 2'd2)));

endmodule
