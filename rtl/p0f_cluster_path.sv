// ============================================================================
// p0f_cluster_path.sv: cluster input, bypass and cluster buffer
// ============================================================================

module p0f_cluster_path
  import p0f_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_hold,

  input  logic                          clus_valid,
  output logic                          clus_ready,
  input  logic [CLUS_BITS-1:0]          clus_data,

  input  logic                          allow,
  input  logic [1:0]                    done_count_x,
  input  logic [1:0]                    done_count_y,
  input  logic                          match_ready,

  output logic                          word_valid,
  output logic [CLUS_BITS-1:CLUS_EMPTY] word_data,

  output logic                          in_event,
  output logic                          event_done,
  output logic                          buffer_empty
);

  localparam int DEPTH     = 128;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = CLUS_BITS - CLUS_EMPTY;
  localparam int LAST_BIT  = CLUS_LAST - CLUS_EMPTY;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic                 held_valid;
  logic [WORD_BITS-1:0] held_data;
  logic                 take;
  logic                 pop;

  p0f_front_skid #(
    .WIDTH (WORD_BITS)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_hold (port_hold),
    .in_valid  (clus_valid),
    .in_ready  (clus_ready),
    .in_data   (clus_data[CLUS_BITS-1:CLUS_EMPTY]),
    .out_valid (held_valid),
    .out_take  (take),
    .out_data  (held_data)
  );

  assign pop = held_valid && take;

  // ---------------------------------------------------------------------------
  // Event readiness
  // ---------------------------------------------------------------------------
  // Every event before deliver_event_q has gone to the matcher. The peak
  // finders are never more than three events ahead of it, so two bits of
  // each count are enough to tell whether its maps are complete.
  logic [1:0] deliver_event_q;
  logic       maps_ready;

  assign maps_ready = (done_count_x != deliver_event_q) && (done_count_y != deliver_event_q);

  // ---------------------------------------------------------------------------
  // Buffer pointers
  // ---------------------------------------------------------------------------
  // read_ptr_q runs ahead of commit_ptr_q by the reads in flight. A word
  // that comes back when its maps are not complete is dropped with every
  // read behind it, and read_ptr_q returns to commit_ptr_q. While the
  // matcher cannot take a word whose maps are complete, the reads in flight
  // stall instead, so that a wait costs the drain that wait alone. The
  // macro's output is not held after an idle cycle, so a read in flight
  // reads its word again in every stalled cycle.
  logic [ADDR_BITS:0]   write_ptr_q;
  logic [ADDR_BITS:0]   read_ptr_q;
  logic [ADDR_BITS:0]   commit_ptr_q;
  logic                 read_valid_q;
  logic                 drain_valid_q;
  logic [WORD_BITS-1:0] drain_data_q;

  logic buffer_full;
  logic drain_hold;
  logic issue;
  logic squash;
  logic stall;
  logic reread;
  logic deliver_drain;
  logic bypass_ok;
  logic bypass;
  logic write;

  assign buffer_empty  = write_ptr_q == commit_ptr_q;
  assign buffer_full   = write_ptr_q == {!commit_ptr_q[ADDR_BITS], commit_ptr_q[ADDR_BITS-1:0]};
  assign drain_hold    = !buffer_empty && maps_ready;
  assign deliver_drain = drain_valid_q && maps_ready && match_ready;
  assign squash        = drain_valid_q && !maps_ready;
  assign stall         = drain_valid_q && maps_ready && !match_ready;
  assign reread        = stall && read_valid_q;
  assign issue         = drain_hold && match_ready && !squash && read_ptr_q != write_ptr_q;

  assign bypass_ok     = buffer_empty && maps_ready && match_ready;
  assign take          = allow && !drain_hold && (bypass_ok || (!(buffer_empty && maps_ready) && !buffer_full));
  assign bypass        = pop && bypass_ok;
  assign write         = pop && !bypass_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      commit_ptr_q    <= '0;
      read_valid_q    <= 1'b0;
      drain_valid_q   <= 1'b0;
      deliver_event_q <= 2'd0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (squash) begin
        read_ptr_q <= commit_ptr_q;
      end else if (issue) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (deliver_drain) begin
        commit_ptr_q <= commit_ptr_q + 1'b1;
      end
      if (!stall) begin
        read_valid_q  <= issue;
        drain_valid_q <= read_valid_q && !squash;
      end
      if (word_valid && word_data[CLUS_LAST]) begin
        deliver_event_q <= deliver_event_q + 2'd1;
      end
    end
  end

  // Checks wait until reset has been low for eight cycles, so that the
  // random state of registers before reset is never judged
  int unsigned reset_low_cycles = 0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_low_cycles < 8) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_low_cycles == 8 && rst_n) begin
      assert (!(write && (issue || reread)))
        else $error("cluster buffer read and write in one cycle");
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster buffer
  // ---------------------------------------------------------------------------
  logic [CLUS_BITS-1:0] buffer_read_data;
  logic [ADDR_BITS-1:0] buffer_address;

  always_comb begin
    if (write) begin
      buffer_address = write_ptr_q[ADDR_BITS-1:0];
    end else if (reread) begin
      buffer_address = read_ptr_q[ADDR_BITS-1:0] - 1'b1;
    end else begin
      buffer_address = read_ptr_q[ADDR_BITS-1:0];
    end
  end

  p0f_sram_128x64 u_clus_buf (
    .clk        (clk),
    .enable     (write || issue || reread),
    .write      (write),
    .address    (buffer_address),
    .write_data ({held_data, {CLUS_EMPTY{1'b0}}}),
    .read_data  (buffer_read_data)
  );

  always_ff @(posedge clk) begin
    if (!stall) begin
      drain_data_q <= buffer_read_data[CLUS_BITS-1:CLUS_EMPTY];
    end
  end

  // The spare field is neither stored nor read back.
  logic unused_spare;

  assign unused_spare = ^{clus_data[CLUS_EMPTY-1:0], buffer_read_data[CLUS_EMPTY-1:0]};

  // ---------------------------------------------------------------------------
  // Matcher feed
  // ---------------------------------------------------------------------------
  assign word_valid = bypass || deliver_drain;
  assign word_data  = deliver_drain ? drain_data_q : held_data;

  // ---------------------------------------------------------------------------
  // Input event count
  // ---------------------------------------------------------------------------
  logic in_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event_q <= 1'b0;
    end else if (pop) begin
      in_event_q <= !held_data[LAST_BIT];
    end
  end

  assign in_event   = in_event_q;
  assign event_done = pop && held_data[LAST_BIT];

endmodule
