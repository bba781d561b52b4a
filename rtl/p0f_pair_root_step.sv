// ============================================================================
// p0f_pair_root_step.sv: restoring square-root bits
// ============================================================================

module p0f_pair_root_step #(
  parameter int HIGH = 15,
  parameter int LOW  = 13
) (
  input  logic [15-HIGH:0]        root_in,
  input  logic [15-HIGH:0]        remainder_in,
  input  logic [2*(HIGH-LOW)+1:0] radicand,
  output logic [15-LOW:0]         root_out,
  output logic [16-LOW:0]         remainder_out
);

  localparam int STEPS = HIGH - LOW + 1;

  // Bit k compares 4 * remainder + the next two radicand bits with
  // 4 * root + 1, both 18 - k bits wide. The root enters with one leading
  // zero, and every value is cut to its exact width so that the subtractors
  // grow by one bit per root bit.
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int BIT   = HIGH - step;
    localparam int WIDTH = 18 - BIT;

    logic [WIDTH-3:0] root_before;
    logic [WIDTH-3:0] remainder_before;
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] trial;
    logic             fits;
    logic [WIDTH-3:0] root_after;
    logic [WIDTH-2:0] remainder_after;

    if (step == 0) begin : g_first
      assign root_before      = root_in;
      assign remainder_before = remainder_in;
    end else begin : g_next
      assign root_before      = {1'b0, g_step[step-1].root_after};
      assign remainder_before = g_step[step-1].remainder_after;
    end

    assign shifted         = {remainder_before, radicand[2*(BIT-LOW) +: 2]};
    assign trial           = {root_before, 2'b01};
    assign fits            = shifted >= trial;
    assign root_after      = (WIDTH-2)'({root_before, fits});
    assign remainder_after = fits ? (WIDTH-1)'(shifted - trial) : (WIDTH-1)'(shifted);
  end

  assign root_out      = g_step[STEPS-1].root_after;
  assign remainder_out = g_step[STEPS-1].remainder_after;

endmodule
