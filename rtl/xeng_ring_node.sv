// ===========================================================================
// xeng_ring_node.sv : ring frame node and staged configuration
// ===========================================================================

module xeng_ring_node (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic         apply_request,
  output logic [191:0] staged_set,
  input  logic         apply_ack,
  input  logic         apply_refused,
  input  logic [2:0]   core_status,
  input  logic [2:0]   core_target,
  input  logic [7:0]   core_activations
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [1:0] OPERATION_READ  = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_APPLY = 2'd2;

  localparam logic [7:0] ADDRESS_STATUS      = 8'h30;
  localparam logic [7:0] ADDRESS_TARGET      = 8'h31;
  localparam logic [7:0] ADDRESS_ACTIVATIONS = 8'h32;
  localparam logic [7:0] ADDRESS_DISCARDED   = 8'h33;

  localparam int STATIONS = 6;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  // -------------------------------------------------------------------------
  // Core-domain inputs
  // -------------------------------------------------------------------------

  logic       core_rst_n_seen;
  logic       ack_seen;
  logic       refused_seen;
  logic       core_active_seen;
  logic       core_pending_seen;
  logic       core_discarded_seen;
  logic [2:0] target_seen;
  logic [7:0] activations_seen;

  xeng_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (rst_n),
    .q     (core_rst_n_seen)
  );

  xeng_sync u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (apply_ack),
    .q     (ack_seen)
  );

  xeng_sync u_refused_sync (
    .clk   (clk),
    .reset (reset),
    .d     (apply_refused),
    .q     (refused_seen)
  );

  xeng_sync u_active_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_status[0]),
    .q     (core_active_seen)
  );

  xeng_sync u_pending_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_status[1]),
    .q     (core_pending_seen)
  );

  xeng_sync u_discarded_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_status[2]),
    .q     (core_discarded_seen)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_target_sync
    xeng_sync u_sync (
      .clk   (clk),
      .reset (reset),
      .d     (core_target[bit_index]),
      .q     (target_seen[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_activations_sync
    xeng_sync u_sync (
      .clk   (clk),
      .reset (reset),
      .d     (core_activations[bit_index]),
      .q     (activations_seen[bit_index])
    );
  end

  logic core_in_reset;

  assign core_in_reset = ~core_rst_n_seen;

  // -------------------------------------------------------------------------
  // Status views
  // -------------------------------------------------------------------------

  // The target and the count cross bit by bit, so a view is taken only
  // when the synchronized copy has held for two cycles. A copy caught
  // while its bits are still settling never repeats.
  logic       core_in_reset_previous;
  logic       core_pending_previous;
  logic       core_discarded_previous;
  logic [2:0] target_previous;
  logic [7:0] activations_previous;
  logic [2:0] target_view;
  logic [7:0] activations_view;
  logic [7:0] discarded_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_in_reset_previous  <= 1'b0;
      core_pending_previous   <= 1'b0;
      core_discarded_previous <= 1'b0;
      target_previous         <= 3'd0;
      activations_previous    <= 8'd0;
      target_view             <= 3'd0;
      activations_view        <= 8'd0;
      discarded_count         <= 8'd0;
    end else begin
      core_in_reset_previous  <= core_in_reset;
      core_pending_previous   <= core_pending_seen;
      core_discarded_previous <= core_discarded_seen;
      target_previous         <= target_seen;
      activations_previous    <= activations_seen;

      if (core_pending_seen & core_pending_previous & (target_seen == target_previous)) begin
        target_view <= target_seen;
      end

      if (activations_seen == activations_previous) begin
        activations_view <= activations_seen;
      end

      if (core_discarded_seen & ~core_discarded_previous) begin
        discarded_count <= discarded_count + 8'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame parser
  // -------------------------------------------------------------------------

  // The byte position counts on through back-to-back frames, so every four
  // consecutive bytes with the frame bit high make one frame. A ring reset
  // can end inside a frame, where the count would start on a wrong byte, so
  // the node takes no frame bit until it has seen the bit low, in its last
  // reset cycle or later. Its own frame output stays low until then, so the
  // nodes downstream realign on the same gap.
  logic       aligned;
  logic       frame;
  logic [1:0] position;
  logic       acting;
  logic [1:0] operation;
  logic       refusing;
  logic [7:0] address;

  logic byte_hop;
  logic byte_command;
  logic byte_address;
  logic byte_data;

  assign frame        = ring_in_frame & aligned;
  assign byte_hop     = frame & (position == 2'd0);
  assign byte_command = frame & (position == 2'd1);
  assign byte_address = frame & (position == 2'd2);
  assign byte_data    = frame & (position == 2'd3);

  logic apply_busy;
  logic command_refused;

  assign command_refused = apply_busy & ((ring_in_data[1:0] == OPERATION_WRITE) | (ring_in_data[1:0] == OPERATION_APPLY));

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned   <= ~ring_in_frame;
      position  <= 2'd0;
      acting    <= 1'b0;
      operation <= 2'd0;
      refusing  <= 1'b0;
      address   <= 8'd0;
    end else begin
      if (~ring_in_frame) begin
        aligned <= 1'b1;
      end

      if (frame) begin
        position <= position + 2'd1;
      end else begin
        position <= 2'd0;
      end

      if (byte_hop) begin
        acting <= (ring_in_data == 8'd0);
      end

      if (byte_command) begin
        operation <= ring_in_data[1:0];
        refusing  <= command_refused;
      end

      if (byte_address) begin
        address <= ring_in_data;
      end
    end
  end

  logic write_strobe;
  logic apply_start;
  logic frame_read;
  logic frame_apply;

  assign write_strobe = byte_data & acting & (operation == OPERATION_WRITE) & ~refusing;
  assign apply_start  = byte_data & acting & (operation == OPERATION_APPLY) & ~refusing;
  assign frame_read   = byte_data & acting & (operation == OPERATION_READ);
  assign frame_apply  = byte_data & acting & (operation == OPERATION_APPLY);

  // -------------------------------------------------------------------------
  // Staged registers
  // -------------------------------------------------------------------------

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    logic [1:0] width;
    logic [5:0] offset;
    logic [7:0] gain;
    logic [7:0] increment_low;
    logic [7:0] increment_high;

    logic width_gated_clk;
    logic offset_gated_clk;
    logic gain_gated_clk;
    logic increment_low_gated_clk;
    logic increment_high_gated_clk;

    xeng_clock_gate u_width_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write_strobe & (address == 8 * station + 0)),
      .test_enable (scan_en),
      .gated_clk   (width_gated_clk)
    );

    xeng_clock_gate u_offset_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write_strobe & (address == 8 * station + 1)),
      .test_enable (scan_en),
      .gated_clk   (offset_gated_clk)
    );

    xeng_clock_gate u_gain_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write_strobe & (address == 8 * station + 2)),
      .test_enable (scan_en),
      .gated_clk   (gain_gated_clk)
    );

    xeng_clock_gate u_increment_low_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write_strobe & (address == 8 * station + 4)),
      .test_enable (scan_en),
      .gated_clk   (increment_low_gated_clk)
    );

    xeng_clock_gate u_increment_high_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (write_strobe & (address == 8 * station + 5)),
      .test_enable (scan_en),
      .gated_clk   (increment_high_gated_clk)
    );

    always_ff @(posedge width_gated_clk) begin
      if (reset) begin
        width <= 2'd0;
      end else begin
        width <= ring_in_data[1:0];
      end
    end

    always_ff @(posedge offset_gated_clk) begin
      if (reset) begin
        offset <= 6'd0;
      end else begin
        offset <= ring_in_data[5:0];
      end
    end

    always_ff @(posedge gain_gated_clk) begin
      if (reset) begin
        gain <= 8'd0;
      end else begin
        gain <= ring_in_data;
      end
    end

    always_ff @(posedge increment_low_gated_clk) begin
      if (reset) begin
        increment_low <= 8'd0;
      end else begin
        increment_low <= ring_in_data;
      end
    end

    always_ff @(posedge increment_high_gated_clk) begin
      if (reset) begin
        increment_high <= 8'd0;
      end else begin
        increment_high <= ring_in_data;
      end
    end

    assign staged_set[32 * station +: 32] = {increment_high, increment_low, gain, offset, width};
  end

  // -------------------------------------------------------------------------
  // Apply transfer
  // -------------------------------------------------------------------------

  transfer_state_t transfer_state;
  logic            release_first;
  logic            transfer_refused;
  logic            applied;
  logic            refused_flag;
  logic            resend_pending;

  assign apply_busy = (transfer_state != TRANSFER_IDLE);

  // A re-send waits while an acting frame is between its command and data
  // bytes, because that frame was accepted against an idle transfer.
  logic frame_in_flight;
  logic resend_start;
  logic transfer_start;
  logic core_reset_end;

  assign frame_in_flight = frame & acting & (position != 2'd0);
  assign core_reset_end  = core_in_reset_previous & ~core_in_reset;
  assign resend_start    = resend_pending & applied & ~core_active_seen & ~apply_busy & ~frame_in_flight;
  assign transfer_start  = apply_start | resend_start;

  // A core reset in mid-transfer empties the core, so such a transfer never
  // ends as refused.
  logic refused_result;

  assign refused_result = transfer_refused & ~core_in_reset;

  // Request side
  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_state   <= TRANSFER_IDLE;
      apply_request    <= 1'b0;
      release_first    <= 1'b0;
      transfer_refused <= 1'b0;
      applied          <= 1'b0;
      refused_flag     <= 1'b0;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (transfer_start) begin
            transfer_state   <= TRANSFER_REQUEST;
            apply_request    <= 1'b1;
            transfer_refused <= 1'b0;
          end
        end

        TRANSFER_REQUEST: begin
          if (ack_seen) begin
            transfer_state <= TRANSFER_RELEASE;
            apply_request  <= 1'b0;
            release_first  <= 1'b1;
          end
        end

        // The refuse bit is taken one cycle after the acknowledge was
        // seen, because its own synchronizer may resolve a cycle later.
        TRANSFER_RELEASE: begin
          if (release_first) begin
            release_first    <= 1'b0;
            transfer_refused <= refused_seen;
          end else if (~ack_seen) begin
            transfer_state <= TRANSFER_IDLE;
            applied        <= ~refused_result | applied;
            refused_flag   <= refused_result;
          end
        end

        default: begin
          transfer_state <= TRANSFER_IDLE;
        end
      endcase

      if (core_in_reset) begin
        transfer_refused <= 1'b0;
      end

      if (write_strobe) begin
        applied <= 1'b0;
      end
    end
  end

  // Once the core reset is seen to end, the staged set goes again unless a
  // transfer that was in flight already made it active.
  always_ff @(posedge clk) begin
    if (reset) begin
      resend_pending <= 1'b0;
    end else if (core_reset_end) begin
      resend_pending <= 1'b1;
    end else if (transfer_start | write_strobe) begin
      resend_pending <= 1'b0;
    end else if (~apply_busy & (~applied | core_active_seen)) begin
      resend_pending <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [7:0]  status;
  logic [31:0] read_record;
  logic [7:0]  read_value;

  assign status = {2'b00, core_in_reset, refused_flag, applied, apply_busy, core_pending_seen, core_active_seen};

  // Station record
  always_comb begin
    read_record = 32'd0;
    for (int station = 0; station < STATIONS; station++) begin
      if (address[7:3] == 5'(station)) begin
        read_record = staged_set[32 * station +: 32];
      end
    end
  end

  // Register map
  always_comb begin
    read_value = 8'd0;
    if (address < ADDRESS_STATUS) begin
      case (address[2:0])
        3'd0: read_value = {6'd0, read_record[1:0]};
        3'd1: read_value = {2'd0, read_record[7:2]};
        3'd2: read_value = read_record[15:8];
        3'd4: read_value = read_record[23:16];
        3'd5: read_value = read_record[31:24];
        default: read_value = 8'd0;
      endcase
    end else begin
      case (address)
        ADDRESS_STATUS:      read_value = status;
        ADDRESS_TARGET:      read_value = {5'd0, target_view};
        ADDRESS_ACTIVATIONS: read_value = activations_view;
        ADDRESS_DISCARDED:   read_value = discarded_count;
        default:             read_value = 8'd0;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Ring output
  // -------------------------------------------------------------------------

  logic [7:0] out_byte;

  // Byte substitution
  always_comb begin
    out_byte = ring_in_data;
    if (byte_hop) begin
      out_byte = ring_in_data - 8'd1;
    end
    if (byte_command & acting) begin
      out_byte = {1'b1, command_refused, ring_in_data[5:0]};
    end
    if (frame_read) begin
      out_byte = read_value;
    end
    if (frame_apply) begin
      out_byte = status | 8'h04;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= frame;
      ring_out_data  <= out_byte;
    end
  end

endmodule
