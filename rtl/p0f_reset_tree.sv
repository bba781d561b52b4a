// ============================================================================
// p0f_reset_tree.sv: registered reset trees of clk and axi_clk
// ============================================================================

module p0f_reset_tree
  import p0f_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,

  output logic                 front_rst_n,
  output logic                 broadcaster_rst_n,
  output logic                 merge_rst_n,
  output logic                 regfile_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n,

  output logic                 port_hold,
  output logic                 compute_in_reset,
  output logic                 trig_release,

  output logic                 axi_engine_rst_n,
  output logic                 axi_release
);

  // ---------------------------------------------------------------------------
  // Compute tree
  // ---------------------------------------------------------------------------
  // Registers of one stage share their input, so their processes carry keep
  // to stop synthesis from merging the tree back into one chain.
  logic                 entry_q;
  logic                 band_feeder_q;
  logic                 band_upper_q;
  logic                 band_lower_q;
  logic                 unit_front_q;
  logic                 unit_broadcaster_q;
  logic                 unit_merge_q;
  logic                 unit_regfile_q;
  logic [NUM_TILES-1:0] unit_tile_q;

  (* keep *) always_ff @(posedge clk) begin
    entry_q            <= rst_n;
    band_feeder_q      <= entry_q;
    band_upper_q       <= entry_q;
    band_lower_q       <= entry_q;
    unit_front_q       <= band_feeder_q;
    unit_broadcaster_q <= band_feeder_q;
    unit_merge_q       <= band_feeder_q;
    unit_regfile_q     <= band_feeder_q;
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    if (tile < NUM_TILES / 2) begin : g_upper
      (* keep *) always_ff @(posedge clk) begin
        unit_tile_q[tile] <= band_upper_q;
      end
    end else begin : g_lower
      (* keep *) always_ff @(posedge clk) begin
        unit_tile_q[tile] <= band_lower_q;
      end
    end
  end

  assign front_rst_n       = unit_front_q;
  assign broadcaster_rst_n = unit_broadcaster_q;
  assign merge_rst_n       = unit_merge_q;
  assign regfile_rst_n     = unit_regfile_q;
  assign tile_rst_n        = unit_tile_q;

  // ---------------------------------------------------------------------------
  // Port holds
  // ---------------------------------------------------------------------------
  // The tiles add two reset stages of their own, copied here by
  // tile_entry_q and tile_tree_q, and they lie behind every input port.
  // hold_q samples rst_n itself, so it rises in the first cycle after rst_n
  // is sampled low, and it falls in the cycle in which the deepest tile
  // register releases. trig_release rises one cycle later, so the merge never
  // takes a list from a tile whose outputs still hold state from before the
  // reset.
  logic tile_entry_q;
  logic tile_tree_q;
  logic hold_q;

  (* keep *) always_ff @(posedge clk) begin
    tile_entry_q <= unit_merge_q;
    tile_tree_q  <= tile_entry_q;
    hold_q       <= !(rst_n && entry_q && band_feeder_q && unit_merge_q && tile_entry_q);
  end

  assign port_hold        = hold_q;
  assign compute_in_reset = hold_q;
  assign trig_release     = rst_n && entry_q && band_feeder_q && unit_merge_q && tile_entry_q && tile_tree_q;

  // ---------------------------------------------------------------------------
  // AXI tree
  // ---------------------------------------------------------------------------
  logic axi_entry_q;
  logic axi_engine_q;

  always_ff @(posedge axi_clk) begin
    axi_entry_q  <= axi_rst_n;
    axi_engine_q <= axi_entry_q;
  end

  assign axi_engine_rst_n = axi_engine_q;
  assign axi_release      = axi_rst_n && axi_entry_q;

endmodule
