diff -ruN a/rtl/p0f_merge.sv b/rtl/p0f_merge.sv
--- a/rtl/p0f_merge.sv
+++ b/rtl/p0f_merge.sv
@@ -8,6 +8,7 @@
   input  logic                           clk,
   input  logic                           rst_n,
   input  logic                           trig_release,
+  input  logic [MASS_BITS-1:0]           mass_window,
   input  logic                           scan_en,
 
   input  logic [NUM_TILES-1:0]           list_valid,
@@ -179,7 +180,10 @@
   logic                       level3_clk;
   logic [COMPARES-1:0]        order3;
   logic [COMPARES-1:0]        order3_q;
+  logic [JOIN_BITS-1:0]       kept2 [2];
   /* verilator lint_off UNUSEDSIGNAL */
+  logic [JOIN_BITS-1:0]       joined3;
+  logic [COMPARES-1:0]        kept_order3;
   logic [JOIN_BITS-1:0]       join3;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [TRIG_ENTRY_BITS-1:0] level3_q [LIST_ENTRIES];
@@ -196,13 +200,42 @@
     .list_b     (level2_q[1]),
     .order      (order3),
     .order_used (order3_q),
-    .list_best  (join3)
+    .list_best  (joined3)
   );
 
   always_ff @(posedge clk) begin
     order3_q <= order3;
   end
 
+  // An entry further from the reference mass than the window is cleared
+  // before the selection, in parallel with the decoding of the order, and
+  // a second join selects the cleared entries in that order. Clearing after
+  // the selection added the compare to the end of the path.
+  for (genvar half = 0; half < 2; half++) begin : g_window
+    for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_entry
+      logic [WIDTH-1:0] candidate;
+      logic             near;
+
+      assign candidate = level2_q[half][WIDTH*entry +: WIDTH];
+
+      p0f_merge_near u_near (
+        .distance (candidate[MASS_BITS-1:0]),
+        .window   (mass_window),
+        .near     (near)
+      );
+
+      assign kept2[half][WIDTH*entry +: WIDTH] = near ? candidate : '0;
+    end
+  end
+
+  p0f_merge_join u_level3_select (
+    .list_a     (kept2[0]),
+    .list_b     (kept2[1]),
+    .order      (kept_order3),
+    .order_used (order3_q),
+    .list_best  (join3)
+  );
+
   for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_level3
     always_ff @(posedge level3_clk) begin
       level3_q[entry] <= join3[WIDTH*entry+MASS_BITS +: TRIG_ENTRY_BITS];
diff -ruN a/rtl/p0f_merge_near.sv b/rtl/p0f_merge_near.sv
--- a/rtl/p0f_merge_near.sv
+++ b/rtl/p0f_merge_near.sv
@@ -0,0 +1,51 @@
+// ============================================================================
+// p0f_merge_near.sv: distance within the mass window
+// ============================================================================
+
+module p0f_merge_near
+  import p0f_pkg::*;
+(
+  input  logic [MASS_BITS-1:0] distance,
+  input  logic [MASS_BITS-1:0] window,
+  output logic                 near
+);
+
+  localparam int SLICES = MASS_BITS / 4;
+
+  // The comparison is written as two levels of sums of products, because
+  // the synthesis script keeps the structure that it is given, and a plain
+  // compare becomes a chain of 16 carry stages, too slow for the selection
+  // cycle that it shares with the merge.
+  logic [MASS_BITS-1:0] above;
+  logic [MASS_BITS-1:0] equal;
+  logic [SLICES-1:0]    slice_above;
+  logic [SLICES-1:0]    slice_equal;
+  logic                 distance_above;
+
+  assign above = distance & ~window;
+  assign equal = ~(distance ^ window);
+
+  // Within a slice of four bits, the highest unequal bit decides
+  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
+    logic [3:0] a;
+    logic [3:0] e;
+
+    assign a = above[4*slice +: 4];
+    assign e = equal[4*slice +: 4];
+
+    assign slice_above[slice] = a[3]
+                              | (e[3] & a[2])
+                              | (e[3] & e[2] & a[1])
+                              | (e[3] & e[2] & e[1] & a[0]);
+    assign slice_equal[slice] = &e;
+  end
+
+  // Across the slices, the highest unequal slice decides
+  assign distance_above = slice_above[3]
+                        | (slice_equal[3] & slice_above[2])
+                        | (slice_equal[3] & slice_equal[2] & slice_above[1])
+                        | (slice_equal[3] & slice_equal[2] & slice_equal[1] & slice_above[0]);
+
+  assign near = !distance_above;
+
+endmodule
diff -ruN a/rtl/p0f_regfile.sv b/rtl/p0f_regfile.sv
--- a/rtl/p0f_regfile.sv
+++ b/rtl/p0f_regfile.sv
@@ -23,6 +23,7 @@
   output logic [WINDOW_BITS-1:0]   window_x,
   output logic [WINDOW_BITS-1:0]   window_y,
   output logic [MASS_BITS-1:0]     mass_ref,
+  output logic [MASS_BITS-1:0]     mass_window,
 
   input  logic                     front_drained,
   input  logic                     datapath_idle,
@@ -48,6 +49,7 @@
   localparam logic [3:0] REG_THRESHOLD = 4'h2;
   localparam logic [3:0] REG_WINDOW    = 4'h3;
   localparam logic [3:0] REG_MASS_REF  = 4'h4;
+  localparam logic [3:0] REG_MASS_WIN  = 4'h5;
   localparam logic [3:0] REG_EVENTS    = 4'h8;
   localparam logic [3:0] REG_FRAMING   = 4'h9;
   localparam logic [3:0] REG_MISMATCH  = 4'hA;
@@ -83,7 +85,7 @@
       REG_CONTROL, REG_STATUS: begin
         request_mapped = 1'b1;
       end
-      REG_THRESHOLD, REG_WINDOW, REG_MASS_REF: begin
+      REG_THRESHOLD, REG_WINDOW, REG_MASS_REF, REG_MASS_WIN: begin
         request_mapped = 1'b1;
         request_config = 1'b1;
       end
@@ -202,6 +204,7 @@
   logic [WINDOW_BITS-1:0] window_x_q;
   logic [WINDOW_BITS-1:0] window_y_q;
   logic [MASS_BITS-1:0]   mass_ref_q;
+  logic [MASS_BITS-1:0]   mass_window_q;
   logic                   run_q;
 
   always_ff @(posedge clk) begin
@@ -212,6 +215,7 @@
       window_x_q    <= '0;
       window_y_q    <= '0;
       mass_ref_q    <= '0;
+      mass_window_q <= '1;
     end else if (register_write) begin
       case (word_q[3:0])
         REG_CONTROL: begin
@@ -228,6 +232,9 @@
         REG_MASS_REF: begin
           mass_ref_q <= data_q[MASS_BITS-1:0];
         end
+        REG_MASS_WIN: begin
+          mass_window_q <= data_q[MASS_BITS-1:0];
+        end
         default: begin
         end
       endcase
@@ -240,6 +247,7 @@
   assign window_x    = window_x_q;
   assign window_y    = window_y_q;
   assign mass_ref    = mass_ref_q;
+  assign mass_window = mass_window_q;
 
   // ---------------------------------------------------------------------------
   // Status
@@ -314,6 +322,9 @@
       REG_MASS_REF: begin
         read_value[MASS_BITS-1:0] = mass_ref_q;
       end
+      REG_MASS_WIN: begin
+        read_value[MASS_BITS-1:0] = mass_window_q;
+      end
       REG_EVENTS: begin
         read_value[COUNT_BITS-1:0] = event_count_q;
       end
diff -ruN a/rtl/p0f_top.sv b/rtl/p0f_top.sv
--- a/rtl/p0f_top.sv
+++ b/rtl/p0f_top.sv
@@ -200,6 +200,7 @@
   // Tiles
   // ---------------------------------------------------------------------------
   logic [MASS_BITS-1:0]           mass_ref;
+  logic [MASS_BITS-1:0]           mass_window;
   logic [NUM_TILES-1:0]           list_valid;
   logic [NUM_TILES*LIST_BITS-1:0] list_data;
 
@@ -338,6 +339,7 @@
     .clk            (clk),
     .rst_n          (merge_rst_n),
     .trig_release   (trig_release),
+    .mass_window    (mass_window),
     .scan_en        (scan_en),
     .list_valid     (list_valid),
     .list_data      (list_data),
@@ -410,6 +412,7 @@
     .window_x        (window_x),
     .window_y        (window_y),
     .mass_ref        (mass_ref),
+    .mass_window     (mass_window),
     .front_drained   (front_drained),
     .datapath_idle   (datapath_idle),
     .framing_x_pulse (framing_x_pulse),
