// ============================================================================
// skip_stage.v: bad input for the pair latency check
// ============================================================================

// Stage p02 is fed by p00 directly, so pairs would differ in latency.
module skip_stage (
  input  clk,
  input  a,
  output z
);

  wire p00_a_q;
  wire p01_b_q;
  wire bypass;

  DFFHQNx1_ASAP7_75t_L p00_a_reg (.CLK(clk), .D(a),       .QN(p00_a_q));
  DFFHQNx1_ASAP7_75t_L p01_b_reg (.CLK(clk), .D(p00_a_q), .QN(p01_b_q));
  AND2x2_ASAP7_75t_L   u_and     (.A(p01_b_q), .B(p00_a_q), .Y(bypass));
  DFFHQNx1_ASAP7_75t_L p02_c_reg (.CLK(clk), .D(bypass),  .QN(z));

endmodule
