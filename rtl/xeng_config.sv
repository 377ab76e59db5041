// ===========================================================================
// xeng_config.sv : core side of the apply handshake
// ===========================================================================

module xeng_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ring_rst_n,

  input  logic         apply_request,
  input  logic [191:0] staged_set,
  output logic         apply_ack,
  output logic         apply_refused,
  output logic [2:0]   core_status,
  output logic [2:0]   core_target,
  output logic [7:0]   core_activations,

  input  logic [2:0]   written_bank,
  input  logic         written_any,
  input  logic         promote,
  output logic         active_valid,
  output logic [191:0] active_set,
  output logic         pending_valid,
  output logic [191:0] pending_set,
  output logic [2:0]   pending_target
);

  // -------------------------------------------------------------------------
  // Ring-domain inputs
  // -------------------------------------------------------------------------

  logic         request_seen;
  logic         ring_rst_n_seen;

  xeng_sync u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (apply_request),
    .q     (request_seen)
  );

  xeng_sync #(.RESET_VALUE(1'b1)) u_ring_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_rst_n),
    .q     (ring_rst_n_seen)
  );

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  logic request_previous;
  logic ring_in_reset;
  logic ring_in_reset_previous;
  logic ring_reset_overlap;

  logic request_rise;
  logic request_fall;
  logic ring_reset_start;
  logic copy_open;
  logic load;
  logic commit;
  logic discard;

  assign ring_in_reset    = ~ring_rst_n_seen;
  assign request_rise     = request_seen & ~request_previous;
  assign request_fall     = ~request_seen & request_previous;
  assign ring_reset_start = ring_in_reset & ~ring_in_reset_previous;
  assign copy_open        = apply_ack & ~apply_refused;
  assign load             = request_rise & ~pending_valid;
  assign commit           = request_fall & copy_open & ~(ring_reset_overlap | ring_in_reset);
  assign discard          = request_fall & copy_open & (ring_reset_overlap | ring_in_reset);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous       <= 1'b0;
      ring_in_reset_previous <= 1'b0;
      ring_reset_overlap     <= 1'b0;
      apply_ack              <= 1'b0;
      apply_refused          <= 1'b0;
    end else begin
      request_previous       <= request_seen;
      ring_in_reset_previous <= ring_in_reset;

      if (request_rise) begin
        apply_ack     <= 1'b1;
        apply_refused <= pending_valid;
      end else if (request_fall) begin
        apply_ack     <= 1'b0;
        apply_refused <= 1'b0;
      end

      if (request_rise) begin
        ring_reset_overlap <= ring_in_reset;
      end else if (apply_ack & ring_in_reset) begin
        ring_reset_overlap <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pending and active sets
  // -------------------------------------------------------------------------

  logic       activate_now;
  logic       promote_now;
  logic       active_load;
  logic [2:0] target_bank;
  logic [7:0] activation_count;
  logic       discarded;

  assign activate_now = commit & ~active_valid;
  assign promote_now  = promote & pending_valid;
  assign active_load  = activate_now | promote_now;
  assign target_bank  = written_any ? written_bank + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid     <= 1'b0;
      pending_valid    <= 1'b0;
      pending_target   <= 3'd0;
      activation_count <= 8'd0;
      discarded        <= 1'b0;
    end else begin
      if (activate_now) begin
        active_valid <= 1'b1;
      end

      if (commit & active_valid) begin
        pending_valid  <= 1'b1;
        pending_target <= target_bank;
      end else if (promote_now) begin
        pending_valid <= 1'b0;
      end

      if (active_load) begin
        activation_count <= activation_count + 8'd1;
      end

      // The flag is cleared when a ring reset is first seen, because the
      // ring counts its rising edge once its own reset has ended.
      if (discard) begin
        discarded <= 1'b1;
      end else if (ring_reset_start) begin
        discarded <= 1'b0;
      end
    end
  end

  logic pending_gated_clk;
  logic active_gated_clk;

  xeng_clock_gate u_pending_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pending_gated_clk)
  );

  xeng_clock_gate u_active_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_gated_clk)
  );

  // The staged set is held still from before the request rises until the
  // acknowledge is seen low, so it is taken straight from the ring domain
  // under the synchronized request.
  always_ff @(posedge pending_gated_clk) begin
    if (reset) begin
      pending_set <= 192'd0;
    end else begin
      pending_set <= staged_set;
    end
  end

  always_ff @(posedge active_gated_clk) begin
    if (reset) begin
      active_set <= 192'd0;
    end else begin
      active_set <= pending_set;
    end
  end

  // -------------------------------------------------------------------------
  // Status to the ring
  // -------------------------------------------------------------------------

  assign core_status      = {discarded, pending_valid, active_valid};
  assign core_target      = pending_target;
  assign core_activations = activation_count;

endmodule
