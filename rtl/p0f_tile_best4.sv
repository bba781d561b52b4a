// ============================================================================
// p0f_tile_best4.sv: mass distance and best-four insertion list
// ============================================================================

module p0f_tile_best4
  import p0f_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [MASS_BITS-1:0]  mass_ref,

  input  logic                  p10_valid,
  input  logic                  p10_first,
  input  logic                  p10_last,
  input  logic [INDEX_BITS-1:0] p10_i,
  input  logic [INDEX_BITS-1:0] p10_j,
  input  logic [MASS_BITS-1:0]  p10_mass,

  output logic                  p11_last,
  output logic [LIST_BITS-1:0]  list
);

  // ---------------------------------------------------------------------------
  // Distance from the reference
  // ---------------------------------------------------------------------------
  logic [MASS_BITS:0]   mass_minus_ref;
  logic [MASS_BITS-1:0] ref_minus_mass;
  logic [MASS_BITS-1:0] distance;

  assign mass_minus_ref = {1'b0, p10_mass} - {1'b0, mass_ref};
  assign ref_minus_mass = mass_ref - p10_mass;
  assign distance       = mass_minus_ref[MASS_BITS] ? ref_minus_mass : mass_minus_ref[MASS_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------
  // Valid entries no farther than the new pair stay ahead of it, and the
  // rest move down one place. The first pair of an event sees an empty list.
  logic [LIST_ENTRIES-1:0] p11_valid_q;
  logic [INDEX_BITS-1:0]   p11_i_q        [LIST_ENTRIES];
  logic [INDEX_BITS-1:0]   p11_j_q        [LIST_ENTRIES];
  logic [MASS_BITS-1:0]    p11_mass_q     [LIST_ENTRIES];
  logic [MASS_BITS-1:0]    p11_distance_q [LIST_ENTRIES];
  logic                    p11_last_q;

  logic [LIST_ENTRIES-1:0] held;
  logic [LIST_ENTRIES-1:0] ahead;
  logic [LIST_ENTRIES-1:0] valid_next;

  for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_entry
    logic take_new;

    assign held[entry]  = p11_valid_q[entry] && !p10_first;
    assign ahead[entry] = held[entry] && p11_distance_q[entry] <= distance;

    if (entry == 0) begin : g_head
      assign take_new          = p10_valid && !ahead[entry];
      assign valid_next[entry] = held[entry] || p10_valid;

      always_ff @(posedge clk) begin
        if (take_new) begin
          p11_i_q[entry]        <= p10_i;
          p11_j_q[entry]        <= p10_j;
          p11_mass_q[entry]     <= p10_mass;
          p11_distance_q[entry] <= distance;
        end
      end
    end else begin : g_tail
      logic move_down;

      assign take_new          = p10_valid && !ahead[entry] && ahead[entry-1];
      assign move_down         = p10_valid && !ahead[entry-1];
      assign valid_next[entry] = held[entry] || (p10_valid && held[entry-1]);

      always_ff @(posedge clk) begin
        if (take_new) begin
          p11_i_q[entry]        <= p10_i;
          p11_j_q[entry]        <= p10_j;
          p11_mass_q[entry]     <= p10_mass;
          p11_distance_q[entry] <= distance;
        end else if (move_down) begin
          p11_i_q[entry]        <= p11_i_q[entry-1];
          p11_j_q[entry]        <= p11_j_q[entry-1];
          p11_mass_q[entry]     <= p11_mass_q[entry-1];
          p11_distance_q[entry] <= p11_distance_q[entry-1];
        end
      end
    end

    assign list[ENTRY_BITS*entry +: ENTRY_BITS] = p11_valid_q[entry]
      ? {1'b1, p11_i_q[entry], p11_j_q[entry], p11_mass_q[entry], p11_distance_q[entry]}
      : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p11_valid_q <= '0;
      p11_last_q  <= 1'b0;
    end else begin
      p11_valid_q <= valid_next;
      p11_last_q  <= p10_last;
    end
  end

  assign p11_last = p11_last_q;

endmodule
