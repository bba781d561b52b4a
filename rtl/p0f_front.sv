// ============================================================================
// p0f_front.sv: front end from strip and cluster inputs to records
// ============================================================================

module p0f_front
  import p0f_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_hold,

  input  logic                       strip_x_valid,
  output logic                       strip_x_ready,
  input  logic                       strip_x_last,
  input  logic [STRIP_DATA_BITS-1:0] strip_x_data,
  input  logic                       strip_y_valid,
  output logic                       strip_y_ready,
  input  logic                       strip_y_last,
  input  logic [STRIP_DATA_BITS-1:0] strip_y_data,
  input  logic                       clus_valid,
  output logic                       clus_ready,
  input  logic [CLUS_BITS-1:0]       clus_data,

  input  logic                       run,
  input  logic [AMP_BITS-1:0]        threshold_x,
  input  logic [AMP_BITS-1:0]        threshold_y,
  input  logic [WINDOW_BITS-1:0]     window_x,
  input  logic [WINDOW_BITS-1:0]     window_y,
  output logic                       front_drained,

  input  logic                       cal_valid,
  input  logic                       cal_write,
  input  logic [1:0]                 cal_select,
  input  logic [7:0]                 cal_address,
  input  logic [31:0]                cal_write_data,
  output logic                       cal_done,
  output logic [31:0]                cal_read_data,

  output logic                       rec_valid,
  input  logic                       rec_ready,
  output logic                       rec_odd,
  output logic [6:0]                 rec_address,
  output logic [RECORD_BITS-1:0]     rec_record,

  output logic                       evt_valid,
  input  logic                       evt_ready,
  output logic [4:0]                 evt_photons,
  output logic [3:0]                 evt_flags,

  output logic                       framing_x_pulse,
  output logic                       framing_y_pulse,
  output logic                       mismatch_pulse,
  output logic                       overflow_pulse,
  output logic                       nopeak_pulse
);

  // ---------------------------------------------------------------------------
  // Strip inputs
  // ---------------------------------------------------------------------------
  logic                       x_allow;
  logic                       x_map_free;
  logic                       x_beat_valid;
  logic [3:0]                 x_beat_index;
  logic                       x_beat_end;
  logic                       x_beat_framing;
  logic [STRIP_DATA_BITS-1:0] x_beat_data;
  logic                       x_in_event;

  logic                       y_allow;
  logic                       y_map_free;
  logic                       y_beat_valid;
  logic [3:0]                 y_beat_index;
  logic                       y_beat_end;
  logic                       y_beat_framing;
  logic [STRIP_DATA_BITS-1:0] y_beat_data;
  logic                       y_in_event;

  p0f_strip_input u_strip_x (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_hold     (port_hold),
    .strip_valid   (strip_x_valid),
    .strip_ready   (strip_x_ready),
    .strip_last    (strip_x_last),
    .strip_data    (strip_x_data),
    .allow         (x_allow),
    .map_free      (x_map_free),
    .beat_valid    (x_beat_valid),
    .beat_index    (x_beat_index),
    .beat_end      (x_beat_end),
    .beat_framing  (x_beat_framing),
    .beat_data     (x_beat_data),
    .in_event      (x_in_event),
    .framing_pulse (framing_x_pulse)
  );

  p0f_strip_input u_strip_y (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_hold     (port_hold),
    .strip_valid   (strip_y_valid),
    .strip_ready   (strip_y_ready),
    .strip_last    (strip_y_last),
    .strip_data    (strip_y_data),
    .allow         (y_allow),
    .map_free      (y_map_free),
    .beat_valid    (y_beat_valid),
    .beat_index    (y_beat_index),
    .beat_end      (y_beat_end),
    .beat_framing  (y_beat_framing),
    .beat_data     (y_beat_data),
    .in_event      (y_in_event),
    .framing_pulse (framing_y_pulse)
  );

  // ---------------------------------------------------------------------------
  // Peak finders
  // ---------------------------------------------------------------------------
  logic              release_map;
  logic [1:0]        x_done_count;
  logic [STRIPS-1:0] x_map;
  logic              x_framing;
  logic              x_maps_in_use;
  logic [1:0]        y_done_count;
  logic [STRIPS-1:0] y_map;
  logic              y_framing;
  logic              y_maps_in_use;

  p0f_peak_finder u_peak_x (
    .clk          (clk),
    .rst_n        (rst_n),
    .threshold    (threshold_x),
    .beat_valid   (x_beat_valid),
    .beat_index   (x_beat_index),
    .beat_end     (x_beat_end),
    .beat_framing (x_beat_framing),
    .beat_data    (x_beat_data),
    .map_free     (x_map_free),
    .release_map  (release_map),
    .done_count   (x_done_count),
    .read_map     (x_map),
    .read_framing (x_framing),
    .maps_in_use  (x_maps_in_use)
  );

  p0f_peak_finder u_peak_y (
    .clk          (clk),
    .rst_n        (rst_n),
    .threshold    (threshold_y),
    .beat_valid   (y_beat_valid),
    .beat_index   (y_beat_index),
    .beat_end     (y_beat_end),
    .beat_framing (y_beat_framing),
    .beat_data    (y_beat_data),
    .map_free     (y_map_free),
    .release_map  (release_map),
    .done_count   (y_done_count),
    .read_map     (y_map),
    .read_framing (y_framing),
    .maps_in_use  (y_maps_in_use)
  );

  // ---------------------------------------------------------------------------
  // Cluster path
  // ---------------------------------------------------------------------------
  logic                          clus_allow;
  logic                          match_ready;
  logic                          word_valid;
  logic [CLUS_BITS-1:CLUS_EMPTY] word_data;
  logic                          clus_in_event;
  logic                          clus_event_done;
  logic                          buffer_empty;

  p0f_cluster_path u_cluster (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_hold    (port_hold),
    .clus_valid   (clus_valid),
    .clus_ready   (clus_ready),
    .clus_data    (clus_data),
    .allow        (clus_allow),
    .done_count_x (x_done_count),
    .done_count_y (y_done_count),
    .match_ready  (match_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .in_event     (clus_in_event),
    .event_done   (clus_event_done),
    .buffer_empty (buffer_empty)
  );

  // ---------------------------------------------------------------------------
  // Matcher and calibration SRAMs
  // ---------------------------------------------------------------------------
  logic        geom_x_enable;
  logic        geom_y_enable;
  logic        gain_lo_enable;
  logic        gain_hi_enable;
  logic        sram_write;
  logic [7:0]  geom_x_address;
  logic [7:0]  geom_y_address;
  logic [7:0]  gain_address;
  logic [31:0] sram_write_data;
  logic [31:0] geom_x_read_data;
  logic [31:0] geom_y_read_data;
  logic [31:0] gain_lo_read_data;
  logic [31:0] gain_hi_read_data;
  logic        matcher_idle;

  p0f_matcher u_matcher (
    .clk               (clk),
    .rst_n             (rst_n),
    .window_x          (window_x),
    .window_y          (window_y),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .match_ready       (match_ready),
    .map_x             (x_map),
    .map_y             (y_map),
    .framing_x         (x_framing),
    .framing_y         (y_framing),
    .release_map       (release_map),
    .geom_x_enable     (geom_x_enable),
    .geom_y_enable     (geom_y_enable),
    .gain_lo_enable    (gain_lo_enable),
    .gain_hi_enable    (gain_hi_enable),
    .sram_write        (sram_write),
    .geom_x_address    (geom_x_address),
    .geom_y_address    (geom_y_address),
    .gain_address      (gain_address),
    .sram_write_data   (sram_write_data),
    .geom_x_read_data  (geom_x_read_data),
    .geom_y_read_data  (geom_y_read_data),
    .gain_lo_read_data (gain_lo_read_data),
    .gain_hi_read_data (gain_hi_read_data),
    .cal_valid         (cal_valid),
    .cal_write         (cal_write),
    .cal_select        (cal_select),
    .cal_address       (cal_address),
    .cal_write_data    (cal_write_data),
    .cal_done          (cal_done),
    .cal_read_data     (cal_read_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_odd           (rec_odd),
    .rec_address       (rec_address),
    .rec_record        (rec_record),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_photons       (evt_photons),
    .evt_flags         (evt_flags),
    .mismatch_pulse    (mismatch_pulse),
    .overflow_pulse    (overflow_pulse),
    .nopeak_pulse      (nopeak_pulse),
    .idle              (matcher_idle)
  );

  p0f_sram_256x32 u_geom_x (
    .clk        (clk),
    .enable     (geom_x_enable),
    .write      (sram_write),
    .address    (geom_x_address),
    .write_data (sram_write_data),
    .read_data  (geom_x_read_data)
  );

  p0f_sram_256x32 u_geom_y (
    .clk        (clk),
    .enable     (geom_y_enable),
    .write      (sram_write),
    .address    (geom_y_address),
    .write_data (sram_write_data),
    .read_data  (geom_y_read_data)
  );

  p0f_sram_256x32 u_gain_lo (
    .clk        (clk),
    .enable     (gain_lo_enable),
    .write      (sram_write),
    .address    (gain_address),
    .write_data (sram_write_data),
    .read_data  (gain_lo_read_data)
  );

  p0f_sram_256x32 u_gain_hi (
    .clk        (clk),
    .enable     (gain_hi_enable),
    .write      (sram_write),
    .address    (gain_address),
    .write_data (sram_write_data),
    .read_data  (gain_hi_read_data)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  p0f_run_control u_run_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .x_event_done    (x_beat_valid && x_beat_end),
    .x_in_event      (x_in_event),
    .y_event_done    (y_beat_valid && y_beat_end),
    .y_in_event      (y_in_event),
    .clus_event_done (clus_event_done),
    .clus_in_event   (clus_in_event),
    .buffer_empty    (buffer_empty),
    .matcher_idle    (matcher_idle),
    .maps_in_use_x   (x_maps_in_use),
    .maps_in_use_y   (y_maps_in_use),
    .x_allow         (x_allow),
    .y_allow         (y_allow),
    .clus_allow      (clus_allow),
    .front_drained   (front_drained)
  );

endmodule
