// ============================================================================
// p0f_front_skid.sv: two-entry skid buffer with registered ready
// ============================================================================

module p0f_front_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] spare_data_q;

  logic accept;
  logic pop;
  logic out_load;

  // The ready output is a flop gated by the registered port hold, so it
  // falls in the first cycle of a reset.
  assign in_ready = !spare_valid_q && !port_hold;
  assign accept   = in_valid && in_ready;
  assign pop      = out_valid_q && out_take;
  assign out_load = !out_valid_q || pop;

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= spare_valid_q || accept;
      end
      if (spare_valid_q) begin
        spare_valid_q <= !out_load;
      end else begin
        spare_valid_q <= accept && !out_load;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------
  // The spare entry copies the input whenever it is free, so its load does
  // not wait for the input valid.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (!spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
