// ============================================================================
// p0f_tb_axi_master.sv: AXI4-Lite master and checker of the testbench
// ============================================================================

`timescale 1ns/1ps

module p0f_tb_axi_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic [12:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [12:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid
);

  localparam logic [1:0] ABORTED = 2'b11;
  localparam int         TIMEOUT = 400;

  // Steered by the testbench top
  int ready_gap_percent = 0;

  // Seen by the testbench top
  int handoffs       = 0;
  bit write_pending  = 1'b0;
  bit read_pending   = 1'b0;

  bit checking       = 1'b0;
  int low_run        = 0;
  int high_run       = 1000;

  initial begin
    idle();
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  task automatic idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_araddr  = '0;
  endtask

  function automatic bit ready_now();
    return int'($urandom_range(99)) >= ready_gap_percent;
  endfunction

  // ==========================================================================
  // Reset behaviour of the slave
  // ==========================================================================

  // Outputs fall one cycle after the entry register samples axi_rst_n low, and
  // the readies stay low while the second stage still holds the engine.
  always @(posedge axi_clk) begin
    if (checking && low_run >= 2) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid high %0d cycles into axi_rst_n", low_run));
      end
    end
    if (checking && high_run == 0) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI4-Lite ready high in the first cycle after axi_rst_n release");
      end
    end

    if (!axi_rst_n) begin
      low_run  = low_run + 1;
      high_run = 0;
      if (low_run >= 2) begin
        checking = 1'b1;
      end
    end else begin
      high_run = low_run > 0 ? 0 : high_run + 1;
      low_run  = 0;
    end
  end

  // A response with nothing pending would be a late acknowledge of an old access
  always @(negedge clk) begin
    if (checking && axi_clk && low_run == 0) begin
      if (axi_bvalid && !write_pending) begin
        fail("write response without a pending write");
      end
      if (axi_rvalid && !read_pending) begin
        fail("read response without a pending read");
      end
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // ==========================================================================
  // Access server
  // ==========================================================================

  // The top fills a request and counts it in requests. The access starts at
  // once when requested between clock edges, and a response reads ABORTED
  // when axi_rst_n cuts the access short.
  bit          request_write         = 1'b0;
  logic [12:0] request_write_address = '0;
  logic [31:0] request_write_data    = '0;
  logic [3:0]  request_strobe        = '0;
  int          request_aw_delay      = 0;
  int          request_w_delay       = 0;
  bit          request_read          = 1'b0;
  logic [12:0] request_read_address  = '0;
  int          requests              = 0;

  // Optional expectations, checked when the access ends
  bit          check_write           = 1'b0;
  logic [1:0]  expected_write        = '0;
  bit          check_read            = 1'b0;
  logic [1:0]  expected_read         = '0;
  logic [31:0] expected_data         = '0;
  string       what                  = "";

  int          completions           = 0;
  logic [1:0]  write_response        = ABORTED;
  logic [1:0]  read_response         = ABORTED;
  logic [31:0] read_data             = '0;

  initial begin
    forever begin
      wait (requests != completions);
      serve();
      check();
      completions = completions + 1;
    end
  end

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      default: return "no response";
    endcase
  endfunction

  task automatic check();
    if (check_write && write_response !== expected_write) begin
      fail($sformatf("%s: write 0x%04h = 0x%08h answered %s, expected %s", what,
                     request_write_address, request_write_data, response_name(write_response),
                     response_name(expected_write)));
    end
    if (check_read) begin
      if (read_response !== expected_read) begin
        fail($sformatf("%s: read 0x%04h answered %s, expected %s", what, request_read_address,
                       response_name(read_response), response_name(expected_read)));
      end
      if (read_response == 2'b10 && read_data !== '0) begin
        fail($sformatf("%s: read 0x%04h returned 0x%08h with SLVERR", what, request_read_address,
                       read_data));
      end
      if (read_response == 2'b00 && read_data !== expected_data) begin
        fail($sformatf("%s: read 0x%04h returned 0x%08h, expected 0x%08h", what,
                       request_read_address, read_data, expected_data));
      end
    end
  endtask

  task automatic serve();
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycle;

    aw_done        = !request_write;
    w_done         = !request_write;
    b_done         = !request_write;
    ar_done        = !request_read;
    r_done         = !request_read;
    write_response = ABORTED;
    read_response  = ABORTED;
    read_data      = '0;
    cycle          = 0;

    if (clk !== 1'b0) begin
      @(negedge clk);
    end
    axi_awaddr  = request_write_address;
    axi_wdata   = request_write_data;
    axi_wstrb   = request_strobe;
    axi_araddr  = request_read_address;
    axi_awvalid = request_write && request_aw_delay == 0;
    axi_wvalid  = request_write && request_w_delay == 0;
    axi_arvalid = request_read;

    while (!(b_done && r_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        write_pending = 1'b0;
        read_pending  = 1'b0;
        @(negedge clk);
        idle();
        return;
      end

      // Handshakes at this edge
      if (write_pending && axi_bvalid && axi_bready) begin
        b_done         = 1'b1;
        write_pending  = 1'b0;
        write_response = axi_bresp;
      end
      if (read_pending && axi_rvalid && axi_rready) begin
        r_done        = 1'b1;
        read_pending  = 1'b0;
        read_response = axi_rresp;
        read_data     = axi_rdata;
      end
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done      = 1'b1;
        read_pending = 1'b1;
        handoffs     = handoffs + 1;
      end
      if (request_write && aw_done && w_done && !b_done && !write_pending) begin
        write_pending = 1'b1;
        handoffs      = handoffs + 1;
      end

      cycle = cycle + 1;
      if (cycle > TIMEOUT) begin
        fail($sformatf("AXI4-Lite access to 0x%04h/0x%04h not answered in %0d cycles",
                       request_write_address, request_read_address, TIMEOUT));
      end

      // Next drive point
      @(negedge clk);
      axi_awvalid = request_write && !aw_done && cycle >= request_aw_delay;
      axi_wvalid  = request_write && !w_done && cycle >= request_w_delay;
      axi_arvalid = request_read && !ar_done;
      axi_bready  = write_pending && ready_now();
      axi_rready  = read_pending && ready_now();
    end
    idle();
  endtask

endmodule
