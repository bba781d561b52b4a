// ============================================================================
// p0f_scan_tb.sv: scan shift through every chain of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module p0f_scan_tb;

  // ==========================================================================
  // Level under test
  // ==========================================================================

  // Generated per level: sizes first, then chain table, instance and probes
  `include "p0f_scan_sizes.svh"

  // Shift runs with both clocks in phase at 10 ns, as in the shift mode
  logic clk     = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "p0f_scan_level.svh"

  always #5 clk = !clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  logic [SHIFTS-1:0] pattern       [CHAINS];
  int                output_errors [CHAINS];
  int                state_errors  [CHAINS];
  int                first_known   [CHAINS];
  int                seed;
  int                reports = 0;

  function automatic bit report_allowed();
    reports = reports + 1;
    return reports <= 40;
  endfunction

  // After edge shift + 1, flop p of a chain holds pattern bit shift - p,
  // inverted once per flop passed. Snapshots over several edges find two
  // flops listed in the wrong order, whose bits may agree in any one. The
  // generated check_states calls this for every listed flop.
  localparam int SNAPSHOTS = 16;

  task automatic check_flop(input int chain, input int position, input int flop, input logic seen,
                            input int shift);
    logic expected;
    expected = pattern[chain][shift - position] ^ !position[0];
    if (seen !== expected) begin
      state_errors[chain] = state_errors[chain] + 1;
      if (report_allowed()) begin
        $display("SCAN ERROR scan_out[%0d] position %0d (flop %0d) holds %b after %0d edges, expected %b",
                 chain_port[chain], position, flop, seen, shift + 1, expected);
      end
    end
  endtask

  initial begin
    logic [31:0] state;
    logic        expected;
    logic        seen;
    int          length;
    int          port;
    int          total;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[7];
      end
      output_errors[chain] = 0;
      state_errors[chain]  = 0;
      first_known[chain]   = -1;
    end

    // Shift from the first edge, with each output checked after every edge.
    // Every flop starts unknown, so an output stays X until its first bit
    // has passed the whole chain, which measures the length.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_port[chain]] = pattern[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length[chain];
        port   = chain_port[chain];
        seen   = scan_out[port];
        if (first_known[chain] < 0 && seen !== 1'bx) begin
          first_known[chain] = shift;
        end
        if (shift < length - 1) begin
          if (seen !== 1'bx) begin
            output_errors[chain] = output_errors[chain] + 1;
            if (report_allowed()) begin
              $display("SCAN ERROR scan_out[%0d] is %b after %0d edges, before the pattern can arrive",
                       port, seen, shift + 1);
            end
          end
        end else begin
          expected = pattern[chain][shift - length + 1] ^ length[0];
          if (seen !== expected) begin
            output_errors[chain] = output_errors[chain] + 1;
            if (report_allowed()) begin
              $display("SCAN ERROR scan_out[%0d] is %b after %0d edges, expected %b", port, seen,
                       shift + 1, expected);
            end
          end
        end
      end
      if (shift >= SHIFTS - SNAPSHOTS) begin
        check_states(shift);
      end
    end

    // Summary
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d listed %0d measured %0d output_errors %0d state_errors %0d",
               chain_port[chain], chain_length[chain], first_known[chain] + 1,
               output_errors[chain], state_errors[chain]);
      total = total + output_errors[chain] + state_errors[chain];
    end
    $display("SCAN %s after %0d shifts", total == 0 ? "PASS" : "FAIL", SHIFTS);
    $finish;
  end

endmodule
