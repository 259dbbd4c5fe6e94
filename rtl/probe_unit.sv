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

  localparam int MISS_ENTRIES  = 8;
  localparam int LIST_ENTRIES  = 4;
  localparam int TOKEN_ENTRIES = 4;
  localparam int LATENCY_BOUND = 8;

  localparam logic [4:0] DEFAULT_K   = 5'd15;
  localparam logic [4:0] DEFAULT_B   = 5'd20;
  localparam logic [8:0] DEFAULT_CAP = 9'd64;

  localparam logic [5:0] INPUTS_FRESH   = 6'(MERGE_FANIN - 2);
  localparam logic [5:0] INPUTS_CARRIED = 6'(MERGE_FANIN - 3);

  // Port slots left for bursts ahead of a new hit, by the stage they start from
  localparam logic [5:0] SLOTS_COMMITTED = 6'(LATENCY_BOUND - 1);
  localparam logic [4:0] SLOTS_COMMIT    = 5'(LATENCY_BOUND - 2);
  localparam logic [4:0] SLOTS_RESOLVE   = 5'(LATENCY_BOUND - 3);
  localparam logic [4:0] SLOTS_CAPTURE   = 5'(LATENCY_BOUND - 4);

  localparam logic [1:0] KIND_LIST = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

  function automatic logic [6:0] rows_for_cap(input logic [8:0] cap);
    return 7'(({1'b0, cap} + 10'd14) >> 3);
  endfunction

  // A list of at most R beats needs at most (R + 14) / 8 bursts
  function automatic logic [3:0] bursts_for_rows(input logic [6:0] rows);
    return 4'(({1'b0, rows} + 8'd14) >> 3);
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

  // Greedy split into bursts of up to 8 beats that stop at every 4 KB page end
  function automatic logic [3:0] burst_count(input logic [6:0] beats, input logic [6:0] position);
    logic       crossing;
    logic [2:0] start;
    logic [2:0] tail;
    logic       extra;
    crossing = {1'b0, beats} > page_room(position);
    start    = position[2:0];
    tail     = beats[2:0] + start;
    extra    = crossing && (start != 3'd0) && (tail != 3'd0) && (tail <= start);
    return beats[6:3] + {3'b0, beats[2:0] != 3'd0} + {3'b0, extra};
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
  logic [3:0]  burst_bound;
  logic [4:0]  burst_bound_triple;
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

  logic        capture_valid;
  logic        capture_replay;
  logic [21:0] capture_bucket;
  logic [15:0] capture_pos;
  logic        capture_strand;
  logic [5:0]  capture_row;
  logic [15:0] capture_stamp;

  logic        resolve_valid;
  logic        resolve_replay;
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
  logic        commit_survive;
  logic        commit_drop;
  logic        commit_miss;
  logic        commit_error;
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

  logic [21:0] miss_bucket [MISS_ENTRIES];
  logic [15:0] miss_pos    [MISS_ENTRIES];
  logic        miss_strand [MISS_ENTRIES];
  logic [5:0]  miss_row    [MISS_ENTRIES];
  logic [49:0] miss_body   [MISS_ENTRIES];
  logic        miss_error  [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] miss_arrived;
  logic [3:0]  miss_alloc;
  logic [3:0]  miss_issue;
  logic [3:0]  miss_answer;
  logic [3:0]  miss_oldest;
  logic        replay_busy;

  logic        map_request_valid;
  logic [33:0] map_request_addr;

  logic [28:0] list_index    [LIST_ENTRIES];
  logic [6:0]  list_beats_q  [LIST_ENTRIES];
  logic [15:0] list_stamp    [LIST_ENTRIES];
  logic        list_measured [LIST_ENTRIES];
  logic        list_aged     [LIST_ENTRIES];
  logic [1:0]  list_read;
  logic [1:0]  list_write;
  logic [2:0]  list_count;

  logic        burst_valid;
  logic [28:0] burst_index;
  logic [6:0]  burst_remaining;
  logic [3:0]  burst_length;
  logic [7:0]  burst_room;
  logic        burst_first;
  logic        burst_measured;
  logic [15:0] burst_stamp;
  logic        burst_aged;
  logic [5:0]  bursts_pending;
  logic [5:0]  budget_room;
  logic        budget_shape;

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
  logic        port_stalled;
  logic        latency_show;
  logic [15:0] latency_value;

  // Decode tokens and limits

  logic token_minimizer;
  logic token_start;
  logic token_end_of_read;
  assign token_minimizer   = mz_kind == 2'd1;
  assign token_start       = mz_kind == 2'd0;
  assign token_end_of_read = mz_kind == 2'd2;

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

  // Admit a lookup only if every burst ahead of it, with W bursts held for each
  // lookup still in the pipeline, leaves the port free for its first burst
  // within the latency bound. The bursts of one list are never split by
  // another list, so this is what keeps a hit behind a long list in bounds.
  // The room left by the pipeline is registered for the coming cycle.
  logic [1:0] stages_busy;
  logic       budget_ok;
  logic       list_space_ok;
  assign stages_busy   = {1'b0, capture_valid} + {1'b0, resolve_valid} + {1'b0, commit_valid};
  assign budget_ok     = budget_shape && !budget_room[5] && (bursts_pending <= budget_room);
  assign list_space_ok = ({1'b0, list_count} + {2'b0, stages_busy} + 4'd1) <= 4'(LIST_ENTRIES);

  logic admit_ok;
  logic admit;
  assign admit_ok = acquired && !pass_full && !unresolved[3] && budget_ok && list_space_ok;
  assign admit    = rst_n && mz_valid && token_minimizer && admit_ok;

  // Close the pass only when nothing is unresolved. The youngest lookup always
  // returns its rows, so a pass without lists can only fill on window hits.
  logic close_pass;
  logic close_window;
  assign close_pass   = mz_valid && token_minimizer && acquired && pass_full && settled && token_space;
  assign close_window = !hits_ok;

  logic content;
  logic end_ok;
  logic end_go;
  logic end_close;
  assign content   = has_lists || carried;
  assign end_ok    = settled && (!content || (acquired && token_space));
  assign end_go    = rst_n && mz_valid && token_end_of_read && end_ok;
  assign end_close = end_go && content;

  logic start_ok;
  logic start_go;
  assign start_ok = token_space && settled;
  assign start_go = rst_n && mz_valid && token_start && start_ok;

  // Take no token while in reset
  always_comb begin
    case (mz_kind)
      2'd0:    mz_ready = rst_n && start_ok;
      2'd1:    mz_ready = rst_n && admit_ok;
      2'd2:    mz_ready = rst_n && end_ok;
      default: mz_ready = rst_n;
    endcase
  end

  logic pass_close;
  logic pass_window_end;
  assign pass_close      = close_pass || end_close;
  assign pass_window_end = end_close || close_window;

  // Switch the configuration

  logic switch_at_start;
  logic switch_idle;
  logic switch_now;
  logic cache_clear;
  assign switch_at_start = start_go && (mz_gen != active_gen);
  assign switch_idle     = lane_idle && !mz_valid && (cfg_gen != active_gen);
  assign switch_now      = switch_at_start || switch_idle;
  assign cache_clear     = switch_now
                        && ((cfg_map_base != active_map_base) || (cfg_b != active_b) || (cfg_k != active_k));

  logic [6:0] pending_rows;
  logic [3:0] pending_bursts;
  assign pending_rows   = rows_for_cap(cfg_cap);
  assign pending_bursts = bursts_for_rows(pending_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_k           <= DEFAULT_K;
      active_b           <= DEFAULT_B;
      active_cap         <= DEFAULT_CAP;
      active_map_base    <= '0;
      active_key_base    <= '0;
      active_gen         <= 1'b0;
      rows_per_list      <= rows_for_cap(DEFAULT_CAP);
      burst_bound        <= bursts_for_rows(rows_for_cap(DEFAULT_CAP));
      burst_bound_triple <= 5'd3 * {1'b0, bursts_for_rows(rows_for_cap(DEFAULT_CAP))};
      row_limit          <= 7'd64 - rows_for_cap(DEFAULT_CAP);
      hit_limit          <= 10'd512 - {1'b0, DEFAULT_CAP};
      bucket_mask        <= mask_for_b(DEFAULT_B);
    end else if (switch_now) begin
      active_k           <= cfg_k;
      active_b           <= cfg_b;
      active_cap         <= cfg_cap;
      active_map_base    <= cfg_map_base;
      active_key_base    <= cfg_key_base;
      active_gen         <= switch_at_start ? mz_gen : cfg_gen;
      rows_per_list      <= pending_rows;
      burst_bound        <= pending_bursts;
      burst_bound_triple <= 5'd3 * {1'b0, pending_bursts};
      row_limit          <= 7'd64 - pending_rows;
      hit_limit          <= 10'd512 - {1'b0, cfg_cap};
      bucket_mask        <= mask_for_b(cfg_b);
    end
  end

  // Drive the cache arrays

  logic        replay_go;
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

  // Lookups take the SRAMs first and a waiting fill uses a cycle without one.
  // A fill in the cycle of a cache clear is lost with its valid bit.
  assign fill_go     = fill_pending && !admit;
  assign way_enable  = {2{admit}} | ({fill_way, !fill_way} & {2{fill_go}});
  assign way_write   = {fill_way, !fill_way} & {2{fill_go}};
  assign way_address = admit ? mz_hash[7:0] : fill_set;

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

  // Start a lookup or replay

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_replay <= 1'b0;
    end else begin
      capture_valid  <= admit || replay_go;
      capture_replay <= replay_go;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      capture_bucket <= mz_hash[21:0] & bucket_mask;
      capture_pos    <= mz_pos;
      capture_strand <= mz_strand;
      capture_row    <= next_row[5:0];
      capture_stamp  <= cycle;
    end else if (replay_go) begin
      capture_bucket <= miss_bucket[oldest_slot];
      capture_pos    <= miss_pos[oldest_slot];
      capture_strand <= miss_strand[oldest_slot];
      capture_row    <= miss_row[oldest_slot];
    end
  end

  // Resolve tags and counts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid  <= 1'b0;
      resolve_replay <= 1'b0;
    end else begin
      resolve_valid  <= capture_valid;
      resolve_replay <= capture_replay;
    end
  end

  // Capture the SRAM words as they leave the macro; a replay brings its own head
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      resolve_bucket    <= capture_bucket;
      resolve_pos       <= capture_pos;
      resolve_strand    <= capture_strand;
      resolve_row       <= capture_row;
      resolve_stamp     <= capture_stamp;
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

  logic [9:0] total0;
  logic [9:0] total1;
  logic [10:0] spare0;
  logic [10:0] spare1;
  logic       drop0;
  logic       drop1;
  logic [6:0] beats0;
  logic [6:0] beats1;
  assign total0 = run_total(resolve_body0[40:32], resolve_body0[49:41]);
  assign total1 = run_total(resolve_body1[40:32], resolve_body1[49:41]);
  assign spare0 = {2'b0, active_cap} - {2'b0, resolve_body0[40:32]} - {2'b0, resolve_body0[49:41]};
  assign spare1 = {2'b0, active_cap} - {2'b0, resolve_body1[40:32]} - {2'b0, resolve_body1[49:41]};
  assign drop0  = (total0 == 10'd0) || spare0[10];
  assign drop1  = (total1 == 10'd0) || spare1[10];
  assign beats0 = list_beats(resolve_body0[2:0], total0);
  assign beats1 = list_beats(resolve_body1[2:0], total1);

  logic resolved;
  logic survive;
  assign resolved = resolve_replay || hit;
  assign survive  = resolved && !(pick_way1 ? drop1 : drop0) && !resolve_error;

  logic fill_load;
  logic hit_update;
  assign fill_load  = resolve_valid && resolve_replay && !resolve_error;
  assign hit_update = resolve_valid && !resolve_replay && hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (fill_load) begin
      fill_pending <= 1'b1;
    end else if (fill_go || cache_clear) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_set  <= resolve_bucket[7:0];
      fill_word <= {resolve_body0, resolve_tag};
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
      commit_valid   <= 1'b0;
      commit_replay  <= 1'b0;
      commit_survive <= 1'b0;
      commit_drop    <= 1'b0;
      commit_miss    <= 1'b0;
      commit_error   <= 1'b0;
      commit_hit     <= 1'b0;
    end else begin
      commit_valid   <= resolve_valid;
      commit_replay  <= resolve_valid && resolve_replay;
      commit_survive <= resolve_valid && survive;
      commit_drop    <= resolve_valid && resolved && !survive;
      commit_miss    <= resolve_valid && !resolved;
      commit_error   <= resolve_valid && resolve_error;
      commit_hit     <= hit_update;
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
  logic [3:0]  commit_bursts;
  logic        commit_youngest;
  assign commit_list     = commit_valid && commit_survive;
  assign commit_resolve  = commit_valid && (commit_survive || commit_drop);
  assign commit_alloc    = commit_valid && commit_miss;
  assign commit_index    = {active_key_base + commit_pointer[31:10], commit_pointer[9:3]};
  assign commit_bursts   = burst_count(commit_beats, commit_pointer[9:3]);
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
      read_id <= mz_read_id;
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

  logic [2:0] alloc_slot;
  logic [2:0] issue_slot;
  logic [2:0] answer_slot;
  logic       map_outstanding;
  logic       map_take;
  logic [1:0] answer_head;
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
      miss_arrived <= '0;
    end else begin
      if (commit_alloc) begin
        miss_arrived[alloc_slot] <= 1'b0;
      end
      if (map_take) begin
        miss_arrived[answer_slot] <= 1'b1;
      end
    end
  end

  // Replay the oldest answered miss through the pipeline, one at a time
  logic replay_ready;
  assign replay_ready = (miss_oldest != miss_alloc) && miss_arrived[oldest_slot]
                     && !replay_busy && !fill_pending;
  assign replay_go    = replay_ready && !admit && budget_ok && list_space_ok;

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
      if (commit_free) begin
        miss_oldest <= miss_oldest + 4'd1;
      end
      if (replay_go) begin
        replay_busy <= 1'b1;
      end else if (commit_free) begin
        replay_busy <= 1'b0;
      end
    end
  end

  // Drive the request port

  logic port_free;
  logic send_key;
  logic send_map;
  assign port_free = !ireq_valid || ireq_ready;
  assign send_key  = port_free && burst_valid;
  assign send_map  = port_free && !burst_valid && map_request_valid;

  // Stage the next map read; key bursts always go ahead of it
  logic map_request_load;
  assign map_request_load = (miss_issue != miss_alloc) && (!map_request_valid || send_map);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_request_valid <= 1'b0;
      miss_issue        <= 4'd0;
    end else if (map_request_load) begin
      map_request_valid <= 1'b1;
      miss_issue        <= miss_issue + 4'd1;
    end else if (send_map) begin
      map_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_request_load) begin
      map_request_addr <= {active_map_base + {9'b0, miss_bucket[issue_slot][21:9]},
                           miss_bucket[issue_slot][8:2], 5'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ireq_valid <= 1'b0;
    end else if (port_free) begin
      ireq_valid <= send_key || send_map;
    end
  end

  always_ff @(posedge clk) begin
    if (send_key) begin
      ireq_addr  <= {burst_index, 5'b0};
      ireq_len   <= 3'(burst_length - 4'd1);
      ireq_array <= 1'b1;
    end else if (send_map) begin
      ireq_addr  <= map_request_addr;
      ireq_len   <= 3'd0;
      ireq_array <= 1'b0;
    end
  end

  // Split key lists into bursts

  logic       burst_last;
  logic       burst_take;
  logic       take_queued;
  logic       take_commit;
  logic       list_push;
  logic       list_pop;
  assign burst_last  = burst_remaining == {3'b0, burst_length};
  assign burst_take  = !burst_valid || (send_key && burst_last);
  assign take_queued = burst_take && (list_count != 3'd0);
  assign take_commit = burst_take && (list_count == 3'd0) && commit_list;
  assign list_push   = commit_list && !take_commit;
  assign list_pop    = take_queued;

  logic [28:0] next_index;
  logic [6:0]  next_beats;
  logic [15:0] next_stamp;
  logic        next_measured;
  logic        next_aged;
  logic [7:0]  next_room;
  always_comb begin
    if (list_count != 3'd0) begin
      next_index    = list_index[list_read];
      next_beats    = list_beats_q[list_read];
      next_stamp    = list_stamp[list_read];
      next_measured = list_measured[list_read];
      next_aged     = list_aged[list_read];
    end else begin
      next_index    = commit_index;
      next_beats    = commit_beats;
      next_stamp    = commit_stamp;
      next_measured = !commit_replay;
      next_aged     = 1'b0;
    end
  end
  assign next_room = page_room(next_index[6:0]);

  logic [6:0] advance_remaining;
  logic [7:0] advance_room;
  assign advance_remaining = burst_remaining - {3'b0, burst_length};
  assign advance_room      = (burst_room == {4'b0, burst_length}) ? 8'd128 : burst_room - {4'b0, burst_length};

  // A measured entry saturates its latency once 65534 cycles have gone by
  logic [15:0] stamp_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (burst_take) begin
      burst_valid <= (list_count != 3'd0) || commit_list;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_take) begin
      burst_index     <= next_index;
      burst_remaining <= next_beats;
      burst_length    <= burst_limit(next_beats, next_room);
      burst_room      <= next_room;
      burst_first     <= 1'b1;
      burst_measured  <= next_measured;
      burst_stamp     <= next_stamp;
      burst_aged      <= next_aged || (next_stamp == stamp_limit);
    end else begin
      if (send_key) begin
        burst_index     <= burst_index + {25'b0, burst_length};
        burst_remaining <= advance_remaining;
        burst_length    <= burst_limit(advance_remaining, advance_room);
        burst_room      <= advance_room;
        burst_first     <= 1'b0;
      end
      burst_aged <= burst_aged || (burst_stamp == stamp_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_read  <= 2'd0;
      list_write <= 2'd0;
      list_count <= 3'd0;
    end else begin
      if (list_push) begin
        list_write <= list_write + 2'd1;
      end
      if (list_pop) begin
        list_read <= list_read + 2'd1;
      end
      list_count <= list_count + {2'b0, list_push} - {2'b0, list_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (list_push && list_write == 2'(i)) begin
        list_index[i]    <= commit_index;
        list_beats_q[i]  <= commit_beats;
        list_stamp[i]    <= commit_stamp;
        list_measured[i] <= !commit_replay;
        list_aged[i]     <= 1'b0;
      end else begin
        list_aged[i] <= list_aged[i] || (list_stamp[i] == stamp_limit);
      end
    end
  end

  logic [5:0] pending_added;
  assign pending_added = bursts_pending + (commit_list ? {2'b0, commit_bursts} : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_pending <= 6'd0;
    end else begin
      bursts_pending <= send_key ? pending_added - 6'd1 : pending_added;
    end
  end

  // Work out next cycle's room both ways; whether a lookup enters comes late
  logic       stage_entering;
  logic [4:0] bound_times [4];
  logic [1:0] later_busy;
  logic [4:0] held_stay;
  logic [4:0] held_enter;
  logic [4:0] early_stay;
  logic [4:0] early_enter;
  logic       shape_stay;
  logic       shape_enter;
  assign stage_entering = admit || replay_go;
  assign bound_times[0] = 5'd0;
  assign bound_times[1] = {1'b0, burst_bound};
  assign bound_times[2] = {burst_bound, 1'b0};
  assign bound_times[3] = burst_bound_triple;
  assign later_busy     = {1'b0, capture_valid} + {1'b0, resolve_valid};
  assign held_stay      = bound_times[later_busy];
  assign held_enter     = bound_times[later_busy + 2'd1];
  assign early_stay     = bound_times[{1'b0, capture_valid}];
  assign early_enter    = bound_times[{1'b0, capture_valid} + 2'd1];
  assign shape_stay     = (held_stay <= SLOTS_COMMIT) && (early_stay <= SLOTS_RESOLVE);
  assign shape_enter    = (held_enter <= SLOTS_COMMIT) && (early_enter <= SLOTS_RESOLVE)
                       && ({1'b0, burst_bound} <= SLOTS_CAPTURE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_room  <= SLOTS_COMMITTED;
      budget_shape <= 1'b1;
    end else begin
      budget_room  <= SLOTS_COMMITTED - {1'b0, stage_entering ? held_enter : held_stay};
      budget_shape <= stage_entering ? shape_enter : shape_stay;
    end
  end

  // Measure hit latency

  // Count only cycles in which the request port is not stalled
  assign port_stalled = ireq_valid && !ireq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle        <= 16'd0;
      stamp_limit  <= 16'd2;
      latency_show <= 1'b0;
      max_latency  <= 16'd0;
    end else begin
      if (!port_stalled) begin
        cycle       <= cycle + 16'd1;
        stamp_limit <= stamp_limit + 16'd1;
      end
      latency_show <= send_key && burst_first && burst_measured;
      if (latency_show && latency_value > max_latency) begin
        max_latency <= latency_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_key && burst_first) begin
      latency_value <= burst_aged ? 16'hFFFF : cycle + 16'd1 - burst_stamp;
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
        token_read_id[i]    <= start_go ? mz_read_id : read_id;
        token_window[i]     <= window_number;
        token_begin[i]      <= window_begin;
        token_end[i]        <= window_last;
        token_gen[i]        <= mz_gen;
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
      count_hit       <= resolve_valid && !resolve_replay && hit;
      count_miss      <= resolve_valid && !resolve_replay && !hit;
      count_dropped   <= commit_valid && commit_drop;
      count_map_error <= commit_valid && commit_error;
    end
  end

  assign idle = !in_read && settled
             && !capture_valid && !resolve_valid && !commit_valid
             && (miss_oldest == miss_alloc) && !fill_pending && !map_request_valid
             && !burst_valid && (list_count == 3'd0) && !ireq_valid
             && (token_count == 3'd0) && !list_out_valid;

  // Check invariants

`ifndef SYNTHESIS
  hit_latency_bound : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    latency_show |-> latency_value <= 16'(LATENCY_BOUND));

  list_taken_at_once : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    pd_valid && pd_kind == KIND_LIST |-> pd_ready);

  miss_entries_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    commit_alloc |-> 4'(miss_alloc - miss_oldest) < 4'(MISS_ENTRIES));

  map_beat_expected : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    map_valid |-> map_outstanding);

  list_queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    list_push |-> list_count < 3'(LIST_ENTRIES) || list_pop);

  token_queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    token_push |-> token_count < 3'(TOKEN_ENTRIES));

  burst_count_exact : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !burst_valid && list_count == 3'd0 |-> bursts_pending == 6'd0);

  burst_count_positive : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    send_key |-> bursts_pending != 6'd0);

  pass_not_empty : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    close_pass |-> has_lists || (carried && close_window));

  no_spare_kind : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    mz_valid |-> mz_kind != 2'd3);
`endif

endmodule
