// ============================================================================
// p0f_axi_slave.sv: AXI4-Lite protocol engine on axi_clk
// ============================================================================

module p0f_axi_slave
  import p0f_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     rst_n,
  input  logic                     port_release,
  input  logic                     compute_in_reset,

  input  logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [AXI_DATA_BITS-1:0] axi_wdata,
  input  logic [3:0]               axi_wstrb,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  output logic [1:0]               axi_bresp,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [AXI_ADDR_BITS-1:0] axi_araddr,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  output logic [AXI_DATA_BITS-1:0] axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,

  output logic [1:0]               req_tag,
  output logic                     req_write,
  output logic [AXI_ADDR_BITS-1:0] req_address,
  output logic [AXI_DATA_BITS-1:0] req_write_data,
  output logic                     req_strobe_full,
  input  logic [1:0]               ack_tag,
  input  logic                     ack_error,
  input  logic [AXI_DATA_BITS-1:0] ack_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state_q;
  state_t state_next;

  // ---------------------------------------------------------------------------
  // Address and data channels
  // ---------------------------------------------------------------------------
  logic                     aw_held_q;
  logic                     w_held_q;
  logic                     ar_held_q;
  logic [AXI_ADDR_BITS-1:0] awaddr_q;
  logic [AXI_ADDR_BITS-1:0] araddr_q;
  logic [AXI_DATA_BITS-1:0] wdata_q;
  logic                     wstrb_full_q;
  logic                     aw_take;
  logic                     w_take;
  logic                     ar_take;
  logic                     b_done;
  logic                     r_done;
  logic                     aw_held_next;
  logic                     w_held_next;
  logic                     ar_held_next;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take  = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign b_done  = axi_bvalid && axi_bready;
  assign r_done  = axi_rvalid && axi_rready;

  assign aw_held_next = (aw_held_q || aw_take) && !b_done;
  assign w_held_next  = (w_held_q || w_take) && !b_done;
  assign ar_held_next = (ar_held_q || ar_take) && !r_done;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      ar_held_q <= ar_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      awaddr_q <= axi_awaddr;
    end
    if (w_take) begin
      wdata_q      <= axi_wdata;
      wstrb_full_q <= axi_wstrb == 4'hF;
    end
    if (ar_take) begin
      araddr_q <= axi_araddr;
    end
  end

  // Ready and valid outputs see axi_rst_n itself through port_release, so
  // they fall in the first cycle after axi_rst_n is sampled low.
  always_ff @(posedge axi_clk) begin
    axi_awready <= port_release && !aw_held_next;
    axi_wready  <= port_release && !w_held_next;
    axi_arready <= port_release && !ar_held_next;
    axi_bvalid  <= port_release && state_next == WRITE_RESPONSE;
    axi_rvalid  <= port_release && state_next == READ_RESPONSE;
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // A write whose address and data have both arrived goes ahead of a read.
  logic write_waiting;
  logic read_waiting;
  logic issue;
  logic self_complete;
  logic acknowledged;

  assign write_waiting = aw_held_q && w_held_q;
  assign read_waiting  = ar_held_q;
  assign issue         = state_q == IDLE && (write_waiting || read_waiting) && !compute_in_reset;
  assign self_complete = state_q == IDLE && (write_waiting || read_waiting) && compute_in_reset;
  assign acknowledged  = state_q == WAIT && ack_tag == req_tag;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (issue) begin
          state_next = WAIT;
        end else if (self_complete && write_waiting) begin
          state_next = WRITE_RESPONSE;
        end else if (self_complete) begin
          state_next = READ_RESPONSE;
        end
      end
      WAIT: begin
        if (acknowledged && req_write) begin
          state_next = WRITE_RESPONSE;
        end else if (acknowledged) begin
          state_next = READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (b_done) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (r_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the compute domain
  // ---------------------------------------------------------------------------
  // In reset the tag follows the compute side's acknowledge, so a late
  // acknowledge of a request handed over before the reset is absorbed. While
  // the compute domain is in reset as well, the tag is cleared instead,
  // because both sides copying each other would never leave the unknown
  // state of power-up.
  logic [1:0] req_tag_q;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      req_tag_q <= compute_in_reset ? 2'd0 : ack_tag;
    end else if (issue) begin
      req_tag_q <= req_tag_q + 2'd1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue) begin
      req_write   <= write_waiting;
      req_address <= write_waiting ? awaddr_q : araddr_q;
    end
  end

  assign req_tag         = req_tag_q;
  assign req_write_data  = wdata_q;
  assign req_strobe_full = wstrb_full_q;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // Only one response is outstanding at a time, so B and R share one
  // response register.
  logic response_error_q;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      response_error_q <= 1'b0;
    end else if (self_complete) begin
      response_error_q <= 1'b1;
    end else if (acknowledged) begin
      response_error_q <= ack_error;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (self_complete || (acknowledged && ack_error)) begin
      axi_rdata <= '0;
    end else if (acknowledged) begin
      axi_rdata <= ack_read_data;
    end
  end

  assign axi_bresp = {response_error_q, 1'b0};
  assign axi_rresp = {response_error_q, 1'b0};

endmodule
