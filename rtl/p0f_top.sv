// ============================================================================
// p0f_top.sv: two-photon neutral-pion finder
// ============================================================================

module p0f_top
  import p0f_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_clk,
  input  logic                       axi_rst_n,

  input  logic                       strip_x_valid,
  output logic                       strip_x_ready,
  input  logic                       strip_x_last,
  input  logic [STRIP_DATA_BITS-1:0] strip_x_data,

  input  logic                       strip_y_valid,
  output logic                       strip_y_ready,
  input  logic                       strip_y_last,
  input  logic [STRIP_DATA_BITS-1:0] strip_y_data,

  input  logic                       clus_valid,
  output logic                       clus_ready,
  input  logic [CLUS_BITS-1:0]       clus_data,

  output logic                       trig_valid,
  output logic [TRIG_BITS-1:0]       trig_word,

  input  logic [AXI_ADDR_BITS-1:0]   axi_awaddr,
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [AXI_DATA_BITS-1:0]   axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  output logic [1:0]                 axi_bresp,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  input  logic [AXI_ADDR_BITS-1:0]   axi_araddr,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  output logic [AXI_DATA_BITS-1:0]   axi_rdata,
  output logic [1:0]                 axi_rresp,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,

  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // ---------------------------------------------------------------------------
  // Reset trees
  // ---------------------------------------------------------------------------
  logic                 front_rst_n;
  logic                 broadcaster_rst_n;
  logic                 merge_rst_n;
  logic                 regfile_rst_n;
  logic [NUM_TILES-1:0] tile_rst_n;
  logic                 port_hold;
  logic                 compute_in_reset;
  logic                 trig_release;
  logic                 axi_engine_rst_n;
  logic                 axi_release;

  p0f_reset_tree u_reset_tree (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .front_rst_n       (front_rst_n),
    .broadcaster_rst_n (broadcaster_rst_n),
    .merge_rst_n       (merge_rst_n),
    .regfile_rst_n     (regfile_rst_n),
    .tile_rst_n        (tile_rst_n),
    .port_hold         (port_hold),
    .compute_in_reset  (compute_in_reset),
    .trig_release      (trig_release),
    .axi_engine_rst_n  (axi_engine_rst_n),
    .axi_release       (axi_release)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  logic                   run;
  logic [AMP_BITS-1:0]    threshold_x;
  logic [AMP_BITS-1:0]    threshold_y;
  logic [WINDOW_BITS-1:0] window_x;
  logic [WINDOW_BITS-1:0] window_y;
  logic                   front_drained;

  logic                   cal_valid;
  logic                   cal_write;
  logic [1:0]             cal_select;
  logic [7:0]             cal_address;
  logic [31:0]            cal_write_data;
  logic                   cal_done;
  logic [31:0]            cal_read_data;

  logic                   rec_valid;
  logic                   rec_ready;
  logic                   rec_odd;
  logic [6:0]             rec_address;
  logic [RECORD_BITS-1:0] rec_record;

  logic                   evt_valid;
  logic                   evt_ready;
  logic [4:0]             evt_photons;
  logic [3:0]             evt_flags;

  logic                   framing_x_pulse;
  logic                   framing_y_pulse;
  logic                   mismatch_pulse;
  logic                   overflow_pulse;
  logic                   nopeak_pulse;

  p0f_front u_front (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .port_hold       (port_hold),
    .strip_x_valid   (strip_x_valid),
    .strip_x_ready   (strip_x_ready),
    .strip_x_last    (strip_x_last),
    .strip_x_data    (strip_x_data),
    .strip_y_valid   (strip_y_valid),
    .strip_y_ready   (strip_y_ready),
    .strip_y_last    (strip_y_last),
    .strip_y_data    (strip_y_data),
    .clus_valid      (clus_valid),
    .clus_ready      (clus_ready),
    .clus_data       (clus_data),
    .run             (run),
    .threshold_x     (threshold_x),
    .threshold_y     (threshold_y),
    .window_x        (window_x),
    .window_y        (window_y),
    .front_drained   (front_drained),
    .cal_valid       (cal_valid),
    .cal_write       (cal_write),
    .cal_select      (cal_select),
    .cal_address     (cal_address),
    .cal_write_data  (cal_write_data),
    .cal_done        (cal_done),
    .cal_read_data   (cal_read_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_odd         (rec_odd),
    .rec_address     (rec_address),
    .rec_record      (rec_record),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_photons     (evt_photons),
    .evt_flags       (evt_flags),
    .framing_x_pulse (framing_x_pulse),
    .framing_y_pulse (framing_y_pulse),
    .mismatch_pulse  (mismatch_pulse),
    .overflow_pulse  (overflow_pulse),
    .nopeak_pulse    (nopeak_pulse)
  );

  // ---------------------------------------------------------------------------
  // Event buffers and broadcast
  // ---------------------------------------------------------------------------
  logic                      bc_valid;
  logic                      bc_last;
  logic                      bc_present;
  logic [RECORD_BITS-1:0]    bc_photon;
  logic [EVENT_NUM_BITS-1:0] header_event;
  logic [4:0]                header_photons;
  logic [3:0]                header_flags;
  logic                      header_pop;
  logic                      datapath_idle;

  p0f_broadcaster u_broadcaster (
    .clk            (clk),
    .rst_n          (broadcaster_rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_odd        (rec_odd),
    .rec_address    (rec_address),
    .rec_record     (rec_record),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_photons    (evt_photons),
    .evt_flags      (evt_flags),
    .bc_valid       (bc_valid),
    .bc_last        (bc_last),
    .bc_present     (bc_present),
    .bc_photon      (bc_photon),
    .header_event   (header_event),
    .header_photons (header_photons),
    .header_flags   (header_flags),
    .header_pop     (header_pop),
    .idle           (datapath_idle)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  logic [MASS_BITS-1:0]           mass_ref;
  logic [NUM_TILES-1:0]           list_valid;
  logic [NUM_TILES*LIST_BITS-1:0] list_data;

  p0f_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (3'd0),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[0]),
    .list_data    (list_data[0*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (3'd1),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[1]),
    .list_data    (list_data[1*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (3'd2),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[2]),
    .list_data    (list_data[2*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (3'd3),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[3]),
    .list_data    (list_data[3*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .tile_id      (3'd4),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[4]),
    .list_data    (list_data[4*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .tile_id      (3'd5),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[5]),
    .list_data    (list_data[5*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .tile_id      (3'd6),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[6]),
    .list_data    (list_data[6*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  p0f_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .tile_id      (3'd7),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_present   (bc_present),
    .bc_photon    (bc_photon),
    .cfg_mass_ref (mass_ref),
    .list_valid   (list_valid[7]),
    .list_data    (list_data[7*LIST_BITS +: LIST_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Merge and trigger word
  // ---------------------------------------------------------------------------
  p0f_merge u_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .trig_release   (trig_release),
    .scan_en        (scan_en),
    .list_valid     (list_valid),
    .list_data      (list_data),
    .header_event   (header_event),
    .header_photons (header_photons),
    .header_flags   (header_flags),
    .header_pop     (header_pop),
    .trig_valid     (trig_valid),
    .trig_word      (trig_word)
  );

  // ---------------------------------------------------------------------------
  // Configuration interface
  // ---------------------------------------------------------------------------
  logic [1:0]               req_tag;
  logic                     req_write;
  logic [AXI_ADDR_BITS-1:0] req_address;
  logic [AXI_DATA_BITS-1:0] req_write_data;
  logic                     req_strobe_full;
  logic [1:0]               ack_tag;
  logic                     ack_error;
  logic [AXI_DATA_BITS-1:0] ack_read_data;

  p0f_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .rst_n            (axi_engine_rst_n),
    .port_release     (axi_release),
    .compute_in_reset (compute_in_reset),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_write_data   (req_write_data),
    .req_strobe_full  (req_strobe_full),
    .ack_tag          (ack_tag),
    .ack_error        (ack_error),
    .ack_read_data    (ack_read_data)
  );

  p0f_regfile u_regfile (
    .clk             (clk),
    .rst_n           (regfile_rst_n),
    .req_tag         (req_tag),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_write_data  (req_write_data),
    .req_strobe_full (req_strobe_full),
    .ack_tag         (ack_tag),
    .ack_error       (ack_error),
    .ack_read_data   (ack_read_data),
    .run             (run),
    .threshold_x     (threshold_x),
    .threshold_y     (threshold_y),
    .window_x        (window_x),
    .window_y        (window_y),
    .mass_ref        (mass_ref),
    .front_drained   (front_drained),
    .datapath_idle   (datapath_idle),
    .framing_x_pulse (framing_x_pulse),
    .framing_y_pulse (framing_y_pulse),
    .mismatch_pulse  (mismatch_pulse),
    .overflow_pulse  (overflow_pulse),
    .nopeak_pulse    (nopeak_pulse),
    .trig_valid      (trig_valid),
    .cal_valid       (cal_valid),
    .cal_write       (cal_write),
    .cal_select      (cal_select),
    .cal_address     (cal_address),
    .cal_write_data  (cal_write_data),
    .cal_done        (cal_done),
    .cal_read_data   (cal_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after placement, so their ports are
  // tied here and their inputs are left unread.
  localparam int TILE_CHAINS = NUM_TILES * TILE_SCAN_CHAINS;

  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[SCAN_CHAINS-1:TILE_CHAINS];

endmodule
