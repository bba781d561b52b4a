// ============================================================================
// p0f_pair_compress.sv: carry-save row compressor
// ============================================================================

module p0f_pair_compress #(
  parameter int WIDTH    = 32,
  parameter int ROWS_IN  = 16,
  parameter int ROWS_OUT = 2
) (
  input  logic [WIDTH-1:0] rows_in  [ROWS_IN],
  output logic [WIDTH-1:0] rows_out [ROWS_OUT]
);

  // ---------------------------------------------------------------------------
  // Level plan
  // ---------------------------------------------------------------------------
  // Every level turns each group of three rows into a sum row and a carry
  // row, so n rows become n - n / 3. Sums are modulo 2^WIDTH.
  function automatic int rows_after(input int levels);
    int rows;

    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;

    levels = 0;
    while (rows_after(levels) > ROWS_OUT) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // 3:2 levels
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows[row] = rows_in[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];

        assign rows[2*group]   = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_row
      assign rows_out[row] = g_level[LEVELS].rows[row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
