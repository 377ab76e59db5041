// ===========================================================================
// xeng.sv : Bakuriani-XENG X-engine partition top
// ===========================================================================

// Lane count of the build: 2 for both grades, 3 for the three-lane
// derivative, whose design file defines XENG_LANES.
`ifndef XENG_LANES
`define XENG_LANES 2
`endif

module xeng #(
  parameter int LANES = `XENG_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] st0_data,
  input  logic        st0_valid,
  output logic        st0_ready,
  input  logic [31:0] st1_data,
  input  logic        st1_valid,
  output logic        st1_ready,
  input  logic [31:0] st2_data,
  input  logic        st2_valid,
  output logic        st2_ready,
  input  logic [31:0] st3_data,
  input  logic        st3_valid,
  output logic        st3_ready,
  input  logic [31:0] st4_data,
  input  logic        st4_valid,
  output logic        st4_ready,
  input  logic [31:0] st5_data,
  input  logic        st5_valid,
  output logic        st5_ready,

  output logic [63:0] dump_data,
  output logic        dump_valid,
  input  logic        dump_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_reset;
  logic ring_reset;

  xeng_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  xeng_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // Station ports
  logic [191:0] station_data;
  logic [5:0]   station_valid;
  logic [5:0]   station_ready;
  logic [5:0]   word_valid;
  logic [383:0] word_data;
  logic [5:0]   word_ready;
  logic         active_valid;

  assign station_data  = {st5_data, st4_data, st3_data, st2_data, st1_data, st0_data};
  assign station_valid = {st5_valid, st4_valid, st3_valid, st2_valid, st1_valid, st0_valid};
  assign st0_ready     = station_ready[0];
  assign st1_ready     = station_ready[1];
  assign st2_ready     = station_ready[2];
  assign st3_ready     = station_ready[3];
  assign st4_ready     = station_ready[4];
  assign st5_ready     = station_ready[5];

  for (genvar station = 0; station < 6; station++) begin : g_station
    xeng_station_port u_port (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .enable     (active_valid),
      .st_data    (station_data[32*station +: 32]),
      .st_valid   (station_valid[station]),
      .st_ready   (station_ready[station]),
      .word_valid (word_valid[station]),
      .word_data  (word_data[64*station +: 64]),
      .word_ready (word_ready[station])
    );
  end

  // Configuration
  logic         apply_request;
  logic [191:0] staged_set;
  logic         apply_ack;
  logic         apply_refused;
  logic [2:0]   core_status;
  logic [2:0]   core_target;
  logic [7:0]   core_activations;
  logic [191:0] active_set;
  logic         pending_valid;
  logic [191:0] pending_set;
  logic [2:0]   pending_target;
  logic [2:0]   written_bank;
  logic         written_any;
  logic         promote;

  xeng_ring_node u_ring_node (
    .clk              (ring_clk),
    .reset            (ring_reset),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .apply_request    (apply_request),
    .staged_set       (staged_set),
    .apply_ack        (apply_ack),
    .apply_refused    (apply_refused),
    .core_status      (core_status),
    .core_target      (core_target),
    .core_activations (core_activations)
  );

  xeng_config u_config (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_rst_n),
    .apply_request    (apply_request),
    .staged_set       (staged_set),
    .apply_ack        (apply_ack),
    .apply_refused    (apply_refused),
    .core_status      (core_status),
    .core_target      (core_target),
    .core_activations (core_activations),
    .written_bank     (written_bank),
    .written_any      (written_any),
    .promote          (promote),
    .active_valid     (active_valid),
    .active_set       (active_set),
    .pending_valid    (pending_valid),
    .pending_set      (pending_set),
    .pending_target   (pending_target)
  );

  // Corner turn and scheduler
  logic [15:0]          group_round;
  logic [53:0]          write_address;
  logic [5:0]           write_allowed;
  logic [5:0]           write_grant;
  logic [LANES-1:0]     lane_free;
  logic [6*LANES-1:0]   lane_holds;
  logic [5:0]           read_last;
  logic                 release_valid;
  logic [LANES-1:0]     release_lane;
  logic [8:0]           release_address;
  logic [58:0]          release_desc;
  logic [LANES-1:0]     lane_valid;
  logic [16*LANES-1:0]  lane_sample;
  logic [LANES-1:0]     lane_first;
  logic [59*LANES-1:0]  lane_desc;

  assign write_grant = word_valid & word_ready;

  xeng_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .active_valid    (active_valid),
    .active_set      (active_set),
    .pending_valid   (pending_valid),
    .pending_set     (pending_set),
    .pending_target  (pending_target),
    .group_round     (group_round),
    .write_address   (write_address),
    .write_allowed   (write_allowed),
    .write_grant     (write_grant),
    .lane_free       (lane_free),
    .lane_holds      (lane_holds),
    .read_last       (read_last),
    .release_valid   (release_valid),
    .release_lane    (release_lane),
    .release_address (release_address),
    .release_desc    (release_desc),
    .written_bank    (written_bank),
    .written_any     (written_any),
    .promote         (promote)
  );

  xeng_corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .write_address   (write_address),
    .write_allowed   (write_allowed),
    .release_valid   (release_valid),
    .release_lane    (release_lane),
    .release_address (release_address),
    .release_desc    (release_desc),
    .lane_free       (lane_free),
    .lane_holds      (lane_holds),
    .read_last       (read_last),
    .lane_valid      (lane_valid),
    .lane_sample     (lane_sample),
    .lane_first      (lane_first),
    .lane_desc       (lane_desc)
  );

  // Rechannelizer lanes
  logic [LANES-1:0]   bin_valid;
  logic [3*LANES-1:0] bin_station;
  logic [8*LANES-1:0] bin_set;
  logic [4*LANES-1:0] bin_number;
  logic [8*LANES-1:0] bin_byte;
  logic [LANES-1:0]   bin_clip;
  logic [LANES-1:0]   bin_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xeng_rechan_lane u_lane (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .in_valid    (lane_valid[lane]),
      .in_sample   (lane_sample[16*lane +: 16]),
      .in_first    (lane_first[lane]),
      .in_desc     (lane_desc[59*lane +: 59]),
      .out_valid   (bin_valid[lane]),
      .out_station (bin_station[3*lane +: 3]),
      .out_set     (bin_set[8*lane +: 8]),
      .out_bin     (bin_number[4*lane +: 4]),
      .out_byte    (bin_byte[8*lane +: 8]),
      .out_clip    (bin_clip[lane])
    );

    assign bin_bank[lane] = bin_set[8*lane + 5];
  end

  // Transposes
  logic [47:0]  group_full;
  logic [7:0]   group_clear;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [383:0] read_data;

  for (genvar station = 0; station < 6; station++) begin : g_transpose
    xeng_transpose #(
      .LANES   (LANES),
      .STATION (station)
    ) u_transpose (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .in_valid     (bin_valid),
      .in_station   (bin_station),
      .in_set       (bin_set),
      .in_bin       (bin_number),
      .in_byte      (bin_byte),
      .group_full   (group_full[8*station +: 8]),
      .group_clear  (group_clear),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*station +: 64])
    );
  end

  // Cross-multiply array and dump
  logic         shadow_load;
  logic [671:0] shadow_data;
  logic [3:0]   shadow_bin;
  logic [15:0]  shadow_count;
  logic         shadow_full;
  logic [5:0]   shadow_clip;

  xeng_xmac_array u_xmac_array (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .group_full   (group_full),
    .group_clear  (group_clear),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .group_round  (group_round),
    .shadow_load  (shadow_load),
    .shadow_data  (shadow_data),
    .shadow_bin   (shadow_bin),
    .shadow_count (shadow_count),
    .shadow_full  (shadow_full)
  );

  xeng_clip_flags #(
    .LANES (LANES)
  ) u_clip_flags (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .in_valid    (bin_valid),
    .in_clip     (bin_clip),
    .in_station  (bin_station),
    .in_bank     (bin_bank),
    .shadow_load (shadow_load),
    .shadow_bin  (shadow_bin),
    .shadow_bank (shadow_count[0]),
    .clip        (shadow_clip)
  );

  xeng_dump_packer u_dump_packer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .shadow_load  (shadow_load),
    .shadow_data  (shadow_data),
    .shadow_bin   (shadow_bin),
    .shadow_count (shadow_count),
    .shadow_clip  (shadow_clip),
    .shadow_full  (shadow_full),
    .dump_data    (dump_data),
    .dump_valid   (dump_valid),
    .dump_ready   (dump_ready)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule
