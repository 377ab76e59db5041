// ===========================================================================
// xeng_csa_tree.sv : carry-save compressor of partial product rows
// ===========================================================================

module xeng_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // Levels of 3:2 compressors
  // ---------------------------------------------------------------------------

  // Arithmetic is modulo 2^WIDTH, so the carry out of the top bit is dropped.
  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int COUNT  = rows_after(k);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT   = COUNT % 3;
    localparam int NEXT   = 2 * GROUPS + LEFT;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] a = level[k][3*g];
      wire [WIDTH-1:0] b = level[k][3*g+1];
      wire [WIDTH-1:0] c = level[k][3*g+2];

      assign level[k+1][2*g]   = a ^ b ^ c;
      assign level[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign level[k+1][NEXT-LEFT+r] = level[k][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level[k+1][r] = '0;
    end
  end

  assign sum   = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
