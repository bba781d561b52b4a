// ============================================================================
// p0f_regfile.sv: registers, counters and compute-side access handler
// ============================================================================

module p0f_regfile
  import p0f_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [1:0]               req_tag,
  input  logic                     req_write,
  input  logic [AXI_ADDR_BITS-1:0] req_address,
  input  logic [AXI_DATA_BITS-1:0] req_write_data,
  input  logic                     req_strobe_full,
  output logic [1:0]               ack_tag,
  output logic                     ack_error,
  output logic [AXI_DATA_BITS-1:0] ack_read_data,

  output logic                     run,
  output logic [AMP_BITS-1:0]      threshold_x,
  output logic [AMP_BITS-1:0]      threshold_y,
  output logic [WINDOW_BITS-1:0]   window_x,
  output logic [WINDOW_BITS-1:0]   window_y,
  output logic [MASS_BITS-1:0]     mass_ref,

  input  logic                     front_drained,
  input  logic                     datapath_idle,
  input  logic                     framing_x_pulse,
  input  logic                     framing_y_pulse,
  input  logic                     mismatch_pulse,
  input  logic                     overflow_pulse,
  input  logic                     nopeak_pulse,
  input  logic                     trig_valid,

  output logic                     cal_valid,
  output logic                     cal_write,
  output logic [1:0]               cal_select,
  output logic [7:0]               cal_address,
  output logic [AXI_DATA_BITS-1:0] cal_write_data,
  input  logic                     cal_done,
  input  logic [AXI_DATA_BITS-1:0] cal_read_data
);

  // Register word index, address bits [5:2]
  localparam logic [3:0] REG_CONTROL   = 4'h0;
  localparam logic [3:0] REG_STATUS    = 4'h1;
  localparam logic [3:0] REG_THRESHOLD = 4'h2;
  localparam logic [3:0] REG_WINDOW    = 4'h3;
  localparam logic [3:0] REG_MASS_REF  = 4'h4;
  localparam logic [3:0] REG_EVENTS    = 4'h8;
  localparam logic [3:0] REG_FRAMING   = 4'h9;
  localparam logic [3:0] REG_MISMATCH  = 4'hA;
  localparam logic [3:0] REG_OVERFLOW  = 4'hB;
  localparam logic [3:0] REG_NOPEAK    = 4'hC;

  localparam int COUNT_BITS = 16;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  // A request is new when its tag is one ahead of the last acknowledge.
  logic       execute_q;
  logic       sram_wait_q;
  logic       accept;
  logic [3:0] request_index;
  logic       request_sram;
  logic       request_mapped;
  logic       request_read_only;
  logic       request_config;
  logic       request_error;
  logic       request_locked;

  assign accept        = req_tag == ack_tag + 2'd1 && !execute_q && !sram_wait_q;
  assign request_index = req_address[5:2];
  assign request_sram  = req_address[12];

  always_comb begin
    request_mapped    = 1'b0;
    request_read_only = 1'b0;
    request_config    = 1'b0;
    case (request_index)
      REG_CONTROL, REG_STATUS: begin
        request_mapped = 1'b1;
      end
      REG_THRESHOLD, REG_WINDOW, REG_MASS_REF: begin
        request_mapped = 1'b1;
        request_config = 1'b1;
      end
      REG_EVENTS, REG_FRAMING, REG_MISMATCH, REG_OVERFLOW, REG_NOPEAK: begin
        request_mapped    = 1'b1;
        request_read_only = 1'b1;
      end
      default: begin
        request_mapped = 1'b0;
      end
    endcase
  end

  assign request_error = req_address[1:0] != 2'b00
                      || (!request_sram && (req_address[11:6] != '0 || !request_mapped))
                      || (req_write && !req_strobe_full)
                      || (req_write && !request_sram && request_read_only);

  assign request_locked = request_sram || (req_write && request_config);

  // ---------------------------------------------------------------------------
  // Latched request
  // ---------------------------------------------------------------------------
  logic                     write_q;
  logic                     sram_q;
  logic                     error_q;
  logic                     locked_q;
  logic [1:0]               select_q;
  logic [7:0]               word_q;
  logic [AXI_DATA_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q  <= req_write;
      sram_q   <= request_sram;
      error_q  <= request_error;
      locked_q <= request_locked;
      select_q <= req_address[11:10];
      word_q   <= req_address[9:2];
      data_q   <= req_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------
  logic drained_q;
  logic refused;
  logic register_done;
  logic register_write;
  logic sram_start;
  logic sram_done;

  assign refused        = execute_q && (error_q || (locked_q && !drained_q));
  assign register_done  = execute_q && !refused && !sram_q;
  assign register_write = register_done && write_q;
  assign sram_start     = execute_q && !refused && sram_q;
  assign sram_done      = sram_wait_q && cal_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_q   <= 1'b0;
      sram_wait_q <= 1'b0;
      cal_valid   <= 1'b0;
    end else begin
      execute_q   <= accept;
      sram_wait_q <= sram_start || (sram_wait_q && !cal_done);
      cal_valid   <= sram_start;
    end
  end

  assign cal_write      = write_q;
  assign cal_select     = select_q;
  assign cal_address    = word_q;
  assign cal_write_data = data_q;

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  // In reset the acknowledge copies the request tag, so the tags agree when
  // the reset ends. A request caught by the reset completes with SLVERR,
  // except an SRAM write already issued on the cal port, which lands.
  logic [AXI_DATA_BITS-1:0] read_value;
  logic                     caught;

  assign caught = ack_tag != req_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_tag <= req_tag;
      if (caught) begin
        ack_error <= !(sram_wait_q && write_q);
      end
    end else if (refused) begin
      ack_tag   <= ack_tag + 2'd1;
      ack_error <= 1'b1;
    end else if (register_done || sram_done) begin
      ack_tag   <= ack_tag + 2'd1;
      ack_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_done && !write_q) begin
      ack_read_data <= read_value;
    end else if (sram_done && !write_q) begin
      ack_read_data <= cal_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and configuration
  // ---------------------------------------------------------------------------
  logic [AMP_BITS-1:0]    threshold_x_q;
  logic [AMP_BITS-1:0]    threshold_y_q;
  logic [WINDOW_BITS-1:0] window_x_q;
  logic [WINDOW_BITS-1:0] window_y_q;
  logic [MASS_BITS-1:0]   mass_ref_q;
  logic                   run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      threshold_x_q <= '0;
      threshold_y_q <= '0;
      window_x_q    <= '0;
      window_y_q    <= '0;
      mass_ref_q    <= '0;
    end else if (register_write) begin
      case (word_q[3:0])
        REG_CONTROL: begin
          run_q <= data_q[0];
        end
        REG_THRESHOLD: begin
          threshold_x_q <= data_q[AMP_BITS-1:0];
          threshold_y_q <= data_q[16+AMP_BITS-1:16];
        end
        REG_WINDOW: begin
          window_x_q <= data_q[WINDOW_BITS-1:0];
          window_y_q <= data_q[16+WINDOW_BITS-1:16];
        end
        REG_MASS_REF: begin
          mass_ref_q <= data_q[MASS_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign run         = run_q;
  assign threshold_x = threshold_x_q;
  assign threshold_y = threshold_y_q;
  assign window_x    = window_x_q;
  assign window_y    = window_y_q;
  assign mass_ref    = mass_ref_q;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // Sticky bits in STATUS order: mismatch, framing X, framing Y, overflow,
  // nopeak. A set in the same cycle as a clearing write wins.
  logic [4:0] sticky_q;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set   = {nopeak_pulse, overflow_pulse, framing_y_pulse, framing_x_pulse, mismatch_pulse};
  assign sticky_clear = register_write && word_q[3:0] == REG_STATUS ? data_q[5:1] : 5'b00000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_q  <= '0;
      drained_q <= 1'b0;
    end else begin
      sticky_q  <= (sticky_q & ~sticky_clear) | sticky_set;
      drained_q <= !run_q && front_drained && datapath_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] event_count_q;
  logic [COUNT_BITS-1:0] framing_x_count_q;
  logic [COUNT_BITS-1:0] framing_y_count_q;
  logic [COUNT_BITS-1:0] mismatch_count_q;
  logic [COUNT_BITS-1:0] overflow_count_q;
  logic [COUNT_BITS-1:0] nopeak_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count_q     <= '0;
      framing_x_count_q <= '0;
      framing_y_count_q <= '0;
      mismatch_count_q  <= '0;
      overflow_count_q  <= '0;
      nopeak_count_q    <= '0;
    end else begin
      event_count_q     <= event_count_q + COUNT_BITS'(trig_valid);
      framing_x_count_q <= framing_x_count_q + COUNT_BITS'(framing_x_pulse);
      framing_y_count_q <= framing_y_count_q + COUNT_BITS'(framing_y_pulse);
      mismatch_count_q  <= mismatch_count_q + COUNT_BITS'(mismatch_pulse);
      overflow_count_q  <= overflow_count_q + COUNT_BITS'(overflow_pulse);
      nopeak_count_q    <= nopeak_count_q + COUNT_BITS'(nopeak_pulse);
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (word_q[3:0])
      REG_CONTROL: begin
        read_value[0] = run_q;
      end
      REG_STATUS: begin
        read_value[5:0] = {sticky_q, drained_q};
      end
      REG_THRESHOLD: begin
        read_value[AMP_BITS-1:0]       = threshold_x_q;
        read_value[16+AMP_BITS-1:16]   = threshold_y_q;
      end
      REG_WINDOW: begin
        read_value[WINDOW_BITS-1:0]     = window_x_q;
        read_value[16+WINDOW_BITS-1:16] = window_y_q;
      end
      REG_MASS_REF: begin
        read_value[MASS_BITS-1:0] = mass_ref_q;
      end
      REG_EVENTS: begin
        read_value[COUNT_BITS-1:0] = event_count_q;
      end
      REG_FRAMING: begin
        read_value = {framing_y_count_q, framing_x_count_q};
      end
      REG_MISMATCH: begin
        read_value[COUNT_BITS-1:0] = mismatch_count_q;
      end
      REG_OVERFLOW: begin
        read_value[COUNT_BITS-1:0] = overflow_count_q;
      end
      REG_NOPEAK: begin
        read_value[COUNT_BITS-1:0] = nopeak_count_q;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

endmodule
