// ===========================================================================
// xeng_transpose.sv : transpose write port, group counters, read register
// ===========================================================================

module xeng_transpose #(
  parameter int LANES   = 2,
  parameter int STATION = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [LANES-1:0]   in_valid,
  input  logic [3*LANES-1:0] in_station,
  input  logic [8*LANES-1:0] in_set,
  input  logic [4*LANES-1:0] in_bin,
  input  logic [8*LANES-1:0] in_byte,

  output logic [7:0]         group_full,
  input  logic [7:0]         group_clear,

  input  logic               read_enable,
  input  logic [6:0]         read_address,
  output logic [63:0]        read_data
);

  // ==========================================================================
  // Lane select
  // ==========================================================================

  logic [LANES-1:0] lane_match;
  logic             select_valid;
  logic [5:0]       select_set;
  logic [3:0]       select_bin;
  logic [7:0]       select_byte;

  if (LANES > 2) begin : g_queue

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    // Two lanes can carry 64-point blocks of this station at once. The byte
    // of the earlier block is written at once and the later block's byte
    // waits here; the queue drains in a cycle with no direct byte. The
    // occupancy never exceeds 6, as the specification proves.
    localparam int DEPTH = 8;

    logic        first_valid;
    logic [7:0]  first_set;
    logic [17:0] first_entry;
    logic        second_valid;
    logic [7:0]  second_set;
    logic [17:0] second_entry;
    logic [7:0]  set_difference;
    logic        second_later;
    logic [17:0] direct_entry;
    logic [17:0] queued_entry;
    logic [17:0] queue_entry [DEPTH];
    logic [17:0] queue_head;
    logic [2:0]  queue_write_pointer;
    logic [2:0]  queue_read_pointer;
    logic [3:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic        queue_clk;

    always_comb begin
      first_valid  = 1'b0;
      first_set    = '0;
      first_entry  = '0;
      second_valid = 1'b0;
      second_set   = '0;
      second_entry = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_match[lane] = in_valid[lane] & (in_station[3*lane +: 3] == 3'(STATION));
        if (lane_match[lane] & first_valid) begin
          second_valid = 1'b1;
          second_set   = in_set[8*lane +: 8];
          second_entry = {in_set[8*lane +: 6], in_bin[4*lane +: 4], in_byte[8*lane +: 8]};
        end else if (lane_match[lane]) begin
          first_valid  = 1'b1;
          first_set    = in_set[8*lane +: 8];
          first_entry  = {in_set[8*lane +: 6], in_bin[4*lane +: 4], in_byte[8*lane +: 8]};
        end
      end
    end

    // Sets of one station compare modulo 256.
    assign set_difference = second_set - first_set;
    assign second_later   = ~set_difference[7];
    assign direct_entry   = (second_valid & ~second_later) ? second_entry : first_entry;
    assign queued_entry   = second_later ? second_entry : first_entry;
    assign queue_push     = second_valid;
    assign queue_pop      = ~first_valid & (queue_count != 4'd0);
    assign queue_head     = queue_entry[queue_read_pointer];

    always_comb begin
      select_valid = first_valid | queue_pop;
      if (first_valid) begin
        {select_set, select_bin, select_byte} = direct_entry;
      end else begin
        {select_set, select_bin, select_byte} = queue_head;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_write_pointer <= 3'd0;
        queue_read_pointer  <= 3'd0;
        queue_count         <= 4'd0;
      end else begin
        if (queue_push) begin
          queue_write_pointer <= queue_write_pointer + 3'd1;
          queue_count         <= queue_count + 4'd1;
        end
        if (queue_pop) begin
          queue_read_pointer <= queue_read_pointer + 3'd1;
          queue_count        <= queue_count - 4'd1;
        end
      end
    end

    xeng_clock_gate u_queue_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (queue_push),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (reset) begin
        for (int index = 0; index < DEPTH; index++) begin
          queue_entry[index] <= '0;
        end
      end else begin
        queue_entry[queue_write_pointer] <= queued_entry;
      end
    end

    // A push and a pop never meet, because a push needs a direct byte.
    queue_no_overflow: assert property (
      @(posedge clk) disable iff (reset) queue_push |-> (queue_count != 4'(DEPTH))
    );

    at_most_two_lanes: assert property (
      @(posedge clk) disable iff (reset) $countones(lane_match) <= 2
    );

  end else begin : g_direct

    always_comb begin
      select_valid = 1'b0;
      select_set   = '0;
      select_bin   = '0;
      select_byte  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_match[lane] = in_valid[lane] & (in_station[3*lane +: 3] == 3'(STATION));
        if (lane_match[lane]) begin
          select_valid = 1'b1;
          select_set   = select_set  | in_set[8*lane +: 6];
          select_bin   = select_bin  | in_bin[4*lane +: 4];
          select_byte  = select_byte | in_byte[8*lane +: 8];
        end
      end
    end

    one_lane_per_station: assert property (
      @(posedge clk) disable iff (reset) $onehot0(lane_match)
    );

  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  // The byte lane is decoded before the register, so every write pin of
  // the register file is driven by a flop.
  logic [7:0] select_byte_lane;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      select_byte_lane[index] = select_set[2:0] == 3'(index);
    end
  end

  logic       write_valid;
  logic [5:3] write_set;
  logic [7:0] write_byte_lane;
  logic [3:0] write_bin;
  logic [7:0] write_byte;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid     <= 1'b0;
      write_set       <= '0;
      write_byte_lane <= '0;
      write_bin       <= '0;
      write_byte      <= '0;
    end else begin
      write_valid     <= select_valid;
      write_set       <= select_set[5:3];
      write_byte_lane <= select_byte_lane;
      write_bin       <= select_bin;
      write_byte      <= select_byte;
    end
  end

  logic [6:0]  write_address;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [2:0]  write_group;

  assign write_address = {write_set[5], write_bin, write_set[4:3]};
  assign write_data    = {8{write_byte}};
  assign write_group   = {write_set[5], write_set[4:3]};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      write_mask[8*index +: 8] = {8{write_byte_lane[index]}};
    end
  end

  // ==========================================================================
  // Group byte counters
  // ==========================================================================

  // A group holds 8 sets x 16 bins of this station, so the count reaches
  // exactly 128 and bit 7 alone marks the group full.
  logic [7:0] group_count [8];
  logic       count_clk;

  xeng_clock_gate u_count_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (write_valid | (|group_clear)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      for (int group = 0; group < 8; group++) begin
        group_count[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 8; group++) begin
        if (group_clear[group]) begin
          group_count[group] <= '0;
        end else if (write_valid && write_group == 3'(group)) begin
          group_count[group] <= group_count[group] + 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_full[group] = group_count[group][7];
    end
  end

  // ==========================================================================
  // Register file and read register
  // ==========================================================================

  logic [63:0] ram_read_data;
  logic        read_pending;
  logic        read_clk;

  xeng_tp_ram u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  xeng_clock_gate u_read_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= ram_read_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  no_write_into_full_group: assert property (
    @(posedge clk) disable iff (reset) write_valid |-> !group_full[write_group]
  );

  no_read_of_open_group: assert property (
    @(posedge clk) disable iff (reset)
    read_enable |-> group_full[{read_address[6], read_address[1:0]}]
  );

endmodule
