// ============================================================================
// p0f_tile.sv: pair-mass tile
// ============================================================================

module p0f_tile
  import p0f_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,

  input  logic                        bc_valid,
  input  logic                        bc_last,
  input  logic                        bc_present,
  input  logic [RECORD_BITS-1:0]      bc_photon,

  input  logic [MASS_BITS-1:0]        cfg_mass_ref,

  output logic                        list_valid,
  output logic [LIST_BITS-1:0]        list_data,

  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------------
  logic rst_entry_n_q;
  logic rst_tree_n_q;

  always_ff @(posedge clk) begin
    rst_entry_n_q <= rst_n;
    rst_tree_n_q  <= rst_entry_n_q;
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                   bc_valid_q;
  logic                   bc_last_q;
  logic                   bc_present_q;
  logic [RECORD_BITS-1:0] bc_photon_q;
  logic [2:0]             tile_id_q;
  logic [MASS_BITS-1:0]   mass_ref_q;

  always_ff @(posedge clk) begin
    if (!rst_tree_n_q) begin
      bc_valid_q <= 1'b0;
      bc_last_q  <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      bc_last_q  <= bc_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_present_q <= bc_present;
    bc_photon_q  <= bc_photon;
    tile_id_q    <= tile_id;
    mass_ref_q   <= cfg_mass_ref;
  end

  // ---------------------------------------------------------------------------
  // Event store and pair scheduler
  // ---------------------------------------------------------------------------
  logic                   event_start;
  logic                   select_valid;
  logic                   select_first;
  logic                   select_last;
  logic [SLOT_BITS-1:0]   select_i;
  logic [SLOT_BITS-1:0]   select_j;
  logic                   read_present_i;
  logic                   read_present_j;
  logic [RECORD_BITS-1:0] read_record_i;
  logic [RECORD_BITS-1:0] read_record_j;

  assign event_start = bc_valid_q && bc_last_q;

  p0f_tile_store u_store (
    .clk            (clk),
    .reset_n        (rst_tree_n_q),
    .scan_en        (scan_en),
    .write_valid    (bc_valid_q),
    .write_last     (bc_last_q),
    .write_present  (bc_present_q),
    .write_record   (bc_photon_q),
    .read_slot_i    (select_i),
    .read_slot_j    (select_j),
    .read_present_i (read_present_i),
    .read_record_i  (read_record_i),
    .read_present_j (read_present_j),
    .read_record_j  (read_record_j)
  );

  p0f_tile_scheduler u_scheduler (
    .clk          (clk),
    .reset_n      (rst_tree_n_q),
    .tile_id      (tile_id_q),
    .start        (event_start),
    .select_valid (select_valid),
    .select_first (select_first),
    .select_last  (select_last),
    .select_i     (select_i),
    .select_j     (select_j)
  );

  // ---------------------------------------------------------------------------
  // Pair pipeline and best-four list
  // ---------------------------------------------------------------------------
  logic                  p10_valid;
  logic                  p10_first;
  logic                  p10_last;
  logic [INDEX_BITS-1:0] p10_i;
  logic [INDEX_BITS-1:0] p10_j;
  logic [MASS_BITS-1:0]  p10_mass;
  logic                  p11_last;
  logic [LIST_BITS-1:0]  best_list;

  p0f_pair_pipeline u_pipeline (
    .clk            (clk),
    .reset_n        (rst_tree_n_q),
    .select_valid   (select_valid),
    .select_first   (select_first),
    .select_last    (select_last),
    .select_i       (select_i),
    .select_j       (select_j),
    .read_present_i (read_present_i),
    .read_record_i  (read_record_i),
    .read_present_j (read_present_j),
    .read_record_j  (read_record_j),
    .p10_valid      (p10_valid),
    .p10_first      (p10_first),
    .p10_last       (p10_last),
    .p10_i          (p10_i),
    .p10_j          (p10_j),
    .p10_mass       (p10_mass)
  );

  p0f_tile_best4 u_best4 (
    .clk       (clk),
    .reset_n   (rst_tree_n_q),
    .mass_ref  (mass_ref_q),
    .p10_valid (p10_valid),
    .p10_first (p10_first),
    .p10_last  (p10_last),
    .p10_i     (p10_i),
    .p10_j     (p10_j),
    .p10_mass  (p10_mass),
    .p11_last  (p11_last),
    .list      (best_list)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_tree_n_q) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= p11_last;
    end
  end

  // The load is held off in reset like list_valid, so list_data changes
  // only with a list_valid pulse.
  always_ff @(posedge clk) begin
    if (rst_tree_n_q && p11_last) begin
      list_data <= best_list;
    end
  end

  // Scan chains are stitched after placement, so the RTL ties the outputs
  // and leaves scan_in unread.
  assign scan_out = '0;

endmodule
