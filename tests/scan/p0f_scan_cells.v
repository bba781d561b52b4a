// ============================================================================
// p0f_scan_cells.v: register models for scan shift simulation
// ============================================================================

`timescale 1ns/1ps

// The kit's register models update in zero time, so a flop behind more clock
// buffers can take the value its predecessor has just stored. These update
// in the non-blocking region instead, after every clock edge has arrived.

module p0f_scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module p0f_plain_flop (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule
