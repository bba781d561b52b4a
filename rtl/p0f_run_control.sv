// ============================================================================
// p0f_run_control.sv: stop point and drained condition
// ============================================================================

module p0f_run_control (
  input  logic clk,
  input  logic rst_n,
  input  logic run,

  input  logic x_event_done,
  input  logic x_in_event,
  input  logic y_event_done,
  input  logic y_in_event,
  input  logic clus_event_done,
  input  logic clus_in_event,

  input  logic buffer_empty,
  input  logic matcher_idle,
  input  logic maps_in_use_x,
  input  logic maps_in_use_y,

  output logic x_allow,
  output logic y_allow,
  output logic clus_allow,
  output logic front_drained
);

  // The cluster input can run ahead of the strips by the cluster buffer, up
  // to about 130 events, so counts are compared as 10-bit differences.
  localparam int COUNT_BITS = 10;

  // ---------------------------------------------------------------------------
  // Completed events per input
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] x_count_q;
  logic [COUNT_BITS-1:0] y_count_q;
  logic [COUNT_BITS-1:0] clus_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_count_q    <= '0;
      y_count_q    <= '0;
      clus_count_q <= '0;
    end else begin
      x_count_q    <= x_count_q + COUNT_BITS'(x_event_done);
      y_count_q    <= y_count_q + COUNT_BITS'(y_event_done);
      clus_count_q <= clus_count_q + COUNT_BITS'(clus_event_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Stop point
  // ---------------------------------------------------------------------------
  // The highest event started is found in two steps, first between the
  // planes and then against the clusters. No input moves in the cycle in
  // which run falls or in the next one, so both steps see final counts.
  logic                  run_q;
  logic                  run_fell_q;
  logic [COUNT_BITS-1:0] stop_q;
  logic [COUNT_BITS-1:0] plane_started_q;
  logic [COUNT_BITS-1:0] clus_started_q;
  logic [COUNT_BITS-1:0] x_started;
  logic [COUNT_BITS-1:0] y_started;
  logic [COUNT_BITS-1:0] x_ahead;
  logic [COUNT_BITS-1:0] plane_ahead;

  assign x_started   = x_count_q + COUNT_BITS'(x_in_event);
  assign y_started   = y_count_q + COUNT_BITS'(y_in_event);
  assign x_ahead     = x_started - y_started;
  assign plane_ahead = plane_started_q - clus_started_q;

  always_ff @(posedge clk) begin
    plane_started_q <= x_ahead[COUNT_BITS-1] ? y_started : x_started;
    clus_started_q  <= clus_count_q + COUNT_BITS'(clus_in_event);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q      <= 1'b0;
      run_fell_q <= 1'b0;
      stop_q     <= '0;
    end else begin
      run_q      <= run;
      run_fell_q <= run_q && !run;
      if (run_fell_q) begin
        stop_q <= plane_ahead[COUNT_BITS-1] ? clus_started_q : plane_started_q;
      end
    end
  end

  // While stopped, no input passes the stop point, so equality marks it.
  logic stopped;

  assign stopped    = !run_q && !run_fell_q;
  assign x_allow    = run || (stopped && x_count_q != stop_q);
  assign y_allow    = run || (stopped && y_count_q != stop_q);
  assign clus_allow = run || (stopped && clus_count_q != stop_q);

  // ---------------------------------------------------------------------------
  // Drained
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_drained <= 1'b0;
    end else begin
      front_drained <= !run
                    && x_count_q == y_count_q
                    && y_count_q == clus_count_q
                    && buffer_empty
                    && matcher_idle
                    && !maps_in_use_x
                    && !maps_in_use_y;
    end
  end

endmodule
