diff -ruN a/tb/dragonera_tb.sv b/tb/dragonera_tb.sv
--- a/tb/dragonera_tb.sv	2026-12-21 11:44:45.854166668 +0000
+++ b/tb/dragonera_tb.sv	2026-12-21 12:15:24.964738147 +0000
@@ -34,6 +34,7 @@
   localparam int LANE_ERRORS = 24;
   localparam int LANE_PASSES = 25;
   localparam int LANE_LATENCY = 26;
+  localparam int LANE_CAPPED = 27;
   localparam int TOP_READS = 16;
   localparam int TOP_CANDIDATES = 17;
   localparam int TOP_REQUESTS0 = 18;
@@ -864,7 +865,7 @@
   endtask
 
   // Counters
-  logic [31:0] lane_counters [LANES][16:26];
+  logic [31:0] lane_counters [LANES][16:27];
   logic [31:0] lane_status [LANES];
   logic [31:0] top_counters [16:22];
   logic [31:0] top_status;
@@ -880,26 +881,26 @@
   endtask
 
   // Read the counters named by bits of which (bit n for address 16 + n), and STATUS
-  task automatic read_lane_counters(input int which = 'h7FF);
-    string counter_names [0:10] = '{"reads", "minimizers", "hits", "misses", "dropped", "key_beats",
-                                    "merged", "candidates", "errors", "passes", "latency"};
+  task automatic read_lane_counters(input int which = 'hFFF);
+    string counter_names [0:11] = '{"reads", "minimizers", "hits", "misses", "dropped", "key_beats",
+                                    "merged", "candidates", "errors", "passes", "latency", "capped"};
     string line;
     wait_lanes_clear(1);
     for (int lane = 0; lane < LANES; lane++) begin
-      for (int address = 16; address <= 26; address++) begin
+      for (int address = 16; address <= 27; address++) begin
         if (which[address - 16]) ring_post(lane + 1, 1'b0, 8'(address), 32'd0);
       end
       ring_post(lane + 1, 1'b0, REG_STATUS, 32'd0);
     end
     ring_flush();
     for (int lane = 0; lane < LANES; lane++) begin
-      for (int address = 16; address <= 26; address++) begin
+      for (int address = 16; address <= 27; address++) begin
         if (which[address - 16]) lane_counters[lane][address] = ring_results.pop_front();
         else lane_counters[lane][address] = '0;
       end
       lane_status[lane] = ring_results.pop_front();
       line = $sformatf("lane %0d:", lane);
-      for (int address = 16; address <= 26; address++) begin
+      for (int address = 16; address <= 27; address++) begin
         if (which[address - 16]) line = {line, $sformatf(" %s %0d", counter_names[address - 16], lane_counters[lane][address])};
       end
       $display("%s status %0h", line, lane_status[lane]);
@@ -966,6 +967,7 @@
     longint dropped = 0;
     longint key_beats = 0;
     longint errors = 0;
+    longint map_errors = 0;
     longint found = 0;
     longint passes = 0;
     longint merged = 0;
@@ -978,12 +980,13 @@
       dropped += table_field(read, 80, 16);
       key_beats += table_field(read, 96, 16);
       errors += table_field(read, 112, 16) + table_field(read, 128, 16);
+      map_errors += table_field(read, 112, 16);
       found += candidates_of(read);
       passes += table_field(read, 272 + 16 * fanin_slot(), 16);
       merged += table_field(read, 320 + 32 * fanin_slot(), 32);
     end
     snapshot_lanes();
-    read_lane_counters('h7FB);
+    read_lane_counters('hFFB);
     read_top_counters();
     if (lane_sum(LANE_READS) != reads) fail($sformatf("lanes' READS %0d, model %0d", lane_sum(LANE_READS), reads));
     if (top_counters[TOP_READS] != reads) fail($sformatf("top READS %0d, model %0d", top_counters[TOP_READS], reads));
@@ -1005,6 +1008,16 @@
       if (lane_counters[lane][LANE_LATENCY] > 8) fail($sformatf("lane %0d probe latency %0d cycles, limit 8", lane, lane_counters[lane][LANE_LATENCY]));
     end
     if (lane_sum(LANE_DROPPED) != dropped) fail($sformatf("lanes' DROPPED %0d, model %0d", lane_sum(LANE_DROPPED), dropped));
+
+    // The top's cases give no capped count, so CAPPED is held to DROPPED less the map errors
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane_counters[lane][LANE_CAPPED] > lane_counters[lane][LANE_DROPPED]) begin
+        fail($sformatf("lane %0d CAPPED %0d above DROPPED %0d", lane, lane_counters[lane][LANE_CAPPED], lane_counters[lane][LANE_DROPPED]));
+      end
+    end
+    if (lane_sum(LANE_CAPPED) > dropped - map_errors) begin
+      fail($sformatf("lanes' CAPPED %0d above the model's %0d drops without a map error", lane_sum(LANE_CAPPED), dropped - map_errors));
+    end
     if (lane_sum(LANE_KEY_BEATS) != key_beats) fail($sformatf("lanes' KEY_BEATS %0d, model %0d", lane_sum(LANE_KEY_BEATS), key_beats));
     if (lane_sum(LANE_KEY_BEATS) != key_beats_returned) fail($sformatf("lanes' KEY_BEATS %0d, key beats returned %0d", lane_sum(LANE_KEY_BEATS), key_beats_returned));
     if (top_status[1:0] != 2'b00) fail($sformatf("top STATUS %0h busy while idle", top_status));
@@ -1134,6 +1147,7 @@
     end
     for (int lane = 0; lane < LANES; lane++) begin
       ring_post(lane + 1, 1'b0, 8'(LANE_READS), 32'd0);
+      ring_post(lane + 1, 1'b0, 8'(LANE_CAPPED), 32'd0);
       ring_post(lane + 1, 1'b0, REG_STATUS, 32'd0);
     end
     ring_flush();
diff -ruN a/tb/seed_lane_tb.sv b/tb/seed_lane_tb.sv
--- a/tb/seed_lane_tb.sv	2026-12-21 11:44:45.854608075 +0000
+++ b/tb/seed_lane_tb.sv	2026-12-21 12:36:34.752531276 +0000
@@ -30,6 +30,7 @@
   localparam logic [7:0] REG_ERRORS = 8'h18;
   localparam logic [7:0] REG_PASSES = 8'h19;
   localparam logic [7:0] REG_LATENCY = 8'h1A;
+  localparam logic [7:0] REG_CAPPED = 8'h1B;
 
   // Clocks and resets
   real period_ns = 1.0;
@@ -140,7 +141,7 @@
   logic [128:0] read_beats [0:MAX_BEATS];
   logic [511:0] read_table [0:MAX_READS];
   logic [127:0] expected [0:MAX_CANDIDATES];
-  logic [31:0]  config_words [0:63];
+  logic [31:0]  config_words [0:127];
   logic [303:0] image [0:MAX_IMAGE];
   int           image_slot [longint];
   int           read_count;
@@ -190,7 +191,7 @@
   endfunction
 
   task automatic load_case();
-    string directory = {"tests/cases/lane/", test};
+    string directory = {"tests/cases/lane_eco1/", test};
     read_beats[0] = '1;
     read_table[0] = '1;
     expected[0] = '1;
@@ -200,9 +201,9 @@
     $readmemh({directory, ".table.hex"}, read_table);
     $readmemh({directory, ".cands.hex"}, expected);
     $readmemh({directory, ".config.hex"}, config_words);
-    $readmemh("tests/cases/lane/index.hex", image);
+    $readmemh("tests/cases/lane_eco1/index.hex", image);
     if (read_beats[0] > MAX_BEATS || read_table[0] > MAX_READS || expected[0] > MAX_CANDIDATES
-        || image[0] > MAX_IMAGE || config_words[0] > 8) begin
+        || image[0] > MAX_IMAGE || config_words[0] > 20) begin
       fail($sformatf("case files of %s missing or too large", test));
     end
     read_count = int'(read_table[0]);
@@ -560,6 +561,8 @@
   frame_t      ring_expect [$];
   logic [31:0] ring_results [$];
   bit          offer_in_reset = 1'b0;
+  bit          ring_paused = 1'b0;
+  bit          ring_resumed = 1'b0;
   bit          ring_cut_allowed = 1'b0;
   bit          ring_first_pending = 1'b0;
   int          ring_run_cycles = 0;
@@ -596,7 +599,12 @@
       end
       void'(ring_bytes.pop_front());
     end
-    if (ring_bytes.size() > 0 && (ring_rst_n || offer_in_reset)) begin
+    if (ring_bytes.size() > 0 && (ring_rst_n || offer_in_reset) && !ring_paused) begin
+      if (ring_resumed) begin
+        ring_resumed = 1'b0;
+        $display("ring frame offered at cycle %0d, rst_n rose before cycle %0d", cycle, release_cycle);
+        if (cycle > release_cycle + 10) fail("ring frame held for the core reset not offered in the first ring cycle after it");
+      end
       ring_in_valid <= 1'b1;
       ring_in_first <= ring_bytes[0][8];
       ring_in_data <= ring_bytes[0][7:0];
@@ -712,7 +720,7 @@
   endtask
 
   // Configuration and counters
-  logic [31:0] counters [16:26];
+  logic [31:0] counters [16:27];
   logic [31:0] status;
   longint      snapshot_cycle;
 
@@ -753,18 +761,18 @@
     write_register(REG_COMMAND, 32'd2);
     snapshot_cycle = frame_end_cycle;
     wait_status_clear(1);
-    for (int address = 16; address <= 26; address++) begin
+    for (int address = 16; address <= 27; address++) begin
       ring_post(8'd0, 1'b0, 8'(address), 32'd0);
     end
     ring_post(8'd0, 1'b0, REG_STATUS, 32'd0);
     ring_flush();
-    for (int address = 16; address <= 26; address++) begin
+    for (int address = 16; address <= 27; address++) begin
       counters[address] = ring_results.pop_front();
     end
     status = ring_results.pop_front();
-    $display("snapshot: reads %0d minimizers %0d hits %0d misses %0d dropped %0d key beats %0d merged %0d candidates %0d errors %0d passes %0d latency %0d status %0h",
+    $display("snapshot: reads %0d minimizers %0d hits %0d misses %0d dropped %0d key beats %0d merged %0d candidates %0d errors %0d passes %0d latency %0d capped %0d status %0h",
              counters[16], counters[17], counters[18], counters[19], counters[20], counters[21],
-             counters[22], counters[23], counters[24], counters[25], counters[26], status);
+             counters[22], counters[23], counters[24], counters[25], counters[26], counters[27], status);
   endtask
 
   // Idle wait
@@ -803,6 +811,7 @@
     longint reads = 0;
     longint minimizers = 0;
     longint dropped = 0;
+    longint capped = 0;
     longint key_beats = 0;
     longint map_errors = 0;
     longint key_errors = 0;
@@ -816,6 +825,7 @@
       reads++;
       minimizers += table_field(read, 64, 16);
       dropped += table_field(read, 80, 16);
+      capped += table_field(read, 416, 16);
       key_beats += table_field(read, 96, 16);
       map_errors += table_field(read, 112, 16);
       key_errors += table_field(read, 128, 16);
@@ -832,6 +842,7 @@
     if (counters[REG_PASSES] != passes) miss($sformatf("PASSES %0d, model %0d at fan-in %0d", counters[REG_PASSES], passes, merge_fanin));
     if (counters[REG_MERGED] != merged) miss($sformatf("MERGED %0d, model %0d at fan-in %0d", counters[REG_MERGED], merged, merge_fanin));
     if (counters[REG_DROPPED] != dropped) fail($sformatf("DROPPED %0d, model %0d", counters[REG_DROPPED], dropped));
+    if (counters[REG_CAPPED] != capped) fail($sformatf("CAPPED %0d, model %0d", counters[REG_CAPPED], capped));
     if (counters[REG_KEY_BEATS] != key_beats) fail($sformatf("KEY_BEATS %0d, model %0d", counters[REG_KEY_BEATS], key_beats));
     if (counters[REG_KEY_BEATS] != key_beats_taken) begin
       fail($sformatf("KEY_BEATS %0d, but the lane took %0d key beats", counters[REG_KEY_BEATS], key_beats_taken));
@@ -915,9 +926,12 @@
     $display("core reset for %0d cycles dropped %0d unfinished reads", length, dropped_by_reset);
   endtask
 
+  // A frame held for the core reset is offered from the ring edge after rst_n rises
   task automatic core_release();
     @(negedge clk);
     rst_n <= 1'b1;
+    ring_resumed = ring_paused;
+    ring_paused = 1'b0;
     @(posedge clk);
   endtask
 
@@ -940,10 +954,10 @@
   endtask
 
   // Send reads, then compare their passes and merged hits with the model
-  logic [31:0] change [16:26];
+  logic [31:0] change [16:27];
 
   task automatic run_counted(input int first, input int last, input string label);
-    logic [31:0] earlier [16:26];
+    logic [31:0] earlier [16:27];
     longint passes = 0;
     longint merged = 0;
     snapshot();
@@ -951,7 +965,7 @@
     send_reads(last);
     wait_idle();
     snapshot();
-    for (int address = 16; address <= 26; address++) begin
+    for (int address = 16; address <= 27; address++) begin
       change[address] = counters[address] - earlier[address];
     end
     for (int read = first; read <= last; read++) begin
@@ -1024,7 +1038,7 @@
   endtask
 
   task automatic expect_counter_defaults();
-    for (int address = 16; address <= 26; address++) begin
+    for (int address = 16; address <= 27; address++) begin
       expect_register(8'(address), 32'd0);
     end
     expect_register(REG_STATUS, 32'd0);
@@ -1341,8 +1355,31 @@
     // Reconfigure twice after traffic with no read between, then use the second
     apply_idle(0);
     apply_idle(2);
+    send_reads(phase_first(3) - 1);
+    wait_idle();
+    test_mark_held();
+  endtask
+
+  // Apply while a read that makes a candidate of nearly every hit fills the candidate queue,
+  // so that the next read's mark waits for the vote unit and must still switch it
+  task automatic test_mark_held();
+    int first = phase_first(3);
+    apply_idle(3);
+    write_phase(4);
+    send_reads(first);
+    while (candidates_received[first] == 0) @(posedge clk);
+    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
+    ring_flush();
+    void'(ring_results.pop_front());
+    repeat (40) @(posedge ring_clk);
+    if (candidates_received[first] >= candidates_of(first)) begin
+      fail($sformatf("read %0d finished before the apply, so the case does not test it", first));
+    end
+    $display("apply written with %0d of the %0d candidates of read %0d received", candidates_received[first],
+             candidates_of(first), first);
     send_reads(read_count - 1);
     wait_idle();
+    wait_status_clear(0);
   endtask
 
   task automatic test_apply_map();
@@ -1499,7 +1536,79 @@
     report_read_time(phase_first(2));
   endtask
 
+  // Count the model's drops of each kind
+  task automatic report_drops(input int first, input int last, output longint zero,
+                              output longint capped, output longint map_errors);
+    zero = 0;
+    capped = 0;
+    map_errors = 0;
+    for (int read = first; read <= last; read++) begin
+      capped += table_field(read, 416, 16);
+      map_errors += table_field(read, 112, 16);
+      zero += table_field(read, 80, 16) - table_field(read, 416, 16) - table_field(read, 112, 16);
+    end
+    $display("reads %0d to %0d: the model drops %0d minimizers for a count of 0, %0d above the cap and %0d for a map error",
+             first, last, zero, capped, map_errors);
+  endtask
+
+  // Send the drops read, then again from the cache with the request port held
+  // The read leads with minimizers above the cap and ends with drops of both kinds, with
+  // lists between. Held, the probe stops among the lists, so a snapshot then holds the
+  // leading drops alone.
+  task automatic test_capped_snapshot();
+    int read = phase_first(1);
+    int waited = 0;
+    logic [31:0] earlier [16:27];
+    logic [31:0] during [16:27];
+    logic [31:0] data;
+    longint capped = table_field(read + 1, 416, 16);
+    apply_phase(1);
+    send_reads(read);
+    wait_idle();
+    check_counters(read);
+    earlier = counters;
+    hold_ready = 1'b1;
+    send_reads(read + 1);
+    while (!ireq_valid) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 2000) fail("no request of the drops read reached the held port");
+    end
+    repeat (200) @(posedge clk);
+    snapshot();
+    during = counters;
+    hold_ready = 1'b0;
+    $display("snapshot with the port held: CAPPED %0d to %0d and DROPPED %0d to %0d of the %0d capped minimizers",
+             earlier[REG_CAPPED], during[REG_CAPPED], earlier[REG_DROPPED], during[REG_DROPPED], capped);
+    if (during[REG_CAPPED] <= earlier[REG_CAPPED] || during[REG_CAPPED] >= earlier[REG_CAPPED] + capped) begin
+      fail("the held port did not stop the drops read between its capped minimizers, so the case does not test it");
+    end
+    if (during[REG_DROPPED] - earlier[REG_DROPPED] != during[REG_CAPPED] - earlier[REG_CAPPED]) begin
+      fail("DROPPED and CAPPED of one snapshot differ in the capped minimizers they hold");
+    end
+
+    // Check that the copy holds while the lane goes on counting
+    wait_idle();
+    read_register(REG_CAPPED, data);
+    if (data != during[REG_CAPPED]) fail($sformatf("CAPPED reads %0d without a snapshot, copy %0d", data, during[REG_CAPPED]));
+    check_counters(read + 1);
+    if (counters[REG_MISSES] != earlier[REG_MISSES]) fail("the drops read missed when sent from the cache");
+    $display("snapshot copy of CAPPED held still, %0d capped after the read", counters[REG_CAPPED]);
+  endtask
+
   task automatic test_errors();
+    longint zero;
+    longint capped;
+    longint map_errors;
+    longint drops [0:2] = '{0, 0, 0};
+    for (int phase = 0; phase < 2; phase++) begin
+      report_drops(phase_first(phase), phase + 1 < int'(config_words[0]) ? phase_first(phase + 1) - 1 : read_count - 1,
+                   zero, capped, map_errors);
+      drops[0] += zero;
+      drops[1] += capped;
+      drops[2] += map_errors;
+    end
+    if (drops[0] == 0 || drops[1] == 0 || drops[2] == 0) fail("the case lacks a kind of drop, so it does not test CAPPED");
     apply_phase(0);
     snapshot();
     if (status[2]) fail("error flag set before any error");
@@ -1507,15 +1616,16 @@
     wait_idle();
     check_counters(0);
     if (status[2]) fail("error flag set by a clean read");
-    send_reads(read_count - 1);
+    send_reads(phase_first(1) - 1);
     wait_idle();
-    check_counters(read_count - 1);
+    check_counters(phase_first(1) - 1);
     if (!status[2]) fail("error flag not set after error responses");
     if (error_beats_sent != int'(counters[REG_ERRORS])) begin
       fail($sformatf("%0d error beats sent, ERRORS %0d", error_beats_sent, counters[REG_ERRORS]));
     end
     snapshot();
     if (!status[2]) fail("error flag not sticky");
+    test_capped_snapshot();
     report_latency();
     report_response_port();
 
@@ -1525,7 +1635,7 @@
     repeat (20) @(posedge clk);
     snapshot();
     if (status[2]) fail("error flag survives a core reset");
-    for (int address = 16; address <= 26; address++) begin
+    for (int address = 16; address <= 27; address++) begin
       if (counters[address] != 0) fail($sformatf("counter %02h reads %0d after a core reset", address, counters[address]));
     end
     $display("core reset cleared the error flag and the counters");
@@ -1533,6 +1643,7 @@
 
   task automatic test_resets();
     logic [31:0] data;
+    logic [31:0] capped_copy;
     apply_phase(0);
     send_reads(3);
     while (!read_sent[1]) @(posedge clk);
@@ -1580,13 +1691,19 @@
     check_counters(4);
     $display("core configuration and counters untouched by the ring resets");
 
-    // Reset the core in mid-traffic with a read waiting
+    // Reset the core in mid-traffic with a read and a CAPPED read waiting
+    capped_copy = counters[REG_CAPPED];
+    if (capped_copy == 0) fail("CAPPED reads 0 ahead of the core reset, so the case does not test it");
     send_reads(6);
     while (!read_sent[6]) @(posedge clk);
     repeat (100) @(posedge clk);
     core_reset(30);
     if (dropped_by_reset == 0) fail("no read in flight at the core reset, so the case does not test it");
+    if (!ring_rst_n) fail("ring reset during the core reset");
     send_reads(8);
+    ring_paused = 1'b1;
+    ring_post(8'd0, 1'b0, REG_CAPPED, 32'd0);
+    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd2);
     core_release();
 
     // Look once the sender has run at this edge
@@ -1595,6 +1712,16 @@
       fail("read 7 was not offered in the second cycle after the core reset");
     end
     $display("read 7 offered in the second cycle after the core reset, the first that the lane takes");
+
+    // Check that the ring copy outlived the core reset, and the counters did not
+    ring_flush();
+    data = ring_results.pop_front();
+    void'(ring_results.pop_front());
+    if (data != capped_copy) fail($sformatf("CAPPED reads %0d after the core reset, %0d before", data, capped_copy));
+    wait_status_clear(1);
+    expect_register(REG_CAPPED, 32'd0);
+    expect_register(REG_DROPPED, 32'd0);
+    $display("CAPPED read %0d in the first ring cycle after the core reset, 0 after a snapshot", data);
     wait_idle();
     check_counters(8);
     if (counters[REG_HITS] != 0 || counters[REG_MISSES] == 0) begin
@@ -1607,6 +1734,23 @@
     send_reads(phase_first(3) - 1);
     wait_idle();
 
+    // Reset the ring with a CAPPED read waiting
+    check_counters(phase_first(3) - 1);
+    if (counters[REG_CAPPED] == 0) fail("CAPPED reads 0 ahead of the ring reset, so the case does not test it");
+    ring_reset(6);
+    ring_post(8'd0, 1'b0, REG_CAPPED, 32'd0);
+    ring_first_pending = 1'b1;
+    offer_in_reset = 1'b1;
+    @(posedge ring_clk);
+    ring_release();
+    ring_flush();
+    offer_in_reset = 1'b0;
+    if (ring_first_pending) fail("ring access after ring reset not checked");
+    ring_cut_allowed = 1'b0;
+    data = ring_results.pop_front();
+    if (data != 0) fail($sformatf("CAPPED reads %0d in the first ring cycle after a ring reset", data));
+    $display("CAPPED read 0 in the first ring cycle after the ring reset, %0d before it", counters[REG_CAPPED]);
+
     // Reset the core at three points of the merge of a read, back at the defaults
     core_reset(30);
     core_release();
@@ -1618,6 +1762,17 @@
       core_reset(30);
       core_release();
     end
+    send_reads(phase_first(4) - 1);
+    wait_idle();
+    check_counters(phase_first(4) - 1);
+
+    // Reset the core once the single reverse hit has left the merge ahead of the forward run
+    apply_phase(4);
+    send_reads(phase_first(4));
+    while (candidates_received[phase_first(4)] == 0) @(posedge clk);
+    core_reset(30);
+    if (dropped_by_reset == 0) fail("the one-list read finished before the core reset, so the case does not test it");
+    core_release();
     send_reads(read_count - 1);
     wait_idle();
     check_counters(read_count - 1);
