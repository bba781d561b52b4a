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

endmodule
