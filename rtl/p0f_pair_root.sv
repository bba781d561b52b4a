// ============================================================================
// p0f_pair_root.sv: product sum and floor square root
// ============================================================================

module p0f_pair_root
  import p0f_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  p03_valid,
  input  logic                  p03_first,
  input  logic                  p03_last,
  input  logic [INDEX_BITS-1:0] p03_i,
  input  logic [INDEX_BITS-1:0] p03_j,
  input  logic [1:0][47:0]      p03_product,

  output logic                  p10_valid,
  output logic                  p10_first,
  output logic                  p10_last,
  output logic [INDEX_BITS-1:0] p10_i,
  output logic [INDEX_BITS-1:0] p10_j,
  output logic [MASS_BITS-1:0]  p10_mass
);

  // ---------------------------------------------------------------------------
  // Root bits per stage
  // ---------------------------------------------------------------------------
  // Each stage ends with the root bit named here.
  localparam int P04_LOW = 13;
  localparam int P05_LOW = 10;
  localparam int P06_LOW = 8;
  localparam int P07_LOW = 6;
  localparam int P08_LOW = 4;
  localparam int P09_LOW = 2;
  localparam int P10_LOW = 0;

  // ---------------------------------------------------------------------------
  // p04: product sum and root bits 15 to 13
  // ---------------------------------------------------------------------------
  logic [31:0] radicand;

  assign radicand = 32'((p03_product[0] + p03_product[1]) >> 16);

  logic [15-P04_LOW:0] p04_root;
  logic [16-P04_LOW:0] p04_remainder;

  p0f_pair_root_step #(
    .HIGH (15),
    .LOW  (P04_LOW)
  ) u_p04_step (
    .root_in       (1'b0),
    .remainder_in  (1'b0),
    .radicand      (radicand[31:2*P04_LOW]),
    .root_out      (p04_root),
    .remainder_out (p04_remainder)
  );

  logic                  p04_valid_q;
  logic                  p04_first_q;
  logic                  p04_last_q;
  logic [INDEX_BITS-1:0] p04_i_q;
  logic [INDEX_BITS-1:0] p04_j_q;
  logic [15-P04_LOW:0]   p04_root_q;
  logic [16-P04_LOW:0]   p04_remainder_q;
  logic [2*P04_LOW-1:0]  p04_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p04_valid_q <= 1'b0;
      p04_first_q <= 1'b0;
      p04_last_q  <= 1'b0;
    end else begin
      p04_valid_q <= p03_valid;
      p04_first_q <= p03_first;
      p04_last_q  <= p03_last;
    end
  end

  always_ff @(posedge clk) begin
    p04_i_q         <= p03_i;
    p04_j_q         <= p03_j;
    p04_root_q      <= p04_root;
    p04_remainder_q <= p04_remainder;
    p04_radicand_q  <= radicand[2*P04_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p05: root bits 12 to 10
  // ---------------------------------------------------------------------------
  logic [15-P05_LOW:0] p05_root;
  logic [16-P05_LOW:0] p05_remainder;

  p0f_pair_root_step #(
    .HIGH (P04_LOW - 1),
    .LOW  (P05_LOW)
  ) u_p05_step (
    .root_in       ({1'b0, p04_root_q}),
    .remainder_in  (p04_remainder_q),
    .radicand      (p04_radicand_q[2*P04_LOW-1:2*P05_LOW]),
    .root_out      (p05_root),
    .remainder_out (p05_remainder)
  );

  logic                  p05_valid_q;
  logic                  p05_first_q;
  logic                  p05_last_q;
  logic [INDEX_BITS-1:0] p05_i_q;
  logic [INDEX_BITS-1:0] p05_j_q;
  logic [15-P05_LOW:0]   p05_root_q;
  logic [16-P05_LOW:0]   p05_remainder_q;
  logic [2*P05_LOW-1:0]  p05_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p05_valid_q <= 1'b0;
      p05_first_q <= 1'b0;
      p05_last_q  <= 1'b0;
    end else begin
      p05_valid_q <= p04_valid_q;
      p05_first_q <= p04_first_q;
      p05_last_q  <= p04_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p05_i_q         <= p04_i_q;
    p05_j_q         <= p04_j_q;
    p05_root_q      <= p05_root;
    p05_remainder_q <= p05_remainder;
    p05_radicand_q  <= p04_radicand_q[2*P05_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p06: root bits 9 and 8
  // ---------------------------------------------------------------------------
  logic [15-P06_LOW:0] p06_root;
  logic [16-P06_LOW:0] p06_remainder;

  p0f_pair_root_step #(
    .HIGH (P05_LOW - 1),
    .LOW  (P06_LOW)
  ) u_p06_step (
    .root_in       ({1'b0, p05_root_q}),
    .remainder_in  (p05_remainder_q),
    .radicand      (p05_radicand_q[2*P05_LOW-1:2*P06_LOW]),
    .root_out      (p06_root),
    .remainder_out (p06_remainder)
  );

  logic                  p06_valid_q;
  logic                  p06_first_q;
  logic                  p06_last_q;
  logic [INDEX_BITS-1:0] p06_i_q;
  logic [INDEX_BITS-1:0] p06_j_q;
  logic [15-P06_LOW:0]   p06_root_q;
  logic [16-P06_LOW:0]   p06_remainder_q;
  logic [2*P06_LOW-1:0]  p06_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p06_valid_q <= 1'b0;
      p06_first_q <= 1'b0;
      p06_last_q  <= 1'b0;
    end else begin
      p06_valid_q <= p05_valid_q;
      p06_first_q <= p05_first_q;
      p06_last_q  <= p05_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p06_i_q         <= p05_i_q;
    p06_j_q         <= p05_j_q;
    p06_root_q      <= p06_root;
    p06_remainder_q <= p06_remainder;
    p06_radicand_q  <= p05_radicand_q[2*P06_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p07: root bits 7 and 6
  // ---------------------------------------------------------------------------
  logic [15-P07_LOW:0] p07_root;
  logic [16-P07_LOW:0] p07_remainder;

  p0f_pair_root_step #(
    .HIGH (P06_LOW - 1),
    .LOW  (P07_LOW)
  ) u_p07_step (
    .root_in       ({1'b0, p06_root_q}),
    .remainder_in  (p06_remainder_q),
    .radicand      (p06_radicand_q[2*P06_LOW-1:2*P07_LOW]),
    .root_out      (p07_root),
    .remainder_out (p07_remainder)
  );

  logic                  p07_valid_q;
  logic                  p07_first_q;
  logic                  p07_last_q;
  logic [INDEX_BITS-1:0] p07_i_q;
  logic [INDEX_BITS-1:0] p07_j_q;
  logic [15-P07_LOW:0]   p07_root_q;
  logic [16-P07_LOW:0]   p07_remainder_q;
  logic [2*P07_LOW-1:0]  p07_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p07_valid_q <= 1'b0;
      p07_first_q <= 1'b0;
      p07_last_q  <= 1'b0;
    end else begin
      p07_valid_q <= p06_valid_q;
      p07_first_q <= p06_first_q;
      p07_last_q  <= p06_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p07_i_q         <= p06_i_q;
    p07_j_q         <= p06_j_q;
    p07_root_q      <= p07_root;
    p07_remainder_q <= p07_remainder;
    p07_radicand_q  <= p06_radicand_q[2*P07_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p08: root bits 5 and 4
  // ---------------------------------------------------------------------------
  logic [15-P08_LOW:0] p08_root;
  logic [16-P08_LOW:0] p08_remainder;

  p0f_pair_root_step #(
    .HIGH (P07_LOW - 1),
    .LOW  (P08_LOW)
  ) u_p08_step (
    .root_in       ({1'b0, p07_root_q}),
    .remainder_in  (p07_remainder_q),
    .radicand      (p07_radicand_q[2*P07_LOW-1:2*P08_LOW]),
    .root_out      (p08_root),
    .remainder_out (p08_remainder)
  );

  logic                  p08_valid_q;
  logic                  p08_first_q;
  logic                  p08_last_q;
  logic [INDEX_BITS-1:0] p08_i_q;
  logic [INDEX_BITS-1:0] p08_j_q;
  logic [15-P08_LOW:0]   p08_root_q;
  logic [16-P08_LOW:0]   p08_remainder_q;
  logic [2*P08_LOW-1:0]  p08_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p08_valid_q <= 1'b0;
      p08_first_q <= 1'b0;
      p08_last_q  <= 1'b0;
    end else begin
      p08_valid_q <= p07_valid_q;
      p08_first_q <= p07_first_q;
      p08_last_q  <= p07_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p08_i_q         <= p07_i_q;
    p08_j_q         <= p07_j_q;
    p08_root_q      <= p08_root;
    p08_remainder_q <= p08_remainder;
    p08_radicand_q  <= p07_radicand_q[2*P08_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p09: root bits 3 and 2
  // ---------------------------------------------------------------------------
  logic [15-P09_LOW:0] p09_root;
  logic [16-P09_LOW:0] p09_remainder;

  p0f_pair_root_step #(
    .HIGH (P08_LOW - 1),
    .LOW  (P09_LOW)
  ) u_p09_step (
    .root_in       ({1'b0, p08_root_q}),
    .remainder_in  (p08_remainder_q),
    .radicand      (p08_radicand_q[2*P08_LOW-1:2*P09_LOW]),
    .root_out      (p09_root),
    .remainder_out (p09_remainder)
  );

  logic                  p09_valid_q;
  logic                  p09_first_q;
  logic                  p09_last_q;
  logic [INDEX_BITS-1:0] p09_i_q;
  logic [INDEX_BITS-1:0] p09_j_q;
  logic [15-P09_LOW:0]   p09_root_q;
  logic [16-P09_LOW:0]   p09_remainder_q;
  logic [2*P09_LOW-1:0]  p09_radicand_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p09_valid_q <= 1'b0;
      p09_first_q <= 1'b0;
      p09_last_q  <= 1'b0;
    end else begin
      p09_valid_q <= p08_valid_q;
      p09_first_q <= p08_first_q;
      p09_last_q  <= p08_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p09_i_q         <= p08_i_q;
    p09_j_q         <= p08_j_q;
    p09_root_q      <= p09_root;
    p09_remainder_q <= p09_remainder;
    p09_radicand_q  <= p08_radicand_q[2*P09_LOW-1:0];
  end

  // ---------------------------------------------------------------------------
  // p10: root bits 1 and 0
  // ---------------------------------------------------------------------------
  logic [15-P10_LOW:0] p10_root;
  logic [16-P10_LOW:0] p10_remainder;

  p0f_pair_root_step #(
    .HIGH (P09_LOW - 1),
    .LOW  (P10_LOW)
  ) u_p10_step (
    .root_in       ({1'b0, p09_root_q}),
    .remainder_in  (p09_remainder_q),
    .radicand      (p09_radicand_q[2*P09_LOW-1:2*P10_LOW]),
    .root_out      (p10_root),
    .remainder_out (p10_remainder)
  );

  logic                  p10_valid_q;
  logic                  p10_first_q;
  logic                  p10_last_q;
  logic [INDEX_BITS-1:0] p10_i_q;
  logic [INDEX_BITS-1:0] p10_j_q;
  logic [15:0]           p10_root_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p10_valid_q <= 1'b0;
      p10_first_q <= 1'b0;
      p10_last_q  <= 1'b0;
    end else begin
      p10_valid_q <= p09_valid_q;
      p10_first_q <= p09_first_q;
      p10_last_q  <= p09_last_q;
    end
  end

  always_ff @(posedge clk) begin
    p10_i_q    <= p09_i_q;
    p10_j_q    <= p09_j_q;
    p10_root_q <= p10_root;
  end

  assign p10_valid = p10_valid_q;
  assign p10_first = p10_first_q;
  assign p10_last  = p10_last_q;
  assign p10_i     = p10_i_q;
  assign p10_j     = p10_j_q;
  assign p10_mass  = p10_root_q;

endmodule
