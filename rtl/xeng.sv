// ===========================================================================
// xeng.sv : Bakuriani-XENG X-engine partition top
// ===========================================================================

module xeng #(
  parameter int LANES = 2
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

  // Scan chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule
