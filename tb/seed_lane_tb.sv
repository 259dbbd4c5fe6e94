// Seed lane testbench

`timescale 1ns/1ps

module seed_lane_tb;

  localparam int MAX_BEATS = 2048;
  localparam int MAX_READS = 64;
  localparam int MAX_CANDIDATES = 2048;
  localparam int MAX_IMAGE = 16384;
  localparam int QUEUE_CREDITS = 9;
  localparam int STATIONS = 1;

  // Lane fan-in, 16 as the lane is placed unless make builds a bench of another
`ifdef LANE_MERGE_FANIN
  localparam int MERGE_FANIN = `LANE_MERGE_FANIN;
`else
  localparam int MERGE_FANIN = 16;
`endif

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_KMER = 8'h04;
  localparam logic [7:0] REG_CAP = 8'h05;
  localparam logic [7:0] REG_VOTE = 8'h06;
  localparam logic [7:0] REG_MAP_BASE = 8'h07;
  localparam logic [7:0] REG_KEY_BASE = 8'h08;
  localparam logic [7:0] REG_READS = 8'h10;
  localparam logic [7:0] REG_MINIMIZERS = 8'h11;
  localparam logic [7:0] REG_HITS = 8'h12;
  localparam logic [7:0] REG_MISSES = 8'h13;
  localparam logic [7:0] REG_DROPPED = 8'h14;
  localparam logic [7:0] REG_KEY_BEATS = 8'h15;
  localparam logic [7:0] REG_MERGED = 8'h16;
  localparam logic [7:0] REG_CANDIDATES = 8'h17;
  localparam logic [7:0] REG_ERRORS = 8'h18;
  localparam logic [7:0] REG_PASSES = 8'h19;
  localparam logic [7:0] REG_LATENCY = 8'h1A;
  localparam logic [7:0] REG_CAPPED = 8'h1B;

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
  logic         read_valid = 1'b0;
  logic [127:0] read_data = '0;
  logic         read_last = 1'b0;
  logic         read_credit;
  logic         ireq_valid;
  logic         ireq_ready = 1'b0;
  logic [33:0]  ireq_addr;
  logic [2:0]   ireq_len;
  logic         ireq_array;
  logic         irsp_valid = 1'b0;
  logic [255:0] irsp_data = '0;
  logic         irsp_last = 1'b0;
  logic         irsp_array = 1'b0;
  logic         irsp_err = 1'b0;
  logic         irsp_ready;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [127:0] cand_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic         ring_in_first = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic [3:0]   scan_out;

`ifdef LANE_MERGE_FANIN
  seed_lane #(
    .MERGE_FANIN (MERGE_FANIN)
  ) dut (
`else
  seed_lane dut (
`endif
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_last      (read_last),
    .read_credit    (read_credit),
    .ireq_valid     (ireq_valid),
    .ireq_ready     (ireq_ready),
    .ireq_addr      (ireq_addr),
    .ireq_len       (ireq_len),
    .ireq_array     (ireq_array),
    .irsp_valid     (irsp_valid),
    .irsp_data      (irsp_data),
    .irsp_last      (irsp_last),
    .irsp_array     (irsp_array),
    .irsp_err       (irsp_err),
    .irsp_ready     (irsp_ready),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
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
  // The case files that a test reads, where they are another test's
  string case_name = "";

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
  logic [31:0]  config_words [0:127];
  logic [303:0] image [0:MAX_IMAGE];
  int           image_slot [longint];
  int           read_count;
  int           candidate_count;
  int           beat_read [0:MAX_BEATS];
  int           candidate_read [0:MAX_CANDIDATES];

  function automatic longint table_field(int read, int low, int width);
    logic [511:0] word = read_table[read + 1] >> low;
    return longint'(word[63:0] & ((64'd1 << width) - 1));
  endfunction

  // Model passes and merged hits at the lane's own fan-in
  localparam int PASSES_FIELD = MERGE_FANIN == 64 ? 432 : MERGE_FANIN == 32 ? 304 : MERGE_FANIN == 16 ? 288 : 272;
  localparam int MERGED_FIELD = MERGE_FANIN == 64 ? 464 : MERGE_FANIN == 32 ? 384 : MERGE_FANIN == 16 ? 352 : 320;

  function automatic longint model_passes(int read);
    return table_field(read, PASSES_FIELD, 16);
  endfunction

  function automatic longint model_merged(int read);
    return table_field(read, MERGED_FIELD, 32);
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
    string directory = {"tests/cases/lane/", case_name == "" ? test : case_name};
    read_beats[0] = '1;
    read_table[0] = '1;
    expected[0] = '1;
    config_words[0] = '1;
    image[0] = '1;
    $readmemh({directory, ".reads.hex"}, read_beats);
    $readmemh({directory, ".table.hex"}, read_table);
    $readmemh({directory, ".cands.hex"}, expected);
    $readmemh({directory, ".config.hex"}, config_words);
    $readmemh("tests/cases/lane/index.hex", image);
    if (read_beats[0] > MAX_BEATS || read_table[0] > MAX_READS || expected[0] > MAX_CANDIDATES
        || image[0] > MAX_IMAGE || config_words[0] > 20) begin
      fail($sformatf("case files of %s missing or too large", test));
    end
    read_count = int'(read_table[0]);
    candidate_count = int'(expected[0]);
    for (int read = 0; read <= MAX_READS; read++) begin
      read_sent[read] = 1'b0;
      read_dropped[read] = 1'b0;
      header_cycle[read] = 0;
      candidates_received[read] = 0;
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
      for (int number = 0; number < candidates_of(read); number++) begin
        candidate_read[first_candidate(read) + number] = read;
      end
    end
    $display("case %s: %0d reads, %0d beats, %0d candidates, %0d index beats", test,
             read_count, read_beats[0], candidate_count, image[0]);
  endtask

  // Run settings
  int round_trip = 150;
  int map_round_trip = 0;
  int round_trip_jitter = 0;
  int ready_stall_percent = 0;
  int gap_percent = 0;
  int candidate_stall_percent = 0;
  int ring_stall_percent = 0;
  int beat_gap = 0;
  bit ring_trace = 1'b0;

  // Read sender
  int  send_limit = 0;
  int  next_beat = 1;
  int  credits = QUEUE_CREDITS;
  int  credits_returned = 0;
  bit  in_reset = 1'b1;
  longint release_cycle = 0;
  bit  read_sent [0:MAX_READS];
  bit  read_dropped [0:MAX_READS];
  longint header_cycle [0:MAX_READS];
  longint beat_cycle [0:MAX_BEATS];
  longint next_send_cycle = 0;

  always @(posedge clk) begin
    int available;
    if (!rst_n) begin
      read_valid <= 1'b0;
      credits = QUEUE_CREDITS;
      in_reset = 1'b1;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
      end
      available = credits;
      if (read_credit) begin
        available++;
        credits_returned++;
      end
      if (next_beat <= send_limit && available > 0 && cycle >= next_send_cycle) begin
        read_valid <= 1'b1;
        next_send_cycle = cycle + beat_gap;
        read_data <= read_beats[next_beat][127:0];
        read_last <= read_beats[next_beat][128];
        beat_cycle[next_beat] = cycle;
        if (next_beat == first_beat(beat_read[next_beat])) begin
          read_sent[beat_read[next_beat]] = 1'b1;
          header_cycle[beat_read[next_beat]] = cycle;
        end
        next_beat++;
        available--;
      end else begin
        read_valid <= 1'b0;
      end
      if (available > QUEUE_CREDITS) begin
        fail("read_credit returned more beats than were sent");
      end
      credits = available;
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
  int next_candidate = 1;
  int candidates_received [0:MAX_READS];
  longint first_candidate_cycle [0:MAX_READS];
  longint last_candidate_cycle [0:MAX_READS];

  function automatic string describe(logic [127:0] word);
    return $sformatf("read %04h window %0d strand %0d diagonals %0d..%0d span %0d..%0d votes %0d",
                     word[15:0], word[23:16], word[24], word[55:25], word[86:56], word[102:87],
                     word[118:103], word[127:119]);
  endfunction

  always @(posedge clk) begin
    int read;
    if (rst_n && cand_valid && cand_ready) begin
      if (next_candidate > candidate_count) begin
        fail({"candidate beyond the expected list: ", describe(cand_data)});
      end
      read = candidate_read[next_candidate];
      if (!read_sent[read]) begin
        fail({"candidate of a read not sent yet: ", describe(cand_data)});
      end
      if (cand_data !== expected[next_candidate]) begin
        $display("expected %s", describe(expected[next_candidate]));
        $display("received %s", describe(cand_data));
        fail($sformatf("candidate %0d of read %0d differs from the model", next_candidate, read));
      end
      if (candidates_received[read] == 0) begin
        first_candidate_cycle[read] = cycle;
      end
      last_candidate_cycle[read] = cycle;
      candidates_received[read]++;
      next_candidate++;
    end
    cand_ready <= $urandom_range(0, 99) >= candidate_stall_percent;
  end

  // Index memory
  typedef struct packed {
    logic [33:0] address;
    logic [3:0]  beats;
    logic [31:0] due;
  } request_t;

  request_t map_requests [$];
  request_t key_requests [$];
  int key_beat = 0;
  int key_beats_sent = 0;
  int error_beats_sent = 0;
  int map_requests_taken = 0;
  logic [33:0] last_map_address = '0;
  bit hold_ready = 1'b0;

  function automatic logic [287:0] image_beat(logic [33:0] address);
    longint beat = longint'(address >> 5);
    if (!image_slot.exists(beat)) begin
      return '0;
    end
    return image[image_slot[beat]][287:0];
  endfunction

  task automatic accept_request();
    request_t request;
    int last_due;
    if (ireq_addr[4:0] != 5'd0) begin
      fail($sformatf("request address %09h is not 32-byte aligned", ireq_addr));
    end
    if (int'(ireq_addr[11:0]) + 32 * (int'(ireq_len) + 1) > 4096) begin
      fail($sformatf("burst at %09h of %0d beats crosses a 4 KB boundary", ireq_addr, ireq_len + 1));
    end
    if (!ireq_array && ireq_len != 3'd0) begin
      fail($sformatf("map request at %09h asks for %0d beats", ireq_addr, ireq_len + 1));
    end
    for (int beat = 0; beat <= int'(ireq_len); beat++) begin
      if (!image_slot.exists(longint'((ireq_addr >> 5) + beat))) begin
        fail($sformatf("%s request at %09h reads beat %0d outside the index",
                       ireq_array ? "key" : "map", ireq_addr, beat));
      end
    end
    request.address = ireq_addr;
    request.beats = {1'b0, ireq_len} + 4'd1;
    last_due = 0;
    if (ireq_array && key_requests.size() > 0) begin
      last_due = int'(key_requests[$].due);
    end
    if (!ireq_array && map_requests.size() > 0) begin
      last_due = int'(map_requests[$].due);
    end
    request.due = 32'(cycle) + 32'(!ireq_array && map_round_trip > 0 ? map_round_trip : round_trip)
                  + 32'($urandom_range(0, round_trip_jitter));
    if (int'(request.due) < last_due) begin
      request.due = 32'(last_due);
    end
    if (ireq_array) begin
      key_requests.push_back(request);
    end else begin
      map_requests.push_back(request);
      map_requests_taken++;
      last_map_address = ireq_addr;
    end
  endtask

  // Hold an offered beat until the lane takes it
  int key_beats_taken = 0;

  always @(posedge clk) begin
    bit map_due;
    bit key_due;
    bit use_key;
    logic [287:0] word;
    if (!rst_n) begin
      map_requests.delete();
      key_requests.delete();
      key_beat = 0;
      key_beats_sent = 0;
      key_beats_taken = 0;
      irsp_valid <= 1'b0;
      ireq_ready <= 1'b0;
    end else begin
      if (ireq_valid && ireq_ready) begin
        accept_request();
      end
      if (irsp_valid && irsp_ready && irsp_array) begin
        key_beats_taken++;
      end
      map_due = map_requests.size() > 0 && longint'(map_requests[0].due) <= cycle;
      key_due = key_requests.size() > 0 && longint'(key_requests[0].due) <= cycle;
      if (irsp_valid && !irsp_ready) begin
        irsp_valid <= 1'b1;
      end else if ((map_due || key_due) && $urandom_range(0, 99) >= gap_percent) begin
        use_key = key_due && (!map_due || $urandom_range(0, 1) == 1);
        if (use_key) begin
          word = image_beat(key_requests[0].address + 34'(32 * key_beat));
          irsp_last <= key_beat + 1 == int'(key_requests[0].beats);
          key_beat++;
          key_beats_sent++;
          if (key_beat == int'(key_requests[0].beats)) begin
            void'(key_requests.pop_front());
            key_beat = 0;
          end
        end else begin
          word = image_beat(map_requests[0].address);
          irsp_last <= 1'b1;
          void'(map_requests.pop_front());
        end
        irsp_valid <= 1'b1;
        irsp_array <= use_key;
        irsp_data <= word[255:0];
        irsp_err <= word[287];
        if (word[287]) begin
          error_beats_sent++;
        end
      end else begin
        irsp_valid <= 1'b0;
        irsp_data <= {8{$urandom()}};
      end
      ireq_ready <= !hold_ready && $urandom_range(0, 99) >= ready_stall_percent;
    end
  end

  // Response port
  // irsp_ready may fall only for single cycles, so a second low cycle in a row is a miss.
  // Key trains count beats offered in consecutive cycles, held beats included.
  int     ready_low_cycles = 0;
  int     ready_falls = 0;
  int     ready_long_lows = 0;
  int     held_beats = 0;
  int     low_run = 0;
  int     longest_low = 0;
  int     train = 0;
  int     longest_train = 0;
  int     offered_cycles = 0;

  bit     ready_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || in_reset) begin
      ready_seen = 1'b0;
      low_run = 0;
      train = 0;
    end else begin
      if (irsp_ready) begin
        ready_seen = 1'b1;
      end else if (cycle >= release_cycle + 3 && !ready_seen) begin
        fail("irsp_ready still low three cycles after rst_n rose");
      end
      if (ready_seen && !irsp_ready) begin
        low_run++;
        ready_low_cycles++;
        if (low_run == 1) ready_falls++;
        if (low_run == 2) begin
          ready_long_lows++;
          if (ready_long_lows == 1) begin
            miss($sformatf("irsp_ready low in two cycles in a row (cycle %0d)", cycle));
          end
        end
        if (low_run > longest_low) longest_low = low_run;
        if (irsp_valid) held_beats++;
      end else begin
        low_run = 0;
      end
      if (irsp_valid) offered_cycles++;
      train = irsp_valid && irsp_array ? train + 1 : 0;
      if (train > longest_train) longest_train = train;
    end
  end

  task automatic report_response_port();
    $display("response port: %0d cycles with a beat offered, irsp_ready fell %0d times for %0d cycles (longest %0d), %0d of them with a beat waiting, %0d lows longer than a cycle, longest key train %0d beats",
             offered_cycles, ready_falls, ready_low_cycles, longest_low, held_beats, ready_long_lows, longest_train);
  endtask

  // Port rules
  int     core_reset_cycles = 0;
  int     ring_reset_cycles = 0;
  int     request_held_cycles = 0;
  bit     key_watch = 1'b0;
  longint first_key_cycle = -1;
  bit     ireq_held = 1'b0;
  bit     cand_held = 1'b0;
  logic [37:0]  ireq_word;
  logic [127:0] cand_word;

  always @(posedge clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 2) begin
      if (read_credit) fail("read_credit high in core reset");
      if (ireq_valid) fail("ireq_valid high in core reset");
      if (cand_valid) fail("cand_valid high in core reset");
      if (irsp_ready) fail("irsp_ready high in core reset");
    end
    if (rst_n && ireq_held && (!ireq_valid || {ireq_addr, ireq_len, ireq_array} != ireq_word)) begin
      fail("index request dropped or changed before it was taken");
    end
    if (rst_n && cand_held && (!cand_valid || cand_data != cand_word)) begin
      fail("candidate dropped or changed before it was taken");
    end
    if (rst_n && ireq_valid && !ireq_ready) request_held_cycles++;
    if (rst_n && key_watch && ireq_valid && ireq_array && first_key_cycle < 0) first_key_cycle = cycle;
    ireq_held = rst_n && ireq_valid && !ireq_ready;
    ireq_word = {ireq_addr, ireq_len, ireq_array};
    cand_held = rst_n && cand_valid && !cand_ready;
    cand_word = cand_data;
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
  bit          ring_paused = 1'b0;
  bit          ring_resumed = 1'b0;
  bit          ring_cut_allowed = 1'b0;
  bit          ring_first_pending = 1'b0;
  int          ring_run_cycles = 0;
  longint      frame_end_cycle = 0;
  logic [7:0]  received [0:6];
  int          received_count = 0;
  bit          frame_open = 1'b0;
  bit          ring_out_held = 1'b0;
  logic [8:0]  ring_out_word;

  always @(posedge ring_clk) begin
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles > 2 && ring_in_ready) begin
      fail("ring_in_ready high in ring reset");
    end

    ring_run_cycles = ring_rst_n ? ring_run_cycles + 1 : 0;

    // Sender
    if (ring_first_pending && ring_run_cycles == 1) begin
      if (!ring_in_valid) fail("no ring byte offered in the first ring cycle after ring reset");
      if (ring_in_ready) fail("ring_in_ready high in the first ring cycle after ring reset");
    end
    if (ring_first_pending && ring_run_cycles == 2) begin
      ring_first_pending = 1'b0;
      if (!(ring_in_valid && ring_in_ready)) begin
        fail("ring byte offered after ring reset not taken in the second ring cycle");
      end
      $display("ring byte offered in the first ring cycle after ring reset, taken in the second");
    end
    if (ring_in_valid && ring_in_ready) begin
      if (ring_bytes[0][9]) begin
        frame_end_cycle = cycle;
      end
      void'(ring_bytes.pop_front());
    end
    if (ring_bytes.size() > 0 && (ring_rst_n || offer_in_reset) && !ring_paused) begin
      if (ring_resumed) begin
        ring_resumed = 1'b0;
        $display("ring frame offered at cycle %0d, rst_n rose before cycle %0d", cycle, release_cycle);
        if (cycle > release_cycle + 10) fail("ring frame held for the core reset not offered in the first ring cycle after it");
      end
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
    if (ring_trace && ring_in_valid && ring_in_ready) begin
      $display("ring in  %0d %02h at cycle %0d", ring_in_first, ring_in_data, cycle);
    end
    if (ring_trace && ring_out_valid && ring_out_ready) begin
      $display("ring out %0d %02h at cycle %0d", ring_out_first, ring_out_data, cycle);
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

  task automatic ring_post(input logic [7:0] hop, input bit write, input logic [7:0] address,
                           input logic [31:0] data);
    frame_t frame;
    frame.hop = hop;
    frame.flags = {7'd0, write};
    frame.address = address;
    frame.data = data;
    ring_expect.push_back(frame);
    ring_bytes.push_back({2'b01, hop});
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
      if (waited > 3000) begin
        fail($sformatf("ring frames lost, %0d outstanding", ring_expect.size()));
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    ring_post(8'd0, 1'b1, address, data);
    ring_flush();
    void'(ring_results.pop_front());
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    ring_post(8'd0, 1'b0, address, 32'hDEAD_BEEF);
    ring_flush();
    data = ring_results.pop_front();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data != value) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, value));
    end
  endtask

  // Configuration and counters
  logic [31:0] counters [16:27];
  logic [31:0] status;
  longint      snapshot_cycle;

  task automatic wait_status_clear(input int bit_number);
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(REG_STATUS, data);
      if (!data[bit_number]) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d stays set", bit_number));
  endtask

  function automatic logic [31:0] phase_word(int phase, int field);
    return config_words[1 + 6 * phase + field];
  endfunction

  task automatic write_phase(input int phase);
    logic [31:0] masks [0:4] = '{32'h001F1F1F, 32'h1FF, 32'h01FFFFFF, 32'h3FFFFF, 32'h3FFFFF};
    logic [7:0] addresses [0:4] = '{REG_KMER, REG_CAP, REG_VOTE, REG_MAP_BASE, REG_KEY_BASE};
    for (int field = 0; field < 5; field++) begin
      write_register(addresses[field], phase_word(phase, field + 1));
      expect_register(addresses[field], phase_word(phase, field + 1) & masks[field]);
    end
  endtask

  task automatic apply_phase(input int phase);
    write_phase(phase);
    write_register(REG_COMMAND, 32'd1);
    wait_status_clear(0);
    $display("configuration %0d applied: KMER %08h CAP %0d VOTE %08h MAP_BASE %06h KEY_BASE %06h",
             phase, phase_word(phase, 1), phase_word(phase, 2), phase_word(phase, 3),
             phase_word(phase, 4), phase_word(phase, 5));
  endtask

  task automatic snapshot();
    write_register(REG_COMMAND, 32'd2);
    snapshot_cycle = frame_end_cycle;
    wait_status_clear(1);
    for (int address = 16; address <= 27; address++) begin
      ring_post(8'd0, 1'b0, 8'(address), 32'd0);
    end
    ring_post(8'd0, 1'b0, REG_STATUS, 32'd0);
    ring_flush();
    for (int address = 16; address <= 27; address++) begin
      counters[address] = ring_results.pop_front();
    end
    status = ring_results.pop_front();
    $display("snapshot: reads %0d minimizers %0d hits %0d misses %0d dropped %0d key beats %0d merged %0d candidates %0d errors %0d passes %0d latency %0d capped %0d status %0h",
             counters[16], counters[17], counters[18], counters[19], counters[20], counters[21],
             counters[22], counters[23], counters[24], counters[25], counters[26], counters[27], status);
  endtask

  // Idle wait
  function automatic bit lane_idle();
    int last = last_read_sent();
    int through = 0;
    for (int read = 0; read <= last; read++) begin
      if (!read_dropped[read] && candidates_of(read) > 0) begin
        through = first_candidate(read) + candidates_of(read) - 1;
      end
    end
    return next_candidate > through && map_requests.size() == 0 && key_requests.size() == 0 && !irsp_valid
           && credits == QUEUE_CREDITS && next_beat > send_limit && !ireq_valid && !cand_valid;
  endfunction

  task automatic wait_idle(input int limit = 200000);
    int quiet = 0;
    int waited = 0;
    // Stay quiet longer than two passes of 512 hits, which a lane may merge after its last beat
    while (quiet < 1100) begin
      @(posedge clk);
      waited++;
      quiet = lane_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("lane not idle after %0d cycles: candidate %0d of %0d, %0d map and %0d key requests open, %0d credits",
                       limit, next_candidate, candidate_count, map_requests.size(),
                       key_requests.size(), credits));
      end
    end
  endtask

  // Counters against the model
  int counted_from = 0;

  task automatic check_counters(input int last_read);
    longint reads = 0;
    longint minimizers = 0;
    longint dropped = 0;
    longint capped = 0;
    longint key_beats = 0;
    longint map_errors = 0;
    longint key_errors = 0;
    longint found = 0;
    longint passes = 0;
    longint merged = 0;
    for (int read = counted_from; read <= last_read; read++) begin
      if (read_dropped[read]) begin
        continue;
      end
      reads++;
      minimizers += table_field(read, 64, 16);
      dropped += table_field(read, 80, 16);
      capped += table_field(read, 416, 16);
      key_beats += table_field(read, 96, 16);
      map_errors += table_field(read, 112, 16);
      key_errors += table_field(read, 128, 16);
      found += candidates_of(read);
      passes += model_passes(read);
      merged += model_merged(read);
    end
    snapshot();
    if (counters[REG_READS] != reads) fail($sformatf("READS %0d, model %0d", counters[REG_READS], reads));
    if (counters[REG_MINIMIZERS] != minimizers) fail($sformatf("MINIMIZERS %0d, model %0d", counters[REG_MINIMIZERS], minimizers));
    if (counters[REG_CANDIDATES] != found) fail($sformatf("CANDIDATES %0d, model %0d", counters[REG_CANDIDATES], found));
    if (counters[REG_ERRORS] != map_errors + key_errors) fail($sformatf("ERRORS %0d, model %0d", counters[REG_ERRORS], map_errors + key_errors));
    if (counters[REG_HITS] + counters[REG_MISSES] != counters[REG_MINIMIZERS]) fail("HITS + MISSES differs from MINIMIZERS");
    if (counters[REG_PASSES] != passes) miss($sformatf("PASSES %0d, model %0d at fan-in %0d", counters[REG_PASSES], passes, MERGE_FANIN));
    if (counters[REG_MERGED] != merged) miss($sformatf("MERGED %0d, model %0d at fan-in %0d", counters[REG_MERGED], merged, MERGE_FANIN));
    if (counters[REG_DROPPED] != dropped) fail($sformatf("DROPPED %0d, model %0d", counters[REG_DROPPED], dropped));
    if (counters[REG_CAPPED] != capped) fail($sformatf("CAPPED %0d, model %0d", counters[REG_CAPPED], capped));
    if (counters[REG_KEY_BEATS] != key_beats) fail($sformatf("KEY_BEATS %0d, model %0d", counters[REG_KEY_BEATS], key_beats));
    if (counters[REG_KEY_BEATS] != key_beats_taken) begin
      fail($sformatf("KEY_BEATS %0d, but the lane took %0d key beats", counters[REG_KEY_BEATS], key_beats_taken));
    end
    if (key_beats_taken != key_beats_sent) fail($sformatf("%0d key beats offered, %0d taken", key_beats_sent, key_beats_taken));
    if (status[1:0] != 2'b00) fail($sformatf("STATUS %0h busy while idle", status));
    check_latency();
    $display("counters agree with the model for reads %0d to %0d", counted_from, last_read);
  endtask

  task automatic check_latency();
    // A hit on a dropped head issues no request, so only hits beyond DROPPED must show
    if (counters[REG_HITS] > counters[REG_DROPPED] && counters[REG_LATENCY] == 0) begin
      fail("LATENCY reads 0 after cache hits with lists");
    end
    if (counters[REG_HITS] == 0 && counters[REG_LATENCY] != 0) begin
      fail($sformatf("LATENCY reads %0d with no cache hit since the core reset", counters[REG_LATENCY]));
    end
  endtask

  task automatic report_latency();
    check_latency();
    if (counters[REG_HITS] == 0) begin
      $display("no cache hits since the last core reset, so no latency figure");
      return;
    end
    $display("FIGURE probe_latency_cycles %0d", counters[REG_LATENCY]);
    if (counters[REG_LATENCY] > 8) begin
      $display("probe latency %0d cycles, above the 8-cycle requirement", counters[REG_LATENCY]);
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

  // Reset and release
  // The resets change on the falling edge. Changed at the rising edge, a run on the
  // routed netlist let the monitors at that edge see the new value a cycle before
  // the design did.
  task automatic core_reset(input int length);
    int last;
    @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    last = last_read_sent();
    dropped_by_reset = 0;
    for (int read = counted_from; read <= last; read++) begin
      if (candidates_received[read] < candidates_of(read) || next_beat <= first_beat(read) + beat_total(read) - 1) begin
        read_dropped[read] = 1'b1;
        dropped_by_reset++;
      end
    end
    for (int read = counted_from; read <= last; read++) begin
      if (!read_dropped[read] && candidates_of(read) > 0) begin
        next_candidate = first_candidate(read) + candidates_of(read);
      end
    end
    if (last + 1 < read_count) begin
      next_beat = first_beat(last + 1);
      for (int read = last + 1; read < read_count; read++) begin
        if (candidates_of(read) > 0) begin
          next_candidate = first_candidate(read);
          break;
        end
      end
    end
    send_limit = next_beat - 1;
    counted_from = last + 1;
    repeat (length - 2) @(posedge clk);
    $display("core reset for %0d cycles dropped %0d unfinished reads", length, dropped_by_reset);
  endtask

  // A frame held for the core reset is offered from the ring edge after rst_n rises
  task automatic core_release();
    @(negedge clk);
    rst_n <= 1'b1;
    ring_resumed = ring_paused;
    ring_paused = 1'b0;
    @(posedge clk);
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (length) @(posedge ring_clk);
    ring_bytes.delete();
    ring_expect.delete();
    ring_results.delete();
    ring_cut_allowed = 1'b1;
    frame_open = 1'b0;
  endtask

  task automatic ring_release();
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge ring_clk);
  endtask

  // Send reads, then compare their passes and merged hits with the model
  logic [31:0] change [16:27];

  task automatic run_counted(input int first, input int last, input string label);
    logic [31:0] earlier [16:27];
    longint passes = 0;
    longint merged = 0;
    snapshot();
    earlier = counters;
    send_reads(last);
    wait_idle();
    snapshot();
    for (int address = 16; address <= 27; address++) begin
      change[address] = counters[address] - earlier[address];
    end
    for (int read = first; read <= last; read++) begin
      passes += model_passes(read);
      merged += model_merged(read);
    end
    $display("%s: %0d passes, %0d merged hits, %0d misses, %0d hits; model %0d passes and %0d merged hits at fan-in %0d",
             label, change[REG_PASSES], change[REG_MERGED], change[REG_MISSES], change[REG_HITS], passes, merged, MERGE_FANIN);
    if (change[REG_PASSES] != passes || change[REG_MERGED] != merged) begin
      miss($sformatf("%s: %0d passes and %0d merged hits, model %0d and %0d", label,
                     change[REG_PASSES], change[REG_MERGED], passes, merged));
    end
  endtask

  // Apply with no read in the lane, which must complete without one
  task automatic apply_idle(input int phase);
    logic [31:0] data;
    longint written;
    write_phase(phase);
    write_register(REG_COMMAND, 32'd1);
    written = frame_end_cycle;
    for (int poll = 1; poll <= 20; poll++) begin
      read_register(REG_STATUS, data);
      if (!data[0]) begin
        $display("configuration %0d applied to the idle lane, STATUS clear at poll %0d, %0d cycles after the command",
                 phase, poll, frame_end_cycle - written);
        return;
      end
    end
    fail($sformatf("apply of configuration %0d to the idle lane still busy after 20 polls (%0d cycles)", phase, cycle - written));
  endtask

  task automatic report_read_time(input int read);
    $display("read %0d: %0d cycles from its header to its last candidate, %0d from its first candidate to its last",
             read, last_candidate_cycle[read] - header_cycle[read], last_candidate_cycle[read] - first_candidate_cycle[read]);
  endtask

  // Tests
  task automatic start();
    load_case();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (25) @(posedge ring_clk);
    @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(posedge ring_clk);
    expect_register(REG_ID, 32'h534C_0001);
  endtask

  task automatic finish();
    wait_idle();
    check_counters(read_count - 1);
    report_latency();
    report_response_port();
    if (credits != QUEUE_CREDITS) fail("credits not all returned");
  endtask

  task automatic run_all_reads();
    for (int phase = 0; phase < int'(config_words[0]); phase++) begin
      int last = (phase + 1 < int'(config_words[0])) ? int'(phase_word(phase + 1, 0)) - 1 : read_count - 1;
      apply_phase(phase);
      send_reads(last);
      wait_idle();
      $display("reads up to %0d done under configuration %0d", last, phase);
    end
  endtask

  task automatic expect_counter_defaults();
    for (int address = 16; address <= 27; address++) begin
      expect_register(8'(address), 32'd0);
    end
    expect_register(REG_STATUS, 32'd0);
  endtask

  task automatic test_smoke();
    expect_counter_defaults();
    expect_register(REG_KMER, 32'h0014_0A0F);
    expect_register(REG_CAP, 32'd64);
    expect_register(REG_VOTE, 32'h0003_0040);
    expect_register(REG_MAP_BASE, 32'd0);
    expect_register(REG_KEY_BASE, 32'd0);
    expect_register(REG_COMMAND, 32'd0);

    // Write fields out of range
    write_register(REG_KMER, 32'hFFFF_FFFF);
    expect_register(REG_KMER, 32'h001F_1F1F);
    write_register(REG_VOTE, 32'hFFFF_FFFF);
    expect_register(REG_VOTE, 32'h01FF_FFFF);

    // Read unused addresses
    write_register(8'h03, 32'h1234_5678);
    expect_register(8'h03, 32'd0);
    expect_register(8'h1F, 32'd0);

    // Pass frames to the next station
    ring_post(8'd1, 1'b0, REG_ID, 32'hA5A5_5A5A);
    ring_post(8'd1, 1'b1, REG_CAP, 32'h0000_0011);
    ring_flush();
    ring_results.delete();
    expect_register(REG_CAP, 32'd64);
    $display("hop 1 frames passed through unchanged");

    run_all_reads();
  endtask

  function automatic int phase_first(int phase);
    return int'(phase_word(phase, 0));
  endfunction

  function automatic int minimizers_of(int read);
    return int'(table_field(read, 64, 16));
  endfunction

  task automatic stalls_off();
    round_trip = 150;
    round_trip_jitter = 0;
    ready_stall_percent = 0;
    gap_percent = 0;
    candidate_stall_percent = 0;
    ring_stall_percent = 0;
  endtask

  task automatic test_cache();
    int first_minimizers;
    int allowed_misses;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    int first;
    int last;
    int stall_settings [0:5];

    // Run the two counterexamples without stalls
    stall_settings = '{round_trip, round_trip_jitter, ready_stall_percent, gap_percent,
                       candidate_stall_percent, ring_stall_percent};
    stalls_off();
    test_both_ways();
    test_full_queue();
    round_trip = stall_settings[0];
    round_trip_jitter = stall_settings[1];
    ready_stall_percent = stall_settings[2];
    gap_percent = stall_settings[3];
    candidate_stall_percent = stall_settings[4];
    ring_stall_percent = stall_settings[5];

    // Send the reads twice under stalls
    apply_phase(2);
    first = phase_first(2);
    last = phase_first(3) - 1;
    send_reads(first + (last - first + 1) / 2 - 1);
    wait_idle();
    check_counters(first + (last - first + 1) / 2 - 1);
    hits_before = counters[REG_HITS];
    misses_before = counters[REG_MISSES];
    first_minimizers = int'(counters[REG_MINIMIZERS]);
    send_reads(last);
    wait_idle();
    check_counters(last);

    // Check the second pass against the lookups that may miss
    // A bucket that repeats while its fill is in flight can take both ways of its set, so
    // the other bucket of that set may miss again. The case gives how many lookups of the
    // second pass fall in such sets, and every other lookup must hit.
    allowed_misses = int'(table_field(last, 448, 16));
    if (counters[REG_MISSES] - misses_before > allowed_misses) begin
      fail($sformatf("second pass missed %0d times, at most %0d lookups share a set with a repeated bucket",
                     counters[REG_MISSES] - misses_before, allowed_misses));
    end
    if (counters[REG_HITS] - hits_before + counters[REG_MISSES] - misses_before
        != counters[REG_MINIMIZERS] - first_minimizers) begin
      fail("second pass lookups are not all counted as hits or misses");
    end
    $display("second pass: %0d of %0d minimizers hit, %0d missed against at most %0d in sets with a repeated bucket",
             counters[REG_HITS] - hits_before, counters[REG_MINIMIZERS] - first_minimizers,
             counters[REG_MISSES] - misses_before, allowed_misses);
    apply_phase(3);
    send_reads(phase_first(4) - 1);
    wait_idle();
    test_cache_order();
    test_hit_behind_miss();
  endtask

  function automatic int bases_of(int read);
    return int'(read_beats[first_beat(read)][31:16]);
  endfunction

  // Send a read to the idle lane and time its first key request from the edge that takes
  // the read's last beat
  task automatic time_first_key(input int read, output longint cycles);
    first_key_cycle = -1;
    key_watch = 1'b1;
    send_reads(read);
    wait_idle();
    key_watch = 1'b0;
    if (first_key_cycle < 0) fail($sformatf("read %0d issued no key request", read));
    cycles = first_key_cycle - beat_cycle[first_beat(read) + beat_total(read) - 1] - 1;
  endtask

  // Read H has one minimizer. Sent a second time it hits the cache alone, which gives the
  // cycles from its last beat to its lookup as the port figure less LATENCY. Read Y puts new
  // minimizers of count 0 ahead of H's bases, so H's lookup comes as many cycles later as Y
  // has more bases, and H's list then waits behind their map reads in the head queue.
  task automatic test_hit_behind_miss();
    int lone = phase_first(6);
    int behind = lone + 2;
    int shift = bases_of(behind) - bases_of(lone);
    longint lone_port;
    longint lone_latency;
    longint lookup;
    longint behind_port;
    longint expected;
    longint bound;
    stalls_off();
    round_trip = 20;
    core_reset(30);
    core_release();
    apply_phase(6);
    send_reads(lone);
    wait_idle();

    // Time the lone hit
    time_first_key(lone + 1, lone_port);
    check_counters(lone + 1);
    if (counters[REG_HITS] != 1 || counters[REG_MISSES] != 1) begin
      fail($sformatf("read H sent twice gave %0d hits and %0d misses, expected 1 and 1", counters[REG_HITS], counters[REG_MISSES]));
    end
    lone_latency = counters[REG_LATENCY];
    lookup = lone_port - lone_latency;
    $display("read H alone from the cache: first key request %0d cycles after its last beat, LATENCY %0d, so the lookup came %0d cycles after the last beat",
             lone_port, lone_latency, lookup);

    // Time the same hit behind the misses, whose map reads take 150 cycles
    map_round_trip = 150;
    time_first_key(behind, behind_port);
    map_round_trip = 0;
    check_counters(behind);
    if (counters[REG_HITS] != 2 || counters[REG_MISSES] != minimizers_of(behind)) begin
      fail($sformatf("read Y gave %0d hits and %0d misses in all, expected 2 and %0d", counters[REG_HITS],
                     counters[REG_MISSES], minimizers_of(behind)));
    end
    expected = behind_port - lookup - shift;
    bound = lookup + shift + 8;
    $display("read Y, H behind %0d misses: first key request %0d cycles after its last beat, LATENCY %0d, expected %0d - %0d - %0d = %0d within a cycle",
             minimizers_of(behind) - 1, behind_port, counters[REG_LATENCY], behind_port, lookup, shift, expected);
    $display("the requirement puts H's first key request at most 8 cycles after its lookup, %0d cycles after Y's last beat; it came %0d cycles later",
             bound, behind_port - bound);

    // Allow a cycle either way, since the lookup is timed from the lone read and not seen at a port
    if (counters[REG_LATENCY] + 1 < expected || counters[REG_LATENCY] > expected + 1) begin
      fail($sformatf("LATENCY %0d after a cache hit behind misses, %0d expected from the ports", counters[REG_LATENCY], expected));
    end
  endtask

  // Read H from the cache again behind read Y, whose map reads take 70,000 cycles, so that
  // H's wait passes the largest value that LATENCY holds
  task automatic test_latency_limit();
    int lone = 1;
    int behind = 2;
    int shift = bases_of(behind) - bases_of(lone);
    longint lone_port;
    longint lookup;
    longint behind_port;
    longint waited;
    longint expected;
    stalls_off();
    round_trip = 20;
    apply_phase(0);
    send_reads(0);
    wait_idle();
    check_counters(0);

    // Time the lone hit
    time_first_key(lone, lone_port);
    check_counters(lone);
    if (counters[REG_HITS] != 1 || counters[REG_MISSES] != 1) begin
      fail($sformatf("read H sent twice gave %0d hits and %0d misses, expected 1 and 1", counters[REG_HITS], counters[REG_MISSES]));
    end
    lookup = lone_port - counters[REG_LATENCY];
    $display("read H alone from the cache: first key request %0d cycles after its last beat, LATENCY %0d, lookup %0d cycles after the last beat",
             lone_port, counters[REG_LATENCY], lookup);

    // Time the hit behind the slow misses
    map_round_trip = 70000;
    $display("read Y: map reads answered %0d cycles after their requests", map_round_trip);
    time_first_key(behind, behind_port);
    map_round_trip = 0;
    check_counters(behind);
    if (counters[REG_HITS] != 2 || counters[REG_MISSES] != minimizers_of(behind)) begin
      fail($sformatf("read Y gave %0d hits and %0d misses in all, expected 2 and %0d", counters[REG_HITS],
                     counters[REG_MISSES], minimizers_of(behind)));
    end
    if (candidates_received[behind] != candidates_of(behind)) fail("candidates of read Y missing");
    waited = behind_port - lookup - shift;
    expected = waited > 65535 ? 65535 : waited;
    $display("read Y, H behind %0d misses: first key request %0d cycles after its last beat, H waited %0d cycles, LATENCY %0d, expected %0d",
             minimizers_of(behind) - 1, behind_port, waited, counters[REG_LATENCY], expected);
    if (waited <= 65535) fail($sformatf("H waited only %0d cycles, so the case does not test the limit", waited));
    if (counters[REG_LATENCY] != expected) begin
      fail($sformatf("LATENCY %0d after a cache hit that waited %0d cycles, expected %0d", counters[REG_LATENCY], waited, expected));
    end
  endtask

  // One read with all its lists cached and with its first list missing
  task automatic test_cache_order();
    int first = phase_first(4);
    apply_phase(4);
    run_counted(first, first, "read with lists A, B and C, first sight");
    run_counted(first + 1, first + 1, "the same read with A, B and C cached");
    if (change[REG_MISSES] != 0) fail($sformatf("the cached read missed %0d times", change[REG_MISSES]));

    // Move the map to a copy of the heads, which clears the cache, and warm B and C alone
    apply_phase(5);
    run_counted(first + 2, first + 2, "read holding B and C but not A");
    run_counted(first + 3, first + 3, "the same read with only A missing");
    if (change[REG_MISSES] != 1 || change[REG_HITS] != minimizers_of(first + 3) - 1) begin
      fail($sformatf("the read with only A missing gave %0d misses and %0d hits", change[REG_MISSES], change[REG_HITS]));
    end

    // Compare the two sends of the read, which differ only in the read identifier
    if (candidates_of(first + 1) != candidates_of(first + 3)) fail("the model gives the two sends different candidates");
    for (int number = 0; number < candidates_of(first + 1); number++) begin
      if (expected[first_candidate(first + 1) + number][127:16] != expected[first_candidate(first + 3) + number][127:16]) begin
        fail("the model gives the two sends different candidates");
      end
    end
    if (candidates_received[first + 1] != candidates_of(first + 1) || candidates_received[first + 3] != candidates_of(first + 3)) begin
      fail("candidates of the two sends missing");
    end
    $display("%0d candidates with A cached and with A missing, equal to the model's and to each other", candidates_of(first + 1));
    check_counters(first + 3);
  endtask

  // Two minimizers on one bucket fill both ways of its set and evict the other tag
  task automatic test_both_ways();
    int first = phase_first(0);
    longint misses [0:2];
    longint hits [0:2];
    int maps [0:2];
    apply_phase(0);
    for (int number = 0; number < 3; number++) begin
      snapshot();
      misses[number] = counters[REG_MISSES];
      hits[number] = counters[REG_HITS];
      maps[number] = map_requests_taken;
      send_reads(first + number);
      wait_idle();
      snapshot();
      misses[number] = counters[REG_MISSES] - misses[number];
      hits[number] = counters[REG_HITS] - hits[number];
      maps[number] = map_requests_taken - maps[number];
      $display("read %0d: %0d minimizers, %0d misses, %0d hits, %0d map requests", first + number,
               minimizers_of(first + number), misses[number], hits[number], maps[number]);
    end
    if (misses[0] != minimizers_of(first)) fail("first read of the set did not miss on every minimizer");
    if (misses[1] != minimizers_of(first + 1) || maps[1] != minimizers_of(first + 1)) begin
      fail("two minimizers on one bucket did not each miss and issue a map read");
    end
    if (misses[2] != 1 || hits[2] != minimizers_of(first + 2) - 1) begin
      miss($sformatf("bucket W gave %0d misses after two fills of bucket X in its set, expected 1", misses[2]));
    end else begin
      $display("two fills of one bucket took both ways of its set");
    end
    check_counters(first + 2);
  endtask

  // A full request queue stalls the probe and closes no pass
  task automatic test_full_queue();
    int first = phase_first(1);
    longint passes [0:1];
    apply_phase(1);
    for (int number = 0; number < 2; number++) begin
      snapshot();
      passes[number] = counters[REG_PASSES];
      hold_ready = number == 1;
      send_reads(first + number);
      while (next_beat <= send_limit) @(posedge clk);
      if (hold_ready) begin
        repeat (100) @(posedge clk);
        if (!ireq_valid) fail("no request waiting at the held request port");
        hold_ready = 1'b0;
      end
      wait_idle();
      snapshot();
      passes[number] = counters[REG_PASSES] - passes[number];
    end
    $display("%0d lists in %0d passes with the request port open and %0d with it held; model %0d at fan-in %0d",
             table_field(first, 256, 16), passes[0], passes[1], model_passes(first), MERGE_FANIN);
    if (passes[1] != passes[0]) miss("a held request port changed the passes of a read");
    if (passes[0] != model_passes(first)) miss("passes of the read differ from the model");
    check_counters(first + 1);
  endtask

  task automatic test_drain();
    longint merged_before;
    longint start_cycle;
    longint cycles;
    longint merged;
    int falls;
    int lows;
    int offered;
    int trains;
    apply_phase(0);
    send_reads(0);
    while (key_beats_sent < 900) @(posedge clk);
    snapshot();
    merged_before = counters[REG_MERGED];
    start_cycle = snapshot_cycle;
    falls = ready_falls;
    lows = ready_low_cycles;
    offered = offered_cycles;
    longest_train = 0;
    repeat (8000) @(posedge clk);
    snapshot();
    cycles = snapshot_cycle - start_cycle;
    merged = counters[REG_MERGED] - merged_before;
    trains = longest_train;
    $display("FIGURE loaded_merged_per_kcycle %0d", merged * 1000 / cycles);
    $display("%0d hits merged in %0d cycles; beats offered in %0d cycles, longest key train %0d beats, irsp_ready fell %0d times for %0d cycles",
             merged, cycles, offered_cycles - offered, trains, ready_falls - falls, ready_low_cycles - lows);
    if (trains < 63) fail("no list arrived as one train of 63 back-to-back key beats, so the case does not test it");
    if (merged + 2 < cycles || merged > cycles + 2) begin
      miss($sformatf("loaded merge gave %0d hits in %0d cycles, not one every cycle", merged, cycles));
    end
    wait_idle();
    test_pass_after_marks();
  endtask

  // A single-list pass, reads without a minimizer, then another single-list pass. Up to six
  // reads between cost the second pass at most a few cycles. From seven on, their read marks
  // fill the hit buffer's queue, and the second list's requests may wait for the merge, so the
  // pass may start up to one round trip and its beats late.
  task automatic test_pass_after_marks();
    int first = 1;
    int second;
    longint gap;
    longint allowed;
    while (first < read_count) begin
      second = first + 1;
      while (minimizers_of(second) == 0) second++;
      send_reads(second);
      wait_idle();
      if (candidates_received[first] == 0 || candidates_received[second] == 0) fail("a single-list read gave no candidate");
      gap = last_candidate_cycle[second] - last_candidate_cycle[first];
      $display("single-list passes of reads %0d and %0d with %0d empty reads between: last candidates %0d cycles apart, %0d hits in the second",
               first, second, second - first - 1, gap, model_merged(second));
      allowed = model_merged(second) + 64;
      if (second - first - 1 > 6) allowed += round_trip + (model_merged(second) + 15) / 8;
      if (gap > allowed) begin
        miss($sformatf("%0d cycles between two single-list passes of %0d hits with %0d empty reads between, %0d allowed",
                       gap, model_merged(second), second - first - 1, allowed));
      end
      first = second + 1;
    end
  endtask

  task automatic test_short_lists();
    longint merged_before;
    longint passes_before;
    longint start_cycle;
    longint cycles;
    longint merged;
    longint passes;
    real pass_hits;
    real rate;
    real bound;
    apply_phase(0);
    send_reads(read_count - 1);
    while (!read_sent[8]) @(posedge clk);
    snapshot();
    merged_before = counters[REG_MERGED];
    passes_before = counters[REG_PASSES];
    start_cycle = snapshot_cycle;
    while (!read_sent[20]) @(posedge clk);
    snapshot();
    cycles = snapshot_cycle - start_cycle;
    merged = counters[REG_MERGED] - merged_before;
    passes = counters[REG_PASSES] - passes_before;
    if (passes <= 0 || cycles <= 0) begin
      fail("no passes in the short list window");
    end
    pass_hits = real'(merged) / real'(passes);
    rate = real'(merged) / real'(cycles);
    bound = pass_hits / ((pass_hits > round_trip + pass_hits / 8.0) ? pass_hits : round_trip + pass_hits / 8.0);
    $display("FIGURE short_list_hits_per_kcycle %0d", merged * 1000 / cycles);
    $display("%0d hits in %0d passes over %0d cycles, %.1f hits a pass, rate %.3f against %.3f from the pass size",
             merged, passes, cycles, pass_hits, rate, bound);
    if (rate > 1.0 || rate < 0.8 * bound) begin
      fail($sformatf("short list rate %.3f outside 0.8 to 1 times %.3f", rate, bound));
    end
  endtask

  task automatic test_apply_inflight();
    int in_flight;
    apply_idle(0);
    write_phase(1);
    send_reads(2);
    while (credits_returned < beat_total(0) + beat_total(1) + 1) @(posedge clk);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    repeat (40) @(posedge ring_clk);
    if (candidates_received[2] >= candidates_of(2)) begin
      fail("read 2 finished before the apply, so the case does not test it");
    end
    in_flight = 0;
    for (int read = 0; read < 3; read++) begin
      if (candidates_received[read] < candidates_of(read)) begin
        in_flight++;
      end
    end
    $display("apply written with %0d of the three old reads unfinished", in_flight);
    send_reads(phase_first(2) - 1);
    wait_idle();
    wait_status_clear(0);

    // Reconfigure twice after traffic with no read between, then use the second
    apply_idle(0);
    apply_idle(2);
    send_reads(phase_first(3) - 1);
    wait_idle();
    test_mark_held();
  endtask

  // Apply twice under traffic with no idle lane between: the second apply is taken while reads
  // of the first apply's configuration are still in the lane, so that the vote unit must keep
  // the old distance for the marks of the old generation and switch to the new distance at the
  // mark of the read after it. Reads 3 to 5 vote at distance 500 and read 6 at distance 80,
  // and either distance in the other's place changes their candidates in the model.
  task automatic test_apply_twice();
    int last_old = phase_first(2) - 1;
    int in_flight;
    apply_idle(0);
    write_phase(1);
    send_reads(2);
    while (credits_returned < beat_total(0) + beat_total(1) + 1) @(posedge clk);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    send_reads(last_old);
    write_phase(2);
    wait_status_clear(0);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    if (candidates_received[last_old] >= candidates_of(last_old)) begin
      fail($sformatf("read %0d finished before the second apply, so the case does not test it", last_old));
    end
    in_flight = 0;
    for (int read = phase_first(1); read <= last_old; read++) begin
      if (candidates_received[read] < candidates_of(read)) begin
        in_flight++;
      end
    end
    $display("second apply written with %0d of the reads %0d to %0d unfinished", in_flight,
             phase_first(1), last_old);
    send_reads(phase_first(3) - 1);
    wait_idle();
    wait_status_clear(0);

    // The rest of the case under the configurations that it was made for, applied to the
    // idle lane
    apply_idle(3);
    send_reads(phase_first(4) - 1);
    wait_idle();
    apply_idle(4);
    send_reads(read_count - 1);
  endtask

  // Apply while a read that makes a candidate of nearly every hit fills the candidate queue,
  // so that the next read's mark waits for the vote unit and must still switch it
  task automatic test_mark_held();
    int first = phase_first(3);
    apply_idle(3);
    write_phase(4);
    send_reads(first);
    while (candidates_received[first] == 0) @(posedge clk);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    repeat (40) @(posedge ring_clk);
    if (candidates_received[first] >= candidates_of(first)) begin
      fail($sformatf("read %0d finished before the apply, so the case does not test it", first));
    end
    $display("apply written with %0d of the %0d candidates of read %0d received", candidates_received[first],
             candidates_of(first), first);
    send_reads(read_count - 1);
    wait_idle();
    wait_status_clear(0);
  endtask

  task automatic test_apply_map();
    apply_phase(0);
    write_phase(1);
    send_reads(3);
    while (credits_returned < beat_total(0) + beat_total(1) + beat_total(2) + 3) @(posedge clk);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    repeat (40) @(posedge ring_clk);
    if (candidates_received[3] >= candidates_of(3)) begin
      fail("read 3 finished before the apply, so the case does not test it");
    end
    $display("map base applied while read 3 is in the probe");
    send_reads(phase_first(2) - 1);
    wait_idle();
    wait_status_clear(0);
    check_counters(phase_first(2) - 1);
    test_stale_fill();
  endtask

  // A map read issued before an apply that moves the map base must not fill the cache
  task automatic test_stale_fill();
    int first = phase_first(2);
    int waited = 0;
    longint misses;
    int maps;
    logic [31:0] moved_register = phase_word(3, 4);
    logic [33:0] moved_base = {moved_register[21:0], 12'd0};
    apply_phase(2);
    hold_ready = 1'b1;
    send_reads(first);
    while (!ireq_valid || ireq_array) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("the single minimizer's map read never reached the held port");
    end
    write_phase(3);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd1);
    ring_flush();
    void'(ring_results.pop_front());
    repeat (20) @(posedge ring_clk);
    send_reads(first + 1);
    while (next_beat <= send_limit) @(posedge clk);
    repeat (50) @(posedge clk);
    if (!ireq_valid || ireq_array) fail("the map read left the held port before the apply reached the probe");
    hold_ready = 1'b0;
    wait_idle();
    wait_status_clear(0);
    snapshot();
    misses = counters[REG_MISSES];
    maps = map_requests_taken;
    send_reads(first + 2);
    wait_idle();
    snapshot();
    misses = counters[REG_MISSES] - misses;
    maps = map_requests_taken - maps;
    $display("read %0d after the apply: %0d misses, %0d map requests, last at %09h", first + 2,
             misses, maps, last_map_address);
    if (misses != 1 || maps != 1) fail("the lookup after the apply hit a head filled from the old map");
    if (last_map_address >> 12 != moved_base >> 12) fail("the map read after the apply missed the new map array");
    check_counters(first + 2);
    $display("map read held across the apply did not fill the cache");
  endtask

  task automatic test_strands();
    int strand_candidates [0:1];
    int nine = phase_first(1);
    apply_phase(0);
    send_reads(nine - 1);
    wait_idle();
    apply_phase(1);
    run_counted(nine, nine, "read with nine lists of two runs each");
    strand_candidates = '{0, 0};
    for (int number = 0; number < candidates_of(nine); number++) begin
      strand_candidates[expected[first_candidate(nine) + number][24]]++;
    end
    if (candidates_received[nine] != candidates_of(nine)) fail("candidates of the nine-list read missing");
    if (strand_candidates[0] == 0 || strand_candidates[1] == 0) fail("the nine-list read gives candidates of one strand only");
    $display("nine-list read: %0d forward and %0d reverse candidates after %0d passes",
             strand_candidates[0], strand_candidates[1], change[REG_PASSES]);
    strand_candidates = '{0, 0};
    for (int number = 1; number <= candidate_count; number++) begin
      strand_candidates[expected[number][24]]++;
    end
    if (next_candidate <= candidate_count) fail("candidates still missing");
    if (strand_candidates[0] == 0 || strand_candidates[1] == 0) fail("the case gives candidates of one strand only");
    $display("%0d forward and %0d reverse candidates received", strand_candidates[0], strand_candidates[1]);
  endtask

  // A read of 512 bases fills the read queue with nine beats in a row
  task automatic test_long_read();
    apply_phase(0);
    for (int read = 0; read < 2; read++) begin
      send_reads(read);
      wait_idle();
      if (beat_total(read) != QUEUE_CREDITS) fail($sformatf("read %0d has %0d beats", read, beat_total(read)));
      if (beat_cycle[first_beat(read) + QUEUE_CREDITS - 1] - beat_cycle[first_beat(read)] != QUEUE_CREDITS - 1) begin
        fail($sformatf("the nine beats of read %0d were not sent in consecutive cycles, so the case does not fill the queue", read));
      end
      $display("read %0d of 512 bases sent as nine beats in consecutive cycles", read);
    end
    send_reads(phase_first(1) - 1);
    wait_idle();

    // Send a read whose later windows begin above read position 8191
    apply_phase(1);
    send_reads(read_count - 1);
    wait_idle();
    for (int number = 0; number < candidates_of(read_count - 1); number++) begin
      if (expected[first_candidate(read_count - 1) + number][102:87] >= 16'd8192) begin
        $display("candidates of read %0d begin up to read position %0d", read_count - 1,
                 expected[first_candidate(read_count - 1) + candidates_of(read_count - 1) - 1][102:87]);
        return;
      end
    end
    fail("no candidate of the long read begins above read position 8191, so the case does not test it");
  endtask

  // A list at the cap ahead of a short list, with the request port open and then held
  task automatic test_windows();
    int waited = 0;
    longint hits;
    longint open_latency;
    longint expected;
    apply_phase(0);
    send_reads(0);
    wait_idle();
    check_counters(0);
    hits = counters[REG_HITS];
    send_reads(1);
    wait_idle();
    check_counters(1);
    if (counters[REG_HITS] - hits != minimizers_of(1)) fail("the repeated read did not hit on every minimizer");
    $display("LATENCY %0d after the repeated read with the port open", counters[REG_LATENCY]);
    open_latency = counters[REG_LATENCY];
    request_held_cycles = 0;
    hold_ready = 1'b1;
    send_reads(2);
    while (!ireq_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("no request of read 2 reached the held port");
    end
    repeat (20) @(posedge clk);
    hold_ready = 1'b0;
    wait_idle();
    check_counters(2);

    // Check that the held cycles count, since every list after the first waits them out. Allow
    // a cycle either way for the registered ireq_ready.
    expected = open_latency + request_held_cycles;
    $display("LATENCY %0d after the repeated read with the port held for %0d cycles, expected %0d + %0d = %0d within a cycle",
             counters[REG_LATENCY], request_held_cycles, open_latency, request_held_cycles, expected);
    if (counters[REG_LATENCY] + 1 < expected || counters[REG_LATENCY] > expected + 1) begin
      fail($sformatf("LATENCY %0d with the port held, %0d expected", counters[REG_LATENCY], expected));
    end
    apply_phase(1);
    send_reads(phase_first(2) - 1);
    wait_idle();

    // Send forty lists of 12 hits in one window at a cap of 504
    apply_phase(2);
    run_counted(phase_first(2), phase_first(2), "forty lists of 12 hits at cap 504");
    report_read_time(phase_first(2));
  endtask

  // Count the model's drops of each kind
  task automatic report_drops(input int first, input int last, output longint zero,
                              output longint capped, output longint map_errors);
    zero = 0;
    capped = 0;
    map_errors = 0;
    for (int read = first; read <= last; read++) begin
      capped += table_field(read, 416, 16);
      map_errors += table_field(read, 112, 16);
      zero += table_field(read, 80, 16) - table_field(read, 416, 16) - table_field(read, 112, 16);
    end
    $display("reads %0d to %0d: the model drops %0d minimizers for a count of 0, %0d above the cap and %0d for a map error",
             first, last, zero, capped, map_errors);
  endtask

  // Send the drops read, then again from the cache with the request port held
  // The read leads with minimizers above the cap and ends with drops of both kinds, with
  // lists between. Held, the probe stops among the lists, so a snapshot then holds the
  // leading drops alone.
  task automatic test_capped_snapshot();
    int read = phase_first(1);
    int waited = 0;
    logic [31:0] earlier [16:27];
    logic [31:0] during [16:27];
    logic [31:0] data;
    longint capped = table_field(read + 1, 416, 16);
    apply_phase(1);
    send_reads(read);
    wait_idle();
    check_counters(read);
    earlier = counters;
    hold_ready = 1'b1;
    send_reads(read + 1);
    while (!ireq_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("no request of the drops read reached the held port");
    end
    repeat (200) @(posedge clk);
    snapshot();
    during = counters;
    hold_ready = 1'b0;
    $display("snapshot with the port held: CAPPED %0d to %0d and DROPPED %0d to %0d of the %0d capped minimizers",
             earlier[REG_CAPPED], during[REG_CAPPED], earlier[REG_DROPPED], during[REG_DROPPED], capped);
    if (during[REG_CAPPED] <= earlier[REG_CAPPED] || during[REG_CAPPED] >= earlier[REG_CAPPED] + capped) begin
      fail("the held port did not stop the drops read between its capped minimizers, so the case does not test it");
    end
    if (during[REG_DROPPED] - earlier[REG_DROPPED] != during[REG_CAPPED] - earlier[REG_CAPPED]) begin
      fail("DROPPED and CAPPED of one snapshot differ in the capped minimizers they hold");
    end

    // Check that the copy holds while the lane goes on counting
    wait_idle();
    read_register(REG_CAPPED, data);
    if (data != during[REG_CAPPED]) fail($sformatf("CAPPED reads %0d without a snapshot, copy %0d", data, during[REG_CAPPED]));
    check_counters(read + 1);
    if (counters[REG_MISSES] != earlier[REG_MISSES]) fail("the drops read missed when sent from the cache");
    $display("snapshot copy of CAPPED held still, %0d capped after the read", counters[REG_CAPPED]);
  endtask

  task automatic test_errors();
    longint zero;
    longint capped;
    longint map_errors;
    longint drops [0:2] = '{0, 0, 0};
    for (int phase = 0; phase < 2; phase++) begin
      report_drops(phase_first(phase), phase + 1 < int'(config_words[0]) ? phase_first(phase + 1) - 1 : read_count - 1,
                   zero, capped, map_errors);
      drops[0] += zero;
      drops[1] += capped;
      drops[2] += map_errors;
    end
    if (drops[0] == 0 || drops[1] == 0 || drops[2] == 0) fail("the case lacks a kind of drop, so it does not test CAPPED");
    apply_phase(0);
    snapshot();
    if (status[2]) fail("error flag set before any error");
    send_reads(0);
    wait_idle();
    check_counters(0);
    if (status[2]) fail("error flag set by a clean read");
    send_reads(phase_first(1) - 1);
    wait_idle();
    check_counters(phase_first(1) - 1);
    if (!status[2]) fail("error flag not set after error responses");
    if (error_beats_sent != int'(counters[REG_ERRORS])) begin
      fail($sformatf("%0d error beats sent, ERRORS %0d", error_beats_sent, counters[REG_ERRORS]));
    end
    snapshot();
    if (!status[2]) fail("error flag not sticky");
    test_capped_snapshot();
    report_latency();
    report_response_port();

    // Clear the flag and the counters by a core reset
    core_reset(30);
    core_release();
    repeat (20) @(posedge clk);
    snapshot();
    if (status[2]) fail("error flag survives a core reset");
    for (int address = 16; address <= 27; address++) begin
      if (counters[address] != 0) fail($sformatf("counter %02h reads %0d after a core reset", address, counters[address]));
    end
    $display("core reset cleared the error flag and the counters");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] capped_copy;
    apply_phase(0);
    send_reads(3);
    while (!read_sent[1]) @(posedge clk);
    repeat (200) @(posedge clk);

    // Reset the ring in mid-frame, then send the frame's tail
    if (unfinished_reads() == 0) fail("no read in flight at the ring reset, so the case does not test it");
    ring_post(8'd0, 1'b1, REG_CAP, 32'h0805_0100);
    offer_in_reset = 1'b1;
    while (ring_bytes.size() > 4) @(posedge ring_clk);
    ring_reset(6);
    ring_bytes.push_back({2'b00, 8'h00});
    ring_bytes.push_back({2'b00, 8'h01});
    ring_bytes.push_back({2'b00, 8'h05});
    ring_bytes.push_back({2'b00, 8'h08});
    ring_release();
    offer_in_reset = 1'b0;
    while (ring_bytes.size() > 0) @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    ring_cut_allowed = 1'b0;
    expect_register(REG_CAP, 32'd64);
    expect_register(REG_KMER, 32'h0014_0A0F);
    expect_counter_defaults();
    $display("ring reset mid-frame: registers at defaults, tail bytes discarded");

    // Reset the ring with an access waiting
    ring_reset(6);
    ring_post(8'd0, 1'b0, REG_ID, 32'd0);
    ring_first_pending = 1'b1;
    offer_in_reset = 1'b1;
    @(posedge ring_clk);
    ring_release();
    ring_flush();
    offer_in_reset = 1'b0;
    if (ring_first_pending) fail("ring access after ring reset not checked");
    ring_cut_allowed = 1'b0;
    data = ring_results.pop_front();
    if (data != 32'h534C_0001) fail($sformatf("ID after ring reset reads %08h", data));

    // Check the core kept its configuration and traffic
    wait_idle();
    check_counters(3);
    send_reads(4);
    wait_idle();
    check_counters(4);
    $display("core configuration and counters untouched by the ring resets");

    // Reset the core in mid-traffic with a read and a CAPPED read waiting
    capped_copy = counters[REG_CAPPED];
    if (capped_copy == 0) fail("CAPPED reads 0 ahead of the core reset, so the case does not test it");
    send_reads(6);
    while (!read_sent[6]) @(posedge clk);
    repeat (100) @(posedge clk);
    core_reset(30);
    if (dropped_by_reset == 0) fail("no read in flight at the core reset, so the case does not test it");
    if (!ring_rst_n) fail("ring reset during the core reset");
    send_reads(8);
    ring_paused = 1'b1;
    ring_post(8'd0, 1'b0, REG_CAPPED, 32'd0);
    ring_post(8'd0, 1'b1, REG_COMMAND, 32'd2);
    core_release();

    // Look once the sender has run at this edge
    @(negedge clk);
    if (!read_sent[7] || header_cycle[7] != release_cycle) begin
      fail("read 7 was not offered in the second cycle after the core reset");
    end
    $display("read 7 offered in the second cycle after the core reset, the first that the lane takes");

    // Check that the ring copy outlived the core reset, and the counters did not
    ring_flush();
    data = ring_results.pop_front();
    void'(ring_results.pop_front());
    if (data != capped_copy) fail($sformatf("CAPPED reads %0d after the core reset, %0d before", data, capped_copy));
    wait_status_clear(1);
    expect_register(REG_CAPPED, 32'd0);
    expect_register(REG_DROPPED, 32'd0);
    $display("CAPPED read %0d in the first ring cycle after the core reset, 0 after a snapshot", data);
    wait_idle();
    check_counters(8);
    if (counters[REG_HITS] != 0 || counters[REG_MISSES] == 0) begin
      fail("reads after the core reset hit the cache, so LATENCY is not checked at 0");
    end
    $display("core reset dropped the traffic, defaults in use after it, LATENCY 0 after %0d misses", counters[REG_MISSES]);

    // Configure again through the ring
    apply_phase(2);
    send_reads(phase_first(3) - 1);
    wait_idle();

    // Reset the ring with a CAPPED read waiting
    check_counters(phase_first(3) - 1);
    if (counters[REG_CAPPED] == 0) fail("CAPPED reads 0 ahead of the ring reset, so the case does not test it");
    ring_reset(6);
    ring_post(8'd0, 1'b0, REG_CAPPED, 32'd0);
    ring_first_pending = 1'b1;
    offer_in_reset = 1'b1;
    @(posedge ring_clk);
    ring_release();
    ring_flush();
    offer_in_reset = 1'b0;
    if (ring_first_pending) fail("ring access after ring reset not checked");
    ring_cut_allowed = 1'b0;
    data = ring_results.pop_front();
    if (data != 0) fail($sformatf("CAPPED reads %0d in the first ring cycle after a ring reset", data));
    $display("CAPPED read 0 in the first ring cycle after the ring reset, %0d before it", counters[REG_CAPPED]);

    // Reset the core at three points of the merge of a read, back at the defaults
    core_reset(30);
    core_release();
    for (int round = 0; round < 3; round++) begin
      int second = phase_first(3) + 2 * round + 1;
      send_reads(second);
      while (!read_sent[second]) @(posedge clk);
      repeat (320 + 100 * round) @(posedge clk);
      core_reset(30);
      core_release();
    end
    send_reads(phase_first(4) - 1);
    wait_idle();
    check_counters(phase_first(4) - 1);

    // Reset the core once the single reverse hit has left the merge ahead of the forward run
    apply_phase(4);
    send_reads(phase_first(4));
    while (candidates_received[phase_first(4)] == 0) @(posedge clk);
    core_reset(30);
    if (dropped_by_reset == 0) fail("the one-list read finished before the core reset, so the case does not test it");
    core_release();
    send_reads(read_count - 1);
    wait_idle();
    check_counters(read_count - 1);
    $display("core resets in mid-merge left no state behind");
  endtask

  // Watchdog
  function automatic string oldest_unfinished();
    for (int read = 0; read < read_count; read++) begin
      if (read_sent[read] && !read_dropped[read] && candidates_received[read] < candidates_of(read)) begin
        return $sformatf("read %0d has %0d of %0d candidates", read, candidates_received[read], candidates_of(read));
      end
    end
    return "no read unfinished";
  endfunction

  initial begin
    int limit_us = 150;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);

    // Snapshot the counters for the report when the ring is free
    if (ring_expect.size() == 0 && ring_bytes.size() == 0) begin
      longint passes = 0;
      longint merged = 0;
      longint minimizers = 0;
      for (int read = counted_from; read <= last_read_sent(); read++) begin
        passes += model_passes(read);
        merged += model_merged(read);
        minimizers += minimizers_of(read);
      end
      $display("watchdog: reads %0d to %0d sent, model %0d minimizers, %0d passes, %0d merged hits",
               counted_from, last_read_sent(), minimizers, passes, merged);
      snapshot();
    end
    fail($sformatf("watchdog expired: %s, candidate %0d of %0d, beat %0d of %0d sent, %0d credits, %0d key beats taken, %0d map and %0d key requests open, ireq_valid %0d, irsp_valid %0d, irsp_ready %0d",
                   oldest_unfinished(), next_candidate, candidate_count, next_beat - 1, send_limit, credits, key_beats_taken,
                   map_requests.size(), key_requests.size(), ireq_valid, irsp_valid, irsp_ready));
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "cache": begin
        round_trip = 60;
        round_trip_jitter = 100;
        ready_stall_percent = 30;
        gap_percent = 30;
        candidate_stall_percent = 50;
        ring_stall_percent = 30;
      end
      "apply_map": gap_percent = 10;
      "apply_inflight": candidate_stall_percent = 95;
      "apply_twice": begin
        case_name = "apply_inflight";
        candidate_stall_percent = 95;
      end
      "fanin": beat_gap = 80;
      "resets": ready_stall_percent = 30;
      "errors": candidate_stall_percent = 20;
      "strands": candidate_stall_percent = 20;
      default: ;
    endcase
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ready_stall_percent=%d", ready_stall_percent));
    void'($value$plusargs("candidate_stall_percent=%d", candidate_stall_percent));
    void'($value$plusargs("beat_gap=%d", beat_gap));
    ring_trace = $test$plusargs("ring_trace");
    $display("test %s at MERGE_FANIN %0d: round trip %0d, ready stalls %0d%%, gaps %0d%%, candidate stalls %0d%%, %0d cycles between read beats",
             test, MERGE_FANIN, round_trip, ready_stall_percent, gap_percent, candidate_stall_percent, beat_gap);
    if (!(MERGE_FANIN inside {8, 16, 32, 64})) fail($sformatf("no model figures at MERGE_FANIN %0d", MERGE_FANIN));
    start();
    case (test)
      "smoke": test_smoke();
      "cache": test_cache();
      "fanin": run_all_reads();
      "strands": test_strands();
      "drain": test_drain();
      "short_lists": test_short_lists();
      "apply_map": test_apply_map();
      "apply_inflight": test_apply_inflight();
      "apply_twice": test_apply_twice();
      "errors": test_errors();
      "resets": test_resets();
      "long_read": test_long_read();
      "windows": test_windows();
      "latency_limit": test_latency_limit();
      default: fail({"unknown test ", test});
    endcase
    if (test != "errors") begin
      finish();
    end
    if (missed != "") begin
      fail(missed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
