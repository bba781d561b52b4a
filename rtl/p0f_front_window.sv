// ============================================================================
// p0f_front_window.sv: peak map window by log shifter
// ============================================================================

module p0f_front_window
  import p0f_pkg::*;
#(
  parameter int REACH = (1 << WINDOW_BITS) - 1
) (
  input  logic [STRIPS-1:0] map,
  input  logic [7:0]        centre,
  output logic [2*REACH:0]  window
);

  localparam int SPAN = 2 * REACH + 1;
  localparam int FULL = STRIPS + 2 * REACH;

  // Window bit j is strip centre - REACH + j, and the padding reads as no
  // peak beyond either end of the plane. The large shifts come first, and
  // each stage keeps only the bits that the smaller shifts can still reach.
  logic [FULL-1:0] stage [9];

  assign stage[8] = {{REACH{1'b0}}, map, {REACH{1'b0}}};

  for (genvar step = 7; step >= 0; step--) begin : g_step
    localparam int KEEP = SPAN + (1 << step) - 1;

    logic [KEEP-1:0] kept;

    assign kept        = centre[step] ? KEEP'(stage[step+1] >> (1 << step)) : KEEP'(stage[step+1]);
    assign stage[step] = FULL'(kept);
  end

  assign window = SPAN'(stage[0]);

endmodule
