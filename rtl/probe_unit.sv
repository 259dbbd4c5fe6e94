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
  output logic         count_capped,
  output logic         count_map_error,
  output logic [15:0]  max_latency
);

  localparam int QUEUE_ENTRIES = 16;
  localparam int MISS_ENTRIES  = 8;
  localparam int LIST_ENTRIES  = 4;
  localparam int LATENCY_BOUND = 8;

  // A list is accepted only while at most this many requests wait ahead of
  // its first burst, which keeps that burst within the latency bound.
  localparam logic [4:0] BURSTS_AHEAD = 5'd4;

  localparam logic [4:0] DEFAULT_K   = 5'd15;
  localparam logic [4:0] DEFAULT_B   = 5'd20;
  localparam logic [8:0] DEFAULT_CAP = 9'd64;

  localparam int INPUT_BITS = $clog2(MERGE_FANIN + 1);
  localparam logic [INPUT_BITS-1:0] INPUTS_FRESH   = INPUT_BITS'(MERGE_FANIN);
  localparam logic [INPUT_BITS-1:0] INPUTS_CARRIED = INPUT_BITS'(MERGE_FANIN - 1);

  localparam logic [1:0] KIND_START     = 2'd0;
  localparam logic [1:0] KIND_MINIMIZER = 2'd1;
  localparam logic [1:0] KIND_END       = 2'd2;

  localparam logic [1:0] KIND_LIST = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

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

  function automatic logic [8:0] saturate_count(input logic [15:0] count);
    return (count[15:9] != 7'd0) ? 9'd511 : count[8:0];
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] hash_upper;
  // verilator lint_on UNUSEDSIGNAL
  assign hash_upper = mz_hash[41:22];

  // Declare lookup state

  logic [4:0]  active_k;
  logic [4:0]  active_b;
  logic [8:0]  active_cap;
  logic [21:0] active_map_base;
  logic [21:0] active_key_base;
  logic        active_gen;
  logic [21:0] bucket_mask;

  logic        tag_valid;
  logic [1:0]  tag_kind;
  logic [15:0] tag_ident;
  logic        tag_flag;
  logic [21:0] tag_bucket;

  logic [255:0] way_valid0;
  logic [255:0] way_valid1;
  logic [255:0] replace_way;
  logic         fill_pending;
  logic [7:0]   fill_set;
  logic [63:0]  fill_word;

  logic [21:0] miss_bucket [MISS_ENTRIES];
  logic [3:0]  miss_slot   [MISS_ENTRIES];
  logic [49:0] miss_body   [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] miss_error;
  logic [MISS_ENTRIES-1:0] miss_clean;
  logic [MISS_ENTRIES-1:0] miss_gen;
  logic [3:0]  miss_alloc;
  logic [3:0]  miss_issue;
  logic [3:0]  miss_answer;
  logic [3:0]  miss_retire;
  logic [3:0]  miss_count;

  logic        map_request_valid;
  logic [33:0] map_request_addr;

  // Declare head queue state

  logic [1:0]  queue_kind     [QUEUE_ENTRIES];
  logic [15:0] queue_ident    [QUEUE_ENTRIES];
  logic        queue_flag     [QUEUE_ENTRIES];
  logic        queue_measured [QUEUE_ENTRIES];
  logic [15:0] queue_stamp    [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] queue_saturated;
  logic [QUEUE_ENTRIES-1:0] queue_aged;
  logic        queue_error    [QUEUE_ENTRIES];
  logic [31:0] queue_pointer  [QUEUE_ENTRIES];
  logic [8:0]  queue_forward  [QUEUE_ENTRIES];
  logic [8:0]  queue_reverse  [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] queue_known;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;

  logic        head_valid;
  logic [1:0]  head_kind;
  logic [15:0] head_ident;
  logic        head_flag;
  logic        head_measured;
  logic [15:0] head_stamp;
  logic        head_saturated;
  logic        head_aged;
  logic        head_drop;
  logic [28:0] head_index;
  logic [2:0]  head_offset;
  logic [8:0]  head_forward;
  logic [8:0]  head_reverse;
  logic [9:0]  head_total;
  logic [6:0]  head_rows;

  // Declare acceptance state

  logic [8:0]  accept_cap;
  logic [21:0] key_base;
  logic        half;
  logic        acquired;
  logic        carried;
  logic        has_lists;
  logic [6:0]  row_next;
  logic [6:0]  rows_left;
  logic [INPUT_BITS-1:0] inputs_left;
  logic [9:0]  window_hits;
  logic [7:0]  window_number;
  logic [15:0] window_begin;
  logic [15:0] window_last;
  logic [15:0] read_id;
  logic        in_read;
  logic [1:0]  end_pending;
  logic [1:0]  release_wait;

  logic [28:0] list_index    [LIST_ENTRIES];
  logic [6:0]  list_beats    [LIST_ENTRIES];
  logic [3:0]  list_length   [LIST_ENTRIES];
  logic [15:0] list_stamp    [LIST_ENTRIES];
  logic        list_measured [LIST_ENTRIES];
  logic [LIST_ENTRIES-1:0] list_saturated;
  logic [LIST_ENTRIES-1:0] list_aged;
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
  logic        burst_saturated;
  logic        burst_aged;
  logic [4:0]  bursts_pending;

  logic        skid_valid;
  logic [33:0] skid_addr;
  logic [2:0]  skid_len;
  logic        skid_array;
  logic        skid_first;
  logic        skid_measured;
  logic [15:0] skid_stamp;
  logic        skid_saturated;
  logic        skid_aged;

  logic [15:0] cycle;
  logic [15:0] saturation_stamp;
  logic        latency_show;
  logic        latency_measured;
  logic [15:0] latency_value;

  // Take minimizer tokens

  logic token_start;
  logic token_minimizer;
  logic token_end;
  assign token_start     = mz_kind == KIND_START;
  assign token_minimizer = mz_kind == KIND_MINIMIZER;
  assign token_end       = mz_kind == KIND_END;

  // Count the lookup in the tag stage against the queue and the miss-status
  // entries, because it is written one cycle after its handshake.
  logic queue_room;
  logic miss_room;
  logic switch_blocked;
  assign queue_room     = ({1'b0, queue_count} + {5'b0, tag_valid}) < 6'(QUEUE_ENTRIES);
  assign miss_room      = ({1'b0, miss_count} + {4'b0, tag_valid && tag_kind == KIND_MINIMIZER})
                        < 5'(MISS_ENTRIES);
  // A new generation waits until every older lookup has its miss-status entry
  // and every map read its address, so that the switch changes neither.
  assign switch_blocked = tag_valid || (miss_issue != miss_alloc);

  always_comb begin
    case (mz_kind)
      KIND_START:     mz_ready = rst_n && queue_room && !((mz_gen != active_gen) && switch_blocked);
      KIND_MINIMIZER: mz_ready = rst_n && queue_room && miss_room;
      KIND_END:       mz_ready = rst_n && queue_room;
      default:        mz_ready = rst_n;
    endcase
  end

  logic take;
  logic lookup_go;
  logic start_go;
  assign take      = mz_valid && mz_ready;
  assign lookup_go = take && token_minimizer;
  assign start_go  = take && token_start;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_k        <= DEFAULT_K;
      active_b        <= DEFAULT_B;
      active_cap      <= DEFAULT_CAP;
      active_map_base <= '0;
      active_key_base <= '0;
      active_gen      <= 1'b0;
      bucket_mask     <= mask_for_b(DEFAULT_B);
    end else if (switch_now) begin
      active_k        <= cfg_k;
      active_b        <= cfg_b;
      active_cap      <= cfg_cap;
      active_map_base <= cfg_map_base;
      active_key_base <= cfg_key_base;
      active_gen      <= switch_at_start ? mz_gen : cfg_gen;
      bucket_mask     <= mask_for_b(cfg_b);
    end
  end

  // Drive the cache arrays

  logic        fill_go;
  logic        fill_way;
  logic [1:0]  way_enable;
  logic [1:0]  way_write;
  logic [7:0]  way_address;
  logic [63:0] way_data0;
  logic [63:0] way_data1;

  // Fill way 0 if invalid, then way 1, then the way the replacement bit names
  assign fill_way = way_valid0[fill_set] && (!way_valid1[fill_set] || replace_way[fill_set]);

  // Lookups take the arrays first and a waiting fill uses a cycle without one.
  // A fill in the cycle of a cache clear is lost with its valid bit.
  assign fill_go     = fill_pending && !lookup_go;
  assign way_enable  = {2{lookup_go}} | ({fill_way, !fill_way} & {2{fill_go}});
  assign way_write   = {fill_way, !fill_way} & {2{fill_go}};
  assign way_address = lookup_go ? mz_hash[7:0] : fill_set;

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

  // Register the token for the tag stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= take && (token_start || token_minimizer || token_end);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tag_kind   <= mz_kind;
      tag_ident  <= token_start ? mz_read_id : mz_pos;
      tag_flag   <= token_start ? mz_gen : mz_strand;
      tag_bucket <= mz_hash[21:0] & bucket_mask;
    end
  end

  // Compare tags as the words leave the arrays

  logic        tag_minimizer;
  logic [7:0]  tag_set;
  logic        match0;
  logic        match1;
  logic        hit;
  logic        pick_way1;
  logic [49:0] hit_body;
  logic        lookup_hit;
  logic        lookup_miss;
  assign tag_minimizer = tag_valid && (tag_kind == KIND_MINIMIZER);
  assign tag_set       = tag_bucket[7:0];
  assign match0        = way_valid0[tag_set] && (way_data0[13:0] == tag_bucket[21:8]);
  assign match1        = way_valid1[tag_set] && (way_data1[13:0] == tag_bucket[21:8]);
  assign hit           = match0 || match1;
  assign pick_way1     = !match0;
  assign hit_body      = pick_way1 ? way_data1[63:14] : way_data0[63:14];
  assign lookup_hit    = tag_minimizer && hit;
  assign lookup_miss   = tag_minimizer && !hit;

  // Point the set's victim at the other way after every hit and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= '0;
    end else begin
      if (lookup_hit) begin
        replace_way[tag_set] <= !pick_way1;
      end
      if (fill_go) begin
        replace_way[fill_set] <= !fill_way;
      end
    end
  end

  // Track miss-status entries

  logic [2:0]  alloc_slot;
  logic [2:0]  issue_slot;
  logic [2:0]  answer_slot;
  logic [2:0]  retire_slot;
  logic        map_take;
  logic [63:0] answer_word;
  logic [49:0] answer_body;
  logic        retire_ready;
  logic        retire_go;
  logic        fill_wanted;
  logic        fill_load;
  assign alloc_slot   = miss_alloc[2:0];
  assign issue_slot   = miss_issue[2:0];
  assign answer_slot  = miss_answer[2:0];
  assign retire_slot  = miss_retire[2:0];
  assign map_take     = map_valid && (miss_answer != miss_issue);
  assign answer_word  = map_data[64 * miss_bucket[answer_slot][1:0] +: 64];
  assign answer_body  = {saturate_count(answer_word[63:48]), saturate_count(answer_word[47:32]),
                         answer_word[31:0]};
  assign retire_ready = miss_retire != miss_answer;
  assign retire_go    = retire_ready && (!fill_pending || fill_go);
  // Fill only if neither a clear nor a new generation came since the lookup
  assign fill_wanted  = !miss_error[retire_slot] && miss_clean[retire_slot]
                     && (miss_gen[retire_slot] == active_gen);
  assign fill_load    = retire_go && fill_wanted && !cache_clear;

  always_ff @(posedge clk) begin
    if (lookup_miss) begin
      miss_bucket[alloc_slot] <= tag_bucket;
      miss_slot[alloc_slot]   <= queue_write;
      miss_gen[alloc_slot]    <= active_gen;
    end
    if (map_take) begin
      miss_body[answer_slot]  <= answer_body;
      miss_error[answer_slot] <= map_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cache_clear) begin
      miss_clean <= '0;
    end else if (lookup_miss) begin
      miss_clean[alloc_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_alloc  <= 4'd0;
      miss_answer <= 4'd0;
      miss_retire <= 4'd0;
      miss_count  <= 4'd0;
    end else begin
      if (lookup_miss) begin
        miss_alloc <= miss_alloc + 4'd1;
      end
      if (map_take) begin
        miss_answer <= miss_answer + 4'd1;
      end
      if (retire_go) begin
        miss_retire <= miss_retire + 4'd1;
      end
      miss_count <= miss_count + {3'b0, lookup_miss} - {3'b0, retire_go};
    end
  end

  // Stage fills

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
      fill_set  <= miss_bucket[retire_slot][7:0];
      fill_word <= {miss_body[retire_slot], miss_bucket[retire_slot][21:8]};
    end
  end

  // Write the head queue

  logic queue_push;
  logic queue_pop;
  logic start_entry;
  assign queue_push  = tag_valid;
  assign start_entry = tag_kind == KIND_START;

  logic [QUEUE_ENTRIES-1:0] push_here;
  logic [QUEUE_ENTRIES-1:0] answer_here;
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      push_here[i]   = queue_push && (queue_write == 4'(i));
      answer_here[i] = map_take && (miss_slot[answer_slot] == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (push_here[i]) begin
        queue_kind[i]     <= tag_kind;
        queue_ident[i]    <= tag_ident;
        queue_flag[i]     <= tag_flag;
        queue_measured[i] <= lookup_hit;
        // The lookup's handshake was one cycle before this push
        queue_stamp[i]    <= cycle;
      end
    end
  end

  // Mark entries whose latency has reached 65535
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_aged[i] = queue_saturated[i] || (queue_stamp[i] == saturation_stamp);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_saturated[i] <= !push_here[i] && queue_aged[i];
    end
  end

  // A free entry counts as known, so the known bit alone tells a push from a
  // map answer and the head fields need no select from the write pointers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (push_here[i] || answer_here[i]) begin
        if (queue_known[i]) begin
          queue_error[i]   <= 1'b0;
          queue_pointer[i] <= start_entry ? {10'b0, active_key_base} : hit_body[31:0];
          queue_forward[i] <= start_entry ? active_cap : hit_body[40:32];
          queue_reverse[i] <= hit_body[49:41];
        end else begin
          queue_error[i]   <= map_err;
          queue_pointer[i] <= answer_body[31:0];
          queue_forward[i] <= answer_body[40:32];
          queue_reverse[i] <= answer_body[49:41];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_known <= '1;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (push_here[i]) begin
          queue_known[i] <= !lookup_miss;
        end else if (answer_here[i]) begin
          queue_known[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + {4'b0, queue_push} - {4'b0, queue_pop};
    end
  end

  // Load the oldest entry, once its head is known, into the head register

  // The drop rule and the key address are formed here with the cap and key
  // base of the read. No entry loads in the cycle that a read start leaves, so
  // both are already that read's own.
  logic        head_take;
  logic [8:0]  next_forward;
  logic [8:0]  next_reverse;
  logic [9:0]  next_total;
  logic        next_drop;
  // Only the sign of the spare is used, and rows only matter for a list
  // within the cap, which needs at most 64
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0] next_spare;
  logic [10:0] next_span;
  // verilator lint_on UNUSEDSIGNAL
  assign queue_pop    = (queue_count != 5'd0) && queue_known[queue_read]
                     && (!head_valid || (head_take && head_kind != KIND_START));
  assign next_forward = queue_forward[queue_read];
  assign next_reverse = queue_reverse[queue_read];
  assign next_total   = {1'b0, next_forward} + {1'b0, next_reverse};
  assign next_spare   = {2'b0, accept_cap} - {2'b0, next_forward} - {2'b0, next_reverse};
  assign next_drop    = queue_error[queue_read] || ((next_forward == 9'd0) && (next_reverse == 9'd0))
                     || next_spare[10];
  assign next_span    = {8'b0, queue_pointer[queue_read][2:0]} + {1'b0, next_total} + 11'd7;

  // Form the key beat address here, and keep a read start's key base as it is
  logic [31:0] next_pointer;
  logic [28:0] next_index_raw;
  assign next_pointer   = queue_pointer[queue_read];
  assign next_index_raw = (queue_kind[queue_read] == KIND_START) ? next_pointer[28:0]
                        : {key_base + next_pointer[31:10], next_pointer[9:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (queue_pop) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_kind     <= queue_kind[queue_read];
      head_ident    <= queue_ident[queue_read];
      head_flag     <= queue_flag[queue_read];
      head_measured <= queue_measured[queue_read];
      head_stamp    <= queue_stamp[queue_read];
      head_drop     <= next_drop;
      head_index    <= next_index_raw;
      head_offset   <= queue_pointer[queue_read][2:0];
      head_forward  <= next_forward;
      head_reverse  <= next_reverse;
      head_total    <= next_total;
      head_rows     <= next_span[9:3];
    end
  end

  // Carry the saturation mark into the head register
  assign head_aged = head_saturated || (head_stamp == saturation_stamp);

  always_ff @(posedge clk) begin
    head_saturated <= queue_pop ? queue_aged[queue_read] : head_aged;
  end

  // Decide on the head entry

  logic head_start;
  logic head_minimizer;
  logic head_end;
  logic pd_free;
  logic fits;
  logic room_ahead;
  assign head_start     = head_valid && (head_kind == KIND_START);
  assign head_minimizer = head_valid && (head_kind == KIND_MINIMIZER);
  assign head_end       = head_valid && (head_kind == KIND_END);
  assign pd_free        = !pd_valid || pd_ready;
  assign fits           = (head_rows <= rows_left) && (inputs_left[INPUT_BITS-1:1] != '0);
  assign room_ahead     = (bursts_pending + {4'b0, ireq_valid} + {4'b0, skid_valid}) <= BURSTS_AHEAD;

  // Close the window before a list that would take it past 512 hits
  logic [9:0] hits_after;
  logic       window_over;
  assign hits_after  = window_hits + head_total;
  assign window_over = hits_after > 10'd512;

  logic window_close;
  logic drop_go;
  logic rows_close;
  logic accept;
  logic start_take;
  logic end_take;
  logic end_close;
  assign window_close = head_minimizer && !head_drop && window_over && pd_free;
  assign drop_go      = head_minimizer && head_drop;
  assign rows_close   = head_minimizer && !head_drop && !window_over && !fits && pd_free;
  assign accept       = head_minimizer && !head_drop && !window_over && fits && acquired && room_ahead && pd_free;
  assign start_take   = head_start && pd_free;
  assign end_close    = head_end && has_lists && pd_free;
  assign end_take     = head_end && (!has_lists || pd_free);
  assign head_take    = start_take || end_take || drop_go || accept;

  logic pass_close;
  logic pass_window_end;
  assign pass_close      = window_close || rows_close || end_close;
  assign pass_window_end = window_close || end_close;

  // Keep pass and window counts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half          <= 1'b0;
      carried       <= 1'b0;
      has_lists     <= 1'b0;
      row_next      <= 7'd0;
      rows_left     <= 7'd64;
      inputs_left   <= INPUTS_FRESH;
      window_hits   <= 10'd0;
      window_number <= 8'd0;
      in_read       <= 1'b0;
    end else begin
      if (pass_close) begin
        half        <= !half;
        carried     <= !pass_window_end;
        has_lists   <= 1'b0;
        row_next    <= 7'd0;
        rows_left   <= 7'd64;
        inputs_left <= pass_window_end ? INPUTS_FRESH : INPUTS_CARRIED;
        if (pass_window_end) begin
          window_hits   <= 10'd0;
          window_number <= window_number + 8'd1;
        end
      end else if (accept) begin
        has_lists   <= 1'b1;
        row_next    <= row_next + head_rows;
        rows_left   <= rows_left - head_rows;
        inputs_left <= inputs_left - INPUT_BITS'(2);
        window_hits <= hits_after;
      end
      if (start_take) begin
        window_number <= 8'd0;
        in_read       <= 1'b1;
      end
      if (end_take) begin
        in_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      read_id    <= head_ident;
      accept_cap <= head_forward;
      key_base   <= head_index[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (window_hits == 10'd0) begin
        window_begin <= head_ident;
      end
      window_last <= head_ident;
    end
  end

  // Claim the next half once the hit buffer has seen the last pass end for it

  logic pass_taken;
  assign pass_taken = pd_valid && pd_ready && (pd_kind == KIND_PASS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquired <= 1'b0;
    end else if (pass_close) begin
      acquired <= 1'b0;
    end else if (!acquired && half_free[half] && !end_pending[half] && release_wait == 2'd0) begin
      acquired <= 1'b1;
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
        end else if (pass_taken && pd_half == 1'(h)) begin
          end_pending[h] <= 1'b0;
        end
      end
      if (pass_taken) begin
        release_wait <= 2'd2;
      end else if (release_wait != 2'd0) begin
        release_wait <= release_wait - 2'd1;
      end
    end
  end

  // Send descriptors

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
    end else if (start_take || pass_close || accept) begin
      pd_valid <= 1'b1;
    end else if (pd_ready) begin
      pd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pd_kind    <= KIND_LIST;
      pd_half    <= half;
      pd_row     <= row_next[5:0];
      pd_offset  <= head_offset;
      pd_forward <= head_forward;
      pd_reverse <= head_reverse;
      pd_pos     <= head_ident;
      pd_strand  <= head_flag;
    end else if (pass_close) begin
      pd_kind       <= KIND_PASS;
      pd_half       <= half;
      pd_carried    <= carried;
      pd_window_end <= pass_window_end;
      pd_read_id    <= read_id;
      pd_window     <= window_number;
      pd_begin      <= window_begin;
      pd_end        <= window_last;
    end else if (start_take) begin
      pd_kind    <= KIND_MARK;
      pd_read_id <= head_ident;
      pd_gen     <= head_flag;
    end
  end

  // Queue accepted lists for their bursts

  logic [28:0] accept_index;
  logic [3:0]  accept_bursts;
  logic [3:0]  accept_length;
  assign accept_index  = head_index;
  assign accept_bursts = burst_count(head_rows, head_index[6:0]);
  assign accept_length = burst_limit(head_rows, page_room(head_index[6:0]));

  logic key_push;
  logic burst_last;
  logic burst_take;
  logic take_queued;
  logic take_accept;
  logic list_push;
  assign burst_last  = burst_remaining == {3'b0, burst_length};
  assign burst_take  = !burst_valid || (key_push && burst_last);
  assign take_queued = burst_take && (list_count != 3'd0);
  assign take_accept = burst_take && (list_count == 3'd0) && accept;
  assign list_push   = accept && !take_accept;

  // The first burst length is worked out at acceptance and kept with the list
  logic [28:0] next_index;
  logic [6:0]  next_beats;
  logic [3:0]  next_length;
  logic [15:0] next_stamp;
  logic        next_aged;
  logic        next_measured;
  logic [7:0]  next_room;
  always_comb begin
    if (list_count != 3'd0) begin
      next_index    = list_index[list_read];
      next_beats    = list_beats[list_read];
      next_length   = list_length[list_read];
      next_stamp    = list_stamp[list_read];
      next_aged     = list_aged[list_read];
      next_measured = list_measured[list_read];
    end else begin
      next_index    = accept_index;
      next_beats    = head_rows;
      next_length   = accept_length;
      next_stamp    = head_stamp;
      next_aged     = head_aged;
      next_measured = head_measured;
    end
  end
  assign next_room = page_room(next_index[6:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_read  <= 2'd0;
      list_write <= 2'd0;
      list_count <= 3'd0;
    end else begin
      if (list_push) begin
        list_write <= list_write + 2'd1;
      end
      if (take_queued) begin
        list_read <= list_read + 2'd1;
      end
      list_count <= list_count + {2'b0, list_push} - {2'b0, take_queued};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (list_push && list_write == 2'(i)) begin
        list_index[i]    <= accept_index;
        list_beats[i]    <= head_rows;
        list_length[i]   <= accept_length;
        list_stamp[i]    <= head_stamp;
        list_measured[i] <= head_measured;
      end
    end
  end

  // Keep each list's saturation mark
  always_comb begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_aged[i] = list_saturated[i] || (list_stamp[i] == saturation_stamp);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_saturated[i] <= (list_push && list_write == 2'(i)) ? head_aged : list_aged[i];
    end
  end

  // Split lists into bursts

  logic [6:0] advance_remaining;
  logic [7:0] advance_room;
  assign advance_remaining = burst_remaining - {3'b0, burst_length};
  assign advance_room      = (burst_room == {4'b0, burst_length}) ? 8'd128 : burst_room - {4'b0, burst_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (burst_take) begin
      burst_valid <= (list_count != 3'd0) || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_take) begin
      burst_index     <= next_index;
      burst_remaining <= next_beats;
      burst_length    <= next_length;
      burst_room      <= next_room;
      burst_first     <= 1'b1;
      burst_measured  <= next_measured;
      burst_stamp     <= next_stamp;
    end else if (key_push) begin
      burst_index     <= burst_index + {25'b0, burst_length};
      burst_remaining <= advance_remaining;
      burst_length    <= burst_limit(advance_remaining, advance_room);
      burst_room      <= advance_room;
      burst_first     <= 1'b0;
    end
  end

  // Keep the burst's saturation mark
  assign burst_aged = burst_saturated || (burst_stamp == saturation_stamp);

  always_ff @(posedge clk) begin
    burst_saturated <= burst_take ? next_aged : burst_aged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_pending <= 5'd0;
    end else begin
      bursts_pending <= bursts_pending + (accept ? {1'b0, accept_bursts} : 5'd0) - {4'b0, key_push};
    end
  end

  // Stage the next map read

  logic map_push;
  logic map_request_load;
  assign map_request_load = (miss_issue != miss_alloc) && (!map_request_valid || map_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_request_valid <= 1'b0;
      miss_issue        <= 4'd0;
    end else if (map_request_load) begin
      map_request_valid <= 1'b1;
      miss_issue        <= miss_issue + 4'd1;
    end else if (map_push) begin
      map_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_request_load) begin
      map_request_addr <= {active_map_base + {9'b0, miss_bucket[issue_slot][21:9]},
                           miss_bucket[issue_slot][8:2], 5'b0};
    end
  end

  // Drive the request port

  // Key bursts go first and map reads take the cycles between them. Pushes
  // depend only on the skid register, so ireq_ready reaches no more than the
  // port registers' enables.
  logic        push;
  logic [33:0] push_addr;
  logic [2:0]  push_len;
  logic        push_first;
  logic        port_load;
  assign key_push   = burst_valid && !skid_valid;
  assign map_push   = !burst_valid && map_request_valid && !skid_valid;
  assign push       = key_push || map_push;
  assign push_addr  = key_push ? {burst_index, 5'b0} : map_request_addr;
  assign push_len   = key_push ? 3'(burst_length - 4'd1) : 3'd0;
  assign push_first = key_push && burst_first;
  assign port_load  = !ireq_valid || ireq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ireq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        ireq_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid ? !port_load : (push && !port_load);
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && (skid_valid || push)) begin
      ireq_addr  <= skid_valid ? skid_addr : push_addr;
      ireq_len   <= skid_valid ? skid_len : push_len;
      ireq_array <= skid_valid ? skid_array : key_push;
    end
  end

  // Load the skid register on every push; it only counts when the port holds
  always_ff @(posedge clk) begin
    if (push) begin
      skid_addr     <= push_addr;
      skid_len      <= push_len;
      skid_array    <= key_push;
      skid_first    <= push_first;
      skid_measured <= burst_measured;
      skid_stamp    <= burst_stamp;
    end
  end

  // Keep the skid register's saturation mark
  assign skid_aged = skid_saturated || (skid_stamp == saturation_stamp);

  always_ff @(posedge clk) begin
    skid_saturated <= push ? burst_aged : skid_aged;
  end

  // Measure the latency of each cache hit's list, from the cycle in which the probe
  // looked its minimizer up to the first cycle in which its first request is offered.
  // Every cycle counts, and the stamp is taken one cycle after the lookup.

  // An entry whose stamp equals cycle + 3 has a latency of exactly 65535 in this cycle.
  // Each stage keeps that as a sticky flag with the stamp, so that a longer wait reads
  // 65535 instead of wrapping with the 16-bit cycle count.
  assign saturation_stamp = cycle + 16'd3;

  logic        first_shown;
  logic [15:0] first_stamp;
  logic        first_aged;
  logic        first_measured;
  assign first_shown    = port_load && (skid_valid ? skid_first : push_first);
  assign first_stamp    = skid_valid ? skid_stamp : burst_stamp;
  assign first_aged     = skid_valid ? skid_aged : burst_aged;
  assign first_measured = skid_valid ? skid_measured : burst_measured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle        <= 16'd0;
      latency_show <= 1'b0;
      max_latency  <= 16'd0;
    end else begin
      cycle        <= cycle + 16'd1;
      latency_show <= first_shown;
      if (latency_show && latency_measured && latency_value > max_latency) begin
        max_latency <= latency_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_shown) begin
      latency_value    <= first_aged ? 16'hFFFF : cycle + 16'd2 - first_stamp;
      latency_measured <= first_measured;
    end
  end

  // Pulse counters

  // Tell a capped minimizer from the other drops
  // A dropped minimizer leaves the head in the cycle after it was loaded, so the error flag
  // of its queue entry, sampled at that load, is still held here. Dropped with neither a
  // map error nor a total count of zero, its total is above the cap.
  logic slot_error;
  logic capped_go;

  always_ff @(posedge clk) begin
    slot_error <= queue_error[queue_read];
  end

  assign capped_go = drop_go && !slot_error && (head_total != 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_minimizer <= 1'b0;
      count_hit       <= 1'b0;
      count_miss      <= 1'b0;
      count_dropped   <= 1'b0;
      count_capped    <= 1'b0;
      count_map_error <= 1'b0;
    end else begin
      count_minimizer <= lookup_go;
      count_hit       <= lookup_hit;
      count_miss      <= lookup_miss;
      count_dropped   <= drop_go;
      count_capped    <= capped_go;
      count_map_error <= map_take && map_err;
    end
  end

  assign idle = !in_read && !tag_valid && (queue_count == 5'd0) && !head_valid
             && (miss_count == 4'd0) && !fill_pending && !map_request_valid
             && !burst_valid && (list_count == 3'd0) && !ireq_valid && !pd_valid;

  // Check invariants

`ifndef SYNTHESIS
  // The acceptance bound: an accepted list offers its first request within 8 cycles of
  // its acceptance, not counting cycles in which the request port is stalled. LATENCY
  // counts from the lookup instead, so the bound is timed here on its own stamps.
  logic [7:0] accept_cycle;
  logic [7:0] accept_list_stamp [LIST_ENTRIES];
  logic [7:0] accept_burst_stamp;
  logic [7:0] accept_skid_stamp;
  logic [7:0] accept_latency;
  logic       accept_show;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_cycle <= 8'd0;
      accept_show  <= 1'b0;
    end else begin
      if (!(ireq_valid && !ireq_ready)) begin
        accept_cycle <= accept_cycle + 8'd1;
      end
      accept_show <= first_shown;
    end
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (list_push && list_write == 2'(i)) begin
        accept_list_stamp[i] <= accept_cycle;
      end
    end
    if (burst_take) begin
      accept_burst_stamp <= (list_count != 3'd0) ? accept_list_stamp[list_read] : accept_cycle;
    end
    if (push) begin
      accept_skid_stamp <= accept_burst_stamp;
    end
    if (first_shown) begin
      accept_latency <= accept_cycle + 8'd1 - (skid_valid ? accept_skid_stamp : accept_burst_stamp);
    end
  end

  first_burst_in_time : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    accept_show |-> accept_latency <= 8'(LATENCY_BOUND));

  list_taken_at_once : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    pd_valid && pd_kind == KIND_LIST |-> pd_ready);

  answer_to_waiting_entry : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    (push_here & ~queue_known) == '0 && (answer_here & queue_known) == '0);

  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    queue_push |-> queue_count < 5'(QUEUE_ENTRIES) || queue_pop);

  miss_entries_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    lookup_miss |-> miss_count < 4'(MISS_ENTRIES) || retire_go);

  map_beat_expected : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    map_valid |-> miss_answer != miss_issue);

  list_queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    list_push |-> list_count < 3'(LIST_ENTRIES) || take_queued);

  clear_after_allocation : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    cache_clear |-> !lookup_miss && miss_issue == miss_alloc);

  pass_not_empty : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    pass_close |-> has_lists && acquired);

  rows_in_region : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    accept |-> {1'b0, row_next} + {1'b0, head_rows} <= 8'd64);

  burst_count_exact : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !burst_valid && list_count == 3'd0 |-> bursts_pending == 5'd0);

  drop_after_load : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    drop_go |-> $past(queue_pop));

  no_spare_kind : assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    mz_valid |-> mz_kind != 2'd3);
`endif

endmodule
