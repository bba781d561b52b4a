// ============================================================================
// p0f_tb.sv: self-checking top-level testbench of Irenax-P0F
// ============================================================================

`timescale 1ns/1ps

module p0f_tb;
  import p0f_pkg::*;

  // ==========================================================================
  // Register map and sizes
  // ==========================================================================

  localparam logic [12:0] CONTROL        = 13'h000;
  localparam logic [12:0] STATUS         = 13'h004;
  localparam logic [12:0] THRESHOLD      = 13'h008;
  localparam logic [12:0] WINDOW         = 13'h00C;
  localparam logic [12:0] MASS_REF       = 13'h010;
  localparam logic [12:0] EVENT_COUNT    = 13'h020;
  localparam logic [12:0] FRAMING_COUNT  = 13'h024;
  localparam logic [12:0] MISMATCH_COUNT = 13'h028;
  localparam logic [12:0] OVERFLOW_COUNT = 13'h02C;
  localparam logic [12:0] NOPEAK_COUNT   = 13'h030;
  localparam logic [12:0] SRAM_BASE      = 13'h1000;

  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  localparam int          STREAM_X       = 0;
  localparam int          STREAM_Y       = 1;
  localparam int          STREAM_C       = 2;

  localparam int          MAX_BEATS      = 40960;
  localparam int          MAX_WORDS      = 40960;
  localparam int          MAX_EVENTS     = 4096;
  localparam int          MAX_TRIGGERS   = 4096;
  localparam int          META_WORDS     = 17;

  // Release window of the port readies after rst_n, in observed cycles
  localparam int          RELEASE_CYCLES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  real  period_ns;
  int   period_ps;
  int   high_ps;

  // axi_clk toggles on every rising edge of clk, so its rising edges match
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(high_ps * 1ps);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                       strip_x_valid;
  logic                       strip_x_ready;
  logic                       strip_x_last;
  logic [STRIP_DATA_BITS-1:0] strip_x_data;
  logic                       strip_y_valid;
  logic                       strip_y_ready;
  logic                       strip_y_last;
  logic [STRIP_DATA_BITS-1:0] strip_y_data;
  logic                       clus_valid;
  logic                       clus_ready;
  logic [CLUS_BITS-1:0]       clus_data;
  logic                       trig_valid;
  logic [TRIG_BITS-1:0]       trig_word;

  logic [AXI_ADDR_BITS-1:0]   axi_awaddr;
  logic                       axi_awvalid;
  logic                       axi_awready;
  logic [AXI_DATA_BITS-1:0]   axi_wdata;
  logic [3:0]                 axi_wstrb;
  logic                       axi_wvalid;
  logic                       axi_wready;
  logic [1:0]                 axi_bresp;
  logic                       axi_bvalid;
  logic                       axi_bready;
  logic [AXI_ADDR_BITS-1:0]   axi_araddr;
  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [AXI_DATA_BITS-1:0]   axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       axi_rvalid;
  logic                       axi_rready;

  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  logic [SCAN_CHAINS-1:0]     scan_out;

  p0f_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .strip_x_valid (strip_x_valid),
    .strip_x_ready (strip_x_ready),
    .strip_x_last  (strip_x_last),
    .strip_x_data  (strip_x_data),
    .strip_y_valid (strip_y_valid),
    .strip_y_ready (strip_y_ready),
    .strip_y_last  (strip_y_last),
    .strip_y_data  (strip_y_data),
    .clus_valid    (clus_valid),
    .clus_ready    (clus_ready),
    .clus_data     (clus_data),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Stream sources and AXI4-Lite master
  // ==========================================================================

  logic [STRIP_DATA_BITS:0] strip_x_beat;
  logic [STRIP_DATA_BITS:0] strip_y_beat;

  assign strip_x_last = strip_x_beat[STRIP_DATA_BITS];
  assign strip_x_data = strip_x_beat[STRIP_DATA_BITS-1:0];
  assign strip_y_last = strip_y_beat[STRIP_DATA_BITS];
  assign strip_y_data = strip_y_beat[STRIP_DATA_BITS-1:0];

  p0f_tb_source #(.WIDTH(STRIP_DATA_BITS + 1), .DEPTH(MAX_BEATS)) u_source_x (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (strip_x_valid),
    .ready (strip_x_ready),
    .data  (strip_x_beat)
  );

  p0f_tb_source #(.WIDTH(STRIP_DATA_BITS + 1), .DEPTH(MAX_BEATS)) u_source_y (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (strip_y_valid),
    .ready (strip_y_ready),
    .data  (strip_y_beat)
  );

  p0f_tb_source #(.WIDTH(CLUS_BITS), .DEPTH(MAX_WORDS)) u_source_c (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (clus_valid),
    .ready (clus_ready),
    .data  (clus_data)
  );

  p0f_tb_axi_master u_axi (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  int           seed;
  int           cycle           = 0;
  int           watchdog_cycles = 100000;

  // Expected trigger words since the start of the run
  logic [127:0] expected [MAX_TRIGGERS];
  int           expected_count  = 0;
  int           received_count  = 0;
  int           reset_base      = 0;
  int           last_activity   = 0;

  // Streams as loaded since the last rst_n
  int           stream_total   [3];
  int           stream_events  [3];
  int           stream_open    [3];
  int           stream_beat    [3];
  int           event_start    [3][MAX_EVENTS];
  int           event_end      [3][MAX_EVENTS];

  // Current segment
  logic [31:0]  meta           [META_WORDS];
  logic [159:0] patterns       [256];
  logic [8:0]   beat_file      [MAX_BEATS];
  logic [63:0]  cluster_file   [MAX_WORDS];
  logic [127:0] trig_file      [MAX_TRIGGERS];
  logic [31:0]  sram_file      [1024];
  logic [31:0]  threshold_value;
  logic [31:0]  window_value;
  logic [31:0]  mass_ref_value;

  // Calibration SRAM contents as last written
  logic [31:0]  shadow         [1024];
  bit           shadow_known   [1024];

  // Registers as the model expects them
  logic [15:0]  expect_framing_x;
  logic [15:0]  expect_framing_y;
  logic [15:0]  expect_mismatch;
  logic [15:0]  expect_overflow;
  logic [15:0]  expect_nopeak;
  logic [5:0]   expect_sticky;

  // Loading and polling run in processes of their own, so that Verilator
  // builds each body once rather than inlining it at every call. The loop
  // bound streams is a variable for the same reason, to keep loops rolled.
  string        load_name      = "";
  int           load_requests  = 0;
  int           load_done      = 0;
  int           drain_timeout  = 0;
  int           drain_requests = 0;
  int           drain_done     = 0;
  int           streams        = 3;

  // Port monitor
  bit           checking       = 1'b0;
  int           low_run        = 0;
  int           high_run       = 1000;
  int           first_ready    = -1;
  int           x_position     = 0;
  int           x_events_seen  = 0;
  int           first_beat_cycle [MAX_EVENTS];
  int           strip_x_held   = 0;
  int           strip_y_held   = 0;
  int           trigger_cycle  [MAX_TRIGGERS];

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      2'b01:   return "EXOKAY";
      SLVERR:  return "SLVERR";
      default: return "no response";
    endcase
  endfunction

  function automatic string trigger_text(input logic [127:0] word);
    string text;
    text = $sformatf("event %0d photons %0d pairs %0d flags f%0d m%0d o%0d n%0d",
                     word[127:112], word[111:107], word[106:104], word[103], word[102],
                     word[101], word[100]);
    for (int k = 0; k < 4; k++) begin
      if (word[25*k+24]) begin
        text = {text, $sformatf(" (%0d,%0d) m%0d", word[25*k+23 -: 4], word[25*k+19 -: 4],
                                word[25*k+15 -: 16])};
      end
    end
    return text;
  endfunction

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic axi_wait(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    @(negedge clk);
  endtask

  function automatic int accepted(input int stream);
    case (stream)
      STREAM_X: return u_source_x.accepted;
      STREAM_Y: return u_source_y.accepted;
      default:  return u_source_c.accepted;
    endcase
  endfunction

  task automatic set_limit(input int stream, input int limit);
    case (stream)
      STREAM_X: u_source_x.limit = limit;
      STREAM_Y: u_source_y.limit = limit;
      default:  u_source_c.limit = limit;
    endcase
  endtask

  task automatic set_gaps(input int percent);
    u_source_x.gap_percent = percent;
    u_source_y.gap_percent = percent;
    u_source_c.gap_percent = percent;
  endtask

  task automatic release_streams();
    for (int stream = 0; stream < streams; stream++) begin
      set_limit(stream, stream_total[stream]);
    end
  endtask

  function automatic int events_since_reset();
    return received_count - reset_base;
  endfunction

  // Start of event e in a stream, or the stream's end past its last event
  function automatic int boundary(input int stream, input int event_index);
    if (event_index < stream_open[stream]) begin
      return event_start[stream][event_index];
    end
    return stream_total[stream];
  endfunction

  function automatic int started(input int stream, input int words);
    int count;
    count = 0;
    for (int e = 0; e < stream_open[stream]; e++) begin
      if (event_start[stream][e] < words) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int completed(input int stream, input int words);
    int count;
    count = 0;
    for (int e = 0; e < stream_events[stream]; e++) begin
      if (event_end[stream][e] <= words) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d, %0d of %0d trigger words", cycle, received_count,
                     expected_count));
    end

    // Readies fall one cycle after the entry stage samples rst_n, and stay
    // low until every stage of the tree has released.
    if (checking && (low_run >= 2 || high_run < RELEASE_CYCLES)) begin
      if (strip_x_ready || strip_y_ready || clus_ready) begin
        fail($sformatf("ready high (x %0d y %0d clus %0d) at %0d cycles %s rst_n", strip_x_ready,
                       strip_y_ready, clus_ready, low_run >= 2 ? low_run : high_run + 1,
                       low_run >= 2 ? "into" : "after"));
      end
    end
    if (checking && low_run >= 2 && trig_valid) begin
      fail($sformatf("trig_valid high %0d cycles into rst_n", low_run));
    end
    if (checking && low_run == 0 && high_run >= RELEASE_CYCLES && first_ready < 0
        && strip_x_ready) begin
      first_ready = high_run + 1;
    end

    // Trigger words
    if (checking) begin
      if (trig_valid) begin
        if (received_count >= expected_count) begin
          fail($sformatf("extra trigger word %032h (%s)", trig_word, trigger_text(trig_word)));
        end
        if (trig_word !== expected[received_count]) begin
          $display("  expected %032h %s", expected[received_count],
                   trigger_text(expected[received_count]));
          $display("  received %032h %s", trig_word, trigger_text(trig_word));
          fail($sformatf("trigger word %0d after rst_n differs from the model",
                         received_count - reset_base));
        end
        trigger_cycle[received_count] = cycle;
        received_count = received_count + 1;
        last_activity  = cycle;
      end else if (trig_word !== '0) begin
        fail($sformatf("trig_word %032h while trig_valid is 0", trig_word));
      end
    end

    // Accepted words, with plane X framed as the design frames it
    if (strip_x_valid && strip_x_ready) begin
      if (x_position == 0 && x_events_seen < MAX_EVENTS) begin
        first_beat_cycle[x_events_seen] = cycle;
        x_events_seen = x_events_seen + 1;
      end
      x_position    = (strip_x_last || x_position == 15) ? 0 : x_position + 1;
      last_activity = cycle;
    end
    if ((strip_y_valid && strip_y_ready) || (clus_valid && clus_ready)) begin
      last_activity = cycle;
    end

    // Strip beats offered and refused
    if (strip_x_valid && !strip_x_ready) begin
      strip_x_held = strip_x_held + 1;
    end
    if (strip_y_valid && !strip_y_ready) begin
      strip_y_held = strip_y_held + 1;
    end

    // Reset tracking
    if (!rst_n) begin
      low_run       = low_run + 1;
      high_run      = 0;
      x_position    = 0;
      x_events_seen = 0;
      first_ready   = -1;
      if (low_run >= 2) begin
        checking = 1'b1;
      end
    end else begin
      high_run = low_run > 0 ? 0 : high_run + 1;
      low_run  = 0;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Bookkeeping once rst_n has been sampled low: streams restart at event 0,
  // and trigger words still expected from before are written off.
  task automatic forget_streams();
    for (int stream = 0; stream < streams; stream++) begin
      stream_total[stream]  = 0;
      stream_events[stream] = 0;
      stream_open[stream]   = 0;
      stream_beat[stream]   = 0;
      set_limit(stream, 0);
    end
    u_source_x.count = 0;
    u_source_y.count = 0;
    u_source_c.count = 0;
    expected_count   = received_count;
    reset_base       = received_count;
    expect_framing_x = '0;
    expect_framing_y = '0;
    expect_mismatch  = '0;
    expect_overflow  = '0;
    expect_nopeak    = '0;
    expect_sticky    = '0;
  endtask

  task automatic add_beat(input int stream, input logic [8:0] beat);
    int index;
    index = stream_total[stream];
    if (index >= MAX_BEATS || stream_open[stream] >= MAX_EVENTS) begin
      fail("strip stream longer than the bench holds");
    end
    if (stream == STREAM_X) begin
      u_source_x.words[index] = {beat[8], patterns[beat[7:0]]};
    end else begin
      u_source_y.words[index] = {beat[8], patterns[beat[7:0]]};
    end
    if (stream_beat[stream] == 0) begin
      event_start[stream][stream_open[stream]] = index;
      stream_open[stream] = stream_open[stream] + 1;
    end
    if (beat[8] || stream_beat[stream] == 15) begin
      event_end[stream][stream_events[stream]] = index + 1;
      stream_events[stream] = stream_events[stream] + 1;
      stream_beat[stream]   = 0;
    end else begin
      stream_beat[stream] = stream_beat[stream] + 1;
    end
    stream_total[stream] = index + 1;
  endtask

  task automatic add_cluster(input logic [63:0] word);
    int index;
    index = stream_total[STREAM_C];
    if (index >= MAX_WORDS || stream_open[STREAM_C] >= MAX_EVENTS) begin
      fail("cluster stream longer than the bench holds");
    end
    u_source_c.words[index] = word;
    if (stream_beat[STREAM_C] == 0) begin
      event_start[STREAM_C][stream_open[STREAM_C]] = index;
      stream_open[STREAM_C] = stream_open[STREAM_C] + 1;
    end
    if (word[CLUS_LAST]) begin
      event_end[STREAM_C][stream_events[STREAM_C]] = index + 1;
      stream_events[STREAM_C] = stream_events[STREAM_C] + 1;
      stream_beat[STREAM_C]   = 0;
    end else begin
      stream_beat[STREAM_C] = stream_beat[STREAM_C] + 1;
    end
    stream_total[STREAM_C] = index + 1;
  endtask

  // Appends a generated segment to the streams and to the expected results
  task automatic load_segment(input string name);
    load_name     = name;
    load_requests = load_requests + 1;
    wait (load_done == load_requests);
  endtask

  initial begin
    forever begin
      wait (load_requests != load_done);
      load_body(load_name);
      load_done = load_done + 1;
    end
  end

  task automatic load_body(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};

    meta[0] = 32'hDEAD_BEEF;
    $readmemh({directory, "meta.hex"}, meta);
    if (meta[0] === 32'hDEAD_BEEF) begin
      fail({"cannot read ", directory, "meta.hex"});
    end
    if (meta[0] != NUM_PHOTONS) begin
      fail($sformatf("%s was generated for NUM_PHOTONS = %0d, the package has %0d", name, meta[0],
                     NUM_PHOTONS));
    end
    if (meta[1] != events_since_reset() + (expected_count - received_count)) begin
      fail($sformatf("%s starts at event %0d, the bench is at event %0d", name, meta[1],
                     events_since_reset() + (expected_count - received_count)));
    end
    if (meta[5] > MAX_TRIGGERS - expected_count) begin
      fail("more trigger words than the bench holds");
    end

    $readmemh({directory, "patterns.hex"}, patterns, 0, meta[15] - 1);
    $readmemh({directory, "strip_x.hex"}, beat_file, 0, meta[2] - 1);
    for (int n = 0; n < meta[2]; n++) begin
      add_beat(STREAM_X, beat_file[n]);
    end
    $readmemh({directory, "strip_y.hex"}, beat_file, 0, meta[3] - 1);
    for (int n = 0; n < meta[3]; n++) begin
      add_beat(STREAM_Y, beat_file[n]);
    end
    $readmemh({directory, "clus.hex"}, cluster_file, 0, meta[4] - 1);
    for (int n = 0; n < meta[4]; n++) begin
      add_cluster(cluster_file[n]);
    end
    u_source_x.count = stream_total[STREAM_X];
    u_source_y.count = stream_total[STREAM_Y];
    u_source_c.count = stream_total[STREAM_C];

    if (meta[16] != 0) begin
      $readmemh({directory, "sram.hex"}, sram_file);
    end else begin
      $readmemh("tests/cases/calibration/sram.hex", sram_file);
    end
    if (meta[5] > 0) begin
      $readmemh({directory, "trig.hex"}, trig_file, 0, meta[5] - 1);
    end
    for (int n = 0; n < meta[5]; n++) begin
      expected[expected_count + n] = trig_file[n];
    end
    expected_count = expected_count + meta[5];

    threshold_value  = meta[6];
    window_value     = meta[7];
    mass_ref_value   = meta[8];
    expect_framing_x = expect_framing_x + meta[9][15:0];
    expect_framing_y = expect_framing_y + meta[10][15:0];
    expect_mismatch  = expect_mismatch + meta[11][15:0];
    expect_overflow  = expect_overflow + meta[12][15:0];
    expect_nopeak    = expect_nopeak + meta[13][15:0];
    expect_sticky    = expect_sticky | meta[14][5:0];
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Accesses run in the master's own process, which also checks expectations
  task automatic axi_request(
    input bit          do_write,
    input logic [12:0] write_address,
    input logic [31:0] write_data,
    input logic [3:0]  write_strobe,
    input int          aw_delay,
    input int          w_delay,
    input bit          do_read,
    input logic [12:0] read_address,
    input bit          check_write,
    input logic [1:0]  expected_write,
    input bit          check_read,
    input logic [1:0]  expected_read,
    input logic [31:0] expected_data,
    input string       what
  );
    u_axi.request_write         = do_write;
    u_axi.request_write_address = write_address;
    u_axi.request_write_data    = write_data;
    u_axi.request_strobe        = write_strobe;
    u_axi.request_aw_delay      = aw_delay;
    u_axi.request_w_delay       = w_delay;
    u_axi.request_read          = do_read;
    u_axi.request_read_address  = read_address;
    u_axi.check_write           = check_write;
    u_axi.expected_write        = expected_write;
    u_axi.check_read            = check_read;
    u_axi.expected_read         = expected_read;
    u_axi.expected_data         = expected_data;
    u_axi.what                  = what;
    u_axi.requests              = u_axi.requests + 1;
    wait (u_axi.completions == u_axi.requests);
  endtask

  task automatic axi_access(
    input  bit          do_write,
    input  logic [12:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  int          aw_delay,
    input  int          w_delay,
    input  bit          do_read,
    input  logic [12:0] read_address,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_data
  );
    axi_request(do_write, write_address, write_data, write_strobe, aw_delay, w_delay, do_read,
                read_address, 1'b0, OKAY, 1'b0, OKAY, '0, "");
    write_response = u_axi.write_response;
    read_response  = u_axi.read_response;
    read_data      = u_axi.read_data;
  endtask

  task automatic axi_write(
    input  logic [12:0] address,
    input  logic [31:0] data,
    output logic [1:0]  response
  );
    axi_request(1'b1, address, data, 4'hF, 0, 0, 1'b0, '0, 1'b0, OKAY, 1'b0, OKAY, '0, "");
    response = u_axi.write_response;
  endtask

  task automatic axi_read(
    input  logic [12:0] address,
    output logic [31:0] data,
    output logic [1:0]  response
  );
    axi_request(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, address, 1'b0, OKAY, 1'b0, OKAY, '0, "");
    data     = u_axi.read_data;
    response = u_axi.read_response;
  endtask

  task automatic write_expect(
    input logic [12:0] address,
    input logic [31:0] data,
    input logic [1:0]  expected_response,
    input string       what
  );
    axi_request(1'b1, address, data, 4'hF, 0, 0, 1'b0, '0, 1'b1, expected_response, 1'b0, OKAY,
                '0, what);
  endtask

  task automatic read_expect(
    input logic [12:0] address,
    input logic [31:0] expected_data,
    input logic [1:0]  expected_response,
    input string       what
  );
    axi_request(1'b0, '0, '0, 4'h0, 0, 0, 1'b1, address, 1'b0, OKAY, 1'b1, expected_response,
                expected_data, what);
  endtask

  task automatic read_okay(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read 0x%04h answered %s", address, response_name(response)));
    end
  endtask

  function automatic logic [12:0] sram_address(input int word);
    return SRAM_BASE + 13'(4 * word);
  endfunction

  task automatic set_run(input bit run);
    write_expect(CONTROL, {31'b0, run}, OKAY, "CONTROL");
  endtask

  // Polls STATUS, which reads SLVERR while the compute domain is in reset
  task automatic wait_drained(input int timeout_cycles = 6000);
    drain_timeout  = timeout_cycles;
    drain_requests = drain_requests + 1;
    wait (drain_done == drain_requests);
  endtask

  initial begin
    forever begin
      wait (drain_requests != drain_done);
      drain_body(drain_timeout);
      drain_done = drain_done + 1;
    end
  end

  task automatic drain_body(input int timeout_cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          start;
    start = cycle;
    forever begin
      axi_read(STATUS, data, response);
      if (response == OKAY && data[0]) begin
        break;
      end
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("STATUS read answered %s", response_name(response)));
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("not drained %0d cycles after run fell (STATUS 0x%08h, %0d of %0d trigger words)",
                       timeout_cycles, data, received_count, expected_count));
      end
      axi_wait(2);
    end
  endtask

  task automatic program_sram();
    for (int word = 0; word < 1024; word++) begin
      if (!shadow_known[word] || shadow[word] !== sram_file[word]) begin
        write_expect(sram_address(word), sram_file[word], OKAY, "SRAM programming");
        shadow[word]       = sram_file[word];
        shadow_known[word] = 1'b1;
      end
    end
  endtask

  task automatic configure();
    write_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD");
    write_expect(WINDOW, window_value, OKAY, "WINDOW");
    write_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF");
  endtask

  // Register checks run as loops over a table, to keep the bench small
  logic [12:0]  check_address [$];
  logic [31:0]  check_value   [$];

  task automatic check_table(input string what);
    for (int n = 0; n < check_address.size(); n++) begin
      read_expect(check_address[n], check_value[n], OKAY, what);
    end
  endtask

  task automatic check_registers();
    check_address = '{EVENT_COUNT, FRAMING_COUNT, MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT,
                      STATUS};
    check_value   = '{32'(16'(events_since_reset())), {expect_framing_y, expect_framing_x},
                      {16'b0, expect_mismatch}, {16'b0, expect_overflow}, {16'b0, expect_nopeak},
                      {26'b0, expect_sticky[5:1], 1'b1}};
    check_table("register against the model");
  endtask

  task automatic check_reset_values();
    check_address = '{CONTROL, STATUS, THRESHOLD, WINDOW, MASS_REF, EVENT_COUNT, FRAMING_COUNT,
                      MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT};
    check_value   = '{32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    check_table("reset value");
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  task automatic power_on();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    clk_wait(1);
    forget_streams();
    clk_wait(19);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    axi_wait(1);
  endtask

  task automatic start_segment(input int gap_percent);
    wait_drained();
    program_sram();
    configure();
    set_run(1'b1);
    set_gaps(gap_percent);
    release_streams();
  endtask

  task automatic wait_events(input int events, input int timeout_cycles = 40000);
    int start;
    start = cycle;
    while (events_since_reset() < events) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d of %0d trigger words after %0d cycles", events_since_reset(),
                       events, timeout_cycles));
      end
      clk_wait(1);
    end
  endtask

  // Waits for every expected word, then for long enough to see an extra one
  task automatic wait_triggers();
    wait_events(events_since_reset() + (expected_count - received_count),
                200 * (expected_count - received_count) + 5000);
    clk_wait(200);
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int timeout_cycles = 20000);
    int start;
    start         = cycle;
    last_activity = cycle;
    while (cycle - last_activity < quiet_cycles) begin
      if (cycle - start > timeout_cycles) begin
        fail("traffic did not settle");
      end
      clk_wait(1);
    end
  endtask

  // Once drained, every input has passed exactly the events that were sent,
  // and at most two more words wait in each skid buffer.
  task automatic check_stop_point(input string what);
    int events;
    events = events_since_reset();
    for (int stream = 0; stream < streams; stream++) begin
      if (accepted(stream) < boundary(stream, events) || accepted(stream) > boundary(stream, events) + 2) begin
        fail($sformatf("%s: drained after %0d events, but input %0d took %0d words (event %0d starts at word %0d)",
                       what, events, stream, accepted(stream), events, boundary(stream, events)));
      end
    end
  endtask

  task automatic stop_and_check();
    set_run(1'b0);
    wait_drained();
    check_stop_point("end of segment");
    check_registers();
  endtask

  task automatic pulse_axi_reset(input int cycles);
    axi_rst_n = 1'b0;
    axi_wait(cycles);
    axi_rst_n = 1'b1;
  endtask

  // rst_n for a number of cycles, with the next segment loaded meanwhile
  task automatic pulse_reset(input int cycles, input string next_segment, input bit with_axi);
    rst_n = 1'b0;
    if (with_axi) begin
      axi_rst_n = 1'b0;
    end
    clk_wait(1);
    forget_streams();
    if (next_segment != "") begin
      load_segment(next_segment);
      release_streams();
    end
    clk_wait(cycles - 1);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Asserts the resets a given number of cycles after the next access is handed over
  task automatic inject_reset(
    input int handoffs_before,
    input int offset,
    input bit compute,
    input bit axi
  );
    while (u_axi.handoffs == handoffs_before) begin
      @(negedge clk);
    end
    if (compute) begin
      repeat (offset) begin
        @(posedge clk);
        @(negedge clk);
      end
    end else begin
      repeat (offset) begin
        @(posedge axi_clk);
        @(negedge clk);
      end
    end
    fork
      if (compute) begin
        rst_n = 1'b0;
        clk_wait(1);
        forget_streams();
        clk_wait(15);
        rst_n = 1'b1;
      end
      if (axi) begin
        axi_rst_n = 1'b0;
        axi_wait(8);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload(input string name);
    int   from;
    int   events;
    real  interval;
    string figure;

    power_on();
    load_segment(name);
    start_segment(0);
    wait_triggers();

    // Steady state from the ninth event to the last
    events = x_events_seen;
    from   = 8;
    if (events != stream_events[STREAM_X] || events < from + 100) begin
      fail($sformatf("%0d events seen at the strip X input, %0d sent", events,
                     stream_events[STREAM_X]));
    end
    interval = real'(first_beat_cycle[events-1] - first_beat_cycle[from]) / real'(events - 1 - from);
    figure   = $sformatf("%0.2f", interval);
    $display("FIGURE event_interval_cycles %s", figure);
    if (figure != "16.00") begin
      fail($sformatf("event interval %s cycles, not 16.00", figure));
    end

    stop_and_check();
  endtask

  task automatic run_segments(input string names [$], input int gap_percent);
    foreach (names[n]) begin
      load_segment(names[n]);
      start_segment(gap_percent);
      wait_triggers();
      stop_and_check();
    end
  endtask

  task automatic test_framing();
    power_on();
    run_segments('{"framing"}, 20);

    // Sticky framing bits clear one at a time
    if (expect_sticky[3:2] != 2'b11) begin
      fail("framing case does not set both framing bits");
    end
    write_expect(STATUS, 32'h4, OKAY, "STATUS W1C framing X");
    expect_sticky[2] = 1'b0;
    read_expect(STATUS, {26'b0, expect_sticky[5:1], 1'b1}, OKAY, "STATUS after W1C framing X");
    write_expect(STATUS, 32'h8, OKAY, "STATUS W1C framing Y");
    expect_sticky[3] = 1'b0;
    check_registers();
  endtask

  task automatic test_stalls();
    power_on();
    load_segment("mixed");
    u_axi.ready_gap_percent = 30;
    start_segment(30);

    // Stop and restart at random points of the traffic
    for (int stop = 0; stop < 8 && received_count < expected_count; stop++) begin
      int word;
      clk_wait(random_between(150, 600));
      set_run(1'b0);
      wait_drained();
      check_stop_point($sformatf("random stop %0d", stop));
      word = random_between(0, 1023);
      read_expect(sram_address(word), shadow[word], OKAY, "SRAM while stopped");
      write_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD while stopped");
      set_run(1'b1);
    end

    wait_triggers();
    stop_and_check();
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone
  // --------------------------------------------------------------------------

  task automatic test_rst_alone();
    logic [1:0]  response;

    power_on();
    load_segment("reset_pre");
    start_segment(10);
    wait_events(12);
    clk_wait(random_between(0, 15));

    // rst_n in mid-traffic, with the senders restarting at event 0
    rst_n = 1'b0;
    clk_wait(1);
    forget_streams();
    load_segment("reset_post");
    set_gaps(0);
    release_streams();
    clk_wait(7);

    // The compute domain answers SLVERR while it is in reset
    read_expect(CONTROL, 32'h0, SLVERR, "CONTROL during rst_n");
    read_expect(EVENT_COUNT, 32'h0, SLVERR, "EVENT_COUNT during rst_n");
    read_expect(sram_address(7), 32'h0, SLVERR, "SRAM read during rst_n");
    write_expect(THRESHOLD, 32'h0001_0001, SLVERR, "THRESHOLD during rst_n");
    write_expect(CONTROL, 32'h1, SLVERR, "CONTROL during rst_n");
    write_expect(sram_address(7), ~shadow[7], SLVERR, "SRAM write during rst_n");

    // Release on an axi_clk edge, then an access in the first cycle after it
    axi_wait(1);
    rst_n = 1'b1;
    axi_wait(1);
    axi_write(THRESHOLD, threshold_value, response);
    if (response != OKAY && response != SLVERR) begin
      fail($sformatf("THRESHOLD write right after rst_n answered %s", response_name(response)));
    end
    wait_drained();
    read_expect(THRESHOLD, response == OKAY ? threshold_value : 32'h0, OKAY,
                $sformatf("THRESHOLD after a write answered %s", response_name(response)));
    $display("first strip_x_ready %0d cycles after rst_n release, write right after release %s",
             first_ready, response_name(response));
    write_expect(THRESHOLD, 32'h0, OKAY, "THRESHOLD back to its reset value");
    check_reset_values();
    read_expect(sram_address(7), shadow[7], OKAY, "SRAM word after SLVERR write");

    // Results after the restart, from the beats waiting since the first ready
    start_segment(0);
    wait_triggers();
    stop_and_check();

    // A cluster sender that keeps counting events across rst_n
    pulse_reset(16, "reset_continue", 1'b0);
    axi_wait(1);
    start_segment(10);
    wait_triggers();
    stop_and_check();
    if (!expect_sticky[1] || expect_mismatch == 0) begin
      fail("continuing cluster stream was expected to mismatch");
    end
  endtask

  // --------------------------------------------------------------------------
  // axi_rst_n alone
  // --------------------------------------------------------------------------

  task automatic test_axi_rst_alone();
    string       outcome;
    logic [1:0]  response;
    logic [1:0]  unused_response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          handed;
    int          word;
    int          other;

    power_on();
    load_segment("mixed");
    start_segment(10);

    // Traffic keeps flowing through resets of the AXI4-Lite engine
    for (int n = 0; n < 4; n++) begin
      clk_wait(random_between(100, 300));
      axi_wait(1);
      pulse_axi_reset(8 + n);
      axi_wait(1);
      if (n % 2 == 0) begin
        read_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD in the first cycle after axi_rst_n");
      end else begin
        write_expect(CONTROL, 32'h1, OKAY, "CONTROL in the first cycle after axi_rst_n");
      end
    end
    wait_events(60);
    set_run(1'b0);
    wait_drained();
    check_stop_point("stop after axi_rst_n pulses");

    // axi_rst_n in each cycle after an access is handed over
    for (int offset = 0; offset < 6; offset++) begin
      old_value = mass_ref_value;
      new_value = {16'b0, mass_ref_value[15:0] ^ 16'h5A5A};
      handed    = u_axi.handoffs;
      fork
        axi_write(MASS_REF, new_value, response);
        inject_reset(handed, offset, 1'b0, 1'b1);
      join
      axi_wait(1);
      read_expect(THRESHOLD, threshold_value, OKAY,
                  $sformatf("first read after axi_rst_n at offset %0d of a write", offset));
      read_okay(MASS_REF, data);
      outcome = data === new_value ? "written" : "kept";
      $display("axi_rst_n at offset %0d: MASS_REF write answered %s, register %s", offset,
               response_name(response), outcome);
      if (data !== new_value && (data !== old_value || response == OKAY)) begin
        fail($sformatf("MASS_REF 0x%08h after a write of 0x%08h cut by axi_rst_n at offset %0d (%s)",
                       data, new_value, offset, response_name(response)));
      end
      write_expect(MASS_REF, old_value, OKAY, "MASS_REF restore");

      word  = offset;
      other = 512 + offset;
      handed = u_axi.handoffs;
      fork
        axi_read(sram_address(word), data, response);
        inject_reset(handed, offset, 1'b0, 1'b1);
      join
      axi_wait(1);
      read_expect(sram_address(other), shadow[other], OKAY,
                  $sformatf("first read after axi_rst_n at offset %0d of a read", offset));

      new_value = ~shadow[word];
      handed    = u_axi.handoffs;
      fork
        axi_write(sram_address(word), new_value, response);
        inject_reset(handed, offset, 1'b0, 1'b1);
      join
      axi_wait(1);
      read_okay(sram_address(word), data);
      outcome = data === new_value ? "written" : "kept";
      $display("axi_rst_n at offset %0d: SRAM write answered %s, word %s", offset,
               response_name(response), outcome);
      if (data !== new_value && (data !== shadow[word] || response == OKAY)) begin
        fail($sformatf("SRAM word %0d 0x%08h after a write of 0x%08h cut by axi_rst_n at offset %0d",
                       word, data, new_value, offset));
      end
      write_expect(sram_address(word), shadow[word], OKAY, "SRAM restore");
    end

    set_run(1'b1);
    wait_triggers();
    stop_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Both resets at their minimum length
  // --------------------------------------------------------------------------

  task automatic check_first_read(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (!((response == OKAY && data === value) || (response == SLVERR && data === '0))) begin
      fail($sformatf("%s: read 0x%04h gave 0x%08h %s, expected 0x%08h or SLVERR", what, address,
                     data, response_name(response), value));
    end
  endtask

  task automatic test_resets_min();
    bit          both;
    string       resets;
    string       outcome;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] new_value;
    int          handed;
    int          word;

    power_on();
    load_segment("reset_pre");
    start_segment(20);
    wait_events(6);
    clk_wait(random_between(0, 20));

    // Both resets together
    axi_wait(1);
    pulse_reset(16, "reset_post", 1'b1);
    axi_wait(1);
    check_first_read(CONTROL, 32'h0, "first access after both resets");
    wait_drained();
    check_reset_values();
    start_segment(20);
    wait_events(6);
    clk_wait(random_between(0, 20));

    // rst_n alone
    pulse_reset(16, "reset_pre", 1'b0);
    axi_wait(1);
    check_first_read(CONTROL, 32'h0, "first access after rst_n");
    wait_drained();
    check_reset_values();
    start_segment(20);
    wait_events(6);
    clk_wait(random_between(0, 20));

    // axi_rst_n alone
    axi_wait(1);
    pulse_axi_reset(8);
    axi_wait(1);
    read_expect(THRESHOLD, threshold_value, OKAY, "first access after axi_rst_n");
    wait_triggers();
    stop_and_check();

    // Resets in each cycle after an SRAM write is handed over
    for (int pass = 0; pass < 2; pass++) begin
      both = pass == 1;
      for (int offset = 0; offset < 8; offset++) begin
        word      = 256 + offset;
        new_value = ~shadow[word];
        handed    = u_axi.handoffs;
        fork
          axi_write(sram_address(word), new_value, response);
          inject_reset(handed, offset, 1'b1, both);
        join
        if (!both && response != OKAY && response != SLVERR) begin
          fail($sformatf("SRAM write cut by rst_n at offset %0d answered %s", offset,
                         response_name(response)));
        end
        axi_wait(1);
        check_first_read(sram_address(word + 8), shadow[word + 8],
                         $sformatf("first access after resets at offset %0d", offset));
        wait_drained();
        read_okay(sram_address(word), data);
        outcome = data === new_value ? "written" : "kept";
        resets  = both ? "both resets" : "rst_n";
        $display("%s at offset %0d: SRAM write answered %s, word %s", resets, offset,
                 response_name(response), outcome);
        if (!(data === new_value && response != SLVERR) && !(data === shadow[word] && response != OKAY)) begin
          fail($sformatf("SRAM word %0d 0x%08h after a write of 0x%08h answered %s, reset at offset %0d",
                         word, data, new_value, response_name(response), offset));
        end
        write_expect(sram_address(word), shadow[word], OKAY, "SRAM restore");
        check_reset_values();
      end
    end

    load_segment("reset_post");
    start_segment(20);
    wait_triggers();
    stop_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  task automatic settle_and_check(input string what);
    int fewest;
    wait_quiet(100);
    fewest = MAX_EVENTS;
    for (int stream = 0; stream < streams; stream++) begin
      fewest = completed(stream, accepted(stream)) < fewest ? completed(stream, accepted(stream)) : fewest;
    end
    if (events_since_reset() != fewest) begin
      fail($sformatf("%s: %0d trigger words with %0d events complete on every input", what,
                     events_since_reset(), fewest));
    end
  endtask

  task automatic drained_accesses(input int trial);
    int word;
    word = trial % 256;
    write_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD while drained");
    write_expect(sram_address(word), ~shadow[word], OKAY, "SRAM write while drained");
    read_expect(sram_address(word), ~shadow[word], OKAY, "SRAM read while drained");
    write_expect(sram_address(word), shadow[word], OKAY, "SRAM restore while drained");
    read_expect(sram_address(word), shadow[word], OKAY, "SRAM read back while drained");
  endtask

  task automatic test_run_stop();
    int base;
    int stop;
    int limit [3];

    power_on();
    load_segment("runctl");
    start_segment(0);
    for (int stream = 0; stream < streams; stream++) begin
      set_limit(stream, 0);
    end

    // Run cleared with X at beat b of event k, Y mid-way through k-2, and the
    // clusters of k+1 already sent
    base = 4;
    for (int beat = 0; beat < 16; beat++) begin
      if (base + 4 >= stream_events[STREAM_C]) begin
        fail("run control case too short");
      end
      limit[STREAM_X] = boundary(STREAM_X, base) + beat;
      limit[STREAM_Y] = boundary(STREAM_Y, base - 2) + 3 + (5 * beat) % 13;
      limit[STREAM_C] = boundary(STREAM_C, base + 2) + (beat % 2) * 2;
      for (int stream = 0; stream < streams; stream++) begin
        set_limit(stream, limit[stream]);
      end
      settle_and_check($sformatf("before stop at beat %0d", beat));
      for (int stream = 0; stream < streams; stream++) begin
        if (accepted(stream) != limit[stream]) begin
          fail($sformatf("input %0d held at word %0d of %0d before the stop at beat %0d", stream,
                         accepted(stream), limit[stream], beat));
        end
      end

      stop = 0;
      for (int stream = 0; stream < streams; stream++) begin
        stop = started(stream, accepted(stream)) > stop ? started(stream, accepted(stream)) : stop;
      end
      set_run(1'b0);
      release_streams();
      wait_drained();
      if (events_since_reset() != stop) begin
        fail($sformatf("stop at beat %0d: drained after %0d events, the highest started was %0d",
                       beat, events_since_reset(), stop));
      end
      check_stop_point($sformatf("stop at beat %0d", beat));
      drained_accesses(beat);

      // Hold the senders where they stand until the next stop point is set
      for (int stream = 0; stream < streams; stream++) begin
        set_limit(stream, accepted(stream));
      end
      set_run(1'b1);
      base = stop + 2;
    end

    // Run cleared at an event boundary with beat 0 of event k waiting in the
    // skid buffer of plane X, which is three events ahead
    base = base + 2;
    limit[STREAM_X] = boundary(STREAM_X, base) + 1;
    limit[STREAM_Y] = boundary(STREAM_Y, base - 3);
    limit[STREAM_C] = boundary(STREAM_C, base - 3);
    for (int stream = 0; stream < streams; stream++) begin
      set_limit(stream, limit[stream]);
    end
    settle_and_check("before the boundary stop");
    if (accepted(STREAM_Y) != limit[STREAM_Y] || accepted(STREAM_C) != limit[STREAM_C]) begin
      fail("inputs Y and clusters held before the boundary stop");
    end
    set_run(1'b0);
    set_limit(STREAM_Y, stream_total[STREAM_Y]);
    set_limit(STREAM_C, stream_total[STREAM_C]);
    wait_drained();
    if (events_since_reset() != base) begin
      fail($sformatf("boundary stop: drained after %0d events, expected %0d", events_since_reset(),
                     base));
    end
    check_stop_point("boundary stop");
    $display("boundary stop at event %0d: plane X holds %0d word(s) of the next event", base,
             accepted(STREAM_X) - boundary(STREAM_X, base));
    drained_accesses(16);
    set_run(1'b1);
    release_streams();

    wait_triggers();
    stop_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Sustained backlog
  // --------------------------------------------------------------------------

  // Records of the event being generated
  int           record_x       [NUM_PHOTONS];
  int           record_y       [NUM_PHOTONS];
  int           record_energy  [NUM_PHOTONS];

  function automatic int calibrated(input logic [15:0] energy, input logic [31:0] gain_word);
    logic [31:0] product;
    product = energy > gain_word[15:0] ? 32'(energy - gain_word[15:0]) * 32'(gain_word[31:16]) : '0;
    return product[31:12] > 20'hFFFF ? 32'hFFFF : int'(product[31:12]);
  endfunction

  function automatic int floor_root(input longint value);
    longint root;
    longint trial;
    root = 0;
    for (int b = 15; b >= 0; b--) begin
      trial = root + (longint'(1) << b);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return int'(root);
  endfunction

  function automatic int pair_mass(input int first, input int second);
    longint dx;
    longint dy;
    longint r2t;
    longint eet;
    dx  = longint'(record_x[first]) - longint'(record_x[second]);
    dy  = longint'(record_y[first]) - longint'(record_y[second]);
    r2t = (dx * dx + dy * dy) >> 9;
    eet = (longint'(record_energy[first]) * longint'(record_energy[second])) >> 8;
    return floor_root((r2t * eet) >> 16);
  endfunction

  // Best four of every pair in pair order, so that an equal distance keeps
  // the lower pair number
  function automatic logic [127:0] peak_event_word(input int number, input int photons);
    logic [127:0] word;
    int           reference;
    int           mass;
    int           distance;
    int           position;
    int           kept;
    int           best_mass     [LIST_ENTRIES];
    int           best_distance [LIST_ENTRIES];
    int           best_first    [LIST_ENTRIES];
    int           best_second   [LIST_ENTRIES];

    reference = int'(mass_ref_value[15:0]);
    kept      = 0;
    for (int i = 0; i < photons; i++) begin
      for (int j = i + 1; j < photons; j++) begin
        mass     = pair_mass(i, j);
        distance = mass > reference ? mass - reference : reference - mass;
        position = kept;
        while (position > 0 && distance < best_distance[position - 1]) begin
          position = position - 1;
        end
        if (position < LIST_ENTRIES) begin
          for (int k = LIST_ENTRIES - 1; k > position; k--) begin
            best_mass[k]     = best_mass[k - 1];
            best_distance[k] = best_distance[k - 1];
            best_first[k]    = best_first[k - 1];
            best_second[k]   = best_second[k - 1];
          end
          best_mass[position]     = mass;
          best_distance[position] = distance;
          best_first[position]    = i;
          best_second[position]   = j;
          kept = kept < LIST_ENTRIES ? kept + 1 : kept;
        end
      end
    end

    word          = '0;
    word[127:112] = 16'(number);
    word[111:107] = 5'(photons);
    word[106:104] = 3'(kept);
    for (int k = 0; k < kept; k++) begin
      word[25*k +: 25] = {1'b1, 4'(best_first[k]), 4'(best_second[k]), 16'(best_mass[k])};
    end
    return word;
  endfunction

  // Amplitude 500 on the even strips that a pattern's bits name, so that
  // every marked strip is a peak whatever the others hold
  task automatic prepare_peak_segment();
    $readmemh("tests/cases/calibration/sram.hex", sram_file);
    threshold_value = 32'h0064_0064;
    window_value    = 32'h0;
    mass_ref_value  = 32'h0;
    for (int pattern = 0; pattern < 256; pattern++) begin
      patterns[pattern] = '0;
      for (int s = 0; s < 8; s++) begin
        if (pattern[s]) begin
          patterns[pattern][20*s +: AMP_BITS] = 10'd500;
        end
      end
    end
  endtask

  // Each cluster sits on a peak of both planes and becomes a record
  task automatic add_peak_event(input int clusters);
    int           number;
    int           strip_x;
    int           strip_y;
    int           channel;
    logic [15:0]  energy;
    logic [63:0]  word;
    logic [255:0] peaks_x;
    logic [255:0] peaks_y;
    logic [7:0]   pattern_x;
    logic [7:0]   pattern_y;

    if (clusters > NUM_PHOTONS || expected_count >= MAX_TRIGGERS) begin
      fail("generated event does not fit the bench");
    end
    number  = expected_count - reset_base;
    peaks_x = '0;
    peaks_y = '0;

    for (int c = 0; c < clusters; c++) begin
      strip_x          = 2 * random_between(0, STRIPS / 2 - 1);
      strip_y          = 2 * random_between(0, STRIPS / 2 - 1);
      channel          = random_between(0, 511);
      energy           = 16'(random_between(0, 32767));
      peaks_x[strip_x] = 1'b1;
      peaks_y[strip_y] = 1'b1;
      record_x[c]      = int'($signed(sram_file[strip_x][15:0]));
      record_y[c]      = int'($signed(sram_file[256 + strip_y][15:0]));
      record_energy[c] = calibrated(energy, sram_file[512 + channel]);

      word                                  = '0;
      word[CLUS_CHANNEL_HI:CLUS_CHANNEL_LO] = 9'(channel);
      word[CLUS_ENERGY_HI:CLUS_ENERGY_LO]   = energy;
      word[CLUS_X_HI:CLUS_X_LO]             = 8'(strip_x);
      word[CLUS_Y_HI:CLUS_Y_LO]             = 8'(strip_y);
      word[CLUS_EVENT_HI:CLUS_EVENT_LO]     = 8'(number);
      word[CLUS_LAST]                       = c == clusters - 1;
      add_cluster(word);
    end
    if (clusters == 0) begin
      word                              = '0;
      word[CLUS_EVENT_HI:CLUS_EVENT_LO] = 8'(number);
      word[CLUS_LAST]                   = 1'b1;
      word[CLUS_EMPTY]                  = 1'b1;
      add_cluster(word);
    end

    for (int beat = 0; beat < BEATS; beat++) begin
      for (int s = 0; s < 8; s++) begin
        pattern_x[s] = peaks_x[16*beat + 2*s];
        pattern_y[s] = peaks_y[16*beat + 2*s];
      end
      add_beat(STREAM_X, {beat == BEATS - 1, pattern_x});
      add_beat(STREAM_Y, {beat == BEATS - 1, pattern_y});
    end

    expected[expected_count] = peak_event_word(number, clusters);
    expected_count = expected_count + 1;
  endtask

  // Sources without gaps, so every input is valid in every cycle
  task automatic start_peak_segment();
    u_source_x.count = stream_total[STREAM_X];
    u_source_y.count = stream_total[STREAM_Y];
    u_source_c.count = stream_total[STREAM_C];
    start_segment(0);
  endtask

  // Timing misses are collected and reported at the end, so that one run
  // shows the burst gaps and the long-run interval together.
  task automatic test_backlog();
    localparam int INTERVAL = 16;
    int    bursts [14] = '{16, 16, 16, 16, 1, 0, 1, 0, 15, 15, 16, 16, 16, 16};
    int    sizes  [5]  = '{0, 1, 2, 15, 16};
    int    misses;
    int    events;
    int    from;
    int    gap;
    int    largest;
    int    smallest;
    int    held_x;
    int    held_y;
    real   interval;
    string figure;

    // The watchdog counts from time 0, and this test can follow another
    watchdog_cycles = cycle + 120000;
    misses          = 0;

    // Bursts through the cluster buffer. The sequence opens with full events,
    // which the broadcaster paces from event 0, so every gap is checked.
    power_on();
    prepare_peak_segment();
    foreach (bursts[n]) begin
      add_peak_event(bursts[n]);
    end
    start_peak_segment();
    wait_triggers();
    for (int n = 1; n < $size(bursts); n++) begin
      gap = trigger_cycle[reset_base + n] - trigger_cycle[reset_base + n - 1];
      $display("burst sequence: event %0d (%0d clusters) %0d cycles after event %0d", n,
               bursts[n], gap, n - 1);
      if (gap != INTERVAL) begin
        $display("  miss: event %0d came %0d cycles after event %0d, not %0d", n, gap, n - 1,
                 INTERVAL);
        misses = misses + 1;
      end
    end
    stop_and_check();

    // Long run of event sizes at both ends of the range
    power_on();
    prepare_peak_segment();

    // Reseeded so that the draw is the same alone or after another test
    void'($urandom(seed));
    for (int n = 0; n < 2400; n++) begin
      add_peak_event(sizes[random_between(0, 4)]);
    end
    start_peak_segment();

    // Holds counted once both planes have taken a beat
    while (accepted(STREAM_X) == 0 || accepted(STREAM_Y) == 0) begin
      clk_wait(1);
    end
    held_x = strip_x_held;
    held_y = strip_y_held;
    wait_triggers();
    held_x = strip_x_held - held_x;
    held_y = strip_y_held - held_y;

    // An event without clusters that opens the run ends as soon as its maps
    // do, ahead of the broadcaster's pace, so the interval is taken from the
    // ninth trigger word to the last.
    events   = expected_count - reset_base;
    from     = 8;
    largest  = 0;
    smallest = 32'h7FFF_FFFF;
    for (int n = from + 1; n < events; n++) begin
      gap      = trigger_cycle[reset_base + n] - trigger_cycle[reset_base + n - 1];
      largest  = gap > largest ? gap : largest;
      smallest = gap < smallest ? gap : smallest;
    end
    interval = real'(trigger_cycle[reset_base + events - 1] - trigger_cycle[reset_base + from])
               / real'(events - 1 - from);
    figure   = $sformatf("%0.2f", interval);
    $display("FIGURE event_interval_cycles %s", figure);
    $display("long run: %0d events, %0.4f cycles per event, gaps %0d to %0d cycles", events,
             interval, smallest, largest);
    $display("long run: strip X held %0d cycles, strip Y held %0d cycles", held_x, held_y);
    if (interval > real'(INTERVAL) || largest > INTERVAL || smallest < INTERVAL) begin
      $display("  miss: long-run interval %0.4f cycles, gaps %0d to %0d", interval, smallest,
               largest);
      misses = misses + 1;
    end
    if (held_x != 0 || held_y != 0) begin
      $display("  miss: strip input held under a sustained load");
      misses = misses + 1;
    end
    stop_and_check();

    if (misses != 0) begin
      fail($sformatf("%0d event interval misses under a backlog", misses));
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------

  task automatic test_axi();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [31:0] value;
    logic [12:0] unmapped [$];
    logic [12:0] unaligned [$];
    logic [12:0] counters [$];
    logic [3:0]  strobes [$];
    int          snapshot;

    power_on();
    wait_drained();
    check_reset_values();

    // Calibration SRAMs, written and read back whole
    load_segment("axi");
    program_sram();
    for (int word = 0; word < 1024; word++) begin
      read_expect(sram_address(word), shadow[word], OKAY, "SRAM read back");
    end

    // Unmapped and unaligned addresses
    unmapped  = '{13'h014, 13'h018, 13'h01C, 13'h034, 13'h040, 13'h0FC, 13'h100, 13'h800, 13'hFFC};
    unaligned = '{13'h001, 13'h002, 13'h003, 13'h00A, 13'h1001, 13'h1402, 13'h1C03};
    foreach (unmapped[n]) begin
      read_expect(unmapped[n], 32'h0, SLVERR, "unmapped read");
      write_expect(unmapped[n], 32'hFFFF_FFFF, SLVERR, "unmapped write");
    end
    foreach (unaligned[n]) begin
      read_expect(unaligned[n], 32'h0, SLVERR, "unaligned read");
      write_expect(unaligned[n], 32'hFFFF_FFFF, SLVERR, "unaligned write");
    end
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL after unaligned write");
    read_expect(THRESHOLD, 32'h0, OKAY, "THRESHOLD after unaligned write");
    read_expect(sram_address(0), shadow[0], OKAY, "SRAM word 0 after unaligned write");
    read_expect(sram_address(256), shadow[256], OKAY, "SRAM word 256 after unaligned write");
    read_expect(sram_address(768), shadow[768], OKAY, "SRAM word 768 after unaligned write");

    // Bits that are not named
    write_expect(THRESHOLD, 32'hFFFF_FFFF, OKAY, "THRESHOLD all ones");
    read_expect(THRESHOLD, 32'h03FF_03FF, OKAY, "THRESHOLD mask");
    write_expect(WINDOW, 32'hFFFF_FFFF, OKAY, "WINDOW all ones");
    read_expect(WINDOW, 32'h000F_000F, OKAY, "WINDOW mask");
    write_expect(MASS_REF, 32'hFFFF_FFFF, OKAY, "MASS_REF all ones");
    read_expect(MASS_REF, 32'h0000_FFFF, OKAY, "MASS_REF mask");
    write_expect(CONTROL, 32'hFFFF_FFFE, OKAY, "CONTROL without run");
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL mask");
    write_expect(STATUS, 32'hFFFF_FFC1, OKAY, "STATUS unnamed bits");
    read_expect(STATUS, 32'h1, OKAY, "STATUS after unnamed bits");

    // Partial strobes
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    foreach (strobes[n]) begin
      axi_access(1'b1, CONTROL, 32'h1, strobes[n], 0, 0, 1'b0, '0, write_response,
                   read_response, data);
      if (write_response != SLVERR) begin
        fail($sformatf("CONTROL write with strobe %h answered %s", strobes[n],
                       response_name(write_response)));
      end
      axi_access(1'b1, THRESHOLD, 32'h0000_0155, strobes[n], 0, 0, 1'b0, '0, write_response,
                   read_response, data);
      if (write_response != SLVERR) begin
        fail($sformatf("THRESHOLD write with strobe %h answered %s", strobes[n],
                       response_name(write_response)));
      end
      axi_access(1'b1, sram_address(3), ~shadow[3], strobes[n], 0, 0, 1'b0, '0, write_response,
                   read_response, data);
      if (write_response != SLVERR) begin
        fail($sformatf("SRAM write with strobe %h answered %s", strobes[n],
                       response_name(write_response)));
      end
    end
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL after partial strobes");
    read_expect(THRESHOLD, 32'h03FF_03FF, OKAY, "THRESHOLD after partial strobes");
    read_expect(sram_address(3), shadow[3], OKAY, "SRAM after partial strobes");

    // Read-only registers
    counters = '{EVENT_COUNT, FRAMING_COUNT, MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT};
    foreach (counters[n]) begin
      write_expect(counters[n], 32'h0000_1234, SLVERR, "RO write");
      read_expect(counters[n], 32'h0, OKAY, "RO after write");
    end

    // Write address and data apart, in either order
    for (int delay = 1; delay <= 3; delay++) begin
      value = 32'h0000_0100 * delay + 32'h0002_0000 * delay + delay;
      axi_access(1'b1, THRESHOLD, value, 4'hF, 0, delay, 1'b0, '0, write_response,
                   read_response, data);
      if (write_response != OKAY) begin
        fail($sformatf("write with W %0d cycles after AW answered %s", delay,
                       response_name(write_response)));
      end
      read_expect(THRESHOLD, value & 32'h03FF_03FF, OKAY, "THRESHOLD after W late");
      axi_access(1'b1, sram_address(900 + delay), ~shadow[900 + delay], 4'hF, delay, 0, 1'b0,
                   '0, write_response, read_response, data);
      if (write_response != OKAY) begin
        fail($sformatf("write with AW %0d cycles after W answered %s", delay,
                       response_name(write_response)));
      end
      read_expect(sram_address(900 + delay), ~shadow[900 + delay], OKAY, "SRAM after AW late");
      write_expect(sram_address(900 + delay), shadow[900 + delay], OKAY, "SRAM restore");
    end

    // Read and write together: the write is served first
    axi_access(1'b1, MASS_REF, 32'h0000_3C3C, 4'hF, 0, 0, 1'b1, MASS_REF, write_response,
                 read_response, data);
    if (write_response != OKAY || read_response != OKAY || data != 32'h0000_3C3C) begin
      fail($sformatf("MASS_REF write and read together: %s, %s, 0x%08h",
                     response_name(write_response), response_name(read_response), data));
    end
    axi_access(1'b1, sram_address(600), ~shadow[600], 4'hF, 0, 0, 1'b1, sram_address(600),
                 write_response, read_response, data);
    if (write_response != OKAY || read_response != OKAY || data != ~shadow[600]) begin
      fail($sformatf("SRAM write and read together: %s, %s, 0x%08h",
                     response_name(write_response), response_name(read_response), data));
    end
    write_expect(sram_address(600), shadow[600], OKAY, "SRAM restore");

    // Running: CFG and SRAM accesses refused and harmless
    configure();
    set_run(1'b1);
    read_expect(STATUS, 32'h0, OKAY, "STATUS while running");
    write_expect(THRESHOLD, ~threshold_value, SLVERR, "THRESHOLD while running");
    write_expect(WINDOW, ~window_value, SLVERR, "WINDOW while running");
    write_expect(MASS_REF, ~mass_ref_value, SLVERR, "MASS_REF while running");
    read_expect(sram_address(10), 32'h0, SLVERR, "SRAM read while running");
    write_expect(sram_address(10), ~shadow[10], SLVERR, "SRAM write while running");
    read_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD kept while running");
    read_expect(WINDOW, window_value, OKAY, "WINDOW kept while running");
    read_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF kept while running");
    write_expect(CONTROL, 32'h1, OKAY, "CONTROL while running");

    set_gaps(10);
    release_streams();
    wait_events(8);

    // A CFG write right behind the stop must not slip in while events are in flight
    set_run(1'b0);
    axi_write(THRESHOLD, threshold_value ^ 32'h0001_0001, write_response);
    snapshot = received_count;
    wait_drained();
    if (write_response == OKAY) begin
      if (received_count != snapshot) begin
        fail("THRESHOLD write accepted while trigger words were still to come");
      end
      write_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD restore");
    end else if (write_response != SLVERR) begin
      fail($sformatf("THRESHOLD write behind the stop answered %s", response_name(write_response)));
    end
    read_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD after the write behind the stop");
    $display("THRESHOLD write right behind the stop answered %s", response_name(write_response));
    set_run(1'b1);

    wait_triggers();
    stop_and_check();

    // STATUS W1C, one bit at a time
    if (expect_sticky[5:1] != 5'h1F) begin
      fail("AXI case does not set every sticky bit");
    end
    write_expect(STATUS, 32'h0, OKAY, "STATUS write of zero");
    write_expect(STATUS, 32'h1, OKAY, "STATUS write of drained");
    read_expect(STATUS, 32'h3F, OKAY, "STATUS after writes without W1C bits");
    for (int bit_index = 1; bit_index <= 5; bit_index++) begin
      write_expect(STATUS, 32'h1 << bit_index, OKAY, "STATUS W1C");
      expect_sticky[bit_index] = 1'b0;
      read_expect(STATUS, {26'b0, expect_sticky[5:1], 1'b1}, OKAY,
                  $sformatf("STATUS after W1C of bit %0d", bit_index));
    end
    check_registers();

    // Every access is refused while the compute domain is in reset
    rst_n = 1'b0;
    clk_wait(1);
    forget_streams();
    clk_wait(7);
    read_expect(CONTROL, 32'h0, SLVERR, "CONTROL read during rst_n");
    read_expect(THRESHOLD, 32'h0, SLVERR, "THRESHOLD read during rst_n");
    read_expect(EVENT_COUNT, 32'h0, SLVERR, "EVENT_COUNT read during rst_n");
    read_expect(sram_address(20), 32'h0, SLVERR, "SRAM read during rst_n");
    write_expect(CONTROL, 32'h1, SLVERR, "CONTROL write during rst_n");
    write_expect(WINDOW, 32'h0003_0003, SLVERR, "WINDOW write during rst_n");
    write_expect(STATUS, 32'h3E, SLVERR, "STATUS write during rst_n");
    write_expect(sram_address(20), ~shadow[20], SLVERR, "SRAM write during rst_n");
    rst_n = 1'b1;
    wait_drained();
    check_reset_values();
    read_expect(sram_address(20), shadow[20], OKAY, "SRAM word kept through rst_n");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload("workload");
      "dense":         test_workload("dense");
      "formats":       begin
                         power_on();
                         run_segments('{"formats_0", "formats_1", "formats_2", "formats_3", "windows_0",
                                        "windows_1", "windows_2", "windows_3"}, 15);
                       end
      "framing":       test_framing();
      "boundaries":    begin
                         power_on();
                         run_segments('{"boundaries"}, 20);
                       end
      "pairs":         begin
                         power_on();
                         run_segments('{"one_tile", "products", "roots"}, 10);
                       end
      "backlog":       test_backlog();
      "stalls":        test_stalls();
      "rst_alone":     test_rst_alone();
      "axi_rst_alone": test_axi_rst_alone();
      "resets_min":    test_resets_min();
      "run_stop":      test_run_stop();
      "axi":           test_axi();
      default:         fail({"unknown test ", name});
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int word = 0; word < 1024; word++) begin
      shadow_known[word] = 1'b0;
      shadow[word]       = '0;
    end

    run_test(test_name);

    // A second test in the same run
    if ($value$plusargs("then=%s", test_name)) begin
      run_test(test_name);
    end

    if (received_count != expected_count) begin
      fail($sformatf("%0d of %0d trigger words received", received_count, expected_count));
    end
    $display("%0d trigger words checked in %0d cycles", received_count, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
