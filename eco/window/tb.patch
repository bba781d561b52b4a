diff -ruN a/tb/p0f_tb.sv b/tb/p0f_tb.sv
--- a/tb/p0f_tb.sv
+++ b/tb/p0f_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [12:0] THRESHOLD      = 13'h008;
   localparam logic [12:0] WINDOW         = 13'h00C;
   localparam logic [12:0] MASS_REF       = 13'h010;
+  localparam logic [12:0] MASS_WINDOW    = 13'h014;
   localparam logic [12:0] EVENT_COUNT    = 13'h020;
   localparam logic [12:0] FRAMING_COUNT  = 13'h024;
   localparam logic [12:0] MISMATCH_COUNT = 13'h028;
@@ -23,6 +24,8 @@
   localparam logic [12:0] NOPEAK_COUNT   = 13'h030;
   localparam logic [12:0] SRAM_BASE      = 13'h1000;
 
+  localparam logic [31:0] MASS_WINDOW_RESET = 32'h0000_FFFF;
+
   localparam logic [1:0]  OKAY           = 2'b00;
   localparam logic [1:0]  SLVERR         = 2'b10;
 
@@ -34,7 +37,7 @@
   localparam int          MAX_WORDS      = 8192;
   localparam int          MAX_EVENTS     = 2048;
   localparam int          MAX_TRIGGERS   = 4096;
-  localparam int          META_WORDS     = 17;
+  localparam int          META_WORDS     = 18;
 
   // Release window of the port readies after rst_n, in observed cycles
   localparam int          RELEASE_CYCLES = 4;
@@ -213,6 +216,7 @@
 
   string        test_name;
   int           seed;
+  string        cases           = "build/eco/window/src/tests/cases/";
   int           cycle           = 0;
   int           watchdog_cycles = 100000;
 
@@ -241,6 +245,10 @@
   logic [31:0]  threshold_value;
   logic [31:0]  window_value;
   logic [31:0]  mass_ref_value;
+  logic [31:0]  mass_window_value;
+
+  // MASS_WINDOW as last written, or its reset value after rst_n
+  logic [31:0]  mass_window_held = MASS_WINDOW_RESET;
 
   // Calibration SRAM contents as last written
   logic [31:0]  shadow         [1024];
@@ -484,6 +492,7 @@
     expect_overflow  = '0;
     expect_nopeak    = '0;
     expect_sticky    = '0;
+    mass_window_held = MASS_WINDOW_RESET;
   endtask
 
   task automatic add_beat(input int stream, input logic [8:0] beat);
@@ -549,7 +558,7 @@
 
   task automatic load_body(input string name);
     string directory;
-    directory = {"tests/cases/", name, "/"};
+    directory = {cases, name, "/"};
 
     meta[0] = 32'hDEAD_BEEF;
     $readmemh({directory, "meta.hex"}, meta);
@@ -588,7 +597,7 @@
     if (meta[16] != 0) begin
       $readmemh({directory, "sram.hex"}, sram_file);
     end else begin
-      $readmemh("tests/cases/calibration/sram.hex", sram_file);
+      $readmemh({cases, "calibration/sram.hex"}, sram_file);
     end
     if (meta[5] > 0) begin
       $readmemh({directory, "trig.hex"}, trig_file, 0, meta[5] - 1);
@@ -601,6 +610,7 @@
     threshold_value  = meta[6];
     window_value     = meta[7];
     mass_ref_value   = meta[8];
+    mass_window_value = meta[17];
     expect_framing_x = expect_framing_x + meta[9][15:0];
     expect_framing_y = expect_framing_y + meta[10][15:0];
     expect_mismatch  = expect_mismatch + meta[11][15:0];
@@ -769,10 +779,19 @@
     end
   endtask
 
+  task automatic set_mass_window(input logic [31:0] value);
+    write_expect(MASS_WINDOW, value, OKAY, "MASS_WINDOW");
+    mass_window_held = {16'b0, value[15:0]};
+  endtask
+
+  // MASS_WINDOW is written only when it changes, so that most runs use its reset value
   task automatic configure();
     write_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD");
     write_expect(WINDOW, window_value, OKAY, "WINDOW");
     write_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF");
+    if (mass_window_value !== mass_window_held) begin
+      set_mass_window(mass_window_value);
+    end
   endtask
 
   // Register checks run as loops over a table, to keep the bench small
@@ -787,17 +806,18 @@
 
   task automatic check_registers();
     check_address = '{EVENT_COUNT, FRAMING_COUNT, MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT,
-                      STATUS};
+                      STATUS, MASS_WINDOW};
     check_value   = '{32'(16'(events_since_reset())), {expect_framing_y, expect_framing_x},
                       {16'b0, expect_mismatch}, {16'b0, expect_overflow}, {16'b0, expect_nopeak},
-                      {26'b0, expect_sticky[5:1], 1'b1}};
+                      {26'b0, expect_sticky[5:1], 1'b1}, mass_window_held};
     check_table("register against the model");
   endtask
 
   task automatic check_reset_values();
-    check_address = '{CONTROL, STATUS, THRESHOLD, WINDOW, MASS_REF, EVENT_COUNT, FRAMING_COUNT,
-                      MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT};
-    check_value   = '{32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    check_address = '{CONTROL, STATUS, THRESHOLD, WINDOW, MASS_REF, MASS_WINDOW, EVENT_COUNT,
+                      FRAMING_COUNT, MISMATCH_COUNT, OVERFLOW_COUNT, NOPEAK_COUNT};
+    check_value   = '{32'h0, 32'h1, 32'h0, 32'h0, 32'h0, MASS_WINDOW_RESET, 32'h0, 32'h0, 32'h0,
+                      32'h0, 32'h0};
     check_table("reset value");
   endtask
 
@@ -1410,7 +1430,8 @@
     end
 
     // Unmapped and unaligned addresses
-    unmapped  = '{13'h014, 13'h018, 13'h01C, 13'h034, 13'h040, 13'h0FC, 13'h100, 13'h800, 13'hFFC};
+    set_mass_window(32'h0000_1234);
+    unmapped  = '{13'h018, 13'h01C, 13'h034, 13'h040, 13'h0FC, 13'h100, 13'h800, 13'hFFC};
     unaligned = '{13'h001, 13'h002, 13'h003, 13'h00A, 13'h1001, 13'h1402, 13'h1C03};
     foreach (unmapped[n]) begin
       read_expect(unmapped[n], 32'h0, SLVERR, "unmapped read");
@@ -1422,6 +1443,7 @@
     end
     read_expect(CONTROL, 32'h0, OKAY, "CONTROL after unaligned write");
     read_expect(THRESHOLD, 32'h0, OKAY, "THRESHOLD after unaligned write");
+    read_expect(MASS_WINDOW, 32'h0000_1234, OKAY, "MASS_WINDOW after unmapped writes");
     read_expect(sram_address(0), shadow[0], OKAY, "SRAM word 0 after unaligned write");
     read_expect(sram_address(256), shadow[256], OKAY, "SRAM word 256 after unaligned write");
     read_expect(sram_address(768), shadow[768], OKAY, "SRAM word 768 after unaligned write");
@@ -1433,6 +1455,8 @@
     read_expect(WINDOW, 32'h000F_000F, OKAY, "WINDOW mask");
     write_expect(MASS_REF, 32'hFFFF_FFFF, OKAY, "MASS_REF all ones");
     read_expect(MASS_REF, 32'h0000_FFFF, OKAY, "MASS_REF mask");
+    set_mass_window(32'hFFFF_0000);
+    read_expect(MASS_WINDOW, 32'h0000_0000, OKAY, "MASS_WINDOW mask");
     write_expect(CONTROL, 32'hFFFF_FFFE, OKAY, "CONTROL without run");
     read_expect(CONTROL, 32'h0, OKAY, "CONTROL mask");
     write_expect(STATUS, 32'hFFFF_FFC1, OKAY, "STATUS unnamed bits");
@@ -1513,11 +1537,13 @@
     write_expect(THRESHOLD, ~threshold_value, SLVERR, "THRESHOLD while running");
     write_expect(WINDOW, ~window_value, SLVERR, "WINDOW while running");
     write_expect(MASS_REF, ~mass_ref_value, SLVERR, "MASS_REF while running");
+    write_expect(MASS_WINDOW, ~mass_window_value, SLVERR, "MASS_WINDOW while running");
     read_expect(sram_address(10), 32'h0, SLVERR, "SRAM read while running");
     write_expect(sram_address(10), ~shadow[10], SLVERR, "SRAM write while running");
     read_expect(THRESHOLD, threshold_value, OKAY, "THRESHOLD kept while running");
     read_expect(WINDOW, window_value, OKAY, "WINDOW kept while running");
     read_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF kept while running");
+    read_expect(MASS_WINDOW, mass_window_value, OKAY, "MASS_WINDOW kept while running");
     write_expect(CONTROL, 32'h1, OKAY, "CONTROL while running");
 
     set_gaps(10);
@@ -1548,6 +1574,8 @@
     if (expect_sticky[5:1] != 5'h1F) begin
       fail("AXI case does not set every sticky bit");
     end
+    set_mass_window(32'h0000_003E);
+    read_expect(STATUS, 32'h3F, OKAY, "STATUS after a MASS_WINDOW write");
     write_expect(STATUS, 32'h0, OKAY, "STATUS write of zero");
     write_expect(STATUS, 32'h1, OKAY, "STATUS write of drained");
     read_expect(STATUS, 32'h3F, OKAY, "STATUS after writes without W1C bits");
@@ -1570,6 +1598,8 @@
     read_expect(sram_address(20), 32'h0, SLVERR, "SRAM read during rst_n");
     write_expect(CONTROL, 32'h1, SLVERR, "CONTROL write during rst_n");
     write_expect(WINDOW, 32'h0003_0003, SLVERR, "WINDOW write during rst_n");
+    write_expect(MASS_WINDOW, 32'h0000_0003, SLVERR, "MASS_WINDOW write during rst_n");
+    read_expect(MASS_WINDOW, 32'h0, SLVERR, "MASS_WINDOW read during rst_n");
     write_expect(STATUS, 32'h3E, SLVERR, "STATUS write during rst_n");
     write_expect(sram_address(20), ~shadow[20], SLVERR, "SRAM write during rst_n");
     rst_n = 1'b1;
@@ -1578,6 +1608,391 @@
     read_expect(sram_address(20), shadow[20], OKAY, "SRAM word kept through rst_n");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Mass window
+  // --------------------------------------------------------------------------
+
+  task automatic test_window_reset();
+    power_on();
+    wait_drained();
+    check_reset_values();
+    load_segment("mass_window_reset");
+    if (mass_window_value !== MASS_WINDOW_RESET) begin
+      fail("mass_window_reset case is not at the reset window");
+    end
+    start_segment(10);
+    wait_triggers();
+    stop_and_check();
+  endtask
+
+  // Every segment has its own window, written while drained between events
+  task automatic test_window_cuts();
+    power_on();
+    run_segments('{"mass_window_zero", "mass_window_cut", "mass_window_heavy",
+                   "mass_window_edge_0000", "mass_window_edge_5555", "mass_window_edge_aaaa",
+                   "mass_window_edge_7fff", "mass_window_edge_8000", "mass_window_edge_fffe",
+                   "mass_window_open"}, 10);
+  endtask
+
+  // Register values as the bench holds them, for the accesses below
+  function automatic logic [31:0] known_value(input logic [12:0] address);
+    if (address >= SRAM_BASE) begin
+      return shadow[(address - SRAM_BASE) >> 2];
+    end
+    case (address)
+      MASS_WINDOW: return mass_window_held;
+      MASS_REF:    return mass_ref_value;
+      THRESHOLD:   return threshold_value;
+      WINDOW:      return window_value;
+      STATUS:      return {26'b0, expect_sticky[5:1], 1'b1};
+      default:     return 32'h0;
+    endcase
+  endfunction
+
+  task automatic meet(
+    input logic [12:0] write_address,
+    input logic [31:0] write_data,
+    input int          w_delay,
+    input logic [12:0] read_address
+  );
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] data;
+    logic [31:0] expected_data;
+    expected_data = known_value(read_address);
+    axi_access(1'b1, write_address, write_data, 4'hF, 0, w_delay, 1'b1, read_address,
+               write_response, read_response, data);
+    if (write_response != OKAY || read_response != OKAY || data !== expected_data) begin
+      fail($sformatf("write 0x%04h and read 0x%04h together, W %0d late: %s, %s, 0x%08h, expected 0x%08h",
+                     write_address, read_address, w_delay, response_name(write_response),
+                     response_name(read_response), data, expected_data));
+    end
+    if (write_address >= SRAM_BASE) begin
+      shadow[(write_address - SRAM_BASE) >> 2] = write_data;
+    end else if (write_address == MASS_WINDOW) begin
+      mass_window_held = {16'b0, write_data[15:0]};
+    end
+    if (write_address == MASS_REF) begin
+      read_expect(MASS_REF, {16'b0, write_data[15:0]}, OKAY, "MASS_REF after a write and a read together");
+      write_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF restore");
+    end else begin
+      read_expect(write_address, known_value(write_address), OKAY,
+                  "write target after a write and a read together");
+    end
+  endtask
+
+  task automatic test_window_axi();
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] data;
+    logic [31:0] values [$];
+    logic [3:0]  strobes [$];
+    logic [12:0] write_to [$];
+    logic [12:0] read_from [$];
+    int          snapshot;
+
+    power_on();
+    wait_drained();
+    read_expect(MASS_WINDOW, MASS_WINDOW_RESET, OKAY, "MASS_WINDOW reset value");
+    load_segment("mass_window_traffic");
+    program_sram();
+
+    // Read back, with bits [31:16] not named
+    values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h1234_5555, 32'hFFFF_AAAA, 32'h0001_0000,
+               32'h0000_8001};
+    foreach (values[n]) begin
+      set_mass_window(values[n]);
+      read_expect(MASS_WINDOW, mass_window_held, OKAY, "MASS_WINDOW read back");
+    end
+
+    // Neighbours and near addresses leave each other alone
+    configure();
+    set_mass_window(32'h0000_2468);
+    check_address = '{THRESHOLD, WINDOW, MASS_REF};
+    check_value   = '{threshold_value, window_value, mass_ref_value};
+    check_table("neighbour after a MASS_WINDOW write");
+    write_expect(MASS_REF, 32'h0000_1357, OKAY, "MASS_REF beside MASS_WINDOW");
+    write_expect(13'h018, 32'hFFFF_FFFF, SLVERR, "unmapped write above MASS_WINDOW");
+    write_expect(13'h016, 32'hFFFF_FFFF, SLVERR, "unaligned write inside MASS_WINDOW");
+    read_expect(13'h015, 32'h0, SLVERR, "unaligned read inside MASS_WINDOW");
+    read_expect(MASS_WINDOW, 32'h0000_2468, OKAY, "MASS_WINDOW after writes beside it");
+    write_expect(MASS_REF, mass_ref_value, OKAY, "MASS_REF restore");
+
+    // Partial strobes are refused
+    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hC, 4'hE};
+    foreach (strobes[n]) begin
+      axi_access(1'b1, MASS_WINDOW, 32'h0000_FFFF, strobes[n], 0, 0, 1'b0, '0, write_response,
+                 read_response, data);
+      if (write_response != SLVERR) begin
+        fail($sformatf("MASS_WINDOW write with strobe %h answered %s", strobes[n],
+                       response_name(write_response)));
+      end
+    end
+    read_expect(MASS_WINDOW, 32'h0000_2468, OKAY, "MASS_WINDOW after partial strobes");
+
+    // Write address and data apart, then a write and a read together
+    for (int delay = 1; delay <= 2; delay++) begin
+      axi_access(1'b1, MASS_WINDOW, 32'h0000_0101 * delay, 4'hF, 2 - delay, delay - 1, 1'b0, '0,
+                 write_response, read_response, data);
+      if (write_response != OKAY) begin
+        fail($sformatf("MASS_WINDOW write with AW and W apart answered %s",
+                       response_name(write_response)));
+      end
+      mass_window_held = 32'h0000_0101 * delay;
+      read_expect(MASS_WINDOW, mass_window_held, OKAY, "MASS_WINDOW after AW and W apart");
+    end
+    axi_access(1'b1, MASS_WINDOW, 32'h0000_0F0F, 4'hF, 0, 0, 1'b1, MASS_WINDOW, write_response,
+               read_response, data);
+    if (write_response != OKAY || read_response != OKAY || data != 32'h0000_0F0F) begin
+      fail($sformatf("MASS_WINDOW write and read together: %s, %s, 0x%08h",
+                     response_name(write_response), response_name(read_response), data));
+    end
+    mass_window_held = 32'h0000_0F0F;
+
+    // A write and a read of another target together, with the write data on time or late
+    write_to  = '{MASS_WINDOW, sram_address(5), MASS_WINDOW, MASS_REF, MASS_WINDOW, STATUS};
+    read_from = '{sram_address(5), MASS_WINDOW, MASS_REF, MASS_WINDOW, EVENT_COUNT, MASS_WINDOW};
+    for (int n = 0; n < 2 * write_to.size(); n++) begin
+      int pick;
+      pick = n % write_to.size();
+      meet(write_to[pick], 32'h0000_3000 + 32'(n), n < write_to.size() ? 0 : 2, read_from[pick]);
+    end
+    program_sram();
+
+    // Refused while running, and read at any time
+    configure();
+    set_run(1'b1);
+    write_expect(MASS_WINDOW, ~mass_window_value, SLVERR, "MASS_WINDOW while running");
+    read_expect(MASS_WINDOW, mass_window_value, OKAY, "MASS_WINDOW kept while running");
+    set_gaps(10);
+    release_streams();
+    for (int n = 0; n < 3; n++) begin
+      clk_wait(random_between(20, 60));
+      write_expect(MASS_WINDOW, n % 2 == 0 ? 32'h0 : MASS_WINDOW_RESET, SLVERR,
+                   "MASS_WINDOW in mid-traffic");
+      read_expect(MASS_WINDOW, mass_window_value, OKAY, "MASS_WINDOW read in mid-traffic");
+    end
+
+    // A write right behind the stop must not reach events in flight
+    set_run(1'b0);
+    axi_write(MASS_WINDOW, 32'h0, write_response);
+    snapshot = received_count;
+    wait_drained();
+    if (write_response == OKAY) begin
+      if (received_count != snapshot) begin
+        fail("MASS_WINDOW write accepted while trigger words were still to come");
+      end
+      mass_window_held = 32'h0;
+    end else if (write_response != SLVERR) begin
+      fail($sformatf("MASS_WINDOW write behind the stop answered %s", response_name(write_response)));
+    end
+    read_expect(MASS_WINDOW, mass_window_held, OKAY, "MASS_WINDOW after the write behind the stop");
+    $display("MASS_WINDOW write right behind the stop answered %s, %0d trigger words to come",
+             response_name(write_response), expected_count - received_count);
+    configure();
+    set_run(1'b1);
+
+    wait_triggers();
+    stop_and_check();
+  endtask
+
+  task automatic test_window_rst();
+    logic [1:0]  response;
+    logic [31:0] data;
+    logic [31:0] narrow;
+    int          handed;
+    int          word;
+
+    power_on();
+    load_segment("mass_window_pre");
+    if (mass_window_value === MASS_WINDOW_RESET) begin
+      fail("mass_window_pre case is at the reset window");
+    end
+    start_segment(10);
+    wait_events(12);
+    clk_wait(random_between(0, 15));
+
+    // rst_n alone in mid-traffic, with the senders restarting at event 0
+    rst_n = 1'b0;
+    clk_wait(1);
+    forget_streams();
+    load_segment("mass_window_post");
+    set_gaps(0);
+    release_streams();
+    clk_wait(7);
+    read_expect(MASS_WINDOW, 32'h0, SLVERR, "MASS_WINDOW read during rst_n");
+    write_expect(MASS_WINDOW, 32'h0, SLVERR, "MASS_WINDOW write during rst_n");
+    while (low_run < 16) begin
+      clk_wait(1);
+    end
+
+    // Release on an axi_clk edge, then a read in the first cycle after it
+    axi_wait(1);
+    rst_n = 1'b1;
+    axi_wait(1);
+    check_first_read(MASS_WINDOW, MASS_WINDOW_RESET, "MASS_WINDOW right after rst_n");
+    wait_drained();
+    check_reset_values();
+
+    // The events after rst_n are judged at the reset window, which is not written
+    start_segment(0);
+    wait_triggers();
+    stop_and_check();
+
+    // rst_n alone while drained, then a write in the first cycle after it
+    rst_n = 1'b0;
+    clk_wait(1);
+    forget_streams();
+    load_segment("mass_window_pre");
+    release_streams();
+    clk_wait(15);
+    axi_wait(1);
+    rst_n = 1'b1;
+    axi_wait(1);
+    axi_write(MASS_WINDOW, mass_window_value, response);
+    if (response == OKAY) begin
+      mass_window_held = mass_window_value;
+    end else if (response != SLVERR) begin
+      fail($sformatf("MASS_WINDOW write right after rst_n answered %s", response_name(response)));
+    end
+    wait_drained();
+    read_expect(MASS_WINDOW, mass_window_held, OKAY,
+                $sformatf("MASS_WINDOW after a write answered %s", response_name(response)));
+    $display("MASS_WINDOW write right after rst_n release answered %s", response_name(response));
+    start_segment(10);
+    wait_triggers();
+    stop_and_check();
+
+    // rst_n in each cycle after an access is handed over. A caught access answers
+    // SLVERR, and one that completed first answers OKAY with the value before rst_n.
+    narrow = mass_window_value;
+    for (int offset = 0; offset < 8; offset++) begin
+      if (mass_window_held !== narrow) begin
+        set_mass_window(narrow);
+      end
+      handed = u_axi.handoffs;
+      fork
+        axi_read(MASS_WINDOW, data, response);
+        inject_reset(handed, offset, 1'b1, 1'b0);
+      join
+      if (!((response == OKAY && data === narrow) || (response == SLVERR && data === '0))) begin
+        fail($sformatf("MASS_WINDOW read cut by rst_n at offset %0d: %s, 0x%08h", offset,
+                       response_name(response), data));
+      end
+      $display("rst_n at offset %0d: MASS_WINDOW read answered %s", offset, response_name(response));
+      axi_wait(1);
+      check_first_read(MASS_WINDOW, MASS_WINDOW_RESET, $sformatf("first access after rst_n at offset %0d", offset));
+      wait_drained();
+
+      set_mass_window(narrow);
+      handed = u_axi.handoffs;
+      fork
+        axi_write(MASS_WINDOW, narrow ^ 32'h0000_0F0F, response);
+        inject_reset(handed, offset, 1'b1, 1'b0);
+      join
+      if (response != OKAY && response != SLVERR) begin
+        fail($sformatf("MASS_WINDOW write cut by rst_n at offset %0d answered %s", offset,
+                       response_name(response)));
+      end
+      $display("rst_n at offset %0d: MASS_WINDOW write answered %s", offset, response_name(response));
+      axi_wait(1);
+      check_first_read(MASS_WINDOW, MASS_WINDOW_RESET, $sformatf("first access after rst_n at offset %0d", offset));
+      wait_drained();
+      read_expect(MASS_WINDOW, MASS_WINDOW_RESET, OKAY, "MASS_WINDOW after a write cut by rst_n");
+
+      word   = 100 + offset;
+      handed = u_axi.handoffs;
+      fork
+        axi_read(sram_address(word), data, response);
+        inject_reset(handed, offset, 1'b1, 1'b0);
+      join
+      if (!((response == OKAY && data === shadow[word]) || (response == SLVERR && data === '0))) begin
+        fail($sformatf("SRAM read cut by rst_n at offset %0d: %s, 0x%08h, word holds 0x%08h", offset,
+                       response_name(response), data, shadow[word]));
+      end
+      $display("rst_n at offset %0d: SRAM read answered %s", offset, response_name(response));
+      wait_drained();
+    end
+    check_reset_values();
+  endtask
+
+  task automatic test_window_axi_rst();
+    logic [12:0] others [$];
+    string       outcome;
+    logic [1:0]  response;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int          handed;
+
+    power_on();
+    load_segment("mass_window_pre");
+    start_segment(10);
+
+    // axi_rst_n alone in mid-traffic keeps the window
+    for (int n = 0; n < 4; n++) begin
+      clk_wait(random_between(20, 80));
+      axi_wait(1);
+      pulse_axi_reset(8 + n);
+      axi_wait(1);
+      if (n % 2 == 0) begin
+        read_expect(MASS_WINDOW, mass_window_held, OKAY,
+                    "MASS_WINDOW read in the first cycle after axi_rst_n");
+      end else begin
+        write_expect(MASS_WINDOW, MASS_WINDOW_RESET, SLVERR,
+                     "MASS_WINDOW write in the first cycle after axi_rst_n, running");
+      end
+    end
+    set_run(1'b0);
+    wait_drained();
+    check_stop_point("stop after axi_rst_n pulses");
+
+    // Drained, a write in the first cycle after axi_rst_n takes effect
+    old_value = mass_window_held;
+    axi_wait(1);
+    pulse_axi_reset(8);
+    axi_wait(1);
+    set_mass_window(32'h0000_F0F0);
+    read_expect(MASS_WINDOW, 32'h0000_F0F0, OKAY, "MASS_WINDOW written right after axi_rst_n");
+    set_mass_window(old_value);
+
+    // axi_rst_n in each cycle after a MASS_WINDOW write is handed over. The first
+    // access after it goes elsewhere, and no other target may take the cut write.
+    others = '{THRESHOLD, MASS_REF, sram_address(40), WINDOW, CONTROL, STATUS};
+    for (int offset = 0; offset < 6; offset++) begin
+      new_value = {16'b0, old_value[15:0] ^ 16'hA5A5} | 32'h1;
+      handed    = u_axi.handoffs;
+      fork
+        axi_write(MASS_WINDOW, new_value, response);
+        inject_reset(handed, offset, 1'b0, 1'b1);
+      join
+      axi_wait(1);
+      read_expect(others[offset], known_value(others[offset]), OKAY,
+                  $sformatf("first read after axi_rst_n at offset %0d of a MASS_WINDOW write", offset));
+      foreach (others[n]) begin
+        read_expect(others[n], known_value(others[n]), OKAY,
+                    $sformatf("register after axi_rst_n at offset %0d of a MASS_WINDOW write", offset));
+      end
+      read_okay(MASS_WINDOW, data);
+      outcome = data === new_value ? "written" : "kept";
+      $display("axi_rst_n at offset %0d: MASS_WINDOW write answered %s, register %s", offset,
+               response_name(response), outcome);
+      if (data !== new_value && (data !== old_value || response == OKAY)) begin
+        fail($sformatf("MASS_WINDOW 0x%08h after a write of 0x%08h cut by axi_rst_n at offset %0d (%s)",
+                       data, new_value, offset, response_name(response)));
+      end
+      if (data === new_value && response == SLVERR) begin
+        fail($sformatf("MASS_WINDOW written by a write answered SLVERR, axi_rst_n at offset %0d",
+                       offset));
+      end
+      set_mass_window(old_value);
+    end
+
+    set_run(1'b1);
+    wait_triggers();
+    stop_and_check();
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -1589,6 +2004,9 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if ($value$plusargs("cases=%s", cases)) begin
+      cases = {cases, "/"};
+    end
     void'($urandom(seed));
 
     for (int word = 0; word < 1024; word++) begin
@@ -1619,6 +2037,11 @@
       "resets_min":    test_resets_min();
       "run_stop":      test_run_stop();
       "axi":           test_axi();
+      "window_reset":  test_window_reset();
+      "window_cuts":   test_window_cuts();
+      "window_axi":    test_window_axi();
+      "window_rst":    test_window_rst();
+      "window_axi_rst": test_window_axi_rst();
       default:         fail({"unknown test ", test_name});
     endcase
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -62,6 +62,7 @@
 14      STATUS bits set by the segment
 15      number of strip patterns
 16      1 when the case has its own ``sram.hex``
+17      MASS_WINDOW register value
 ======  ==================================================================
 
 4 Cases
@@ -69,39 +70,55 @@
 
 The cases and the bench runs that use them are listed in the following table.
 
-==============  ===============  ==========================================
-Case            Run              Contents
-==============  ===============  ==========================================
-workload        workload         320 events, 0 to 18 clusters, full rate
-dense           dense            120 events, 12 to 15 clusters, full rate
-formats_0 to 3  formats          plane edges, window ties, plateaus,
-                                 thresholds, overflow, calibration limits,
-                                 extreme angles, best-four ties
-windows_0 to 3  formats          nearest peak at every distance and side,
-                                 alone, with a farther peak or with a tie,
-                                 at half-widths 0, 4, 9 and 15
-framing         framing          last at every beat position, beat 15
-                                 without last, in both planes
-mixed           stalls,          120 events with every flag
-                axi_rst_alone
-runctl          run_stop         120 events of up to 12 clusters
-reset_pre       rst_alone,       40 events, cut short by rst_n
-                resets_min
-reset_post      rst_alone,       24 events after rst_n
-                resets_min
-reset_continue  rst_alone        16 events whose cluster numbers continue
-                                 from before rst_n
-axi             axi              24 events that set every sticky bit
-boundaries      boundaries       every peak rule at every beat boundary of
-                                 each plane and map, early last beats,
-                                 stale map bits, one-beat bursts
-one_tile        pairs            best four from one tile, distances a few
-                                 units apart
-products        pairs            four diameters of full-scale angle at
-                                 full energy, in one tile
-roots           pairs            small masses with qt next to a square,
-                                 and ee or r2 next to a truncation step
-==============  ===============  ==========================================
+====================  ===============  ==========================================
+Case                  Run              Contents
+====================  ===============  ==========================================
+workload              workload         320 events, 0 to 18 clusters, full rate
+dense                 dense            120 events, 12 to 15 clusters, full rate
+formats_0 to 3        formats          plane edges, window ties, plateaus,
+                                       thresholds, overflow, calibration limits,
+                                       extreme angles, best-four ties
+windows_0 to 3        formats          nearest peak at every distance and side,
+                                       alone, with a farther peak or with a tie,
+                                       at half-widths 0, 4, 9 and 15
+framing               framing          last at every beat position, beat 15
+                                       without last, in both planes
+mixed                 stalls,          120 events with every flag
+                      axi_rst_alone
+runctl                run_stop         120 events of up to 12 clusters
+reset_pre             rst_alone,       40 events, cut short by rst_n
+                      resets_min
+reset_post            rst_alone,       24 events after rst_n
+                      resets_min
+reset_continue        rst_alone        16 events whose cluster numbers continue
+                                       from before rst_n
+axi                   axi              24 events that set every sticky bit
+boundaries            boundaries       every peak rule at every beat boundary of
+                                       each plane and map, early last beats,
+                                       stale map bits, one-beat bursts
+one_tile              pairs            best four from one tile, distances a few
+                                       units apart
+products              pairs            four diameters of full-scale angle at
+                                       full energy, in one tile
+roots                 pairs            small masses with qt next to a square,
+                                       and ee or r2 next to a truncation step
+mass_window_reset     window_reset     distances up to 0xFFFF at the reset
+                                       window, never written
+mass_window_zero      window_cuts      window 0, with masses at the reference
+                                       and one unit off
+mass_window_cut       window_cuts      window between the distances of an
+                                       event, none to four entries cut
+mass_window_heavy     window_cuts      masses near 24,000, with the four entries
+                                       from one half of the merge
+mass_window_edge_*    window_cuts      distances at the window and one above,
+                                       for six windows from 0x0000 to 0xFFFE
+mass_window_open      window_cuts      window written back to 0xFFFF
+mass_window_traffic   window_axi       24 events, refused writes in mid-traffic
+mass_window_pre       window_rst,      40 events at a narrow window, cut short
+                      window_axi_rst   by rst_n or crossed by axi_rst_n
+mass_window_post      window_rst       24 events after rst_n, at the reset
+                                       window
+====================  ===============  ==========================================
 
 The ``boundaries`` case uses half-width 0 in both planes, so each cluster
 word probes one strip of one plane against a known peak in the other. Its
@@ -111,6 +128,23 @@
 pedestal 0) and place a peak at every even strip, so the cluster's strips
 and raw energy give the photon record directly.
 
+The ``mass_window_*`` cases use the same calibration and peaks. A close pair
+is two photons of one energy a few strips apart, alone in a 64-strip cell, so
+its mass is set exactly and every pair across cells lies far from the
+reference. The ``edge`` cases hold only photons whose pairs have masses 0 and
+1, with the reference one above the window, so that the list holds distances
+equal to the window and one above it, and each bit of the window decides an
+entry. The testbench writes MASS_WINDOW only when a case changes it, so the
+other cases run at its reset value.
+
+In the ``heavy`` case a bright photon in one corner of the plane pairs with
+four photons close together across it, and the other photons are dim and
+beside the bright one. The four pairs all reach one half of the merge, so that
+half's list alone fills the trigger word, and their masses have bit 14 set.
+Each half leads five events. The fourth entry lies at the window in three of
+them and one above it in the fourth, and all four entries lie outside it in
+the fifth.
+
 5 Bad inputs
 ============
 
