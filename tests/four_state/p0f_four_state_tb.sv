// ============================================================================
// p0f_four_state_tb.sv: control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module p0f_four_state_tb;
  import p0f_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam logic [12:0] CONTROL   = 13'h000;
  localparam logic [12:0] STATUS    = 13'h004;
  localparam logic [12:0] THRESHOLD = 13'h008;
  localparam logic [12:0] MASS_REF  = 13'h010;
  localparam logic [12:0] EVENTS    = 13'h020;
  localparam logic [12:0] UNMAPPED  = 13'h040;
  localparam logic [12:0] GEOM_X    = 13'h1000;
  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [1:0]  SLVERR    = 2'b10;
  localparam int          WATCHDOG  = 20000;

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  // axi_clk is clk divided by two, with coinciding rising edges
  always begin
    #0.4705;
    clk     = 1'b1;
    axi_clk = !axi_clk;
    #0.4705;
    clk     = 1'b0;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                       strip_x_ready;
  logic                       strip_y_ready;
  logic                       clus_ready;
  logic                       trig_valid;
  logic [TRIG_BITS-1:0]       trig_word;
  logic [AXI_ADDR_BITS-1:0]   axi_awaddr  = '0;
  logic                       axi_awvalid = 1'b0;
  logic                       axi_awready;
  logic [AXI_DATA_BITS-1:0]   axi_wdata   = '0;
  logic [3:0]                 axi_wstrb   = '0;
  logic                       axi_wvalid  = 1'b0;
  logic                       axi_wready;
  logic [1:0]                 axi_bresp;
  logic                       axi_bvalid;
  logic                       axi_bready  = 1'b0;
  logic [AXI_ADDR_BITS-1:0]   axi_araddr  = '0;
  logic                       axi_arvalid = 1'b0;
  logic                       axi_arready;
  logic [AXI_DATA_BITS-1:0]   axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       axi_rvalid;
  logic                       axi_rready  = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_out;

  p0f_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .strip_x_valid (1'b0),
    .strip_x_ready (strip_x_ready),
    .strip_x_last  (1'b0),
    .strip_x_data  ('0),
    .strip_y_valid (1'b0),
    .strip_y_ready (strip_y_ready),
    .strip_y_last  (1'b0),
    .strip_y_data  ('0),
    .clus_valid    (1'b0),
    .clus_ready    (clus_ready),
    .clus_data     ('0),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int cycle         = 0;
  int errors        = 0;
  int compute_edges = 0;
  int axi_edges     = 0;
  bit released      = 1'b0;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("FOUR STATE ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Narrower values are zero-extended, and X or Z in any bit gives X
  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  // Edges with each reset low, counted as the entry registers see them
  always @(posedge clk) begin
    compute_edges = rst_n ? 0 : compute_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges = axi_rst_n ? 0 : axi_edges + 1;
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG) begin
      report("watchdog");
      $display("FOUR STATE FAIL");
      $finish;
    end

    // Held low from the cycle after the entry stage samples the reset
    if (compute_edges >= 2) begin
      if ({strip_x_ready, strip_y_ready, clus_ready, trig_valid} !== 4'b0) begin
        report($sformatf("ready %b%b%b or trig_valid %b not 0 in rst_n", strip_x_ready,
                         strip_y_ready, clus_ready, trig_valid));
      end
    end
    if (axi_edges >= 2) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        report($sformatf("AXI4-Lite readies and valids %b%b%b%b%b not 0 in axi_rst_n", axi_awready,
                         axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end

    // Known in every cycle after the release
    if (released) begin
      if (unknown({strip_x_ready, strip_y_ready, clus_ready, trig_valid})) begin
        report($sformatf("stream control %b%b%b%b", strip_x_ready, strip_y_ready, clus_ready,
                         trig_valid));
      end
      if (unknown(trig_word)) begin
        report($sformatf("trig_word %h", trig_word));
      end
      if (unknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        report($sformatf("AXI4-Lite readies and valids %b%b%b%b%b", axi_awready, axi_wready,
                         axi_arready, axi_bvalid, axi_rvalid));
      end
      if (axi_bvalid === 1'b1 && unknown(axi_bresp)) begin
        report($sformatf("axi_bresp %b", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && unknown({axi_rresp, axi_rdata})) begin
        report($sformatf("axi_rresp %b axi_rdata %h", axi_rresp, axi_rdata));
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [1:0] expected);
    @(negedge axi_clk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
      end
      @(negedge axi_clk);
    end
    while (axi_bvalid !== 1'b1) begin
      @(negedge axi_clk);
    end
    if (axi_bresp !== expected) begin
      report($sformatf("write of %h to 0x%04h answered %b, expected %b", data, address, axi_bresp,
                       expected));
    end
    @(posedge axi_clk);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] address, input logic [31:0] expected_data,
                          input logic [1:0] expected);
    @(negedge axi_clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    while (axi_arvalid) begin
      @(posedge axi_clk);
      if (axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
      @(negedge axi_clk);
    end
    while (axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
    end
    if (axi_rresp !== expected || axi_rdata !== expected_data) begin
      report($sformatf("read of 0x%04h gave %h %b, expected %h %b", address, axi_rdata, axi_rresp,
                       expected_data, expected));
    end
    @(posedge axi_clk);
    axi_rready <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int rst_cycles;
  int axi_rst_cycles;

  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 16;
    end
    if (!$value$plusargs("axi_rst_cycles=%d", axi_rst_cycles)) begin
      axi_rst_cycles = 8;
    end

    // Both resets from power-up, each held for its number of edges
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_rst_cycles) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("resets released at cycle %0d (rst_n %0d clk edges, axi_rst_n %0d axi_clk edges)",
             cycle, rst_cycles, axi_rst_cycles);

    // Idle, then a few accesses of each kind
    repeat (200) @(negedge clk);
    axi_read(STATUS, 32'h1, OKAY);
    axi_read(CONTROL, 32'h0, OKAY);
    axi_read(EVENTS, 32'h0, OKAY);
    axi_write(THRESHOLD, 32'h0123_0234, OKAY);
    axi_read(THRESHOLD, 32'h0123_0234, OKAY);
    axi_write(GEOM_X + 13'h14, 32'hCAFE_F00D, OKAY);
    axi_read(GEOM_X + 13'h14, 32'hCAFE_F00D, OKAY);
    axi_read(UNMAPPED, 32'h0, SLVERR);
    axi_write(EVENTS, 32'h5, SLVERR);
    axi_write(CONTROL, 32'h1, OKAY);
    axi_write(MASS_REF, 32'h77, SLVERR);
    axi_read(STATUS, 32'h0, OKAY);
    axi_write(CONTROL, 32'h0, OKAY);
    repeat (200) @(negedge clk);

    $display("FOUR STATE %s after %0d cycles", errors == 0 ? "PASS" : "FAIL", cycle);
    $finish;
  end

endmodule
