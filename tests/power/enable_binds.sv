// ===========================================================================
// enable_binds.sv : enable probes on the ungated register groups
// ===========================================================================

// ---------------------------------------------------------------------------
// Transpose
// ---------------------------------------------------------------------------

bind xeng_transpose enable_probe #(.LABEL("read_data"), .FLOPS(64)) u_probe_read_data (
  .clk    (clk),
  .enable (read_pending)
);

bind xeng_transpose enable_probe #(.LABEL("group_count"), .WIDTH(8), .FLOPS(8)) u_probe_group_count (
  .clk    (clk),
  .enable (group_clear | ({8{write_valid}} & (8'd1 << write_group)))
);

bind xeng_transpose enable_probe #(.LABEL("group_count_all"), .FLOPS(64)) u_probe_group_count_all (
  .clk    (clk),
  .enable ((|group_clear) | write_valid)
);

// ---------------------------------------------------------------------------
// Corner-turn reader and arbiters
// ---------------------------------------------------------------------------

bind xeng_ct_reader enable_probe #(.LABEL("read_state"), .FLOPS(18)) u_probe_read_state (
  .clk    (clk),
  .enable (load | read_grant)
);

bind xeng_ct_reader enable_probe #(.LABEL("fifo_entry"), .WIDTH(2), .FLOPS(66)) u_probe_fifo_entry (
  .clk    (clk),
  .enable ({flight_valid & fifo_write_pointer, flight_valid & ~fifo_write_pointer})
);

bind xeng_ct_reader enable_probe #(.LABEL("fifo_all"), .FLOPS(132)) u_probe_fifo_all (
  .clk    (clk),
  .enable (flight_valid)
);

bind xeng_ct_reader enable_probe #(.LABEL("desc_next"), .FLOPS(59)) u_probe_desc_next (
  .clk    (clk),
  .enable (load)
);

bind xeng_ct_reader enable_probe #(.LABEL("out_station"), .FLOPS(3)) u_probe_out_station (
  .clk    (clk),
  .enable (out_load & fifo_first[fifo_read_pointer])
);

bind xeng_ct_arbiter enable_probe #(.LABEL("last_grant"), .FLOPS(6)) u_probe_last_grant (
  .clk    (clk),
  .enable (advance & (request != '0))
);

// ---------------------------------------------------------------------------
// Station port
// ---------------------------------------------------------------------------

bind xeng_station_port enable_probe #(.LABEL("skid_entry"), .WIDTH(2), .FLOPS(32)) u_probe_skid_entry (
  .clk    (clk),
  .enable ({push & skid_write_pointer, push & ~skid_write_pointer})
);

bind xeng_station_port enable_probe #(.LABEL("skid_all"), .FLOPS(64)) u_probe_skid_all (
  .clk    (clk),
  .enable (push)
);

// ---------------------------------------------------------------------------
// Scheduler
// ---------------------------------------------------------------------------

bind xeng_scheduler enable_probe #(.LABEL("layout"), .FLOPS(43)) u_probe_layout (
  .clk    (clk),
  .enable (load_layout)
);

bind xeng_scheduler enable_probe #(.LABEL("release"), .WIDTH(6), .FLOPS(24)) u_probe_release (
  .clk    (clk),
  .enable (winner)
);

bind xeng_scheduler enable_probe #(.LABEL("release_all"), .FLOPS(144)) u_probe_release_all (
  .clk    (clk),
  .enable (|winner)
);

bind xeng_scheduler enable_probe #(.LABEL("write_position"), .WIDTH(6), .FLOPS(14)) u_probe_write_position (
  .clk    (clk),
  .enable (write_grant)
);

bind xeng_scheduler enable_probe #(.LABEL("write_position_all"), .FLOPS(84)) u_probe_write_position_all (
  .clk    (clk),
  .enable (|write_grant)
);

bind xeng_scheduler enable_probe #(.LABEL("read_done_low"), .WIDTH(6), .FLOPS(3)) u_probe_read_done_low (
  .clk    (clk),
  .enable (read_last)
);

bind xeng_scheduler enable_probe #(.LABEL("read_done_low_all"), .FLOPS(18)) u_probe_read_done_low_all (
  .clk    (clk),
  .enable (|read_last)
);

// ---------------------------------------------------------------------------
// Cross-multiply array, dump packer and configuration
// ---------------------------------------------------------------------------

bind xeng_xmac_array enable_probe #(.LABEL("shadow_header"), .FLOPS(20)) u_probe_shadow_header (
  .clk    (clk),
  .enable (shadow_load)
);

bind xeng_xmac_array enable_probe #(.LABEL("read_sequence"), .FLOPS(14)) u_probe_read_sequence (
  .clk    (clk),
  .enable (issue)
);

bind xeng_dump_packer enable_probe #(.LABEL("output_flops"), .FLOPS(65)) u_probe_output_flops (
  .clk    (clk),
  .enable (output_load)
);

// ---------------------------------------------------------------------------
// Gated groups, for comparison with the gate-level activity
// ---------------------------------------------------------------------------

bind xeng_station_port enable_probe #(.LABEL("half_gate"), .FLOPS(32)) u_probe_half_gate (
  .clk    (clk),
  .enable (take_first | reset)
);

bind xeng_rechan_lane enable_probe #(.LABEL("lane_gate"), .FLOPS(2858)) u_probe_lane_gate (
  .clk    (clk),
  .enable (lane_enable | reset)
);

// ---------------------------------------------------------------------------
// Rechannelizer lane and cross-multiply lane
// ---------------------------------------------------------------------------

bind xeng_rechan_lane enable_probe #(.LABEL("queue_all"), .FLOPS(184)) u_probe_queue_all (
  .clk    (clk),
  .enable (start)
);

bind xeng_rechan_lane enable_probe #(.LABEL("head"), .FLOPS(23)) u_probe_head (
  .clk    (clk),
  .enable (block_end | start)
);

bind xeng_phase_rotator enable_probe #(.LABEL("block_increment"), .FLOPS(16)) u_probe_block_increment (
  .clk    (clk),
  .enable (in_valid & in_first)
);

bind xeng_xmac_lane enable_probe #(.LABEL("accumulator_pair"), .WIDTH(3), .FLOPS(32)) u_probe_accumulator_pair (
  .clk    (clk),
  .enable ({sum_valid & (sum_pair == 2'd2), sum_valid & (sum_pair == 2'd1), sum_valid & (sum_pair == 2'd0)})
);

bind xeng_xmac_lane enable_probe #(.LABEL("accumulator_all"), .FLOPS(96)) u_probe_accumulator_all (
  .clk    (clk),
  .enable (sum_valid)
);

bind xeng_xmac_lane enable_probe #(.LABEL("lane_gate"), .FLOPS(96)) u_probe_xmac_gate (
  .clk    (clk),
  .enable (gate_enable | reset)
);
