// Probe unit

module probe_unit #(
  parameter int MERGE_FANIN = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   cfg_k,
  input  logic [4:0]   cfg_b,
  input  logic [8:0]   cfg_cap,
  input  logic [21:0]  cfg_map_base,
  input  logic [21:0]  cfg_key_base,
  input  logic         cfg_gen,
  input  logic         lane_idle,

  input  logic         mz_valid,
  output logic         mz_ready,
  input  logic [1:0]   mz_kind,
  input  logic [15:0]  mz_read_id,
  input  logic         mz_gen,
  input  logic [41:0]  mz_hash,
  input  logic [15:0]  mz_pos,
  input  logic         mz_strand,

  output logic         ireq_valid,
  input  logic         ireq_ready,
  output logic [33:0]  ireq_addr,
  output logic [2:0]   ireq_len,
  output logic         ireq_array,

  input  logic         map_valid,
  input  logic [255:0] map_data,
  input  logic         map_err,

  output logic         pd_valid,
  input  logic         pd_ready,
  output logic [1:0]   pd_kind,
  output logic         pd_half,
  output logic [5:0]   pd_row,
  output logic [2:0]   pd_offset,
  output logic [8:0]   pd_forward,
  output logic [8:0]   pd_reverse,
  output logic [15:0]  pd_pos,
  output logic         pd_strand,
  output logic         pd_carried,
  output logic         pd_window_end,
  output logic [15:0]  pd_read_id,
  output logic [7:0]   pd_window,
  output logic [15:0]  pd_begin,
  output logic [15:0]  pd_end,
  output logic         pd_gen,

  input  logic [1:0]   half_free,

  output logic         idle,
  output logic         count_minimizer,
  output logic         count_hit,
  output logic         count_miss,
  output logic         count_dropped,
  output logic         count_map_error,
  output logic [15:0]  max_latency
);

  localparam int LOOKAHEAD      = 8;
  localparam int MISS_ENTRIES   = 8;
  localparam int PREFETCH_LIMIT = 0;
  localparam int LIST_SLOTS     = 2;
  localparam int SLOT_BITS      = $clog2(LIST_SLOTS);
  localparam int TOKEN_ENTRIES  = 4;
  localparam int LATENCY_BOUND  = 8;
  localparam int PACING         = 16;

  localparam logic [4:0] DEFAULT_K   = 5'd15;
  localparam logic [4:0] DEFAULT_B   = 5'd20;
  localparam logic [8:0] DEFAULT_CAP = 9'd64;

  localparam logic [5:0] INPUTS_FRESH   = 6'(MERGE_FANIN - 2);
  localparam logic [5:0] INPUTS_CARRIED = 6'(MERGE_FANIN - 3);

  localparam logic [1:0] KIND_LIST = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

  localparam logic [1:0] TOKEN_START     = 2'd0;
  localparam logic [1:0] TOKEN_MINIMIZER = 2'd1;
  localparam logic [1:0] TOKEN_END       = 2'd2;

  function automatic logic [6:0] rows_for_cap(input logic [8:0] cap);
    return 7'(({1'b0, cap} + 10'd14) >> 3);
  endfunction

  function automatic logic [21:0] mask_for_b(input logic [4:0] b);
    logic [21:0] mask;
    for (int i = 0; i < 22; i++) begin
      mask[i] = (i < 8) || (5'(i) < b);
    end
    return mask;
  endfunction

  function automatic logic [7:0] page_room(input logic [6:0] position);
    return 8'd128 - {1'b0, position};
  endfunction

  function automatic logic [3:0] burst_limit(input logic [6:0] beats, input logic [7:0] room);
    logic [3:0] length;
    length = 4'd8;
    if ({1'b0, beats} < {4'b0, length}) begin
      length = beats[3:0];
    end
    if (room < {4'b0, length}) begin
      length = room[3:0];
    end
    return length;
  endfunction

  function automatic logic [9:0] run_total(input logic [8:0] forward, input logic [8:0] reverse);
    return {1'b0, forward} + {1'b0, reverse};
  endfunction

  function automatic logic [6:0] list_beats(input logic [2:0] offset, input logic [9:0] total);
    return 7'(({8'b0, offset} + {1'b0, total} + 11'd7) >> 3);
  endfunction

  function automatic logic [1:0] run_inputs(input logic [8:0] forward, input logic [8:0] reverse);
    return {1'b0, forward != 9'd0} + {1'b0, reverse != 9'd0};
  endfunction

  function automatic logic [8:0] saturate_count(input logic [15:0] count);
    return (count[15:9] != 7'd0) ? 9'd511 : count[8:0];
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] hash_upper;
  // verilator lint_on UNUSEDSIGNAL
  assign hash_upper = mz_hash[41:22];

  // Declare shared state

  logic [4:0]  active_k;
  logic [4:0]  active_b;
  logic [8:0]  active_cap;
  logic [21:0] active_map_base;
  logic [21:0] active_key_base;
  logic        active_gen;
  logic [6:0]  rows_per_list;
  logic [6:0]  row_limit;
  logic [9:0]  hit_limit;
  logic [21:0] bucket_mask;

  logic        half;
  logic        acquired;
  logic        carried;
  logic        has_lists;
  logic [6:0]  next_row;
  logic [5:0]  inputs_used;
  logic [9:0]  hits_claimed;
  logic [7:0]  window_number;
  logic        window_has_list;
  logic [15:0] window_begin;
  logic [15:0] window_last;
  logic [15:0] read_id;
  logic        in_read;
  logic [3:0]  unresolved;
  logic [1:0]  end_pending;
  logic [1:0]  release_wait;

  logic [LOOKAHEAD-1:0] look_valid;
  logic [LOOKAHEAD-1:0] look_done;
  logic [1:0]  look_kind   [LOOKAHEAD];
  logic [21:0] look_hash   [LOOKAHEAD];
  logic [15:0] look_pos    [LOOKAHEAD];
  logic        look_strand [LOOKAHEAD];
  logic [3:0]  look_count;

  logic        capture_valid;
  logic        capture_replay;
  logic        capture_prefetch;
  logic        capture_clean;
  logic [21:0] capture_bucket;
  logic [15:0] capture_pos;
  logic        capture_strand;
  logic [5:0]  capture_row;

  logic        resolve_valid;
  logic        resolve_replay;
  logic        resolve_prefetch;
  logic        resolve_clean;
  logic [21:0] resolve_bucket;
  logic [15:0] resolve_pos;
  logic        resolve_strand;
  logic [5:0]  resolve_row;
  logic [15:0] resolve_stamp;
  logic [1:0]  resolve_way_valid;
  logic [13:0] resolve_tag0;
  logic [13:0] resolve_tag1;
  logic [49:0] resolve_body0;
  logic [49:0] resolve_body1;
  logic        resolve_error;

  logic        commit_valid;
  logic        commit_replay;
  logic        commit_prefetch;
  logic        commit_clean;
  logic        commit_survive;
  logic        commit_drop;
  logic        commit_miss;
  logic        commit_hit;
  logic        commit_way;
  logic [31:0] commit_pointer;
  logic [8:0]  commit_forward;
  logic [8:0]  commit_reverse;
  logic [6:0]  commit_beats;
  logic [9:0]  commit_total;
  logic [9:0]  commit_spare;
  logic [1:0]  commit_inputs;
  logic [21:0] commit_bucket;
  logic [15:0] commit_pos;
  logic        commit_strand;
  logic [5:0]  commit_row;
  logic [15:0] commit_stamp;

  logic [255:0] way_valid0;
  logic [255:0] way_valid1;
  logic [255:0] replace_way;
  logic         fill_pending;
  logic [7:0]   fill_set;
  logic [63:0]  fill_word;

  logic [21:0] miss_bucket   [MISS_ENTRIES];
  logic [15:0] miss_pos      [MISS_ENTRIES];
  logic        miss_strand   [MISS_ENTRIES];
  logic [5:0]  miss_row      [MISS_ENTRIES];
  logic [49:0] miss_body     [MISS_ENTRIES];
  logic        miss_error    [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] miss_arrived;
  logic [MISS_ENTRIES-1:0] miss_prefetch;
  logic [MISS_ENTRIES-1:0] miss_clean;
  logic [3:0]  miss_alloc;
  logic [3:0]  miss_issue;
  logic [3:0]  miss_answer;
  logic [3:0]  miss_oldest;
  logic        replay_busy;
  logic [3:0]  prefetch_held;

  logic        map_request_valid;
  logic [33:0] map_request_addr;

  logic [LIST_SLOTS-1:0] slot_valid;
  logic [LIST_SLOTS-1:0] slot_first;
  logic [LIST_SLOTS-1:0] slot_measured;
  logic [28:0] slot_index     [LIST_SLOTS];
  logic [6:0]  slot_remaining [LIST_SLOTS];
  logic [3:0]  slot_length    [LIST_SLOTS];
  logic [7:0]  slot_room      [LIST_SLOTS];
  logic [3:0]  slot_wait      [LIST_SLOTS];
  logic [15:0] slot_stamp     [LIST_SLOTS];
  logic [SLOT_BITS:0] slots_used;

  logic [SLOT_BITS-1:0] first_queue [LIST_SLOTS];
  logic [SLOT_BITS-1:0] first_read;
  logic [SLOT_BITS-1:0] first_write;
  logic [SLOT_BITS:0]   first_count;

  logic        skid_valid;
  logic        skid_paced;
  logic [33:0] skid_addr;
  logic [2:0]  skid_len;
  logic        skid_array;
  logic [SLOT_BITS-1:0] skid_slot;
  logic        skid_measure;
  logic [15:0] skid_stamp;
  logic        head_measure;
  logic [15:0] head_stamp;

  logic        token_mark       [TOKEN_ENTRIES];
  logic        token_half       [TOKEN_ENTRIES];
  logic        token_carried    [TOKEN_ENTRIES];
  logic        token_window_end [TOKEN_ENTRIES];
  logic [15:0] token_read_id    [TOKEN_ENTRIES];
  logic [7:0]  token_window     [TOKEN_ENTRIES];
  logic [15:0] token_begin      [TOKEN_ENTRIES];
  logic [15:0] token_end        [TOKEN_ENTRIES];
  logic        token_gen        [TOKEN_ENTRIES];
  logic [1:0]  token_read;
  logic [1:0]  token_write;
  logic [2:0]  token_count;

  logic        list_out_valid;
  logic        list_out_half;
  logic [5:0]  list_out_row;
  logic [2:0]  list_out_offset;
  logic [8:0]  list_out_forward;
  logic [8:0]  list_out_reverse;
  logic [15:0] list_out_pos;
  logic        list_out_strand;

  logic [15:0] cycle;
  logic        stalled_before;
  logic        latency_show;
  logic [15:0] latency_stamp;

  // Queue minimizer tokens ahead of the probe

  logic look_push;
  logic look_pop;
  assign mz_ready  = rst_n && (look_count != 4'(LOOKAHEAD));
  assign look_push = mz_valid && mz_ready;

  logic        head_valid;
  logic [1:0]  head_kind;
  logic [21:0] head_hash;
  logic [15:0] head_pos;
  logic        head_strand;
  assign head_valid  = look_valid[0];
  assign head_kind   = look_kind[0];
  assign head_hash   = look_hash[0];
  assign head_pos    = look_pos[0];
  assign head_strand = look_strand[0];

  // Decode tokens and limits

  logic token_minimizer;
  logic token_start;
  logic token_end_of_read;
  logic token_spare;
  assign token_minimizer   = head_valid && (head_kind == TOKEN_MINIMIZER);
  assign token_start       = head_valid && (head_kind == TOKEN_START);
  assign token_end_of_read = head_valid && (head_kind == TOKEN_END);
  assign token_spare       = head_valid && (head_kind == 2'd3);

  logic rows_ok;
  logic inputs_ok;
  logic hits_ok;
  logic pass_full;
  logic settled;
  logic token_space;
  assign rows_ok     = next_row <= row_limit;
  assign inputs_ok   = inputs_used <= (carried ? INPUTS_CARRIED : INPUTS_FRESH);
  assign hits_ok     = hits_claimed <= hit_limit;
  assign pass_full   = !(rows_ok && inputs_ok && hits_ok);
  assign settled     = unresolved == 4'd0;
  assign token_space = token_count != 3'(TOKEN_ENTRIES);

  // The hit buffer places key beats list by list, so the bursts of one list
  // leave together and a later burst of a list waits out its pacing. A lookup
  // or replay therefore starts only when no list is ahead of it, which keeps
  // a hit's first burst within the latency bound.
  logic       lists_clear;
  logic [4:0] entries_claimed;
  logic       entries_ok;
  assign lists_clear     = (slots_used == '0)
                        && !(capture_valid && !capture_prefetch)
                        && !(resolve_valid && !resolve_prefetch)
                        && !(commit_valid && !commit_prefetch);
  assign entries_claimed = {1'b0, unresolved} + {1'b0, prefetch_held};
  assign entries_ok      = entries_claimed < 5'(MISS_ENTRIES);

  logic admit_ok;
  logic admit;
  assign admit_ok = acquired && !pass_full && entries_ok && lists_clear;
  assign admit    = rst_n && token_minimizer && admit_ok;

  // Close the pass only on its row, input or hit limit, and only when nothing
  // is unresolved. A full miss-status table or request queue only stalls.
  logic close_pass;
  logic close_window;
  assign close_pass   = token_minimizer && acquired && pass_full && settled && token_space;
  assign close_window = !hits_ok;

  logic content;
  logic end_ok;
  logic end_go;
  logic end_close;
  assign content   = has_lists || carried;
  assign end_ok    = settled && (!content || (acquired && token_space));
  assign end_go    = rst_n && token_end_of_read && end_ok;
  assign end_close = end_go && content;

  logic start_ok;
  logic start_go;
  assign start_ok = token_space && settled;
  assign start_go = rst_n && token_start && start_ok;

  assign look_pop = admit || start_go || end_go || (rst_n && token_spare);

  logic pass_close;
  logic pass_window_end;
  assign pass_close      = close_pass || end_close;
  assign pass_window_end = end_close || close_window;

  // Pick the oldest queued minimizer not yet looked up, stopping at a read
  // start of another generation because its configuration is not active yet
  logic [LOOKAHEAD-1:0] look_wanted;
  logic                 prefetch_found;
  logic [2:0]           prefetch_slot;
  always_comb begin
    logic blocked;
    blocked = 1'b0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      look_wanted[i] = look_valid[i] && (look_kind[i] == TOKEN_MINIMIZER) && !look_done[i] && !blocked;
      blocked        = blocked || (look_valid[i] && (look_kind[i] == TOKEN_START) && (look_strand[i] != active_gen));
    end
    prefetch_found = 1'b0;
    prefetch_slot  = 3'd0;
    for (int i = LOOKAHEAD - 1; i >= 0; i--) begin
      if (look_wanted[i]) begin
        prefetch_found = 1'b1;
        prefetch_slot  = 3'(i);
      end
    end
  end

  // Prefetch only while the head cannot be taken for a pass or window reason
  logic prefetch_window;
  logic prefetch_room;
  logic prefetch_go;
  logic replay_go;
  assign prefetch_window = !(token_minimizer && acquired && !pass_full);
  assign prefetch_room   = (entries_claimed < 5'(MISS_ENTRIES - 1)) && (({1'b0, prefetch_held} + 5'd1) <= 5'(PREFETCH_LIMIT));
  assign prefetch_go     = rst_n && prefetch_found && prefetch_window && prefetch_room
                        && !admit && !replay_go && !fill_pending;

  // Shift the queue on a take, and mark the entry that a prefetch looks up
  logic [LOOKAHEAD-1:0] done_marked;
  logic [3:0]           look_slot_in;
  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      done_marked[i] = look_done[i] || (prefetch_go && prefetch_slot == 3'(i));
    end
  end
  assign look_slot_in = look_count - {3'b0, look_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= '0;
      look_done  <= '0;
      look_count <= 4'd0;
    end else begin
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (look_push && look_slot_in == 4'(i)) begin
          look_valid[i] <= 1'b1;
          look_done[i]  <= 1'b0;
        end else if (look_pop) begin
          look_valid[i] <= (i < LOOKAHEAD - 1) ? look_valid[(i + 1) % LOOKAHEAD] : 1'b0;
          look_done[i]  <= (i < LOOKAHEAD - 1) ? done_marked[(i + 1) % LOOKAHEAD] : 1'b0;
        end else begin
          look_done[i]  <= done_marked[i];
        end
      end
      look_count <= look_slot_in + {3'b0, look_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (look_push && look_slot_in == 4'(i)) begin
        look_kind[i]   <= mz_kind;
        look_hash[i]   <= mz_hash[21:0];
        look_pos[i]    <= (mz_kind == TOKEN_START) ? mz_read_id : mz_pos;
        look_strand[i] <= (mz_kind == TOKEN_START) ? mz_gen : mz_strand;
      end else if (look_pop && i < LOOKAHEAD - 1) begin
        look_kind[i]   <= look_kind[(i + 1) % LOOKAHEAD];
        look_hash[i]   <= look_hash[(i + 1) % LOOKAHEAD];
        look_pos[i]    <= look_pos[(i + 1) % LOOKAHEAD];
        look_strand[i] <= look_strand[(i + 1) % LOOKAHEAD];
      end
    end
  end

  // Switch the configuration

  logic switch_at_start;
  logic switch_idle;
  logic switch_now;
  logic cache_clear;
  assign switch_at_start = start_go && (head_strand != active_gen);
  assign switch_idle     = lane_idle && !mz_valid && !head_valid && (cfg_gen != active_gen);
  assign switch_now      = switch_at_start || switch_idle;
  assign cache_clear     = switch_now
                        && ((cfg_map_base != active_map_base) || (cfg_b != active_b) || (cfg_k != active_k));

  logic [6:0] pending_rows;
  assign pending_rows = rows_for_cap(cfg_cap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_k        <= DEFAULT_K;
      active_b        <= DEFAULT_B;
      active_cap      <= DEFAULT_CAP;
      active_map_base <= '0;
      active_key_base <= '0;
      active_gen      <= 1'b0;
      rows_per_list   <= rows_for_cap(DEFAULT_CAP);
      row_limit       <= 7'd64 - rows_for_cap(DEFAULT_CAP);
      hit_limit       <= 10'd512 - {1'b0, DEFAULT_CAP};
      bucket_mask     <= mask_for_b(DEFAULT_B);
    end else if (switch_now) begin
      active_k        <= cfg_k;
      active_b        <= cfg_b;
      active_cap      <= cfg_cap;
      active_map_base <= cfg_map_base;
      active_key_base <= cfg_key_base;
      active_gen      <= switch_at_start ? head_strand : cfg_gen;
      rows_per_list   <= pending_rows;
      row_limit       <= 7'd64 - pending_rows;
      hit_limit       <= 10'd512 - {1'b0, cfg_cap};
      bucket_mask     <= mask_for_b(cfg_b);
    end
  end

  // Drive the cache arrays

  logic        fill_go;
  logic [1:0]  way_enable;
  logic [1:0]  way_write;
  logic [7:0]  way_address;
  logic [63:0] way_data0;
  logic [63:0] way_data1;
  logic [2:0]  oldest_slot;
  assign oldest_slot = miss_oldest[2:0];

  // Fill way 0 if invalid, then way 1, then the way the replacement bit names
  logic fill_way;
  assign fill_way = way_valid0[fill_set] && (!way_valid1[fill_set] || replace_way[fill_set]);

  // Taken lookups come first, then a waiting fill, then a prefetch lookup
  assign fill_go     = fill_pending && !admit;
  assign way_enable  = {2{admit || prefetch_go}} | ({fill_way, !fill_way} & {2{fill_go}});
  assign way_write   = {fill_way, !fill_way} & {2{fill_go}};
  assign way_address = admit ? head_hash[7:0] : (prefetch_go ? look_hash[prefetch_slot][7:0] : fill_set);

  sram_256x64 u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (way_address),
    .write_data (fill_word),
    .read_data  (way_data0)
  );

  sram_256x64 u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (way_address),
    .write_data (fill_word),
    .read_data  (way_data1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || cache_clear) begin
      way_valid0 <= '0;
      way_valid1 <= '0;
    end else if (fill_go) begin
      if (fill_way) begin
        way_valid1[fill_set] <= 1'b1;
      end else begin
        way_valid0[fill_set] <= 1'b1;
      end
    end
  end

  // Start a lookup, replay or prefetch

  // Every lookup carries a clean bit that a cache clear takes away, and a
  // fill is written only while its bit is still set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_replay   <= 1'b0;
      capture_prefetch <= 1'b0;
      capture_clean    <= 1'b0;
    end else begin
      capture_valid    <= admit || replay_go || prefetch_go;
      capture_replay   <= replay_go;
      capture_prefetch <= prefetch_go;
      capture_clean    <= !cache_clear && (!replay_go || miss_clean[oldest_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      capture_bucket <= head_hash & bucket_mask;
      capture_pos    <= head_pos;
      capture_strand <= head_strand;
      capture_row    <= next_row[5:0];
    end else if (replay_go) begin
      capture_bucket <= miss_bucket[oldest_slot];
      capture_pos    <= miss_pos[oldest_slot];
      capture_strand <= miss_strand[oldest_slot];
      capture_row    <= miss_row[oldest_slot];
    end else if (prefetch_go) begin
      capture_bucket <= look_hash[prefetch_slot] & bucket_mask;
    end
  end

  // Resolve tags and counts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid    <= 1'b0;
      resolve_replay   <= 1'b0;
      resolve_prefetch <= 1'b0;
      resolve_clean    <= 1'b0;
    end else begin
      resolve_valid    <= capture_valid;
      resolve_replay   <= capture_replay;
      resolve_prefetch <= capture_prefetch;
      resolve_clean    <= capture_clean && !cache_clear;
    end
  end

  // Capture the SRAM words as they leave the macro; a replay brings its own head
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      resolve_bucket    <= capture_bucket;
      resolve_pos       <= capture_pos;
      resolve_strand    <= capture_strand;
      resolve_row       <= capture_row;
      resolve_stamp     <= cycle;
      resolve_way_valid <= {way_valid1[capture_bucket[7:0]], way_valid0[capture_bucket[7:0]]};
      resolve_tag0      <= way_data0[13:0];
      resolve_tag1      <= way_data1[13:0];
      resolve_body0     <= capture_replay ? miss_body[oldest_slot] : way_data0[63:14];
      resolve_body1     <= way_data1[63:14];
      resolve_error     <= capture_replay && miss_error[oldest_slot];
    end
  end

  logic [13:0] resolve_tag;
  logic        match0;
  logic        match1;
  logic        hit;
  logic        pick_way1;
  assign resolve_tag = resolve_bucket[21:8];
  assign match0      = resolve_way_valid[0] && (resolve_tag0 == resolve_tag);
  assign match1      = resolve_way_valid[1] && (resolve_tag1 == resolve_tag);
  assign hit         = match0 || match1;
  assign pick_way1   = !resolve_replay && !match0 && match1;

  logic [9:0]  total0;
  logic [9:0]  total1;
  logic [10:0] spare0;
  logic [10:0] spare1;
  logic        drop0;
  logic        drop1;
  logic [6:0]  beats0;
  logic [6:0]  beats1;
  assign total0 = run_total(resolve_body0[40:32], resolve_body0[49:41]);
  assign total1 = run_total(resolve_body1[40:32], resolve_body1[49:41]);
  assign spare0 = {2'b0, active_cap} - {2'b0, resolve_body0[40:32]} - {2'b0, resolve_body0[49:41]};
  assign spare1 = {2'b0, active_cap} - {2'b0, resolve_body1[40:32]} - {2'b0, resolve_body1[49:41]};
  assign drop0  = (total0 == 10'd0) || spare0[10];
  assign drop1  = (total1 == 10'd0) || spare1[10];
  assign beats0 = list_beats(resolve_body0[2:0], total0);
  assign beats1 = list_beats(resolve_body1[2:0], total1);

  logic taken;
  logic resolved;
  logic survive;
  assign taken    = resolve_valid && !resolve_prefetch;
  assign resolved = resolve_replay || hit;
  assign survive  = resolved && !(pick_way1 ? drop1 : drop0) && !resolve_error;

  // Retire an answered prefetch entry straight into the fill register
  logic prefetch_retire;
  logic prefetch_fill;
  assign prefetch_retire = (miss_oldest != miss_alloc) && miss_arrived[oldest_slot] && miss_prefetch[oldest_slot]
                        && !replay_busy && !fill_pending;
  assign prefetch_fill   = prefetch_retire && miss_clean[oldest_slot] && !miss_error[oldest_slot] && !cache_clear;

  logic fill_load;
  logic hit_update;
  assign fill_load  = resolve_valid && resolve_replay && !resolve_error && resolve_clean && !cache_clear;
  assign hit_update = taken && !resolve_replay && hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (fill_load || prefetch_fill) begin
      fill_pending <= 1'b1;
    end else if (fill_go || cache_clear) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_set  <= resolve_bucket[7:0];
      fill_word <= {resolve_body0, resolve_tag};
    end else if (prefetch_fill) begin
      fill_set  <= miss_bucket[oldest_slot][7:0];
      fill_word <= {miss_body[oldest_slot], miss_bucket[oldest_slot][21:8]};
    end
  end

  // Point the set's victim at the other way after every hit and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= '0;
    end else begin
      if (commit_hit) begin
        replace_way[commit_bucket[7:0]] <= !commit_way;
      end
      if (fill_go) begin
        replace_way[fill_set] <= !fill_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid    <= 1'b0;
      commit_replay   <= 1'b0;
      commit_prefetch <= 1'b0;
      commit_clean    <= 1'b0;
      commit_survive  <= 1'b0;
      commit_drop     <= 1'b0;
      commit_miss     <= 1'b0;
      commit_hit      <= 1'b0;
    end else begin
      commit_valid    <= resolve_valid;
      commit_replay   <= resolve_valid && resolve_replay;
      commit_prefetch <= resolve_valid && resolve_prefetch;
      commit_clean    <= resolve_clean && !cache_clear;
      commit_survive  <= taken && survive;
      commit_drop     <= taken && resolved && !survive;
      commit_miss     <= resolve_valid && !resolved;
      commit_hit      <= hit_update;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      commit_pointer <= pick_way1 ? resolve_body1[31:0]  : resolve_body0[31:0];
      commit_forward <= pick_way1 ? resolve_body1[40:32] : resolve_body0[40:32];
      commit_reverse <= pick_way1 ? resolve_body1[49:41] : resolve_body0[49:41];
      commit_beats   <= pick_way1 ? beats1 : beats0;
      commit_total   <= pick_way1 ? total1 : total0;
      commit_spare   <= pick_way1 ? spare1[9:0] : spare0[9:0];
      commit_way     <= pick_way1;
      commit_inputs  <= pick_way1 ? run_inputs(resolve_body1[40:32], resolve_body1[49:41])
                                  : run_inputs(resolve_body0[40:32], resolve_body0[49:41]);
      commit_bucket  <= resolve_bucket;
      commit_pos     <= resolve_pos;
      commit_strand  <= resolve_strand;
      commit_row     <= resolve_row;
      commit_stamp   <= resolve_stamp;
    end
  end

  // Commit the result

  logic        commit_list;
  logic        commit_resolve;
  logic        commit_alloc;
  logic [28:0] commit_index;
  logic        commit_youngest;
  assign commit_list     = commit_valid && commit_survive;
  assign commit_resolve  = commit_valid && (commit_survive || commit_drop);
  assign commit_alloc    = commit_valid && commit_miss;
  assign commit_index    = {active_key_base + commit_pointer[31:10], commit_pointer[9:3]};
  assign commit_youngest = ({1'b0, commit_row} + rows_per_list) == next_row;

  // Keep pass and window counts

  // Form the counts with and without an admission in this cycle, so that
  // admit, which comes late, only selects between two finished sums.
  logic [5:0] inputs_return;
  logic [9:0] hits_return;
  logic [5:0] inputs_kept;
  logic [9:0] hits_kept;
  logic [5:0] inputs_plain;
  logic [5:0] inputs_admitted;
  logic [9:0] hits_plain;
  logic [9:0] hits_admitted;
  logic [3:0] unresolved_plain;
  logic [3:0] unresolved_admitted;
  logic [6:0] row_plain;
  logic [6:0] row_admitted;
  assign inputs_return       = !commit_resolve ? 6'd0 : (commit_survive ? {5'b0, commit_inputs == 2'd1} : 6'd2);
  assign hits_return         = !commit_resolve ? 10'd0 : (commit_survive ? commit_spare : {1'b0, active_cap});
  assign inputs_kept         = commit_list ? {4'b0, commit_inputs} : 6'd0;
  assign hits_kept           = commit_list ? commit_total : 10'd0;
  assign inputs_plain        = inputs_used - inputs_return;
  assign inputs_admitted     = inputs_used + (commit_resolve ? inputs_kept : 6'd2);
  assign hits_plain          = hits_claimed - hits_return;
  assign hits_admitted       = hits_claimed + (commit_resolve ? hits_kept : {1'b0, active_cap});
  assign unresolved_plain    = unresolved - {3'b0, commit_resolve};
  assign unresolved_admitted = unresolved + {3'b0, !commit_resolve};
  assign row_plain           = (commit_resolve && commit_youngest)
                             ? {1'b0, commit_row} + (commit_survive ? commit_beats : 7'd0) : next_row;
  assign row_admitted        = next_row + rows_per_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half            <= 1'b0;
      carried         <= 1'b0;
      has_lists       <= 1'b0;
      next_row        <= 7'd0;
      inputs_used     <= 6'd0;
      hits_claimed    <= 10'd0;
      window_number   <= 8'd0;
      window_has_list <= 1'b0;
      unresolved      <= 4'd0;
      in_read         <= 1'b0;
    end else if (pass_close) begin
      half        <= !half;
      carried     <= !pass_window_end;
      has_lists   <= 1'b0;
      next_row    <= 7'd0;
      inputs_used <= 6'd0;
      if (pass_window_end) begin
        hits_claimed    <= 10'd0;
        window_number   <= end_close ? 8'd0 : window_number + 8'd1;
        window_has_list <= 1'b0;
      end
      if (end_close) begin
        in_read <= 1'b0;
      end
    end else if (end_go) begin
      carried         <= 1'b0;
      next_row        <= 7'd0;
      inputs_used     <= 6'd0;
      hits_claimed    <= 10'd0;
      window_number   <= 8'd0;
      window_has_list <= 1'b0;
      in_read         <= 1'b0;
    end else begin
      if (start_go) begin
        in_read <= 1'b1;
      end
      next_row     <= admit ? row_admitted : row_plain;
      inputs_used  <= admit ? inputs_admitted : inputs_plain;
      hits_claimed <= admit ? hits_admitted : hits_plain;
      unresolved   <= admit ? unresolved_admitted : unresolved_plain;
      if (commit_list) begin
        has_lists       <= 1'b1;
        window_has_list <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      read_id <= head_pos;
    end
  end

  // Track the first and last surviving read position; lists resolve out of order
  always_ff @(posedge clk) begin
    if (commit_list) begin
      if (!window_has_list || commit_pos < window_begin) begin
        window_begin <= commit_pos;
      end
      if (!window_has_list || commit_pos > window_last) begin
        window_last <= commit_pos;
      end
    end
  end

  // Claim the next half once the hit buffer has seen the last pass end for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquired <= 1'b0;
    end else if (pass_close) begin
      acquired <= 1'b0;
    end else if (!acquired && half_free[half] && !end_pending[half] && release_wait == 2'd0) begin
      acquired <= 1'b1;
    end
  end

  // Track miss-status entries

  logic [2:0]  alloc_slot;
  logic [2:0]  issue_slot;
  logic [2:0]  answer_slot;
  logic        map_outstanding;
  logic        map_take;
  logic [1:0]  answer_head;
  logic [63:0] answer_word;
  assign alloc_slot      = miss_alloc[2:0];
  assign issue_slot      = miss_issue[2:0];
  assign answer_slot     = miss_answer[2:0];
  assign map_outstanding = miss_answer != miss_issue;
  assign map_take        = map_valid && map_outstanding;
  assign answer_head     = miss_bucket[answer_slot][1:0];
  assign answer_word     = map_data[64 * answer_head +: 64];

  always_ff @(posedge clk) begin
    if (commit_alloc) begin
      miss_bucket[alloc_slot] <= commit_bucket;
      miss_pos[alloc_slot]    <= commit_pos;
      miss_strand[alloc_slot] <= commit_strand;
      miss_row[alloc_slot]    <= commit_row;
    end
    if (map_take) begin
      miss_body[answer_slot]  <= {saturate_count(answer_word[63:48]),
                                  saturate_count(answer_word[47:32]),
                                  answer_word[31:0]};
      miss_error[answer_slot] <= map_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_arrived  <= '0;
      miss_prefetch <= '0;
      miss_clean    <= '0;
    end else begin
      if (commit_alloc) begin
        miss_arrived[alloc_slot]  <= 1'b0;
        miss_prefetch[alloc_slot] <= commit_prefetch;
      end
      if (map_take) begin
        miss_arrived[answer_slot] <= 1'b1;
      end
      if (cache_clear) begin
        miss_clean <= '0;
      end else if (commit_alloc) begin
        miss_clean[alloc_slot] <= commit_clean;
      end
    end
  end

  // Replay the oldest answered miss of a taken minimizer, one at a time
  logic replay_ready;
  assign replay_ready = (miss_oldest != miss_alloc) && miss_arrived[oldest_slot] && !miss_prefetch[oldest_slot]
                     && !replay_busy && !fill_pending;
  assign replay_go    = replay_ready && !admit && lists_clear;

  logic commit_free;
  assign commit_free = commit_valid && commit_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_alloc  <= 4'd0;
      miss_answer <= 4'd0;
      miss_oldest <= 4'd0;
      replay_busy <= 1'b0;
    end else begin
      if (commit_alloc) begin
        miss_alloc <= miss_alloc + 4'd1;
      end
      if (map_take) begin
        miss_answer <= miss_answer + 4'd1;
      end
      if (commit_free || prefetch_retire) begin
        miss_oldest <= miss_oldest + 4'd1;
      end
      if (replay_go) begin
        replay_busy <= 1'b1;
      end else if (commit_free) begin
        replay_busy <= 1'b0;
      end
    end
  end

  // Count prefetches from their lookup until they hit or their entry retires
  logic prefetch_hit_end;
  assign prefetch_hit_end = commit_valid && commit_prefetch && !commit_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_held <= 4'd0;
    end else begin
      prefetch_held <= prefetch_held + {3'b0, prefetch_go} - {3'b0, prefetch_hit_end} - {3'b0, prefetch_retire};
    end
  end

  // Stage the next map read

  logic issue_map;
  logic map_request_load;
  assign map_request_load = (miss_issue != miss_alloc) && (!map_request_valid || issue_map);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_request_valid <= 1'b0;
      miss_issue        <= 4'd0;
    end else if (map_request_load) begin
      map_request_valid <= 1'b1;
      miss_issue        <= miss_issue + 4'd1;
    end else if (issue_map) begin
      map_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_request_load) begin
      map_request_addr <= {active_map_base + {9'b0, miss_bucket[issue_slot][21:9]},
                           miss_bucket[issue_slot][8:2], 5'b0};
    end
  end

  // Choose the next request

  // First bursts go out in list order ahead of everything else, then map
  // reads, then the later bursts of lists whose pacing time has run out.
  logic [LIST_SLOTS-1:0] later_ready;
  logic                  later_found;
  logic [SLOT_BITS-1:0]  later_slot;
  logic                  slot_free_found;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  list_active;
  always_comb begin
    for (int s = 0; s < LIST_SLOTS; s++) begin
      later_ready[s] = slot_valid[s] && !slot_first[s] && (slot_wait[s] == 4'd0);
    end
    later_found     = 1'b0;
    later_slot      = '0;
    slot_free_found = 1'b0;
    free_slot       = '0;
    for (int s = LIST_SLOTS - 1; s >= 0; s--) begin
      if (later_ready[s]) begin
        later_found = 1'b1;
        later_slot  = SLOT_BITS'(s);
      end
      if (!slot_valid[s]) begin
        slot_free_found = 1'b1;
        free_slot       = SLOT_BITS'(s);
      end
    end
  end

  logic issue_open;
  logic issue_queued;
  logic issue_direct;
  logic issue_later;
  logic issue_valid;
  assign list_active  = |(slot_valid & ~slot_first);
  assign issue_open   = !skid_valid;
  assign issue_queued = issue_open && !list_active && (first_count != '0);
  assign issue_direct = issue_open && !list_active && (first_count == '0) && commit_list;
  assign issue_map    = issue_open && !issue_queued && !issue_direct && map_request_valid;
  assign issue_later  = issue_open && !issue_queued && !issue_direct && !map_request_valid && later_found;
  assign issue_valid  = issue_queued || issue_direct || issue_map || issue_later;

  // Work out the first burst of a committed list
  logic [7:0] direct_room;
  logic [3:0] direct_length;
  logic [6:0] direct_remaining;
  logic [7:0] direct_room_after;
  logic       direct_more;
  assign direct_room       = page_room(commit_pointer[9:3]);
  assign direct_length     = burst_limit(commit_beats, direct_room);
  assign direct_remaining  = commit_beats - {3'b0, direct_length};
  assign direct_room_after = (direct_room == {4'b0, direct_length}) ? 8'd128 : direct_room - {4'b0, direct_length};
  assign direct_more       = direct_remaining != 7'd0;

  // Advance a list slot by the burst it sends
  logic [SLOT_BITS-1:0] send_slot;
  logic        slot_send;
  logic [6:0]  advance_remaining;
  logic [7:0]  advance_room;
  assign send_slot         = issue_queued ? first_queue[first_read] : later_slot;
  assign slot_send         = issue_queued || issue_later;
  assign advance_remaining = slot_remaining[send_slot] - {3'b0, slot_length[send_slot]};
  assign advance_room      = (slot_room[send_slot] == {4'b0, slot_length[send_slot]})
                           ? 8'd128 : slot_room[send_slot] - {4'b0, slot_length[send_slot]};

  logic        issue_array;
  logic [33:0] issue_addr;
  logic [2:0]  issue_len;
  logic [SLOT_BITS-1:0] issue_slot_id;
  logic        issue_paced;
  logic        issue_measure;
  logic [15:0] issue_stamp;
  always_comb begin
    if (issue_direct) begin
      issue_array   = 1'b1;
      issue_addr    = {commit_index, 5'b0};
      issue_len     = 3'(direct_length - 4'd1);
      issue_slot_id = free_slot;
      issue_paced   = direct_more;
      issue_measure = !commit_replay;
      issue_stamp   = commit_stamp;
    end else if (issue_map) begin
      issue_array   = 1'b0;
      issue_addr    = map_request_addr;
      issue_len     = 3'd0;
      issue_slot_id = '0;
      issue_paced   = 1'b0;
      issue_measure = 1'b0;
      issue_stamp   = commit_stamp;
    end else begin
      issue_array   = 1'b1;
      issue_addr    = {slot_index[send_slot], 5'b0};
      issue_len     = 3'(slot_length[send_slot] - 4'd1);
      issue_slot_id = send_slot;
      issue_paced   = advance_remaining != 7'd0;
      issue_measure = slot_first[send_slot] && slot_measured[send_slot];
      issue_stamp   = slot_stamp[send_slot];
    end
  end

  // Keep lists with bursts to send

  logic slot_load;
  assign slot_load = commit_list && !(issue_direct && !direct_more);

  // Restart a list's pacing when its burst is first offered at the port
  logic       port_free;
  logic                 pace_restart;
  logic [SLOT_BITS-1:0] pace_slot;
  assign port_free    = !ireq_valid || ireq_ready;
  assign pace_restart = port_free && (skid_valid ? (skid_array && skid_paced) : (issue_valid && issue_array && issue_paced));
  assign pace_slot    = skid_valid ? skid_slot : issue_slot_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slots_used <= '0;
    end else begin
      for (int s = 0; s < LIST_SLOTS; s++) begin
        if (slot_load && free_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_send && send_slot == SLOT_BITS'(s) && advance_remaining == 7'd0) begin
          slot_valid[s] <= 1'b0;
        end
      end
      slots_used <= slots_used + (SLOT_BITS + 1)'(slot_load) - (SLOT_BITS + 1)'(slot_send && advance_remaining == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LIST_SLOTS; s++) begin
      if (slot_load && free_slot == SLOT_BITS'(s)) begin
        slot_first[s]     <= !issue_direct;
        slot_measured[s]  <= !commit_replay;
        slot_stamp[s]     <= commit_stamp;
        slot_wait[s]      <= 4'(PACING - 1);
        if (issue_direct) begin
          slot_index[s]     <= commit_index + {25'b0, direct_length};
          slot_remaining[s] <= direct_remaining;
          slot_room[s]      <= direct_room_after;
          slot_length[s]    <= burst_limit(direct_remaining, direct_room_after);
        end else begin
          slot_index[s]     <= commit_index;
          slot_remaining[s] <= commit_beats;
          slot_room[s]      <= direct_room;
          slot_length[s]    <= direct_length;
        end
      end else if (slot_send && send_slot == SLOT_BITS'(s)) begin
        slot_first[s]     <= 1'b0;
        slot_wait[s]      <= 4'(PACING - 1);
        slot_index[s]     <= slot_index[s] + {25'b0, slot_length[s]};
        slot_remaining[s] <= advance_remaining;
        slot_room[s]      <= advance_room;
        slot_length[s]    <= burst_limit(advance_remaining, advance_room);
      end else if (pace_restart && pace_slot == SLOT_BITS'(s)) begin
        slot_wait[s] <= 4'(PACING - 1);
      end else if (slot_wait[s] != 4'd0) begin
        slot_wait[s] <= slot_wait[s] - 4'd1;
      end
    end
  end

  // Queue the first bursts that could not go out at once
  logic first_push;
  logic first_pop;
  assign first_push = slot_load && !issue_direct;
  assign first_pop  = issue_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read  <= '0;
      first_write <= '0;
      first_count <= '0;
    end else begin
      if (first_push) begin
        first_write <= first_write + 1'b1;
      end
      if (first_pop) begin
        first_read <= first_read + 1'b1;
      end
      first_count <= first_count + (SLOT_BITS + 1)'(first_push) - (SLOT_BITS + 1)'(first_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (first_push) begin
      first_queue[first_write] <= free_slot;
    end
  end

  // Drive the request port

  // The port register and one skid entry behind it. ireq_ready only enables
  // these registers, and the rest of the unit sees the skid entry's flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ireq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        ireq_valid <= skid_valid || issue_valid;
      end
      skid_valid <= skid_valid ? !port_free : (issue_valid && !port_free);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      ireq_addr  <= skid_valid ? skid_addr : issue_addr;
      ireq_len   <= skid_valid ? skid_len : issue_len;
      ireq_array <= skid_valid ? skid_array : issue_array;
      head_stamp <= skid_valid ? skid_stamp : issue_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      skid_addr    <= issue_addr;
      skid_len     <= issue_len;
      skid_array   <= issue_array;
      skid_slot    <= issue_slot_id;
      skid_paced   <= issue_paced;
      skid_measure <= issue_measure;
      skid_stamp   <= issue_stamp;
    end
  end

  // Measure hit latency

  // Count only cycles in which the port was not stalled. The count runs a
  // cycle late, so a lookup is stamped in its capture cycle and measured in
  // the cycle after its first burst is offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle          <= 16'd0;
      stalled_before <= 1'b0;
      head_measure   <= 1'b0;
      latency_show   <= 1'b0;
    end else begin
      stalled_before <= ireq_valid && !ireq_ready;
      cycle          <= cycle + {15'b0, !stalled_before};
      head_measure   <= port_free && (skid_valid ? skid_measure : (issue_valid && issue_measure));
      latency_show   <= head_measure;
    end
  end

  always_ff @(posedge clk) begin
    if (head_measure) begin
      latency_stamp <= head_stamp;
    end
  end

  logic [15:0] latency_value;
  logic [15:0] latency_held;
  logic        latency_check;
  assign latency_value = cycle - latency_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_check <= 1'b0;
      max_latency   <= 16'd0;
    end else begin
      latency_check <= latency_show;
      if (latency_check && latency_held > max_latency) begin
        max_latency <= latency_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (latency_show) begin
      latency_held <= latency_value;
    end
  end

  // Send descriptors

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_out_valid <= 1'b0;
    end else begin
      list_out_valid <= commit_list;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_list) begin
      list_out_half    <= half;
      list_out_row     <= commit_row;
      list_out_offset  <= commit_pointer[2:0];
      list_out_forward <= commit_forward;
      list_out_reverse <= commit_reverse;
      list_out_pos     <= commit_pos;
      list_out_strand  <= commit_strand;
    end
  end

  // Pass ends and read marks wait in order; a list descriptor may go ahead of
  // a waiting one because the hit buffer takes lists at once.
  logic token_push;
  logic token_pop;
  logic token_head_pass;
  assign token_push      = start_go || pass_close;
  assign token_pop       = (token_count != 3'd0) && !list_out_valid && pd_ready;
  assign token_head_pass = !token_mark[token_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_read  <= 2'd0;
      token_write <= 2'd0;
      token_count <= 3'd0;
    end else begin
      if (token_push) begin
        token_write <= token_write + 2'd1;
      end
      if (token_pop) begin
        token_read <= token_read + 2'd1;
      end
      token_count <= token_count + {2'b0, token_push} - {2'b0, token_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOKEN_ENTRIES; i++) begin
      if (token_push && token_write == 2'(i)) begin
        token_mark[i]       <= start_go;
        token_half[i]       <= half;
        token_carried[i]    <= carried;
        token_window_end[i] <= pass_window_end;
        token_read_id[i]    <= start_go ? head_pos : read_id;
        token_window[i]     <= window_number;
        token_begin[i]      <= window_begin;
        token_end[i]        <= window_last;
        token_gen[i]        <= head_strand;
      end
    end
  end

  // Hold a half until its pass end has reached the hit buffer and two more
  // cycles have passed, so that half_free already reflects that pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending  <= 2'b00;
      release_wait <= 2'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (pass_close && half == 1'(h)) begin
          end_pending[h] <= 1'b1;
        end else if (token_pop && token_head_pass && token_half[token_read] == 1'(h)) begin
          end_pending[h] <= 1'b0;
        end
      end
      if (token_pop && token_head_pass) begin
        release_wait <= 2'd2;
      end else if (release_wait != 2'd0) begin
        release_wait <= release_wait - 2'd1;
      end
    end
  end

  assign pd_valid      = list_out_valid || (token_count != 3'd0);
  assign pd_kind       = list_out_valid ? KIND_LIST : (token_mark[token_read] ? KIND_MARK : KIND_PASS);
  assign pd_half       = list_out_valid ? list_out_half : token_half[token_read];
  assign pd_row        = list_out_row;
  assign pd_offset     = list_out_offset;
  assign pd_forward    = list_out_forward;
  assign pd_reverse    = list_out_reverse;
  assign pd_pos        = list_out_pos;
  assign pd_strand     = list_out_strand;
  assign pd_carried    = token_carried[token_read];
  assign pd_window_end = token_window_end[token_read];
  assign pd_read_id    = token_read_id[token_read];
  assign pd_window     = token_window[token_read];
  assign pd_begin      = token_begin[token_read];
  assign pd_end        = token_end[token_read];
  assign pd_gen        = token_gen[token_read];

  // Pulse counters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_minimizer <= 1'b0;
      count_hit       <= 1'b0;
      count_miss      <= 1'b0;
      count_dropped   <= 1'b0;
      count_map_error <= 1'b0;
    end else begin
      count_minimizer <= admit;
      count_hit       <= taken && !resolve_replay && hit;
      count_miss      <= taken && !resolve_replay && !hit;
      count_dropped   <= commit_valid && commit_drop;
      count_map_error <= map_take && map_err;
    end
  end

  assign idle = !in_read && settled && (look_count == 4'd0)
             && !capture_valid && !resolve_valid && !commit_valid
             && (miss_oldest == miss_alloc) && (prefetch_held == 4'd0) && !fill_pending && !map_request_valid
             && (slots_used == '0) && (first_count == '0) && !skid_valid && !ireq_valid
             && (token_count == 3'd0) && !list_out_valid;

  // Check invariants

`ifndef SYNTHESIS
  hit_latency_bound : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !latency_check || latency_held <= 16'(LATENCY_BOUND));

  list_taken_at_once : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(pd_valid && pd_kind == KIND_LIST) || pd_ready);

  miss_entries_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !commit_alloc || 4'(miss_alloc - miss_oldest) < 4'(MISS_ENTRIES));

  map_beat_expected : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !map_valid || map_outstanding);

  slot_available : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !slot_load || slot_free_found);

  slots_counted : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    slots_used == (SLOT_BITS + 1)'($countones(slot_valid)));

  firsts_counted : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    first_count == (SLOT_BITS + 1)'($countones(slot_valid & slot_first)));

  look_count_exact : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    look_count == 4'($countones(look_valid)));

  prefetch_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    prefetch_held <= 4'(PREFETCH_LIMIT));

  token_queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !token_push || token_count < 3'(TOKEN_ENTRIES));

  pass_not_empty : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !close_pass || has_lists || (carried && close_window));
`endif

endmodule
