// ============================================================================
// p0f_strip_input.sv: strip plane input, beat count and framing
// ============================================================================

module p0f_strip_input
  import p0f_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_hold,

  input  logic                       strip_valid,
  output logic                       strip_ready,
  input  logic                       strip_last,
  input  logic [STRIP_DATA_BITS-1:0] strip_data,

  input  logic                       allow,
  input  logic                       map_free,

  output logic                       beat_valid,
  output logic [3:0]                 beat_index,
  output logic                       beat_end,
  output logic                       beat_framing,
  output logic [STRIP_DATA_BITS-1:0] beat_data,

  output logic                       in_event,
  output logic                       framing_pulse
);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic                       held_valid;
  logic                       held_last;
  logic [STRIP_DATA_BITS-1:0] held_data;
  logic                       take;

  p0f_front_skid #(
    .WIDTH (STRIP_DATA_BITS + 1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_hold (port_hold),
    .in_valid  (strip_valid),
    .in_ready  (strip_ready),
    .in_data   ({strip_last, strip_data}),
    .out_valid (held_valid),
    .out_take  (take),
    .out_data  ({held_last, held_data})
  );

  // ---------------------------------------------------------------------------
  // Beat count and framing
  // ---------------------------------------------------------------------------
  // The first beat of an event also needs a free peak map.
  logic [3:0] beat_q;
  logic       final_beat;

  assign final_beat = (beat_q == 4'(BEATS - 1));
  assign take       = allow && (beat_q != 4'd0 || map_free);

  assign beat_valid   = held_valid && take;
  assign beat_index   = beat_q;
  assign beat_end     = held_last || final_beat;
  assign beat_framing = held_last != final_beat;
  assign beat_data    = held_data;
  assign in_event     = beat_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= 4'd0;
      framing_pulse <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_q <= beat_end ? 4'd0 : beat_q + 4'd1;
      end
      framing_pulse <= beat_valid && beat_end && beat_framing;
    end
  end

endmodule
