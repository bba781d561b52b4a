// ============================================================================
// p0f_front_nearest.sv: nearest peak within the half-width
// ============================================================================

module p0f_front_nearest
  import p0f_pkg::*;
#(
  parameter int REACH = (1 << WINDOW_BITS) - 1
) (
  input  logic [2*REACH:0]       window,
  input  logic [WINDOW_BITS-1:0] half_width,
  input  logic [7:0]             centre,
  output logic                   found,
  output logic [7:0]             strip
);

  // ---------------------------------------------------------------------------
  // Candidates by distance
  // ---------------------------------------------------------------------------
  // Bit REACH of the window is the centre strip. A peak below the centre
  // takes precedence over one at the same distance above it.
  logic [REACH:0] hit;
  logic [REACH:0] hit_below;
  logic [REACH:0] nearer;
  logic [REACH:0] pick;

  for (genvar distance = 0; distance <= REACH; distance++) begin : g_distance
    assign hit_below[distance] = window[REACH-distance];
    if (distance == 0) begin : g_centre
      assign hit[distance]    = window[REACH];
      assign nearer[distance] = 1'b0;
    end else begin : g_outer
      assign hit[distance]    = (window[REACH-distance] || window[REACH+distance])
                             && WINDOW_BITS'(distance) <= half_width;
      assign nearer[distance] = |hit[distance-1:0];
    end
  end

  assign pick = hit & ~nearer;

  // ---------------------------------------------------------------------------
  // Strip number
  // ---------------------------------------------------------------------------
  logic [WINDOW_BITS-1:0] offset;
  logic                   below;

  always_comb begin
    offset = '0;
    for (int distance = 0; distance <= REACH; distance++) begin
      offset = offset | (pick[distance] ? WINDOW_BITS'(distance) : '0);
    end
  end

  assign below = (pick & hit_below) != '0;
  assign found = hit != '0;
  assign strip = below ? centre - 8'(offset) : centre + 8'(offset);

endmodule
