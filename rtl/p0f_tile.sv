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

endmodule
