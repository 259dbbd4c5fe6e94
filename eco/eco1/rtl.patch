diff -ruN a/rtl/dragonera.sv b/rtl/dragonera.sv
--- a/rtl/dragonera.sv	2026-12-21 10:57:31.775995426 +0000
+++ b/rtl/dragonera.sv	2026-12-21 10:57:48.698576033 +0000
@@ -276,6 +276,7 @@
     .applied_gen    (applied_gen),
     .count_inc      ({count_error, count_beat, count_request, count_candidate, count_read}),
     .gauges         (32'd0),
+    .late_inc       (1'b0),
     .error_event    (count_error)
   );
 
diff -ruN a/rtl/probe_unit.sv b/rtl/probe_unit.sv
--- a/rtl/probe_unit.sv	2026-12-21 10:57:31.776337338 +0000
+++ b/rtl/probe_unit.sv	2026-12-21 10:57:43.430130030 +0000
@@ -58,6 +58,7 @@
   output logic         count_hit,
   output logic         count_miss,
   output logic         count_dropped,
+  output logic         count_capped,
   output logic         count_map_error,
   output logic [15:0]  max_latency
 );
@@ -1049,18 +1050,33 @@
 
   // Pulse counters
 
+  // Tell a capped minimizer from the other drops
+  // A dropped minimizer leaves the head in the cycle after it was loaded, so the error flag
+  // of its queue entry, sampled at that load, is still held here. Dropped with neither a
+  // map error nor a total count of zero, its total is above the cap.
+  logic slot_error;
+  logic capped_go;
+
+  always_ff @(posedge clk) begin
+    slot_error <= queue_error[queue_read];
+  end
+
+  assign capped_go = drop_go && !slot_error && (head_total != 10'd0);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_minimizer <= 1'b0;
       count_hit       <= 1'b0;
       count_miss      <= 1'b0;
       count_dropped   <= 1'b0;
+      count_capped    <= 1'b0;
       count_map_error <= 1'b0;
     end else begin
       count_minimizer <= lookup_go;
       count_hit       <= lookup_hit;
       count_miss      <= lookup_miss;
       count_dropped   <= drop_go;
+      count_capped    <= capped_go;
       count_map_error <= map_take && map_err;
     end
   end
@@ -1105,6 +1121,9 @@
   burst_count_exact : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
     !burst_valid && list_count == 3'd0 |-> bursts_pending == 5'd0);
 
+  drop_after_load : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
+    drop_go |-> $past(queue_pop));
+
   no_spare_kind : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
     mz_valid |-> mz_kind != 2'd3);
 `endif
diff -ruN a/rtl/ring_station.sv b/rtl/ring_station.sv
--- a/rtl/ring_station.sv	2026-12-21 10:57:31.776685019 +0000
+++ b/rtl/ring_station.sv	2026-12-21 10:57:43.430837737 +0000
@@ -6,7 +6,8 @@
   parameter logic [NUM_CONFIG*32-1:0] CONFIG_DEFAULT = '0,
   parameter logic [NUM_CONFIG*32-1:0] CONFIG_MASK    = '1,
   parameter int                       NUM_COUNTERS   = 1,
-  parameter int                       NUM_GAUGES     = 0
+  parameter int                       NUM_GAUGES     = 0,
+  parameter int                       NUM_LATE       = 0
 ) (
   input  logic                                          clk,
   input  logic                                          rst_n,
@@ -28,10 +29,12 @@
   input  logic                                          applied_gen,
   input  logic [NUM_COUNTERS-1:0]                       count_inc,
   input  logic [((NUM_GAUGES > 0) ? NUM_GAUGES : 1)*32-1:0] gauges,
+  input  logic [((NUM_LATE > 0) ? NUM_LATE : 1)-1:0]    late_inc,
   input  logic                                          error_event
 );
 
   localparam int NUM_WORDS  = NUM_COUNTERS + NUM_GAUGES;
+  localparam int LATE_WORDS = (NUM_LATE > 0) ? NUM_LATE : 1;
   localparam int HOLD_WIDTH = NUM_WORDS * 32 + 1;
 
   localparam logic [7:0] ADDRESS_ID       = 8'h00;
@@ -283,6 +286,22 @@
     end
   end
 
+  // Copy the late counters with the hold register
+  // Late counters are read after the gauges. They have hold and snapshot registers of their
+  // own beside the others, taken by the same clock gates and cleared the same way.
+  logic [LATE_WORDS*32-1:0] late_hold;
+  logic [LATE_WORDS*32-1:0] late_snapshot;
+
+  always_ff @(posedge snapshot_clk) begin
+    for (int i = 0; i < NUM_LATE; i++) begin
+      if (snapshot_clear) begin
+        late_snapshot[32 * i +: 32] <= '0;
+      end else begin
+        late_snapshot[32 * i +: 32] <= late_hold[32 * i +: 32];
+      end
+    end
+  end
+
   // Read a register
   logic [31:0] status;
 
@@ -306,6 +325,11 @@
         register_value = snapshot[32 * i +: 32];
       end
     end
+    for (int i = 0; i < NUM_LATE; i++) begin
+      if (head_data == ADDRESS_COUNTERS + 8'(NUM_WORDS + i)) begin
+        register_value = late_snapshot[32 * i +: 32];
+      end
+    end
   end
 
   // Synchronize the handshakes
@@ -421,6 +445,18 @@
     end
   end
 
+  logic [31:0] late_counter [LATE_WORDS];
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < NUM_LATE; i++) begin
+      if (!rst_n) begin
+        late_counter[i] <= '0;
+      end else if (late_inc[i]) begin
+        late_counter[i] <= late_counter[i] + 32'd1;
+      end
+    end
+  end
+
   // Take a snapshot into the hold register on a rising request
   logic                  hold_take;
   logic                  hold_clk;
@@ -456,6 +492,12 @@
     hold <= hold_value;
   end
 
+  always_ff @(posedge hold_clk) begin
+    for (int i = 0; i < NUM_LATE; i++) begin
+      late_hold[32 * i +: 32] <= late_counter[i];
+    end
+  end
+
   // Check that the crossing data holds still
   // The apply copy and the hold register are the only data that cross, and each must keep its
   // value while the other side may sample it. The ring reset reaches a lane station through up
diff -ruN a/rtl/seed_lane.sv b/rtl/seed_lane.sv
--- a/rtl/seed_lane.sv	2026-12-21 10:57:31.776750753 +0000
+++ b/rtl/seed_lane.sv	2026-12-21 10:57:43.430520372 +0000
@@ -48,6 +48,8 @@
   localparam int NUM_CONFIG   = 5;
   localparam int NUM_COUNTERS = 10;
   localparam int NUM_GAUGES   = 1;
+  // CAPPED follows the gauge LATENCY, at 0x1B
+  localparam int NUM_LATE     = 1;
 
   localparam logic [NUM_CONFIG*32-1:0] CONFIG_DEFAULT = {
     32'h0000_0000,
@@ -277,6 +279,7 @@
   logic        count_hit;
   logic        count_miss;
   logic        count_dropped;
+  logic        count_capped;
   logic        count_map_error;
   logic [15:0] max_latency;
   logic        pd_valid;
@@ -349,6 +352,7 @@
     .count_hit       (count_hit),
     .count_miss      (count_miss),
     .count_dropped   (count_dropped),
+    .count_capped    (count_capped),
     .count_map_error (count_map_error),
     .max_latency     (max_latency)
   );
@@ -575,7 +579,8 @@
     .CONFIG_DEFAULT (CONFIG_DEFAULT),
     .CONFIG_MASK    (CONFIG_MASK),
     .NUM_COUNTERS   (NUM_COUNTERS),
-    .NUM_GAUGES     (NUM_GAUGES)
+    .NUM_GAUGES     (NUM_GAUGES),
+    .NUM_LATE       (NUM_LATE)
   ) u_ring (
     .clk            (clk),
     .rst_n          (core_rst_n),
@@ -595,6 +600,7 @@
     .applied_gen    (applied_gen),
     .count_inc      (count_inc),
     .gauges         ({16'd0, max_latency}),
+    .late_inc       (count_capped),
     .error_event    (error_event)
   );
 
