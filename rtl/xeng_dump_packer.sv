// ===========================================================================
// xeng_dump_packer.sv : dump shadow, beat sequencer and output flops
// ===========================================================================

module xeng_dump_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         shadow_load,
  input  logic [671:0] shadow_data,
  input  logic [3:0]   shadow_bin,
  input  logic [15:0]  shadow_count,
  input  logic [5:0]   shadow_clip,
  output logic         shadow_full,

  output logic [63:0]  dump_data,
  output logic         dump_valid,
  input  logic         dump_ready
);

  // ==========================================================================
  // Shadow
  // ==========================================================================

  logic         shadow_clk;
  logic [671:0] shadow;
  logic [3:0]   header_bin;
  logic [15:0]  header_count;
  logic [5:0]   header_clip;

  xeng_clock_gate u_clock_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow       <= '0;
      header_bin   <= '0;
      header_count <= '0;
    end else begin
      shadow       <= shadow_data;
      header_bin   <= shadow_bin;
      header_count <= shadow_count;
    end
  end

  // The clip flags of an integration come with its bin 0 and stay for all
  // 16 bins, because the flags behind them are cleared by that load.
  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      header_clip <= '0;
    end else if (shadow_bin == 4'd0) begin
      header_clip <= shadow_clip;
    end
  end

  // ==========================================================================
  // Beat select
  // ==========================================================================

  logic [3:0]  beat;
  logic [63:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 10; index++) begin
      if (beat == 4'(index)) begin
        beat_data = shadow[64*index +: 64];
      end
    end
    if (beat == 4'd10) begin
      beat_data = {header_count, 6'd0, header_clip, header_bin, shadow[671:640]};
    end
  end

  // ==========================================================================
  // Output flops
  // ==========================================================================

  // dump_ready comes straight from its pin into this load enable, so
  // nothing else may be placed in front of it.
  logic        output_load;
  logic [63:0] next_data;

  assign output_load = dump_ready | ~dump_valid;
  assign next_data   = shadow_full ? beat_data : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_valid <= 1'b0;
      dump_data  <= '0;
    end else if (output_load) begin
      dump_valid <= shadow_full;
      dump_data  <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_full <= 1'b0;
      beat        <= '0;
    end else if (shadow_load) begin
      shadow_full <= 1'b1;
      beat        <= '0;
    end else if (output_load && shadow_full) begin
      if (beat == 4'd10) begin
        shadow_full <= 1'b0;
        beat        <= '0;
      end else begin
        beat <= beat + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  no_load_into_full_shadow: assert property (
    @(posedge clk) disable iff (reset) shadow_load |-> !shadow_full
  );

endmodule
