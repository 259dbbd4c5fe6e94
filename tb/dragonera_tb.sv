// Dragonera-SLU top-level testbench

`timescale 1ns/1ps

module dragonera_tb;

  localparam int MAX_BEATS = 2048;
  localparam int MAX_READS = 160;
  localparam int MAX_CANDIDATES = 2048;
  localparam int MAX_IMAGE = 8192;
  localparam int LANES = 8;
  localparam int STATIONS = 9;

  // Cycles that rst_n may take to reach the ports through the synchronizer and the
  // column registers, before the port rules apply
  localparam int RESET_MARGIN = 8;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_LANES = 8'h04;
  localparam logic [7:0] REG_KMER = 8'h04;
  localparam logic [7:0] REG_CAP = 8'h05;
  localparam logic [7:0] REG_VOTE = 8'h06;
  localparam logic [7:0] REG_MAP_BASE = 8'h07;
  localparam logic [7:0] REG_KEY_BASE = 8'h08;
  localparam int LANE_READS = 16;
  localparam int LANE_MINIMIZERS = 17;
  localparam int LANE_MISSES = 19;
  localparam int LANE_DROPPED = 20;
  localparam int LANE_KEY_BEATS = 21;
  localparam int LANE_MERGED = 22;
  localparam int LANE_CANDIDATES = 23;
  localparam int LANE_ERRORS = 24;
  localparam int LANE_PASSES = 25;
  localparam int LANE_LATENCY = 26;
  localparam int LANE_CAPPED = 27;
  localparam int TOP_READS = 16;
  localparam int TOP_CANDIDATES = 17;
  localparam int TOP_REQUESTS0 = 18;
  localparam int TOP_REQUESTS1 = 19;
  localparam int TOP_BEATS0 = 20;
  localparam int TOP_BEATS1 = 21;
  localparam int TOP_ERRORS = 22;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset the ring clock by an odd phase
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic         reads_tvalid = 1'b0;
  logic         reads_tready;
  logic [127:0] reads_tdata = '0;
  logic         reads_tlast = 1'b0;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [127:0] cand_data;
  logic         arvalid [2];
  logic         arready [2];
  logic [33:0]  araddr [2];
  logic [3:0]   arid [2];
  logic [7:0]   arlen [2];
  logic [2:0]   arsize [2];
  logic [1:0]   arburst [2];
  logic         rvalid [2];
  logic         rready [2];
  logic [255:0] rdata [2];
  logic [3:0]   rid [2];
  logic [1:0]   rresp [2];
  logic         rlast [2];
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic         ring_in_first = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic [35:0]  scan_out;

  initial begin
    for (int master = 0; master < 2; master++) begin
      arready[master] = 1'b0;
      rvalid[master] = 1'b0;
      rdata[master] = '0;
      rid[master] = '0;
      rresp[master] = '0;
      rlast[master] = 1'b0;
    end
  end

  dragonera dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .reads_tvalid   (reads_tvalid),
    .reads_tready   (reads_tready),
    .reads_tdata    (reads_tdata),
    .reads_tlast    (reads_tlast),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .idx0_arvalid   (arvalid[0]),
    .idx0_arready   (arready[0]),
    .idx0_araddr    (araddr[0]),
    .idx0_arid      (arid[0]),
    .idx0_arlen     (arlen[0]),
    .idx0_arsize    (arsize[0]),
    .idx0_arburst   (arburst[0]),
    .idx0_rvalid    (rvalid[0]),
    .idx0_rready    (rready[0]),
    .idx0_rdata     (rdata[0]),
    .idx0_rid       (rid[0]),
    .idx0_rresp     (rresp[0]),
    .idx0_rlast     (rlast[0]),
    .idx1_arvalid   (arvalid[1]),
    .idx1_arready   (arready[1]),
    .idx1_araddr    (araddr[1]),
    .idx1_arid      (arid[1]),
    .idx1_arlen     (arlen[1]),
    .idx1_arsize    (arsize[1]),
    .idx1_arburst   (arburst[1]),
    .idx1_rvalid    (rvalid[1]),
    .idx1_rready    (rready[1]),
    .idx1_rdata     (rdata[1]),
    .idx1_rid       (rid[1]),
    .idx1_rresp     (rresp[1]),
    .idx1_rlast     (rlast[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // Failure report
  string test = "smoke";

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0t ps, cycle %0d)", test, message, $time, cycle);
    $fatal(1, "%s", message);
  endtask

  // Report a missed figure at the end, so that the rest of the run is still checked
  string missed = "";

  task automatic miss(input string message);
    $display("figure missed: %s", message);
    if (missed == "") begin
      missed = message;
    end
  endtask

  // Case data
  logic [128:0] read_beats [0:MAX_BEATS];
  logic [511:0] read_table [0:MAX_READS];
  logic [127:0] expected [0:MAX_CANDIDATES];
  logic [31:0]  config_words [0:63];
  logic [303:0] image [0:MAX_IMAGE];
  int           image_slot [longint];
  int           read_count;
  int           candidate_count;
  int           beat_read [0:MAX_BEATS];
  int           read_of_id [int];

  function automatic longint table_field(int read, int low, int width);
    logic [511:0] word = read_table[read + 1] >> low;
    return longint'(word[63:0] & ((64'd1 << width) - 1));
  endfunction

  // Every lane is built with MERGE_FANIN 16, the model gives passes and merged hits at 8, 16 and 32
  int merge_fanin = 16;

  function automatic int fanin_slot();
    return merge_fanin == 32 ? 2 : merge_fanin == 16 ? 1 : 0;
  endfunction

  int read_first_beat [0:MAX_READS];
  int read_beat_total [0:MAX_READS];
  int read_first_candidate [0:MAX_READS];
  int read_candidates [0:MAX_READS];

  function automatic int first_beat(int read);
    return read_first_beat[read];
  endfunction

  function automatic int beat_total(int read);
    return read_beat_total[read];
  endfunction

  function automatic int first_candidate(int read);
    return read_first_candidate[read];
  endfunction

  function automatic int candidates_of(int read);
    return read_candidates[read];
  endfunction

  task automatic load_case();
    string directory = {"tests/cases/top/", test};
    int handle;
    read_beats[0] = '1;
    read_table[0] = '1;
    expected[0] = '1;
    config_words[0] = '1;
    image[0] = '1;
    $readmemh({directory, ".reads.hex"}, read_beats);
    $readmemh({directory, ".table.hex"}, read_table);
    $readmemh({directory, ".cands.hex"}, expected);
    $readmemh({directory, ".config.hex"}, config_words);
    // Take the case's own index image where it has one
    handle = $fopen({directory, ".index.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({directory, ".index.hex"}, image);
    end else begin
      $readmemh("tests/cases/top/index.hex", image);
    end
    if (read_beats[0] > MAX_BEATS || read_table[0] > MAX_READS || expected[0] > MAX_CANDIDATES
        || image[0] > MAX_IMAGE || config_words[0] > 8) begin
      fail($sformatf("case files of %s missing or too large", test));
    end
    read_count = int'(read_table[0]);
    candidate_count = int'(expected[0]);
    for (int read = 0; read <= MAX_READS; read++) begin
      read_sent[read] = 1'b0;
      read_dropped[read] = 1'b0;
      candidates_received[read] = 0;
      read_lane[read] = -1;
    end
    for (int master = 0; master < 2; master++) begin
      bursts[master] = 0;
      beats_returned[master] = 0;
      error_beats[master] = 0;
      throttle_count[master] = 0;
      address_held[master] = 1'b0;
      rready_low_cycles[master] = 0;
      rready_falls[master] = 0;
      rready_held[master] = 0;
      rready_longest[master] = 0;
      rready_long_lows[master] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        grants[master][lane] = 0;
      end
      for (int id = 0; id < 16; id++) begin
        beat_in_burst[master][id] = 0;
      end
    end
    for (int slot = 1; slot <= int'(image[0]); slot++) begin
      image_slot[longint'(image[slot][284:256])] = slot;
    end
    for (int read = 0; read < read_count; read++) begin
      read_first_beat[read] = int'(table_field(read, 0, 16));
      read_beat_total[read] = int'(table_field(read, 16, 16));
      read_first_candidate[read] = int'(table_field(read, 32, 16));
      read_candidates[read] = int'(table_field(read, 48, 16));
    end
    for (int read = 0; read < read_count; read++) begin
      for (int beat = 0; beat < beat_total(read); beat++) begin
        beat_read[first_beat(read) + beat] = read;
      end
      read_of_id[int'(table_field(read, 240, 16))] = read;
    end
    $display("case %s: %0d reads, %0d beats, %0d candidates, %0d index beats", test,
             read_count, read_beats[0], candidate_count, image[0]);
  endtask

  // Run settings
  int round_trip = 150;
  int address_stall_percent = 0;
  int address_throttle = 1;
  bit address_hold = 1'b0;
  int gap_percent = 0;
  int candidate_stall_percent = 0;
  int candidate_hold_period = 0;
  bit link_hold = 1'b0;
  bit link_alternate = 1'b0;
  int ring_stall_percent = 0;
  bit offer_stream_in_reset = 1'b0;
  bit ring_trace = 1'b0;

  // Reset cycles
  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;

  always @(posedge clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
  end

  // Read stream
  int  send_limit = 0;
  int  next_beat = 1;
  longint dry_cycle = 0;
  longint release_cycle = 0;
  longint first_taken_cycle = -1;
  bit  read_sent [0:MAX_READS];
  bit  read_dropped [0:MAX_READS];

  always @(posedge clk) begin
    if (reads_tvalid && reads_tready) begin
      if (core_reset_cycles > RESET_MARGIN) begin
        fail("read stream beat taken in core reset");
      end
      if (next_beat == first_beat(beat_read[next_beat])) begin
        read_sent[beat_read[next_beat]] = 1'b1;
      end
      if (first_taken_cycle < 0 && rst_n) begin
        first_taken_cycle = cycle;
      end
      next_beat++;
      if (next_beat > send_limit) dry_cycle = cycle;
    end
    if (next_beat <= send_limit && (rst_n || offer_stream_in_reset)) begin
      reads_tvalid <= 1'b1;
      reads_tdata <= read_beats[next_beat][127:0];
      reads_tlast <= read_beats[next_beat][128];
    end else begin
      reads_tvalid <= 1'b0;
    end
  end

  task automatic send_reads(input int last_read);
    send_limit = first_beat(last_read) + beat_total(last_read) - 1;
  endtask

  function automatic int last_read_sent();
    int last = -1;
    for (int read = 0; read < read_count; read++) begin
      if (read_sent[read]) begin
        last = read;
      end
    end
    return last;
  endfunction

  // Candidate checker
  int candidates_received [0:MAX_READS];
  int read_lane [0:MAX_READS];
  int candidates_total = 0;
  bit lane_order_check = 1'b0;
  int link_order [$];

  function automatic string describe(logic [127:0] word);
    return $sformatf("read %04h window %0d strand %0d diagonals %0d..%0d span %0d..%0d votes %0d",
                     word[15:0], word[23:16], word[24], word[55:25], word[86:56], word[102:87],
                     word[118:103], word[127:119]);
  endfunction

  always @(posedge clk) begin
    int read;
    int index;
    if (rst_n && cand_valid && cand_ready) begin
      if (!read_of_id.exists(int'(cand_data[15:0]))) begin
        fail({"candidate of an unknown read: ", describe(cand_data)});
      end
      read = read_of_id[int'(cand_data[15:0])];
      if (!read_sent[read] || read_dropped[read]) begin
        fail({"candidate of a read not sent or dropped: ", describe(cand_data)});
      end
      if (candidates_received[read] >= candidates_of(read)) begin
        fail({"candidate beyond the read's expected list: ", describe(cand_data)});
      end
      index = first_candidate(read) + candidates_received[read];
      if (cand_data !== expected[index]) begin
        $display("expected %s", describe(expected[index]));
        $display("received %s", describe(cand_data));
        fail($sformatf("candidate %0d of read %0d differs from the model",
                       candidates_received[read], read));
      end

      // Check the order of each lane
      if (lane_order_check) begin
        if (read_lane[read] < 0) begin
          fail($sformatf("candidate of read %0d before any request named its lane", read));
        end
        for (int earlier = 0; earlier < read; earlier++) begin
          if (read_lane[earlier] == read_lane[read]
              && candidates_received[earlier] < candidates_of(earlier)) begin
            fail($sformatf("lane %0d sent read %0d before finishing read %0d",
                           read_lane[read], read, earlier));
          end
        end
      end
      candidates_received[read]++;
      candidates_total++;
      if (link_alternate) begin
        link_order.push_back(read);
      end
    end

    // Hold the link for the first 300 cycles of every hold period, so that the chains fill
    cand_ready <= $urandom_range(0, 99) >= candidate_stall_percent
                  && (candidate_hold_period == 0 || cycle % candidate_hold_period >= 300)
                  && !link_hold && (!link_alternate || cycle % 2 == 0);
  end

  // Index memories
  typedef struct packed {
    logic [33:0] address;
    logic [3:0]  beats;
    logic [3:0]  id;
    logic [31:0] due;
  } request_t;

  request_t requests [2][16][$];
  int beat_in_burst [2][16];
  int bursts [2];
  int beats_returned [2];
  int map_beats_returned = 0;
  int key_beats_returned = 0;
  int error_beats [2];
  int grants [2][LANES];
  bit count_grants = 1'b0;
  int lane_mask = 8'hFF;
  bit lane_mask_check = 1'b0;
  int throttle_count [2];

  function automatic logic [303:0] image_beat(logic [33:0] address);
    longint beat = longint'(address >> 5);
    if (!image_slot.exists(beat)) begin
      return '0;
    end
    return image[image_slot[beat]];
  endfunction

  task automatic accept_request(input int master);
    request_t request;
    logic [303:0] word;
    int lane = int'(arid[master][3:1]);
    int owner;
    if (arsize[master] != 3'd5) fail($sformatf("idx%0d_arsize %0d", master, arsize[master]));
    if (arburst[master] != 2'd1) fail($sformatf("idx%0d_arburst %0d", master, arburst[master]));
    if (araddr[master][4:0] != 5'd0) begin
      fail($sformatf("idx%0d address %09h is not 32-byte aligned", master, araddr[master]));
    end
    if (arlen[master] > 8'd7) fail($sformatf("idx%0d burst of %0d beats", master, arlen[master] + 1));
    if (int'(araddr[master][11:0]) + 32 * (int'(arlen[master]) + 1) > 4096) begin
      fail($sformatf("idx%0d burst at %09h crosses a 4 KB boundary", master, araddr[master]));
    end
    if (lane / 4 != master) fail($sformatf("idx%0d request from lane %0d", master, lane));
    if (!arid[master][0] && arlen[master] != 8'd0) begin
      fail($sformatf("map request at %09h asks for %0d beats", araddr[master], arlen[master] + 1));
    end
    if (lane_mask_check && !lane_mask[lane]) begin
      fail($sformatf("request from lane %0d, which takes no reads", lane));
    end
    for (int beat = 0; beat <= int'(arlen[master]); beat++) begin
      if (!image_slot.exists(longint'((araddr[master] >> 5) + beat))) begin
        fail($sformatf("idx%0d request at %09h reads beat %0d outside the index", master,
                       araddr[master], beat));
      end
      word = image_beat(araddr[master] + 34'(32 * beat));
      owner = int'(word[303:288]) - 1;
      if (owner >= 0) begin
        if (read_lane[owner] < 0) begin
          read_lane[owner] = lane;
        end else if (read_lane[owner] != lane) begin
          fail($sformatf("read %0d requested by lanes %0d and %0d", owner, read_lane[owner], lane));
        end
      end
    end
    request.address = araddr[master];
    request.beats = 4'(arlen[master]) + 4'd1;
    request.id = arid[master];
    request.due = 32'(cycle) + 32'(round_trip);
    requests[master][int'(arid[master])].push_back(request);
    bursts[master]++;
    if (count_grants) begin
      grants[master][lane]++;
    end
  endtask

  task automatic flush_memory(input int master);
    for (int id = 0; id < 16; id++) begin
      requests[master][id].delete();
      beat_in_burst[master][id] = 0;
    end
  endtask

  int rready_low_cycles [2];
  int rready_falls [2];
  int rready_held [2];
  int rready_longest [2];
  int rready_long_lows [2];

  for (genvar master = 0; master < 2; master++) begin : memory
    int run_cycles = 0;
    bit rready_seen = 1'b0;
    int rready_low_run = 0;

    always @(posedge clk) begin
      int choices [$];
      int id;
      logic [303:0] word;
      run_cycles = rst_n ? run_cycles + 1 : 0;
      if (core_reset_cycles > RESET_MARGIN && arvalid[master]) begin
        fail($sformatf("idx%0d_arvalid high in core reset", master));
      end
      if (core_reset_cycles > RESET_MARGIN && rready[master]) begin
        fail($sformatf("idx%0d_rready high in core reset", master));
      end
      if (!rst_n) begin
        rready_seen = 1'b0;
      end
      if (rst_n && rready[master]) begin
        rready_seen = 1'b1;
      end
      if (run_cycles == 8 && !rready_seen) begin
        fail($sformatf("idx%0d_rready not high within 8 cycles after rst_n rose", master));
      end

      // Count the cycles in which rready fell once it had risen
      if (rready_seen && !rready[master]) begin
        rready_low_run++;
        rready_low_cycles[master]++;
        if (rvalid[master]) rready_held[master]++;
        if (rready_low_run == 1) rready_falls[master]++;
        if (rready_low_run > rready_longest[master]) rready_longest[master] = rready_low_run;
        if (rready_low_run == 2) begin
          rready_long_lows[master]++;
          if (rready_long_lows[master] == 1) begin
            miss($sformatf("idx%0d_rready low in two cycles in a row (cycle %0d)", master, cycle));
          end
        end
      end else begin
        rready_low_run = 0;
      end
      if (!rst_n) begin
        flush_memory(master);
        rvalid[master] <= 1'b0;
        arready[master] <= 1'b0;
      end else begin
        if (arvalid[master] && arready[master]) begin
          accept_request(master);
        end

        // Return a beat unless the current one is still waiting
        if (!(rvalid[master] && !rready[master])) begin
          choices.delete();
          for (int candidate = 0; candidate < 16; candidate++) begin
            if (requests[master][candidate].size() > 0
                && longint'(requests[master][candidate][0].due) <= cycle) begin
              choices.push_back(candidate);
            end
          end
          if (choices.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
            id = choices[$urandom_range(0, choices.size() - 1)];
            word = image_beat(requests[master][id][0].address + 34'(32 * beat_in_burst[master][id]));
            rvalid[master] <= 1'b1;
            rid[master] <= 4'(id);
            rdata[master] <= word[255:0];
            rresp[master] <= word[287] ? (id[0] ? 2'b10 : 2'b11) : 2'b00;
            beat_in_burst[master][id]++;
            rlast[master] <= beat_in_burst[master][id] == int'(requests[master][id][0].beats);
            beats_returned[master]++;
            if (id[0]) key_beats_returned++;
            else map_beats_returned++;
            if (word[287]) error_beats[master]++;
            if (beat_in_burst[master][id] == int'(requests[master][id][0].beats)) begin
              void'(requests[master][id].pop_front());
              beat_in_burst[master][id] = 0;
            end
          end else begin
            rvalid[master] <= 1'b0;
            rdata[master] <= {8{$urandom()}};
          end
        end
        throttle_count[master] = (throttle_count[master] + 1) % address_throttle;
        arready[master] <= throttle_count[master] == 0 && $urandom_range(0, 99) >= address_stall_percent
                           && !address_hold;
      end
    end
  end

  function automatic bit memory_idle();
    for (int master = 0; master < 2; master++) begin
      for (int id = 0; id < 16; id++) begin
        if (requests[master][id].size() > 0) return 1'b0;
      end
      if (rvalid[master] || arvalid[master]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Output hold rules
  bit           cand_held = 1'b0;
  logic [127:0] cand_word;
  bit           address_held [2];
  logic [50:0]  address_word [2];

  always @(posedge clk) begin
    if (core_reset_cycles > RESET_MARGIN) begin
      if (reads_tready) fail("reads_tready high in core reset");
      if (cand_valid) fail("cand_valid high in core reset");
    end
    if (rst_n && cand_held && (!cand_valid || cand_data != cand_word)) begin
      fail("candidate dropped or changed before it was taken");
    end
    cand_held = rst_n && cand_valid && !cand_ready;
    cand_word = cand_data;
    for (int master = 0; master < 2; master++) begin
      if (rst_n && address_held[master]
          && (!arvalid[master] || {araddr[master], arid[master], arlen[master], arsize[master], arburst[master]} != address_word[master])) begin
        fail($sformatf("idx%0d request dropped or changed before it was taken", master));
      end
      address_held[master] = rst_n && arvalid[master] && !arready[master];
      address_word[master] = {araddr[master], arid[master], arlen[master], arsize[master], arburst[master]};
    end
  end

  // Ring master
  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  flags;
    logic [7:0]  address;
    logic [31:0] data;
  } frame_t;

  logic [9:0]  ring_bytes [$];
  frame_t      ring_expect [$];
  logic [31:0] ring_results [$];
  bit          offer_in_reset = 1'b0;
  bit          ring_cut_allowed = 1'b0;
  longint      frame_end_cycle = 0;
  longint      ring_release_cycle = 0;
  longint      ring_first_taken = -1;
  int          ring_edges = 0;
  logic [7:0]  received [0:6];
  int          received_count = 0;
  bit          frame_open = 1'b0;
  bit          ring_out_held = 1'b0;
  logic [8:0]  ring_out_word;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles > 2 && ring_in_ready) begin
      fail("ring_in_ready high in ring reset");
    end
    if (ring_trace && ring_in_valid && ring_in_ready) begin
      $display("ring in  %0d %02h at cycle %0d", ring_in_first, ring_in_data, cycle);
    end
    if (ring_trace && ring_out_valid && ring_out_ready) begin
      $display("ring out %0d %02h at cycle %0d", ring_out_first, ring_out_data, cycle);
    end

    // Sender
    if (ring_in_valid && ring_in_ready) begin
      if (ring_first_taken < 0 && ring_rst_n) begin
        ring_first_taken = ring_edges;
      end
      if (ring_bytes[0][9]) begin
        frame_end_cycle = cycle;
      end
      void'(ring_bytes.pop_front());
    end
    if (ring_bytes.size() > 0 && (ring_rst_n || offer_in_reset)) begin
      ring_in_valid <= 1'b1;
      ring_in_first <= ring_bytes[0][8];
      ring_in_data <= ring_bytes[0][7:0];
    end else begin
      ring_in_valid <= 1'b0;
    end

    // Receiver
    if (ring_out_held && (!ring_out_valid || {ring_out_first, ring_out_data} != ring_out_word)) begin
      fail("ring byte dropped or changed before it was taken");
    end
    if (!ring_rst_n) begin
      frame_open = 1'b0;
    end else if (ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        if (frame_open && !ring_cut_allowed) begin
          fail("ring frame cut short");
        end
        frame_open = 1'b1;
        received_count = 0;
      end else if (!frame_open) begin
        fail($sformatf("ring byte %02h outside a frame", ring_out_data));
      end
      received[received_count] = ring_out_data;
      received_count++;
      if (received_count == 7) begin
        frame_open = 1'b0;
        check_frame();
      end
    end
    ring_out_held = ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_out_word = {ring_out_first, ring_out_data};
    ring_out_ready <= $urandom_range(0, 99) >= ring_stall_percent;
  end

  task automatic check_frame();
    frame_t sent;
    logic [31:0] data;
    bit target;
    if (ring_expect.size() == 0) begin
      fail("ring frame that was not sent");
    end
    sent = ring_expect.pop_front();
    data = {received[6], received[5], received[4], received[3]};
    target = sent.hop < 8'(STATIONS);
    if (received[0] != sent.hop - 8'(STATIONS)) begin
      fail($sformatf("ring frame left with hop %02h, sent with %02h", received[0], sent.hop));
    end
    if (received[1] != (target ? (sent.flags | 8'h80) : sent.flags)) begin
      fail($sformatf("ring frame flags %02h, sent %02h", received[1], sent.flags));
    end
    if (received[2] != sent.address) begin
      fail($sformatf("ring frame address %02h, sent %02h", received[2], sent.address));
    end
    if ((!target || sent.flags[0]) && data != sent.data) begin
      fail($sformatf("ring frame data %08h changed from %08h", data, sent.data));
    end
    ring_results.push_back(data);
  endtask

  task automatic ring_post(input int hop, input bit write, input logic [7:0] address,
                           input logic [31:0] data);
    frame_t frame;
    frame.hop = 8'(hop);
    frame.flags = {7'd0, write};
    frame.address = address;
    frame.data = data;
    ring_expect.push_back(frame);
    ring_bytes.push_back({2'b01, frame.hop});
    ring_bytes.push_back({2'b00, frame.flags});
    ring_bytes.push_back({2'b00, address});
    ring_bytes.push_back({2'b00, data[7:0]});
    ring_bytes.push_back({2'b00, data[15:8]});
    ring_bytes.push_back({2'b00, data[23:16]});
    ring_bytes.push_back({2'b10, data[31:24]});
  endtask

  task automatic ring_flush();
    int waited = 0;
    while (ring_expect.size() > 0 || ring_bytes.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("ring frames lost, %0d outstanding", ring_expect.size()));
      end
    end
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [31:0] data);
    ring_post(hop, 1'b1, address, data);
    ring_flush();
    void'(ring_results.pop_front());
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, output logic [31:0] data);
    ring_post(hop, 1'b0, address, 32'hDEAD_BEEF);
    ring_flush();
    data = ring_results.pop_front();
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(hop, address, data);
    if (data != value) begin
      fail($sformatf("station %0d register %02h reads %08h, expected %08h", hop, address, data, value));
    end
  endtask

  task automatic wait_status_clear(input int hop, input int bit_number);
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(hop, REG_STATUS, data);
      if (!data[bit_number]) begin
        return;
      end
    end
    fail($sformatf("station %0d STATUS bit %0d stays set", hop, bit_number));
  endtask

  // Configuration
  function automatic logic [31:0] phase_word(int phase, int field);
    return config_words[1 + 6 * phase + field];
  endfunction

  // Poll every lane's STATUS together until the bit clears in all of them
  task automatic wait_lanes_clear(input int bit_number);
    logic [31:0] data;
    int busy;
    for (int poll = 0; poll < 100; poll++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ring_post(lane + 1, 1'b0, REG_STATUS, 32'd0);
      end
      ring_flush();
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        data = ring_results.pop_front();
        if (data[bit_number]) busy++;
      end
      if (busy == 0) begin
        return;
      end
    end
    fail($sformatf("lane STATUS bit %0d stays set", bit_number));
  endtask

  // Write only the fields whose ring registers hold another value, to keep the ring short
  logic [31:0] ring_fields [LANES][0:4];

  task automatic ring_fields_default();
    logic [31:0] defaults [0:4] = '{32'h0014_0A0F, 32'd64, 32'h0003_0040, 32'd0, 32'd0};
    for (int lane = 0; lane < LANES; lane++) begin
      ring_fields[lane] = defaults;
    end
  endtask

  task automatic apply_phase(input int phase);
    logic [7:0] addresses [0:4] = '{REG_KMER, REG_CAP, REG_VOTE, REG_MAP_BASE, REG_KEY_BASE};
    longint written;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 5; field++) begin
        if (phase_word(phase, field + 1) != ring_fields[lane][field]) begin
          ring_post(lane + 1, 1'b1, addresses[field], phase_word(phase, field + 1));
          ring_fields[lane][field] = phase_word(phase, field + 1);
        end
      end
      ring_post(lane + 1, 1'b1, REG_COMMAND, 32'd1);
    end
    ring_flush();
    ring_results.delete();
    written = frame_end_cycle;
    wait_lanes_clear(0);
    $display("apply complete in every lane %0d cycles after the last command", frame_end_cycle - written);
    $display("configuration %0d applied to every lane: KMER %08h CAP %0d VOTE %08h MAP_BASE %06h KEY_BASE %06h",
             phase, phase_word(phase, 1), phase_word(phase, 2), phase_word(phase, 3),
             phase_word(phase, 4), phase_word(phase, 5));
  endtask

  task automatic set_lanes(input logic [7:0] mask);
    write_register(0, REG_LANES, {24'd0, mask});
    write_register(0, REG_COMMAND, 32'd1);
    wait_status_clear(0, 0);
    expect_register(0, REG_LANES, {24'd0, mask});
    lane_mask = mask;
    $display("LANES set to %02h", mask);
  endtask

  // Counters
  logic [31:0] lane_counters [LANES][16:27];
  logic [31:0] lane_status [LANES];
  logic [31:0] top_counters [16:22];
  logic [31:0] top_status;
  longint      snapshot_cycle;

  task automatic snapshot_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_post(lane + 1, 1'b1, REG_COMMAND, 32'd2);
    end
    ring_flush();
    ring_results.delete();
    snapshot_cycle = frame_end_cycle;
  endtask

  // Read the counters named by bits of which (bit n for address 16 + n), and STATUS
  task automatic read_lane_counters(input int which = 'hFFF);
    string counter_names [0:11] = '{"reads", "minimizers", "hits", "misses", "dropped", "key_beats",
                                    "merged", "candidates", "errors", "passes", "latency", "capped"};
    string line;
    wait_lanes_clear(1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 16; address <= 27; address++) begin
        if (which[address - 16]) ring_post(lane + 1, 1'b0, 8'(address), 32'd0);
      end
      ring_post(lane + 1, 1'b0, REG_STATUS, 32'd0);
    end
    ring_flush();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 16; address <= 27; address++) begin
        if (which[address - 16]) lane_counters[lane][address] = ring_results.pop_front();
        else lane_counters[lane][address] = '0;
      end
      lane_status[lane] = ring_results.pop_front();
      line = $sformatf("lane %0d:", lane);
      for (int address = 16; address <= 27; address++) begin
        if (which[address - 16]) line = {line, $sformatf(" %s %0d", counter_names[address - 16], lane_counters[lane][address])};
      end
      $display("%s status %0h", line, lane_status[lane]);
    end
  endtask

  task automatic read_top_counters();
    write_register(0, REG_COMMAND, 32'd2);
    wait_status_clear(0, 1);
    for (int address = 16; address <= 22; address++) begin
      ring_post(0, 1'b0, 8'(address), 32'd0);
    end
    ring_post(0, 1'b0, REG_STATUS, 32'd0);
    ring_flush();
    for (int address = 16; address <= 22; address++) begin
      top_counters[address] = ring_results.pop_front();
    end
    top_status = ring_results.pop_front();
    $display("top: reads %0d candidates %0d requests %0d and %0d beats %0d and %0d errors %0d status %0h",
             top_counters[16], top_counters[17], top_counters[18], top_counters[19],
             top_counters[20], top_counters[21], top_counters[22], top_status);
  endtask

  function automatic longint lane_sum(int address);
    longint total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_counters[lane][address];
    end
    return total;
  endfunction

  // Idle wait
  function automatic bit block_idle();
    for (int read = 0; read < read_count; read++) begin
      if (read_sent[read] && !read_dropped[read] && candidates_received[read] < candidates_of(read)) begin
        return 1'b0;
      end
    end
    return memory_idle() && next_beat > send_limit && !reads_tvalid && !cand_valid;
  endfunction

  // The default quiet time is longer than two passes of 512 hits, which a lane may merge after
  // its last beat
  task automatic wait_idle(input int limit = 400000, input int quiet_cycles = 1100);
    int quiet = 0;
    int waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      waited++;
      quiet = block_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("block not idle after %0d cycles: %0d of %0d candidates, %0d of %0d beats sent",
                       limit, candidates_total, candidate_count, next_beat - 1, send_limit));
      end
    end
  endtask

  // Counters against the model
  int counted_from = 0;

  task automatic check_counters();
    longint reads = 0;
    longint minimizers = 0;
    longint dropped = 0;
    longint key_beats = 0;
    longint errors = 0;
    longint map_errors = 0;
    longint found = 0;
    longint passes = 0;
    longint merged = 0;
    for (int read = counted_from; read < read_count; read++) begin
      if (!read_sent[read] || read_dropped[read]) begin
        continue;
      end
      reads++;
      minimizers += table_field(read, 64, 16);
      dropped += table_field(read, 80, 16);
      key_beats += table_field(read, 96, 16);
      errors += table_field(read, 112, 16) + table_field(read, 128, 16);
      map_errors += table_field(read, 112, 16);
      found += candidates_of(read);
      passes += table_field(read, 272 + 16 * fanin_slot(), 16);
      merged += table_field(read, 320 + 32 * fanin_slot(), 32);
    end
    snapshot_lanes();
    read_lane_counters('hFFB);
    read_top_counters();
    if (lane_sum(LANE_READS) != reads) fail($sformatf("lanes' READS %0d, model %0d", lane_sum(LANE_READS), reads));
    if (top_counters[TOP_READS] != reads) fail($sformatf("top READS %0d, model %0d", top_counters[TOP_READS], reads));
    if (lane_sum(LANE_MINIMIZERS) != minimizers) fail($sformatf("lanes' MINIMIZERS %0d, model %0d", lane_sum(LANE_MINIMIZERS), minimizers));
    if (lane_sum(LANE_PASSES) != passes) miss($sformatf("lanes' PASSES %0d, model %0d at fan-in %0d", lane_sum(LANE_PASSES), passes, merge_fanin));
    if (lane_sum(LANE_MERGED) != merged) miss($sformatf("lanes' MERGED %0d, model %0d at fan-in %0d", lane_sum(LANE_MERGED), merged, merge_fanin));
    if (lane_sum(LANE_CANDIDATES) != found) fail($sformatf("lanes' CANDIDATES %0d, model %0d", lane_sum(LANE_CANDIDATES), found));
    if (top_counters[TOP_CANDIDATES] != found) fail($sformatf("top CANDIDATES %0d, model %0d", top_counters[TOP_CANDIDATES], found));
    if (lane_sum(LANE_ERRORS) != errors) fail($sformatf("lanes' ERRORS %0d, model %0d", lane_sum(LANE_ERRORS), errors));
    if (top_counters[TOP_ERRORS] != errors) fail($sformatf("top ERRORS %0d, model %0d", top_counters[TOP_ERRORS], errors));
    if (top_counters[TOP_REQUESTS0] != bursts[0] || top_counters[TOP_REQUESTS1] != bursts[1]) fail("top REQUESTS differ from the bursts taken");
    if (top_counters[TOP_BEATS0] != beats_returned[0] || top_counters[TOP_BEATS1] != beats_returned[1]) fail("top BEATS differ from the beats returned");
    if (lane_sum(LANE_MISSES) != map_beats_returned) fail($sformatf("lanes' MISSES %0d, map beats returned %0d", lane_sum(LANE_MISSES), map_beats_returned));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_MISSES] > lane_counters[lane][LANE_MINIMIZERS]) begin
        fail($sformatf("lane %0d MISSES above MINIMIZERS", lane));
      end
      if (lane_status[lane][1:0] != 2'b00) fail($sformatf("lane %0d STATUS %0h busy while idle", lane, lane_status[lane]));
    end
    if (lane_sum(LANE_DROPPED) != dropped) fail($sformatf("lanes' DROPPED %0d, model %0d", lane_sum(LANE_DROPPED), dropped));

    // The top's cases give no capped count, so CAPPED is held to DROPPED less the map errors
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_CAPPED] > lane_counters[lane][LANE_DROPPED]) begin
        fail($sformatf("lane %0d CAPPED %0d above DROPPED %0d", lane, lane_counters[lane][LANE_CAPPED], lane_counters[lane][LANE_DROPPED]));
      end
    end
    if (lane_sum(LANE_CAPPED) > dropped - map_errors) begin
      fail($sformatf("lanes' CAPPED %0d above the model's %0d drops without a map error", lane_sum(LANE_CAPPED), dropped - map_errors));
    end
    if (lane_sum(LANE_KEY_BEATS) != key_beats) fail($sformatf("lanes' KEY_BEATS %0d, model %0d", lane_sum(LANE_KEY_BEATS), key_beats));
    if (lane_sum(LANE_KEY_BEATS) != key_beats_returned) fail($sformatf("lanes' KEY_BEATS %0d, key beats returned %0d", lane_sum(LANE_KEY_BEATS), key_beats_returned));
    if (top_status[1:0] != 2'b00) fail($sformatf("top STATUS %0h busy while idle", top_status));
    $display("counters agree with the model and the ports for reads %0d to %0d", counted_from, read_count - 1);
  endtask

  task automatic report_latency();
    longint largest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_LATENCY] > largest) begin
        largest = lane_counters[lane][LANE_LATENCY];
      end
      // A hit on a dropped head issues no request, so only hits beyond DROPPED must show
      if (lane_counters[lane][LANE_MINIMIZERS] - lane_counters[lane][LANE_MISSES] > lane_counters[lane][LANE_DROPPED]
          && lane_counters[lane][LANE_LATENCY] == 0) begin
        fail($sformatf("lane %0d LATENCY reads 0 after cache hits with lists", lane));
      end
      if (lane_counters[lane][LANE_MINIMIZERS] == lane_counters[lane][LANE_MISSES] && lane_counters[lane][LANE_LATENCY] != 0) begin
        fail($sformatf("lane %0d LATENCY reads %0d with no cache hit since the core reset", lane, lane_counters[lane][LANE_LATENCY]));
      end
    end
    if (lane_sum(LANE_MINIMIZERS) == lane_sum(LANE_MISSES)) begin
      $display("no cache hits since the last core reset, so no latency figure");
      return;
    end
    $display("FIGURE probe_latency_cycles %0d", largest);
    if (largest > 8) begin
      $display("probe latency %0d cycles, above the 8-cycle requirement", largest);
    end
  endtask

  // Resets
  int dropped_by_reset = 0;

  function automatic int unfinished_reads();
    int count = 0;
    for (int read = 0; read < read_count; read++) begin
      if (read_sent[read] && !read_dropped[read] && candidates_received[read] < candidates_of(read)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic core_reset(input int length);
    #0.3;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    dropped_by_reset = 0;
    for (int read = 0; read < read_count; read++) begin
      if (read_sent[read] && !read_dropped[read] && (candidates_received[read] < candidates_of(read)
          || next_beat <= first_beat(read) + beat_total(read) - 1)) begin
        read_dropped[read] = 1'b1;
        dropped_by_reset++;
      end
    end
    if (last_read_sent() + 1 < read_count) begin
      next_beat = first_beat(last_read_sent() + 1);
    end
    send_limit = next_beat - 1;
    counted_from = last_read_sent() + 1;
    for (int master = 0; master < 2; master++) begin
      bursts[master] = 0;
      beats_returned[master] = 0;
    end
    map_beats_returned = 0;
    key_beats_returned = 0;
    repeat (length - 4) @(posedge clk);
    $display("core reset for %0d cycles dropped %0d unfinished reads", length, dropped_by_reset);
  endtask

  task automatic ring_reset(input int length);
    #0.7;
    ring_rst_n = 1'b0;
    ring_fields_default();
    repeat (length) @(posedge ring_clk);
    ring_bytes.delete();
    ring_expect.delete();
    ring_results.delete();
    ring_cut_allowed = 1'b1;
    frame_open = 1'b0;
  endtask

  // Tests
  task automatic start();
    load_case();
    ring_fields_default();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (25) @(posedge ring_clk);
    #0.4;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_register(0, REG_ID, 32'h534C_0100);
  endtask

  task automatic report_read_ports();
    for (int master = 0; master < 2; master++) begin
      $display("idx%0d: %0d beats, rready fell %0d times for %0d cycles (longest %0d), %0d of them with a beat waiting",
               master, beats_returned[master], rready_falls[master], rready_low_cycles[master],
               rready_longest[master], rready_held[master]);
    end
  endtask

  task automatic finish();
    wait_idle();
    check_counters();
    report_latency();
    report_read_ports();
  endtask

  task automatic test_smoke();
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_post(lane + 1, 1'b0, REG_ID, 32'd0);
    end
    ring_flush();
    for (int lane = 0; lane < LANES; lane++) begin
      data = ring_results.pop_front();
      if (data != 32'h534C_0001) fail($sformatf("lane %0d ID reads %08h", lane, data));
    end
    expect_register(0, REG_LANES, 32'h0000_00FF);
    expect_register(0, REG_STATUS, 32'd0);
    expect_register(0, 8'h1F, 32'd0);

    // Read counter copies before any snapshot
    for (int address = 16; address <= 22; address++) begin
      ring_post(0, 1'b0, 8'(address), 32'd0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ring_post(lane + 1, 1'b0, 8'(LANE_READS), 32'd0);
      ring_post(lane + 1, 1'b0, 8'(LANE_CAPPED), 32'd0);
      ring_post(lane + 1, 1'b0, REG_STATUS, 32'd0);
    end
    ring_flush();
    while (ring_results.size() > 0) begin
      data = ring_results.pop_front();
      if (data != 32'd0) fail($sformatf("counter copy or STATUS reads %08h before any snapshot", data));
    end

    // Send frames past the last station
    ring_post(STATIONS, 1'b1, REG_CAP, 32'h1234_5678);
    ring_post(STATIONS + 2, 1'b0, REG_ID, 32'h0BAD_F00D);
    ring_flush();
    ring_results.delete();
    expect_register(8, REG_CAP, 32'd64);
    $display("station IDs read, frames past the last station untouched");

    apply_phase(0);
    for (int phase = 1; phase < int'(config_words[0]); phase++) begin
      send_reads(phase_first(phase) - 1);
      while (next_beat <= send_limit) @(posedge clk);
      wait_lanes_clear(0);
      // Let every lane take the headers queued in it, which would otherwise join the new generation
      repeat (600) @(posedge clk);
      apply_inflight(phase);
    end
    send_reads(read_count - 1);
    wait_idle();
    wait_lanes_clear(0);
  endtask

  function automatic int phase_first(int phase);
    return int'(phase_word(phase, 0));
  endfunction

  // Apply a configuration to every lane while its reads are in flight
  task automatic apply_inflight(input int phase);
    logic [7:0] addresses [0:4] = '{REG_KMER, REG_CAP, REG_VOTE, REG_MAP_BASE, REG_KEY_BASE};
    int unfinished = unfinished_reads();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 5; field++) begin
        if (phase_word(phase, field + 1) != ring_fields[lane][field]) begin
          ring_post(lane + 1, 1'b1, addresses[field], phase_word(phase, field + 1));
          ring_fields[lane][field] = phase_word(phase, field + 1);
        end
      end
      ring_post(lane + 1, 1'b1, REG_COMMAND, 32'd1);
    end
    ring_flush();
    ring_results.delete();
    repeat (40) @(posedge ring_clk);
    if (unfinished == 0) fail($sformatf("no read in flight at the apply of configuration %0d, so the case does not test it", phase));
    $display("configuration %0d applied with %0d reads unfinished", phase, unfinished);
  endtask

  task automatic test_distribution();
    apply_phase(0);

    // Deal reads to idle lanes
    send_reads(15);
    wait_idle();
    snapshot_lanes();
    read_lane_counters('h1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_READS] != 2) begin
        fail($sformatf("lane %0d took %0d of 16 reads, not 2", lane, lane_counters[lane][LANE_READS]));
      end
    end
    $display("16 reads dealt two to each lane");

    // Restrict reads to LANES
    set_lanes(8'h5A);
    lane_mask_check = 1'b1;
    send_reads(23);
    wait_idle();
    snapshot_lanes();
    read_lane_counters('h1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_READS] != (lane_mask[lane] ? 4 : 2)) begin
        fail($sformatf("lane %0d took %0d reads with LANES 5A", lane, lane_counters[lane][LANE_READS]));
      end
    end
    $display("8 reads dealt two to each lane of LANES 5A");

    // Reconfigure every lane, four of which are dealt no further read
    apply_phase(1);

    // Send a read longer than the queue
    send_reads(read_count - 1);
    wait_idle();
    lane_mask_check = 1'b0;
  endtask

  task automatic test_arbitration();
    int total;
    int lowest;
    int highest;
    apply_phase(0);
    address_throttle = 20;
    send_reads(read_count - 1);
    while (bursts[0] < 64 || bursts[1] < 64) @(posedge clk);
    count_grants = 1'b1;
    while (grants[0][0] + grants[0][1] + grants[0][2] + grants[0][3] < 400
           || grants[1][4] + grants[1][5] + grants[1][6] + grants[1][7] < 400) begin
      @(posedge clk);
    end
    count_grants = 1'b0;
    address_throttle = 1;
    for (int master = 0; master < 2; master++) begin
      total = 0;
      lowest = 1 << 30;
      highest = 0;
      for (int lane = 4 * master; lane < 4 * master + 4; lane++) begin
        total += grants[master][lane];
        if (grants[master][lane] < lowest) lowest = grants[master][lane];
        if (grants[master][lane] > highest) highest = grants[master][lane];
      end
      $display("idx%0d grants by lane: %0d %0d %0d %0d", master, grants[master][4 * master],
               grants[master][4 * master + 1], grants[master][4 * master + 2], grants[master][4 * master + 3]);
      if (lowest * 4 < total * 9 / 10 || highest * 4 > total * 11 / 10) begin
        fail($sformatf("idx%0d shares %0d to %0d of %0d grants are not equal", master, lowest, highest, total));
      end
    end
    wait_idle();
  endtask

  task automatic test_collection();
    apply_phase(0);
    lane_order_check = 1'b1;
    send_reads(read_count - 1);
    wait_idle();
    for (int read = 0; read < read_count; read++) begin
      if (read_lane[read] < 0) fail($sformatf("no request named the lane of read %0d", read));
    end
    $display("candidates left each lane in the order the lane took its reads");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int waited;
    apply_phase(0);
    send_reads(7);
    while (!read_sent[5]) @(posedge clk);

    // Reset the ring in mid-frame with an access waiting
    if (unfinished_reads() == 0) fail("no read in flight at the ring reset, so the case does not test it");
    ring_post(4, 1'b1, REG_CAP, 32'h0000_0033);
    offer_in_reset = 1'b1;
    while (ring_bytes.size() > 4) @(posedge ring_clk);
    ring_reset(5);
    ring_post(0, 1'b0, REG_ID, 32'd0);
    ring_first_taken = -1;
    #0.7;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_edges;
    ring_flush();
    offer_in_reset = 1'b0;
    data = ring_results.pop_front();
    if (data != 32'h534C_0100) fail($sformatf("top ID after ring reset reads %08h", data));
    waited = int'(ring_first_taken - ring_release_cycle);
    $display("first ring byte after ring reset taken %0d ring cycles after release", waited);
    if (waited > 4) fail("first ring byte after ring reset waited more than 4 ring cycles");
    ring_cut_allowed = 1'b0;
    expect_register(4, REG_CAP, 32'd64);
    expect_register(0, REG_LANES, 32'h0000_00FF);
    wait_idle();
    check_counters();
    $display("ring reset left the cores and their traffic untouched");

    // Reset the core in mid-traffic with a read waiting
    send_reads(15);
    while (!read_sent[13]) @(posedge clk);
    repeat (150) @(posedge clk);
    offer_stream_in_reset = 1'b1;
    core_reset(40);
    if (dropped_by_reset == 0) fail("no read in flight at the core reset, so the case does not test it");
    send_reads(read_count - 1);
    first_taken_cycle = -1;
    #0.2;
    rst_n = 1'b1;
    release_cycle = cycle;
    while (first_taken_cycle < 0) @(posedge clk);
    offer_stream_in_reset = 1'b0;
    waited = int'(first_taken_cycle - release_cycle) + 1;
    $display("first stream beat after core reset taken in cycle %0d after rst_n rose", waited);
    if (waited > 8) fail("reads_tready not high within 8 cycles after rst_n rose");
    wait_idle();
  endtask

  task automatic test_errors();
    apply_phase(0);
    read_top_counters();
    if (top_status[2]) fail("top error flag set before any error");
    send_reads(read_count - 1);
    wait_idle();
    check_counters();
    if (!top_status[2]) fail("top error flag not set after error responses");
    if (top_counters[TOP_ERRORS] != error_beats[0] + error_beats[1]) fail("top ERRORS differs from the error beats returned");
    begin
      int flagged = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_status[lane][2]) flagged++;
        if (lane_status[lane][2] != (lane_counters[lane][LANE_ERRORS] != 0)) begin
          fail($sformatf("lane %0d error flag %0d with %0d errors", lane, lane_status[lane][2],
                         lane_counters[lane][LANE_ERRORS]));
        end
      end
      if (flagged == 0) fail("no lane flagged its error responses");
    end
    report_latency();
    report_read_ports();
  endtask

  task automatic test_workload();
    longint merged_before [LANES];
    longint start_cycle;
    longint cycles;
    longint merged;
    longint lane_merged;
    apply_phase(0);
    send_reads(read_count - 1);
    repeat (2000) @(posedge clk);
    snapshot_lanes();
    start_cycle = snapshot_cycle;
    read_lane_counters('h40);
    for (int lane = 0; lane < LANES; lane++) begin
      merged_before[lane] = lane_counters[lane][LANE_MERGED];
    end
    while (cycle < start_cycle + 5000) @(posedge clk);
    if (next_beat > send_limit) fail("the read stream ran dry inside the window");
    snapshot_lanes();
    cycles = snapshot_cycle - start_cycle;
    if (next_beat > send_limit) fail("the read stream ran dry inside the window");
    while (next_beat <= send_limit) @(posedge clk);
    $display("read stream taken to its last beat %0d cycles after the window closed", dry_cycle - snapshot_cycle);
    read_lane_counters('h40);
    merged = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_merged = lane_counters[lane][LANE_MERGED] - merged_before[lane];
      $display("lane %0d merged %0d hits in %0d cycles", lane, lane_merged, cycles);
      if (lane_merged == 0) fail($sformatf("lane %0d idle in the window", lane));
      merged += lane_merged;
    end
    $display("FIGURE hits_per_kcycle %0d", merged * 1000 / cycles);
    if (merged * 1000 / cycles < 7600) begin
      miss($sformatf("%0d hits per 1000 cycles, below 7600", merged * 1000 / cycles));
    end
    wait_idle();
  endtask

  // Send one read to each lane and let the block go idle
  task automatic send_batch(input int first);
    send_reads(first + LANES - 1);
    wait_idle(400000, 200);
  endtask

  // Apply a configuration while the reads of a batch wait on their map reads, then send the
  // next batch at once, so that each lane takes a read of the new generation behind one of the
  // old
  task automatic apply_under_load(input int first, input int phase);
    address_hold = 1'b1;
    send_reads(first + LANES - 1);
    while (next_beat <= send_limit) @(posedge clk);
    repeat (300) @(posedge clk);
    apply_inflight(phase);
    send_reads(phase_first(phase) + LANES - 1);
    while (next_beat <= send_limit) @(posedge clk);
    repeat (300) @(posedge clk);
    address_hold = 1'b0;
    wait_idle(400000, 200);
    wait_lanes_clear(0);
    $display("reads %0d to %0d took configuration %0d behind configuration %0d", phase_first(phase),
             phase_first(phase) + LANES - 1, phase, phase - 1);
  endtask

  task automatic test_lanes();
    longint misses = 0;
    int batches = phase_first(1) / LANES;

    // Walk one cache set through its ways, one lookup at a time
    apply_phase(0);
    address_stall_percent = 20;
    for (int first = 0; first < phase_first(1); first += LANES) begin
      send_batch(first);
    end
    address_stall_percent = 0;
    for (int read = 0; read < phase_first(1); read += LANES) begin
      misses += table_field(read, 416, 16);
    end
    snapshot_lanes();
    read_lane_counters('h40B);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counters[lane][LANE_READS] != batches) begin
        fail($sformatf("lane %0d took %0d reads of %0d batches", lane, lane_counters[lane][LANE_READS], batches));
      end
      if (lane_counters[lane][LANE_MISSES] != misses) begin
        fail($sformatf("lane %0d missed the cache %0d times, model %0d", lane, lane_counters[lane][LANE_MISSES], misses));
      end
    end
    $display("every lane took one read of each of %0d batches and missed the cache %0d times", batches, misses);

    // Switch generations under load, once each way
    apply_phase(1);
    apply_under_load(phase_first(1), 2);
    apply_under_load(phase_first(2) + LANES, 3);

    // Send the sliding-minimum reads, each batch behind the one before it
    apply_phase(4);
    for (int first = phase_first(4); first < phase_first(5); first += LANES) begin
      send_batch(first);
    end

    // Fill the link from lanes 0 and 4, then take a candidate every other cycle
    apply_phase(5);
    set_lanes(8'h11);
    lane_mask_check = 1'b1;
    link_hold = 1'b1;
    send_reads(read_count - 1);
    while (next_beat <= send_limit) @(posedge clk);
    repeat (3000) @(posedge clk);
    link_hold = 1'b0;
    link_alternate = 1'b1;
    wait_idle(400000, 200);
    link_alternate = 1'b0;
    check_link_share(12);
  endtask

  // Both lanes hold candidates for far longer than the first takes, so each must get every
  // other one of them
  task automatic check_link_share(input int count);
    int run = 0;
    int longest = 0;
    string line = "";
    if (link_order.size() < count) begin
      fail($sformatf("only %0d candidates taken after the link hold", link_order.size()));
    end
    for (int index = 0; index < count; index++) begin
      run = (index > 0 && link_order[index] == link_order[index - 1]) ? run + 1 : 1;
      if (run > longest) longest = run;
      line = {line, $sformatf(" %0d", link_order[index])};
    end
    $display("first %0d candidates after the link hold came from reads%s", count, line);
    if (longest > 3) begin
      fail($sformatf("one lane took %0d candidates in a row of the link that two lanes share", longest));
    end
  endtask

  // One read of eight lists in one window, dealt to lane 0 alone. A fan-in of 16 merges its
  // sixteen runs in one pass, where 8 takes three and merges the carried hits again.
  task automatic test_window();
    longint passes = table_field(0, 272 + 16 * fanin_slot(), 16);
    longint merged = table_field(0, 320 + 32 * fanin_slot(), 32);
    set_lanes(8'h01);
    lane_mask_check = 1'b1;
    apply_phase(0);
    send_reads(0);

    // Check the counters of every lane against the model, then lane 0's on their own
    finish();
    lane_mask_check = 1'b0;
    $display("lane 0: %0d lists in one window gave %0d passes and %0d merged hits; model %0d and %0d at fan-in %0d, %0d and %0d at 8",
             table_field(0, 256, 16), lane_counters[0][LANE_PASSES], lane_counters[0][LANE_MERGED], passes, merged,
             merge_fanin, table_field(0, 272, 16), table_field(0, 320, 32));
    if (lane_counters[0][LANE_READS] != 1) fail($sformatf("lane 0 took %0d reads, not the one", lane_counters[0][LANE_READS]));
    if (lane_counters[0][LANE_PASSES] != passes) fail($sformatf("lane 0 PASSES %0d, model %0d", lane_counters[0][LANE_PASSES], passes));
    if (lane_counters[0][LANE_MERGED] != merged) fail($sformatf("lane 0 MERGED %0d, model %0d", lane_counters[0][LANE_MERGED], merged));
    if (candidates_received[0] != candidates_of(0)) fail($sformatf("%0d of %0d candidates received", candidates_received[0], candidates_of(0)));
    $display("%0d candidates of the read equal to the model's", candidates_of(0));
  endtask

  // Watchdog
  initial begin
    int limit_us = 120;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired: %0d of %0d candidates, %0d of %0d beats sent, %0d and %0d beats returned, rready %0d %0d",
                   candidates_total, candidate_count, next_beat - 1, send_limit, beats_returned[0],
                   beats_returned[1], rready[0], rready[1]));
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "collection": begin
        candidate_stall_percent = 50;
        candidate_hold_period = 1500;
      end
      "arbitration": gap_percent = 10;
      "errors": begin
        candidate_stall_percent = 20;
        ring_stall_percent = 20;
      end
      "smoke": begin
        address_stall_percent = 20;
        candidate_stall_percent = 80;
      end
      default: ;
    endcase
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("merge_fanin=%d", merge_fanin));
    ring_trace = $test$plusargs("ring_trace");
    $display("test %s: round trip %0d, address stalls %0d%%, gaps %0d%%, candidate stalls %0d%%",
             test, round_trip, address_stall_percent, gap_percent, candidate_stall_percent);
    start();
    case (test)
      "smoke": test_smoke();
      "distribution": test_distribution();
      "arbitration": test_arbitration();
      "collection": test_collection();
      "resets": test_resets();
      "errors": test_errors();
      "workload": test_workload();
      "lanes": test_lanes();
      "window": test_window();
      default: fail({"unknown test ", test});
    endcase
    if (test != "errors" && test != "window") begin
      finish();
    end
    if (missed != "") begin
      fail(missed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
