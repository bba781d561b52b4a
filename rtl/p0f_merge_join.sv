// ============================================================================
// p0f_merge_join.sv: best four of two sorted lists
// ============================================================================

module p0f_merge_join
  import p0f_pkg::*;
#(
  // valid, i, j, mass, distance
  parameter int WIDTH    = 1 + 2 * SLOT_BITS + 2 * MASS_BITS,
  parameter int COMPARES = LIST_ENTRIES * (LIST_ENTRIES + 1) / 2
) (
  input  logic [LIST_ENTRIES*WIDTH-1:0] list_a,
  input  logic [LIST_ENTRIES*WIDTH-1:0] list_b,
  output logic [COMPARES-1:0]           order,
  input  logic [COMPARES-1:0]           order_used,
  output logic [LIST_ENTRIES*WIDTH-1:0] list_best
);

  localparam int KEY_BITS = 1 + MASS_BITS + 2 * SLOT_BITS;

  // Position of the comparison of a[row] with b[column], for row + column
  // below LIST_ENTRIES, in a triangle stored row by row
  function automatic int pair_index(input int row, input int column);
    return row * LIST_ENTRIES - row * (row - 1) / 2 + column;
  endfunction

  // ---------------------------------------------------------------------------
  // Sort keys
  // ---------------------------------------------------------------------------
  // Valid entries come first, then smaller distance, then smaller i and j.
  // An entry that is not valid is all zeros, so its key is the largest.
  logic [WIDTH-1:0]    entry_a [LIST_ENTRIES];
  logic [WIDTH-1:0]    entry_b [LIST_ENTRIES];
  logic [KEY_BITS-1:0] key_a   [LIST_ENTRIES];
  logic [KEY_BITS-1:0] key_b   [LIST_ENTRIES];

  for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_key
    assign entry_a[entry] = list_a[WIDTH*entry +: WIDTH];
    assign entry_b[entry] = list_b[WIDTH*entry +: WIDTH];
    assign key_a[entry]   = {!entry_a[entry][WIDTH-1], entry_a[entry][MASS_BITS-1:0], entry_a[entry][WIDTH-2:2*MASS_BITS]};
    assign key_b[entry]   = {!entry_b[entry][WIDTH-1], entry_b[entry][MASS_BITS-1:0], entry_b[entry][WIDTH-2:2*MASS_BITS]};
  end

  // ---------------------------------------------------------------------------
  // Comparisons
  // ---------------------------------------------------------------------------
  // An order bit is 1 when a[row] goes ahead of b[column]. Equal keys occur
  // only between two empty entries, and either order gives the same list.
  // The selection uses order_used, which the merge registers from order a
  // cycle earlier.
  for (genvar row = 0; row < LIST_ENTRIES; row++) begin : g_row
    for (genvar column = 0; row + column < LIST_ENTRIES; column++) begin : g_column
      assign order[pair_index(row, column)] = key_a[row] <= key_b[column];
    end
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  // a[row] lands at place k when exactly k - row entries of b go ahead of it,
  // and b[column] lands at place k when exactly k - column entries of a do.
  for (genvar place = 0; place < LIST_ENTRIES; place++) begin : g_place
    logic [WIDTH-1:0] from_a [place+1];
    logic [WIDTH-1:0] from_b [place+1];
    logic [WIDTH-1:0] best;

    for (genvar row = 0; row <= place; row++) begin : g_from_a
      logic take;

      if (row == place) begin : g_head
        assign take = order_used[pair_index(row, 0)];
      end else begin : g_body
        assign take = !order_used[pair_index(row, place - row - 1)] && order_used[pair_index(row, place - row)];
      end

      assign from_a[row] = take ? entry_a[row] : '0;
    end

    for (genvar column = 0; column <= place; column++) begin : g_from_b
      logic take;

      if (column == place) begin : g_head
        assign take = !order_used[pair_index(0, column)];
      end else begin : g_body
        assign take = order_used[pair_index(place - column - 1, column)] && !order_used[pair_index(place - column, column)];
      end

      assign from_b[column] = take ? entry_b[column] : '0;
    end

    always_comb begin
      best = '0;
      for (int source = 0; source <= place; source++) begin
        best = best | from_a[source] | from_b[source];
      end
    end

    assign list_best[WIDTH*place +: WIDTH] = best;
  end

endmodule
