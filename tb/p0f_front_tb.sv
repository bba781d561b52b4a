// ============================================================================
// p0f_front_tb.sv: unit testbench of the front end
// ============================================================================

module p0f_front_tb;
  import p0f_pkg::*;

  localparam int MAX_EVENTS = 512;
  localparam int MAX_WORDS  = MAX_EVENTS * 24;

  // ---------------------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  logic port_hold;

  always #0.4705 clk = ~clk;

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
  logic                       run;
  logic [AMP_BITS-1:0]        threshold_x;
  logic [AMP_BITS-1:0]        threshold_y;
  logic [WINDOW_BITS-1:0]     window_x;
  logic [WINDOW_BITS-1:0]     window_y;
  logic                       front_drained;
  logic                       cal_valid;
  logic                       cal_write;
  logic [1:0]                 cal_select;
  logic [7:0]                 cal_address;
  logic [31:0]                cal_write_data;
  logic                       cal_done;
  logic [31:0]                cal_read_data;
  logic                       rec_valid;
  logic                       rec_ready;
  logic                       rec_odd;
  logic [6:0]                 rec_address;
  logic [RECORD_BITS-1:0]     rec_record;
  logic                       evt_valid;
  logic                       evt_ready;
  logic [4:0]                 evt_photons;
  logic [3:0]                 evt_flags;
  logic                       framing_x_pulse;
  logic                       framing_y_pulse;
  logic                       mismatch_pulse;
  logic                       overflow_pulse;
  logic                       nopeak_pulse;

  p0f_front dut (.*);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  string test;
  int    seed;
  int    events;
  bit    sustained;
  bit    stops;
  bit    mid_reset;
  int    errors;

  // ---------------------------------------------------------------------------
  // Calibration contents
  // ---------------------------------------------------------------------------
  logic [31:0] sram_model [4][256];

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic [AMP_BITS-1:0] amplitude [2][MAX_EVENTS][STRIPS];
  int                  peak_place [2][MAX_EVENTS][$];
  int                  beats_sent [2][MAX_EVENTS];
  bit                  last_missing [2][MAX_EVENTS];
  logic [CLUS_BITS-1:0] words [MAX_WORDS];
  int                  first_word [MAX_EVENTS];
  int                  word_count [MAX_EVENTS];
  int                  total_words;

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic make_stimulus();
    int word_index;
    word_index = 0;
    for (int e = 0; e < events; e++) begin
      for (int plane = 0; plane < 2; plane++) begin
        int peaks_wanted;
        for (int k = 0; k < STRIPS; k++) begin
          amplitude[plane][e][k] = AMP_BITS'(pick(0, 60));
        end
        peaks_wanted = sustained ? pick(1, 12) : pick(0, 12);
        peak_place[plane][e].delete();
        for (int p = 0; p < peaks_wanted; p++) begin
          int centre;
          int height;
          centre = pick(0, STRIPS - 1);
          peak_place[plane][e].push_back(centre);
          height = pick(100, 1023);
          amplitude[plane][e][centre] = AMP_BITS'(height);
          if (pick(0, 3) == 0 && centre < STRIPS - 1) begin
            amplitude[plane][e][centre + 1] = AMP_BITS'(height);
          end
          if (pick(0, 3) == 0 && centre > 0) begin
            amplitude[plane][e][centre - 1] = AMP_BITS'(height / 2);
          end
        end
        beats_sent[plane][e]   = BEATS;
        last_missing[plane][e] = 1'b0;
        if (!sustained && pick(0, 29) == 0) begin
          beats_sent[plane][e] = pick(1, BEATS - 1);
        end else if (!sustained && pick(0, 39) == 0) begin
          last_missing[plane][e] = 1'b1;
        end
        for (int k = beats_sent[plane][e] * STRIPS_PER_BEAT; k < STRIPS; k++) begin
          amplitude[plane][e][k] = '0;
        end
      end

      first_word[e] = word_index;
      if (sustained) begin
        word_count[e] = NUM_PHOTONS;
      end else begin
        case (pick(0, 9))
          0:       word_count[e] = 0;
          1:       word_count[e] = pick(17, 22);
          default: word_count[e] = pick(1, 16);
        endcase
      end
      if (word_count[e] == 0) begin
        logic [CLUS_BITS-1:0] word;
        word = {$urandom, $urandom};
        word[CLUS_EVENT_HI:CLUS_EVENT_LO] = (pick(0, 19) == 0) ? 8'($urandom) : 8'(e);
        word[CLUS_LAST]  = 1'b1;
        word[CLUS_EMPTY] = 1'b1;
        words[word_index] = word;
        word_index++;
      end else begin
        for (int c = 0; c < word_count[e]; c++) begin
          logic [CLUS_BITS-1:0] word;
          word = {$urandom, $urandom};
          word[CLUS_EVENT_HI:CLUS_EVENT_LO] = (!sustained && pick(0, 49) == 0) ? 8'($urandom) : 8'(e);
          word[CLUS_LAST]  = (c == word_count[e] - 1);
          word[CLUS_EMPTY] = 1'b0;
          if (pick(0, 1) == 0) begin
            word[CLUS_ENERGY_HI:CLUS_ENERGY_LO] = 16'(pick(0, 4000));
          end
          if ((sustained || pick(0, 4) != 0) && peak_place[0][e].size() > 0) begin
            word[CLUS_X_HI:CLUS_X_LO] = 8'(peak_place[0][e][pick(0, peak_place[0][e].size() - 1)] + pick(-6, 6));
          end
          if ((sustained || pick(0, 4) != 0) && peak_place[1][e].size() > 0) begin
            word[CLUS_Y_HI:CLUS_Y_LO] = 8'(peak_place[1][e][pick(0, peak_place[1][e].size() - 1)] + pick(-6, 6));
          end
          words[word_index] = word;
          word_index++;
        end
      end
      if (word_count[e] == 0) begin
        word_count[e] = 1;
      end
    end
    total_words = word_index;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                   odd;
    logic [6:0]             address;
    logic [RECORD_BITS-1:0] record;
  } expected_record_t;

  typedef struct packed {
    logic [4:0] photons;
    logic [3:0] flags;
  } expected_event_t;

  expected_record_t record_queue [$];
  expected_event_t  event_queue  [$];
  int               modelled_events;
  int               expected_mismatch;
  int               expected_overflow;
  int               expected_nopeak;
  int               expected_framing [2];

  function automatic bit is_peak(int plane, int e, int k, int threshold);
    int here;
    int left;
    int right;
    here  = int'(amplitude[plane][e][k]);
    left  = (k > 0) ? int'(amplitude[plane][e][k - 1]) : 0;
    right = (k < STRIPS - 1) ? int'(amplitude[plane][e][k + 1]) : 0;
    return here >= threshold && here > left && here >= right;
  endfunction

  function automatic int nearest(int plane, int e, int centre, int half_width, int threshold);
    for (int d = 0; d <= half_width; d++) begin
      if (centre - d >= 0 && is_peak(plane, e, centre - d, threshold)) begin
        return centre - d;
      end
      if (centre + d < STRIPS && is_peak(plane, e, centre + d, threshold)) begin
        return centre + d;
      end
    end
    return -1;
  endfunction

  task automatic model_event(int e);
    int               count;
    bit               mismatch_seen;
    bit               overflow_seen;
    bit               nopeak_seen;
    bit               framing_seen;
    expected_event_t  expected_end;
    for (int plane = 0; plane < 2; plane++) begin
      if (beats_sent[plane][e] != BEATS || last_missing[plane][e]) begin
        expected_framing[plane]++;
      end
    end
    framing_seen  = beats_sent[0][e] != BEATS || last_missing[0][e]
                 || beats_sent[1][e] != BEATS || last_missing[1][e];
    count         = 0;
    mismatch_seen = 1'b0;
    overflow_seen = 1'b0;
    nopeak_seen   = 1'b0;
    for (int w = first_word[e]; w < first_word[e] + word_count[e]; w++) begin
      logic [CLUS_BITS-1:0] word;
      int                   strip_x;
      int                   strip_y;
      word = words[w];
      if (word[CLUS_EVENT_HI:CLUS_EVENT_LO] != 8'(e)) begin
        mismatch_seen = 1'b1;
        expected_mismatch++;
      end
      if (!word[CLUS_EMPTY]) begin
        strip_x = nearest(0, e, int'(word[CLUS_X_HI:CLUS_X_LO]), int'(window_x), int'(threshold_x));
        strip_y = nearest(1, e, int'(word[CLUS_Y_HI:CLUS_Y_LO]), int'(window_y), int'(threshold_y));
        if (strip_x < 0 || strip_y < 0) begin
          nopeak_seen = 1'b1;
          expected_nopeak++;
        end else if (count == NUM_PHOTONS) begin
          overflow_seen = 1'b1;
          expected_overflow++;
        end else begin
          logic [8:0]       channel;
          logic [31:0]      gain_word;
          int               excess;
          longint           product;
          longint           energy;
          expected_record_t expected;
          channel   = word[CLUS_CHANNEL_HI:CLUS_CHANNEL_LO];
          gain_word = sram_model[channel[8] ? 3 : 2][channel[7:0]];
          excess    = int'(word[CLUS_ENERGY_HI:CLUS_ENERGY_LO]) - int'(gain_word[15:0]);
          if (excess < 0) begin
            excess = 0;
          end
          product = (longint'(excess) * longint'(gain_word[31:16])) & 64'hFFFF_FFFF;
          energy  = product >> 12;
          if (energy > 65535) begin
            energy = 65535;
          end
          expected.odd     = e[0];
          expected.address = {3'(e >> 1), 4'(count)};
          expected.record  = {sram_model[0][strip_x][15:0], sram_model[1][strip_y][15:0], 16'(energy)};
          record_queue.push_back(expected);
          count++;
        end
      end
    end
    expected_end.photons = 5'(count);
    expected_end.flags   = {framing_seen, mismatch_seen, overflow_seen, nopeak_seen};
    event_queue.push_back(expected_end);
  endtask

  // ---------------------------------------------------------------------------
  // Strip and cluster drivers
  // ---------------------------------------------------------------------------
  int strip_event [2];
  int strip_beat [2];
  int word_next;
  int rate [3];

  function automatic logic [STRIP_DATA_BITS-1:0] beat_data(int plane, int e, int b);
    logic [STRIP_DATA_BITS-1:0] data;
    for (int s = 0; s < STRIPS_PER_BEAT; s++) begin
      data[AMP_BITS*s +: AMP_BITS] = amplitude[plane][e][STRIPS_PER_BEAT*b + s];
    end
    return data;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      strip_x_valid <= 1'b0;
      strip_y_valid <= 1'b0;
      clus_valid    <= 1'b0;
      strip_event   <= '{0, 0};
      strip_beat    <= '{0, 0};
      word_next     <= 0;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        automatic logic valid  = (plane == 0) ? strip_x_valid : strip_y_valid;
        automatic logic ready  = (plane == 0) ? strip_x_ready : strip_y_ready;
        automatic int   e      = strip_event[plane];
        automatic int   b      = strip_beat[plane];
        if (valid && ready) begin
          if (b + 1 == beats_sent[plane][e]) begin
            e = e + 1;
            b = 0;
          end else begin
            b = b + 1;
          end
          strip_event[plane] <= e;
          strip_beat[plane]  <= b;
        end
        if (!(valid && !ready)) begin
          automatic logic next_valid = e < events && chance(rate[plane]);
          automatic logic next_last  = (b + 1 == beats_sent[plane][e]) && !last_missing[plane][e];
          if (plane == 0) begin
            strip_x_valid <= next_valid;
            strip_x_last  <= next_last;
            strip_x_data  <= beat_data(plane, e, b);
          end else begin
            strip_y_valid <= next_valid;
            strip_y_last  <= next_last;
            strip_y_data  <= beat_data(plane, e, b);
          end
        end
      end

      begin
        automatic int w = word_next;
        if (clus_valid && clus_ready) begin
          w = w + 1;
          word_next <= w;
        end
        if (!(clus_valid && !clus_ready)) begin
          clus_valid <= w < total_words && chance(rate[2]);
          clus_data  <= words[w];
        end
      end
    end
  end

  // Each stream changes pace now and then, so that at times the clusters
  // lead the strips and fill the buffer, and at times the strips lead.
  int pace_timer;

  always @(posedge clk) begin
    if (sustained) begin
      rate <= '{100, 100, 100};
    end else if (pace_timer == 0) begin
      for (int stream = 0; stream < 3; stream++) begin
        case (pick(0, 5))
          0:       rate[stream] <= 0;
          1:       rate[stream] <= 10;
          2:       rate[stream] <= 50;
          default: rate[stream] <= 100;
        endcase
      end
      pace_timer <= pick(50, 600);
    end else begin
      pace_timer <= pace_timer - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcaster model
  // ---------------------------------------------------------------------------
  // Holds up to four complete events. An event starts at most every 16
  // cycles, at the earliest in the cycle in which it is handed over, and
  // its records are read one a cycle from that cycle on.
  int  held_photons [$];
  bit  held_odd [$];
  int  since_start;
  int  read_left;
  bit  read_odd;
  int  evt_count;
  bit  random_ready;
  bit  random_rec_ready_q;
  bit  random_evt_ready_q;
  bit  start_now;
  int  start_photons;
  bit  start_odd;
  bit  reading_now;
  bit  reading_odd;
  bit  model_evt_ready;

  always_comb begin
    model_evt_ready = held_photons.size() + ((read_left > 0) ? 1 : 0) < 4;
    start_photons   = (held_photons.size() > 0) ? held_photons[0] : int'(evt_photons);
    start_odd       = (held_photons.size() > 0) ? held_odd[0] : evt_count[0];
    start_now       = (held_photons.size() > 0 || (evt_valid && model_evt_ready))
                   && read_left == 0 && since_start >= EVENT_CYCLES;
    reading_now     = read_left > 0 || (start_now && start_photons > 0);
    reading_odd     = (read_left > 0) ? read_odd : start_odd;
    if (random_ready) begin
      rec_ready = random_rec_ready_q;
      evt_ready = random_evt_ready_q;
    end else begin
      rec_ready = !(reading_now && reading_odd == rec_odd);
      evt_ready = model_evt_ready;
    end
  end

  always @(posedge clk) begin
    random_rec_ready_q <= chance(70);
    random_evt_ready_q <= chance(60);
    if (!rst_n) begin
      held_photons.delete();
      held_odd.delete();
      since_start <= EVENT_CYCLES;
      read_left   <= 0;
      read_odd    <= 1'b0;
    end else begin
      automatic bit handed = evt_valid && evt_ready;
      if (start_now) begin
        read_left   <= (start_photons > 0) ? start_photons - 1 : 0;
        read_odd    <= start_odd;
        since_start <= 1;
        if (held_photons.size() > 0) begin
          void'(held_photons.pop_front());
          void'(held_odd.pop_front());
        end else begin
          handed = 1'b0;
        end
      end else begin
        read_left   <= (read_left > 0) ? read_left - 1 : 0;
        since_start <= since_start + 1;
      end
      if (handed) begin
        held_photons.push_back(int'(evt_photons));
        held_odd.push_back(evt_count[0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  int rec_count;
  int pulse_mismatch;
  int pulse_overflow;
  int pulse_nopeak;
  int pulse_framing [2];
  int first_evt_cycle;
  int last_evt_cycle;
  int cycle;

  task automatic model_until_record();
    while (record_queue.size() == 0 && modelled_events < events) begin
      model_event(modelled_events);
      modelled_events++;
    end
  endtask

  task automatic model_until_event();
    while (event_queue.size() == 0 && modelled_events < events) begin
      model_event(modelled_events);
      modelled_events++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rec_valid && rec_ready) begin
        expected_record_t expected;
        model_until_record();
        if (record_queue.size() == 0) begin
          $display("BENCH FAIL: unexpected record %h", rec_record);
          errors++;
        end else begin
          expected = record_queue.pop_front();
          if ({rec_odd, rec_address, rec_record} != expected) begin
            $display("BENCH FAIL: record %0d got %b %h %h, expected %b %h %h", rec_count,
                     rec_odd, rec_address, rec_record, expected.odd, expected.address, expected.record);
            errors++;
          end
        end
        rec_count <= rec_count + 1;
      end
      if (evt_valid && evt_ready) begin
        expected_event_t expected;
        model_until_event();
        if (event_queue.size() == 0) begin
          $display("BENCH FAIL: unexpected end of event");
          errors++;
        end else begin
          expected = event_queue.pop_front();
          if ({evt_photons, evt_flags} != expected) begin
            $display("BENCH FAIL: event %0d got %0d photons flags %b, expected %0d flags %b", evt_count,
                     evt_photons, evt_flags, expected.photons, expected.flags);
            errors++;
          end
        end
        if (evt_count == 100) begin
          first_evt_cycle <= cycle;
        end
        last_evt_cycle <= cycle;
        evt_count <= evt_count + 1;
      end
      pulse_mismatch   <= pulse_mismatch + int'(mismatch_pulse);
      pulse_overflow   <= pulse_overflow + int'(overflow_pulse);
      pulse_nopeak     <= pulse_nopeak + int'(nopeak_pulse);
      pulse_framing[0] <= pulse_framing[0] + int'(framing_x_pulse);
      pulse_framing[1] <= pulse_framing[1] + int'(framing_y_pulse);
      if (port_hold && (strip_x_ready || strip_y_ready || clus_ready)) begin
        $display("BENCH FAIL: ready while port_hold is set");
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Calibration access
  // ---------------------------------------------------------------------------
  task automatic cal_access(bit write, int select, int address, logic [31:0] data);
    @(negedge clk);
    cal_valid      = 1'b1;
    cal_write      = write;
    cal_select     = 2'(select);
    cal_address    = 8'(address);
    cal_write_data = data;
    @(negedge clk);
    cal_valid = 1'b0;
    if (cal_done) begin
      $display("BENCH FAIL: cal_done one cycle after the request");
      errors++;
    end
    @(negedge clk);
    if (!cal_done) begin
      $display("BENCH FAIL: cal_done missing two cycles after the request");
      errors++;
    end else if (!write && cal_read_data != sram_model[select][address]) begin
      $display("BENCH FAIL: SRAM %0d word %0d read %h, expected %h", select, address,
               cal_read_data, sram_model[select][address]);
      errors++;
    end else if (write && cal_read_data != '0) begin
      $display("BENCH FAIL: write returned data %h", cal_read_data);
      errors++;
    end
    if (write) begin
      sram_model[select][address] = data;
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!front_drained && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!front_drained) begin
      $display("BENCH FAIL: not drained %0d cycles after run fell", limit);
      errors++;
    end
  endtask

  // Writes and reads calibration words while drained, then checks that
  // nothing moves for a while.
  task automatic drained_work(int writes);
    int records_before;
    int events_before;
    for (int n = 0; n < writes; n++) begin
      automatic int select = pick(0, 3);
      automatic int address = pick(0, 255);
      cal_access(1'b1, select, address, $urandom);
      cal_access(1'b0, select, address, '0);
      cal_access(1'b0, pick(0, 3), pick(0, 255), '0);
    end
    records_before = rec_count;
    events_before  = evt_count;
    repeat (40) @(negedge clk);
    if (rec_count != records_before || evt_count != events_before || !front_drained) begin
      $display("BENCH FAIL: traffic while drained");
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The stimulus is made while reset is low, so that no driver holds a beat
  // of the old stimulus when reset ends.
  task automatic apply_reset();
    rst_n     = 1'b0;
    port_hold = 1'b1;
    make_stimulus();
    clear_checker();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    port_hold = 1'b0;
  endtask

  task automatic clear_checker();
    record_queue.delete();
    event_queue.delete();
    modelled_events   = 0;
    expected_mismatch = 0;
    expected_overflow = 0;
    expected_nopeak   = 0;
    expected_framing  = '{0, 0};
    rec_count         = 0;
    evt_count         = 0;
    pulse_mismatch    = 0;
    pulse_overflow    = 0;
    pulse_nopeak      = 0;
    pulse_framing     = '{0, 0};
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    sustained    = test == "sustained";
    stops        = test == "random" || test == "stops";
    mid_reset    = test == "random";
    random_ready = test == "random" || test == "ready";
    events       = sustained ? 300 : 400;
    errors       = 0;
    cycle        = 0;
    pace_timer   = 0;

    rst_n          = 1'b0;
    port_hold      = 1'b1;
    run            = 1'b0;
    cal_valid      = 1'b0;
    cal_write      = 1'b0;
    cal_select     = '0;
    cal_address    = '0;
    cal_write_data = '0;
    threshold_x    = 10'(sustained ? 80 : pick(40, 200));
    threshold_y    = 10'(sustained ? 80 : pick(40, 200));
    window_x       = 4'(sustained ? 15 : pick(0, 15));
    window_y       = 4'(sustained ? 15 : pick(0, 15));
    apply_reset();

    // Calibration load while drained after reset
    wait_drained(10);
    for (int select = 0; select < 4; select++) begin
      for (int address = 0; address < 256; address++) begin
        automatic logic [31:0] data = $urandom;
        if (select >= 2 && pick(0, 1) == 0) begin
          data[15:0] = 16'(pick(0, 2000));
        end
        cal_access(1'b1, select, address, data);
      end
    end
    cal_access(1'b0, 0, 17, '0);
    cal_access(1'b0, 3, 255, '0);

    // A reset in mid-traffic, then a clean pass from event 0
    if (mid_reset) begin
      run = 1'b1;
      repeat (pick(300, 900)) @(negedge clk);
      run = 1'b0;
      apply_reset();
      wait_drained(10);
    end

    run = 1'b1;
    fork
      begin
        while (stops && evt_count < events - 20) begin
          repeat (pick(200, 1500)) @(negedge clk);
          if (evt_count < events - 20) begin
            run = 1'b0;
            wait_drained(4000);
            drained_work(pick(0, 3));
            run = 1'b1;
          end
        end
      end
      begin
        while (!sustained && evt_count < events) begin
          repeat (pick(100, 700)) @(negedge clk);
          port_hold = 1'b1;
          repeat (pick(1, 4)) @(negedge clk);
          port_hold = 1'b0;
        end
      end
    join_none
    fork
      begin
        while (evt_count < events) begin
          @(negedge clk);
        end
      end
      begin
        repeat (200000) @(negedge clk);
        $display("BENCH FAIL: watchdog, %0d of %0d events", evt_count, events);
        $fatal(1, "watchdog");
      end
    join_any
    disable fork;
    cal_valid = 1'b0;
    port_hold = 1'b0;

    run = 1'b0;
    wait_drained(100);
    model_until_event();
    if (record_queue.size() != 0 || event_queue.size() != 0) begin
      $display("BENCH FAIL: %0d records and %0d events missing", record_queue.size(), event_queue.size());
      errors++;
    end
    if (pulse_mismatch != expected_mismatch || pulse_overflow != expected_overflow
        || pulse_nopeak != expected_nopeak || pulse_framing[0] != expected_framing[0]
        || pulse_framing[1] != expected_framing[1]) begin
      $display("BENCH FAIL: pulses mismatch %0d/%0d overflow %0d/%0d nopeak %0d/%0d framing %0d/%0d %0d/%0d",
               pulse_mismatch, expected_mismatch, pulse_overflow, expected_overflow,
               pulse_nopeak, expected_nopeak, pulse_framing[0], expected_framing[0],
               pulse_framing[1], expected_framing[1]);
      errors++;
    end
    $display("events %0d records %0d mismatch %0d overflow %0d nopeak %0d framing %0d %0d",
             evt_count, rec_count, pulse_mismatch, pulse_overflow, pulse_nopeak,
             pulse_framing[0], pulse_framing[1]);
    if (sustained) begin
      $display("FIGURE event_interval_cycles %0.2f",
               real'(last_evt_cycle - first_evt_cycle) / real'(evt_count - 101));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
