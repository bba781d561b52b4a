// ============================================================================
// p0f_pair_product.sv: separation, energy and mass-squared products
// ============================================================================

module p0f_pair_product
  import p0f_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  p00_valid,
  input  logic                  p00_first,
  input  logic                  p00_last,
  input  logic [INDEX_BITS-1:0] p00_i,
  input  logic [INDEX_BITS-1:0] p00_j,
  input  logic signed [15:0]    p00_x_i,
  input  logic signed [15:0]    p00_y_i,
  input  logic [15:0]           p00_energy_i,
  input  logic signed [15:0]    p00_x_j,
  input  logic signed [15:0]    p00_y_j,
  input  logic [15:0]           p00_energy_j,

  output logic                  p03_valid,
  output logic                  p03_first,
  output logic                  p03_last,
  output logic [INDEX_BITS-1:0] p03_i,
  output logic [INDEX_BITS-1:0] p03_j,
  output logic [1:0][47:0]      p03_product
);

  // Rows of the squared separation left in carry-save form after p01
  localparam int SEPARATION_ROWS = 6;

  // ---------------------------------------------------------------------------
  // p01: differences, partial products and first compression
  // ---------------------------------------------------------------------------
  // Both differences are taken in each direction so that the magnitude
  // costs a multiplexer rather than a negation.
  logic [16:0] dx_ij;
  logic [15:0] dx_ji;
  logic [16:0] dy_ij;
  logic [15:0] dy_ji;
  logic [15:0] dx_magnitude;
  logic [15:0] dy_magnitude;

  assign dx_ij        = 17'(p00_x_i) - 17'(p00_x_j);
  assign dx_ji        = 16'(p00_x_j - p00_x_i);
  assign dy_ij        = 17'(p00_y_i) - 17'(p00_y_j);
  assign dy_ji        = 16'(p00_y_j - p00_y_i);
  assign dx_magnitude = dx_ij[16] ? dx_ji : dx_ij[15:0];
  assign dy_magnitude = dy_ij[16] ? dy_ji : dy_ij[15:0];

  // Square rows: source row k holds bit k on the diagonal and its products
  // with every higher bit, which appear twice and so move up one place.
  // Source rows k and k + 9 never overlap and share a row.
  logic [32:0] separation_rows [18];

  for (genvar row = 0; row < 9; row++) begin : g_square_row
    localparam int UPPER = row + 9;

    for (genvar column = 0; column < 33; column++) begin : g_column
      if (column == 2 * row) begin : g_diagonal
        assign separation_rows[row][column]     = dx_magnitude[row];
        assign separation_rows[row + 9][column] = dy_magnitude[row];
      end else if (column >= 2 * row + 2 && column <= row + 16) begin : g_cross
        assign separation_rows[row][column]     = dx_magnitude[row] & dx_magnitude[column - row - 1];
        assign separation_rows[row + 9][column] = dy_magnitude[row] & dy_magnitude[column - row - 1];
      end else if (UPPER < 16 && column == 2 * UPPER) begin : g_upper_diagonal
        assign separation_rows[row][column]     = dx_magnitude[UPPER];
        assign separation_rows[row + 9][column] = dy_magnitude[UPPER];
      end else if (UPPER < 16 && column >= 2 * UPPER + 2 && column <= UPPER + 16) begin : g_upper_cross
        assign separation_rows[row][column]     = dx_magnitude[UPPER] & dx_magnitude[column - UPPER - 1];
        assign separation_rows[row + 9][column] = dy_magnitude[UPPER] & dy_magnitude[column - UPPER - 1];
      end else begin : g_empty
        assign separation_rows[row][column]     = 1'b0;
        assign separation_rows[row + 9][column] = 1'b0;
      end
    end
  end

  logic [31:0] energy_rows [16];

  for (genvar row = 0; row < 16; row++) begin : g_energy_row
    assign energy_rows[row] = 32'(p00_energy_i & {16{p00_energy_j[row]}}) << row;
  end

  logic [32:0] separation_partial [SEPARATION_ROWS];
  logic [31:0] energy_partial     [2];

  p0f_pair_compress #(
    .WIDTH    (33),
    .ROWS_IN  (18),
    .ROWS_OUT (SEPARATION_ROWS)
  ) u_separation_compress (
    .rows_in  (separation_rows),
    .rows_out (separation_partial)
  );

  p0f_pair_compress #(
    .WIDTH    (32),
    .ROWS_IN  (16),
    .ROWS_OUT (2)
  ) u_energy_compress (
    .rows_in  (energy_rows),
    .rows_out (energy_partial)
  );

  logic                  p01_valid_q;
  logic                  p01_first_q;
  logic                  p01_last_q;
  logic [INDEX_BITS-1:0] p01_i_q;
  logic [INDEX_BITS-1:0] p01_j_q;
  logic [32:0]           p01_separation_q [SEPARATION_ROWS];
  logic [31:0]           p01_energy_q     [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p01_valid_q <= 1'b0;
      p01_first_q <= 1'b0;
      p01_last_q  <= 1'b0;
    end else begin
      p01_valid_q <= p00_valid;
      p01_first_q <= p00_first;
      p01_last_q  <= p00_last;
    end
  end

  always_ff @(posedge clk) begin
    p01_i_q <= p00_i;
    p01_j_q <= p00_j;
    for (int row = 0; row < SEPARATION_ROWS; row++) begin
      p01_separation_q[row] <= separation_partial[row];
    end
    for (int row = 0; row < 2; row++) begin
      p01_energy_q[row] <= energy_partial[row];
    end
  end

  // ---------------------------------------------------------------------------
  // p02: final sums and truncation
  // ---------------------------------------------------------------------------
  logic [32:0] separation;

  always_comb begin
    separation = '0;
    for (int row = 0; row < SEPARATION_ROWS; row++) begin
      separation = separation + p01_separation_q[row];
    end
  end

  logic                  p02_valid_q;
  logic                  p02_first_q;
  logic                  p02_last_q;
  logic [INDEX_BITS-1:0] p02_i_q;
  logic [INDEX_BITS-1:0] p02_j_q;
  logic [23:0]           p02_separation_q;
  logic [23:0]           p02_energy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p02_valid_q <= 1'b0;
      p02_first_q <= 1'b0;
      p02_last_q  <= 1'b0;
    end else begin
      p02_valid_q <= p01_valid_q;
      p02_first_q <= p01_first_q;
      p02_last_q  <= p01_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p02_i_q          <= p01_i_q;
    p02_j_q          <= p01_j_q;
    p02_separation_q <= separation[32:9];
    p02_energy_q     <= 24'((p01_energy_q[0] + p01_energy_q[1]) >> 8);
  end

  // ---------------------------------------------------------------------------
  // p03: partial products of the 24 x 24 product, compressed to two rows
  // ---------------------------------------------------------------------------
  logic [47:0] product_rows    [24];
  logic [47:0] product_partial [2];

  for (genvar row = 0; row < 24; row++) begin : g_product_row
    assign product_rows[row] = 48'(p02_separation_q & {24{p02_energy_q[row]}}) << row;
  end

  p0f_pair_compress #(
    .WIDTH    (48),
    .ROWS_IN  (24),
    .ROWS_OUT (2)
  ) u_product_compress (
    .rows_in  (product_rows),
    .rows_out (product_partial)
  );

  logic                  p03_valid_q;
  logic                  p03_first_q;
  logic                  p03_last_q;
  logic [INDEX_BITS-1:0] p03_i_q;
  logic [INDEX_BITS-1:0] p03_j_q;
  logic [1:0][47:0]      p03_product_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p03_valid_q <= 1'b0;
      p03_first_q <= 1'b0;
      p03_last_q  <= 1'b0;
    end else begin
      p03_valid_q <= p02_valid_q;
      p03_first_q <= p02_first_q;
      p03_last_q  <= p02_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p03_i_q <= p02_i_q;
    p03_j_q <= p02_j_q;
    for (int row = 0; row < 2; row++) begin
      p03_product_q[row] <= product_partial[row];
    end
  end

  assign p03_valid   = p03_valid_q;
  assign p03_first   = p03_first_q;
  assign p03_last    = p03_last_q;
  assign p03_i       = p03_i_q;
  assign p03_j       = p03_j_q;
  assign p03_product = p03_product_q;

endmodule
