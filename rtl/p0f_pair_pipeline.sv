// ============================================================================
// p0f_pair_pipeline.sv: operand registers, pair product and root
// ============================================================================

module p0f_pair_pipeline
  import p0f_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   select_valid,
  input  logic                   select_first,
  input  logic                   select_last,
  input  logic [SLOT_BITS-1:0]   select_i,
  input  logic [SLOT_BITS-1:0]   select_j,
  input  logic                   read_present_i,
  input  logic [RECORD_BITS-1:0] read_record_i,
  input  logic                   read_present_j,
  input  logic [RECORD_BITS-1:0] read_record_j,

  output logic                   p10_valid,
  output logic                   p10_first,
  output logic                   p10_last,
  output logic [INDEX_BITS-1:0]  p10_i,
  output logic [INDEX_BITS-1:0]  p10_j,
  output logic [MASS_BITS-1:0]   p10_mass
);

  // ---------------------------------------------------------------------------
  // p00: operand registers
  // ---------------------------------------------------------------------------
  logic                  p00_valid_q;
  logic                  p00_first_q;
  logic                  p00_last_q;
  logic [INDEX_BITS-1:0] p00_i_q;
  logic [INDEX_BITS-1:0] p00_j_q;
  logic signed [15:0]    p00_x_i_q;
  logic signed [15:0]    p00_y_i_q;
  logic [15:0]           p00_energy_i_q;
  logic signed [15:0]    p00_x_j_q;
  logic signed [15:0]    p00_y_j_q;
  logic [15:0]           p00_energy_j_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p00_valid_q <= 1'b0;
      p00_first_q <= 1'b0;
      p00_last_q  <= 1'b0;
    end else begin
      p00_valid_q <= select_valid && read_present_i && read_present_j;
      p00_first_q <= select_first;
      p00_last_q  <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    p00_i_q        <= INDEX_BITS'(select_i);
    p00_j_q        <= INDEX_BITS'(select_j);
    p00_x_i_q      <= read_record_i[REC_X_HI:REC_X_LO];
    p00_y_i_q      <= read_record_i[REC_Y_HI:REC_Y_LO];
    p00_energy_i_q <= read_record_i[REC_E_HI:REC_E_LO];
    p00_x_j_q      <= read_record_j[REC_X_HI:REC_X_LO];
    p00_y_j_q      <= read_record_j[REC_Y_HI:REC_Y_LO];
    p00_energy_j_q <= read_record_j[REC_E_HI:REC_E_LO];
  end

  // ---------------------------------------------------------------------------
  // p01 to p03: squared separation, energy product and their product
  // ---------------------------------------------------------------------------
  logic                  p03_valid;
  logic                  p03_first;
  logic                  p03_last;
  logic [INDEX_BITS-1:0] p03_i;
  logic [INDEX_BITS-1:0] p03_j;
  logic [1:0][47:0]      p03_product;

  p0f_pair_product u_product (
    .clk            (clk),
    .reset_n        (reset_n),
    .p00_valid      (p00_valid_q),
    .p00_first      (p00_first_q),
    .p00_last       (p00_last_q),
    .p00_i          (p00_i_q),
    .p00_j          (p00_j_q),
    .p00_x_i        (p00_x_i_q),
    .p00_y_i        (p00_y_i_q),
    .p00_energy_i   (p00_energy_i_q),
    .p00_x_j        (p00_x_j_q),
    .p00_y_j        (p00_y_j_q),
    .p00_energy_j   (p00_energy_j_q),
    .p03_valid      (p03_valid),
    .p03_first      (p03_first),
    .p03_last       (p03_last),
    .p03_i          (p03_i),
    .p03_j          (p03_j),
    .p03_product    (p03_product)
  );

  // ---------------------------------------------------------------------------
  // p04 to p10: product sum and floor square root
  // ---------------------------------------------------------------------------
  p0f_pair_root u_root (
    .clk         (clk),
    .reset_n     (reset_n),
    .p03_valid   (p03_valid),
    .p03_first   (p03_first),
    .p03_last    (p03_last),
    .p03_i       (p03_i),
    .p03_j       (p03_j),
    .p03_product (p03_product),
    .p10_valid   (p10_valid),
    .p10_first   (p10_first),
    .p10_last    (p10_last),
    .p10_i       (p10_i),
    .p10_j       (p10_j),
    .p10_mass     (p10_mass)
  );

endmodule
