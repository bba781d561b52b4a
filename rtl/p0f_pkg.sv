// ============================================================================
// p0f_pkg.sv: shared sizes and field layouts
// ============================================================================

package p0f_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int NUM_PHOTONS      = 16;
  localparam int NUM_TILES        = 8;
  localparam int SLOT_BITS        = 4;
  localparam int PAIR_SLOTS       = (NUM_PHOTONS * (NUM_PHOTONS - 1) + 15) / 16;
  localparam int EVENT_CYCLES     = 16;

  // ---------------------------------------------------------------------------
  // Strip planes
  // ---------------------------------------------------------------------------
  localparam int STRIPS           = 256;
  localparam int STRIPS_PER_BEAT  = 16;
  localparam int AMP_BITS         = 10;
  localparam int BEATS            = STRIPS / STRIPS_PER_BEAT;
  localparam int STRIP_DATA_BITS  = STRIPS_PER_BEAT * AMP_BITS;
  localparam int WINDOW_BITS      = 4;

  // ---------------------------------------------------------------------------
  // Cluster word
  // ---------------------------------------------------------------------------
  localparam int CLUS_BITS        = 64;
  localparam int CLUS_CHANNEL_HI  = 63;
  localparam int CLUS_CHANNEL_LO  = 55;
  localparam int CLUS_ENERGY_HI   = 54;
  localparam int CLUS_ENERGY_LO   = 39;
  localparam int CLUS_X_HI        = 38;
  localparam int CLUS_X_LO        = 31;
  localparam int CLUS_Y_HI        = 30;
  localparam int CLUS_Y_LO        = 23;
  localparam int CLUS_EVENT_HI    = 22;
  localparam int CLUS_EVENT_LO    = 15;
  localparam int CLUS_LAST        = 14;
  localparam int CLUS_EMPTY       = 13;

  // ---------------------------------------------------------------------------
  // Photon record: x angle, y angle, energy
  // ---------------------------------------------------------------------------
  localparam int RECORD_BITS      = 48;
  localparam int REC_X_HI         = 47;
  localparam int REC_X_LO         = 32;
  localparam int REC_Y_HI         = 31;
  localparam int REC_Y_LO         = 16;
  localparam int REC_E_HI         = 15;
  localparam int REC_E_LO         = 0;

  // ---------------------------------------------------------------------------
  // Best-four list entry: valid, i, j, mass, distance
  // ---------------------------------------------------------------------------
  localparam int LIST_ENTRIES     = 4;
  localparam int INDEX_BITS       = 5;
  localparam int MASS_BITS        = 16;
  localparam int ENTRY_BITS       = 1 + 2 * INDEX_BITS + 2 * MASS_BITS;
  localparam int LIST_BITS        = LIST_ENTRIES * ENTRY_BITS;

  // ---------------------------------------------------------------------------
  // Trigger word
  // ---------------------------------------------------------------------------
  localparam int TRIG_BITS        = 128;
  localparam int TRIG_ENTRY_BITS  = 25;
  localparam int EVENT_NUM_BITS   = 16;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = NUM_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // AXI4-Lite
  // ---------------------------------------------------------------------------
  localparam int AXI_ADDR_BITS    = 13;
  localparam int AXI_DATA_BITS    = 32;

endpackage
