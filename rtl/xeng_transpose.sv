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

  one_lane_per_station: assert property (
    @(posedge clk) disable iff (reset) $onehot0(lane_match)
  );

  no_write_into_full_group: assert property (
    @(posedge clk) disable iff (reset) write_valid |-> !group_full[write_group]
  );

  no_read_of_open_group: assert property (
    @(posedge clk) disable iff (reset)
    read_enable |-> group_full[{read_address[6], read_address[1:0]}]
  );

endmodule
