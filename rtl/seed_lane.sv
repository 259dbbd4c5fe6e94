// Seed lane

module seed_lane #(
  parameter int MERGE_FANIN = 16
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic         read_last,
  output logic         read_credit,

  output logic         ireq_valid,
  input  logic         ireq_ready,
  output logic [33:0]  ireq_addr,
  output logic [2:0]   ireq_len,
  output logic         ireq_array,

  input  logic         irsp_valid,
  input  logic [255:0] irsp_data,
  input  logic         irsp_last,
  input  logic         irsp_array,
  input  logic         irsp_err,
  output logic         irsp_ready,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data
);

  // Lane configuration words and defaults
  localparam int NUM_CONFIG   = 5;
  localparam int NUM_COUNTERS = 10;
  localparam int NUM_GAUGES   = 1;
  // CAPPED follows the gauge LATENCY, at 0x1B
  localparam int NUM_LATE     = 1;

  localparam logic [NUM_CONFIG*32-1:0] CONFIG_DEFAULT = {
    32'h0000_0000,
    32'h0000_0000,
    32'h0003_0040,
    32'h0000_0040,
    32'h0014_0A0F
  };

  localparam logic [NUM_CONFIG*32-1:0] CONFIG_MASK = {
    32'h003F_FFFF,
    32'h003F_FFFF,
    32'h01FF_FFFF,
    32'h0000_01FF,
    32'h001F_1F1F
  };

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Leave the test inputs and the burst end unused. The lane has no reset synchronizers, the
  // chains are stitched after synthesis, and each unit counts the beats of its own bursts.
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, irsp_last};

  // Register the core reset
  // The port drives thousands of synchronous resets, which cannot be buffered within the
  // port budget, so every unit takes this registered copy. The lane therefore takes
  // transfers from the second cycle after rst_n rises.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Buffer the index responses
  // The buffer holds two beats, so that irsp_ready can come from a flop and still take a beat
  // every cycle while nothing stalls. The head always sits in the head register and the spare
  // register only catches the beat that arrives while the head waits.
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_array;
  logic         head_err;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_array;
  logic         spare_err;
  logic         response_take;
  logic         response_pop;
  logic         head_load;
  logic         spare_next;
  logic         key_ready;

  assign response_take = irsp_valid && irsp_ready;
  assign response_pop  = head_valid && (!head_array || key_ready);
  assign head_load     = !head_valid || response_pop;
  assign spare_next    = !head_load && (spare_valid || response_take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      irsp_ready  <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || response_take;
      end
      spare_valid <= spare_next;
      irsp_ready  <= !spare_next;
    end
  end

  // Refill the head from the spare first
  // The data registers load in every cycle in which they could take a beat, so that irsp_valid
  // stays off their enables within the port budget and only sets the valid bits.
  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      head_data  <= spare_data;
      head_array <= spare_array;
      head_err   <= spare_err;
    end else if (head_load) begin
      head_data  <= irsp_data;
      head_array <= irsp_array;
      head_err   <= irsp_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_load && irsp_ready) begin
      spare_data  <= irsp_data;
      spare_array <= irsp_array;
      spare_err   <= irsp_err;
    end
  end

  // Check that a beat is taken only with room for it
  // The reset reaches the lane through up to four flops from the top's pin, which may start in
  // any state, so the first four cycles are not judged.
  response_room: assert property (@(posedge clk)
    disable iff (!core_rst_n || $past(core_rst_n, 4) !== 1'b1)
    response_take |-> !spare_valid);

  // Split the head by array
  // Map beats go to the probe at once. A key beat leaves only when the hit buffer takes it.
  logic map_valid;
  logic key_valid;

  assign map_valid = head_valid && !head_array;
  assign key_valid = head_valid && head_array;

  // Clamp the pending configuration to the supported ranges. Bits outside the fields are held
  // at 0 by the masks and left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_CONFIG*32-1:0] cfg_pending;
  logic [31:0]              kmer_word;
  logic [31:0]              cap_word;
  logic [31:0]              vote_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     cfg_gen;
  logic [4:0]               cfg_k;
  logic [4:0]               cfg_w;
  logic [4:0]               cfg_b;
  logic [8:0]               cfg_cap;
  logic [15:0]              cfg_distance;
  logic [8:0]               cfg_threshold;
  logic [21:0]              cfg_map_base;
  logic [21:0]              cfg_key_base;

  assign kmer_word = cfg_pending[31:0];
  assign cap_word  = cfg_pending[63:32];
  assign vote_word = cfg_pending[95:64];

  function automatic logic [8:0] clamp(input logic [8:0] value, input logic [8:0] low, input logic [8:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  assign cfg_k         = 5'(clamp(9'(kmer_word[4:0]), 9'd11, 9'd21));
  assign cfg_w         = 5'(clamp(9'(kmer_word[12:8]), 9'd5, 9'd19));
  assign cfg_b         = 5'(clamp(9'(kmer_word[20:16]), 9'd8, 9'd22));
  assign cfg_cap       = clamp(cap_word[8:0], 9'd1, 9'd504);
  assign cfg_distance  = vote_word[15:0];
  assign cfg_threshold = clamp(vote_word[24:16], 9'd1, 9'd511);
  assign cfg_map_base  = cfg_pending[117:96];
  assign cfg_key_base  = cfg_pending[149:128];

  // Read input
  logic        lane_idle;
  logic        read_input_idle;
  logic        count_read;
  logic        rin_valid;
  logic        rin_ready;
  logic        rin_header;
  logic [15:0] rin_read_id;
  logic [15:0] rin_length;
  logic        rin_gen;
  logic [1:0]  rin_base;
  logic        rin_last;

  read_input u_read_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_last   (read_last),
    .read_credit (read_credit),
    .cfg_gen     (cfg_gen),
    .rin_valid   (rin_valid),
    .rin_ready   (rin_ready),
    .rin_header  (rin_header),
    .rin_read_id (rin_read_id),
    .rin_length  (rin_length),
    .rin_gen     (rin_gen),
    .rin_base    (rin_base),
    .rin_last    (rin_last),
    .idle        (read_input_idle),
    .count_read  (count_read)
  );

  // Minimizers
  logic        minimizer_idle;
  logic        mz_valid;
  logic        mz_ready;
  logic [1:0]  mz_kind;
  logic [15:0] mz_read_id;
  logic        mz_gen;
  logic [41:0] mz_hash;
  logic [15:0] mz_pos;
  logic        mz_strand;

  minimizer_unit u_minimizer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_k       (cfg_k),
    .cfg_w       (cfg_w),
    .cfg_gen     (cfg_gen),
    .lane_idle   (lane_idle),
    .rin_valid   (rin_valid),
    .rin_ready   (rin_ready),
    .rin_header  (rin_header),
    .rin_read_id (rin_read_id),
    .rin_length  (rin_length),
    .rin_gen     (rin_gen),
    .rin_base    (rin_base),
    .rin_last    (rin_last),
    .mz_valid    (mz_valid),
    .mz_ready    (mz_ready),
    .mz_kind     (mz_kind),
    .mz_read_id  (mz_read_id),
    .mz_gen      (mz_gen),
    .mz_hash     (mz_hash),
    .mz_pos      (mz_pos),
    .mz_strand   (mz_strand),
    .idle        (minimizer_idle)
  );

  // Probe
  logic        probe_idle;
  logic        count_minimizer;
  logic        count_hit;
  logic        count_miss;
  logic        count_dropped;
  logic        count_capped;
  logic        count_map_error;
  logic [15:0] max_latency;
  logic        pd_valid;
  logic        pd_ready;
  logic [1:0]  pd_kind;
  logic        pd_half;
  logic [5:0]  pd_row;
  logic [2:0]  pd_offset;
  logic [8:0]  pd_forward;
  logic [8:0]  pd_reverse;
  logic [15:0] pd_pos;
  logic        pd_strand;
  logic        pd_carried;
  logic        pd_window_end;
  logic [15:0] pd_read_id;
  logic [7:0]  pd_window;
  logic [15:0] pd_begin;
  logic [15:0] pd_end;
  logic        pd_gen;
  logic [1:0]  half_free;

  probe_unit #(
    .MERGE_FANIN (MERGE_FANIN)
  ) u_probe (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_k           (cfg_k),
    .cfg_b           (cfg_b),
    .cfg_cap         (cfg_cap),
    .cfg_map_base    (cfg_map_base),
    .cfg_key_base    (cfg_key_base),
    .cfg_gen         (cfg_gen),
    .lane_idle       (lane_idle),
    .mz_valid        (mz_valid),
    .mz_ready        (mz_ready),
    .mz_kind         (mz_kind),
    .mz_read_id      (mz_read_id),
    .mz_gen          (mz_gen),
    .mz_hash         (mz_hash),
    .mz_pos          (mz_pos),
    .mz_strand       (mz_strand),
    .ireq_valid      (ireq_valid),
    .ireq_ready      (ireq_ready),
    .ireq_addr       (ireq_addr),
    .ireq_len        (ireq_len),
    .ireq_array      (ireq_array),
    .map_valid       (map_valid),
    .map_data        (head_data),
    .map_err         (head_err),
    .pd_valid        (pd_valid),
    .pd_ready        (pd_ready),
    .pd_kind         (pd_kind),
    .pd_half         (pd_half),
    .pd_row          (pd_row),
    .pd_offset       (pd_offset),
    .pd_forward      (pd_forward),
    .pd_reverse      (pd_reverse),
    .pd_pos          (pd_pos),
    .pd_strand       (pd_strand),
    .pd_carried      (pd_carried),
    .pd_window_end   (pd_window_end),
    .pd_read_id      (pd_read_id),
    .pd_window       (pd_window),
    .pd_begin        (pd_begin),
    .pd_end          (pd_end),
    .pd_gen          (pd_gen),
    .half_free       (half_free),
    .idle            (probe_idle),
    .count_minimizer (count_minimizer),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_dropped   (count_dropped),
    .count_capped    (count_capped),
    .count_map_error (count_map_error),
    .max_latency     (max_latency)
  );

  // Hit buffer
  localparam int LEAF_BITS = $clog2(MERGE_FANIN);

  logic                         hit_buffer_idle;
  logic                         count_key_beat;
  logic                         count_key_error;
  logic [3:0]                   buffer_read_valid;
  logic [4*LEAF_BITS-1:0]       buffer_read_leaf;
  logic [7:0]                   buffer_read_mask;
  logic [255:0]                 buffer_read_data;
  logic [MERGE_FANIN-1:0]       leaf_marker;
  logic                         header_valid;
  logic [LEAF_BITS-1:0]         header_leaf;
  logic [MERGE_FANIN-1:0]       credit_head;
  logic [MERGE_FANIN-1:0]       credit_tree;
  logic                         token_valid;
  logic                         token_ready;
  logic                         token_mark;
  logic                         token_window_end;
  logic [15:0]                  token_read_id;
  logic [7:0]                   token_window;
  logic [15:0]                  token_begin;
  logic [15:0]                  token_end;
  logic                         token_gen;
  logic                         wb_valid;
  logic                         wb_ready;
  logic                         wb_last;
  logic [31:0]                  wb_key;

  hit_buffer #(
    .MERGE_FANIN (MERGE_FANIN)
  ) u_hit_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pd_valid         (pd_valid),
    .pd_ready         (pd_ready),
    .pd_kind          (pd_kind),
    .pd_half          (pd_half),
    .pd_row           (pd_row),
    .pd_offset        (pd_offset),
    .pd_forward       (pd_forward),
    .pd_reverse       (pd_reverse),
    .pd_pos           (pd_pos),
    .pd_strand        (pd_strand),
    .pd_carried       (pd_carried),
    .pd_window_end    (pd_window_end),
    .pd_read_id       (pd_read_id),
    .pd_window        (pd_window),
    .pd_begin         (pd_begin),
    .pd_end           (pd_end),
    .pd_gen           (pd_gen),
    .half_free        (half_free),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (head_data),
    .key_err          (head_err),
    .read_valid       (buffer_read_valid),
    .read_leaf        (buffer_read_leaf),
    .read_mask        (buffer_read_mask),
    .read_data        (buffer_read_data),
    .leaf_marker      (leaf_marker),
    .header_valid     (header_valid),
    .header_leaf      (header_leaf),
    .credit_head      (credit_head),
    .credit_tree      (credit_tree),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_mark       (token_mark),
    .token_window_end (token_window_end),
    .token_read_id    (token_read_id),
    .token_window     (token_window),
    .token_begin      (token_begin),
    .token_end        (token_end),
    .token_gen        (token_gen),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_last          (wb_last),
    .wb_key           (wb_key),
    .idle             (hit_buffer_idle),
    .count_key_beat   (count_key_beat),
    .count_key_error  (count_key_error)
  );

  // Merge
  logic        merge_idle;
  logic        count_merged;
  logic        count_pass;
  logic        mh_valid;
  logic        mh_ready;
  logic [1:0]  mh_kind;
  logic [31:0] mh_key;
  logic [15:0] mh_read_id;
  logic [7:0]  mh_window;
  logic [15:0] mh_begin;
  logic [15:0] mh_end;
  logic        mh_gen;

  merge_unit #(
    .MERGE_FANIN (MERGE_FANIN)
  ) u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_valid       (buffer_read_valid),
    .read_leaf        (buffer_read_leaf),
    .read_mask        (buffer_read_mask),
    .read_data        (buffer_read_data),
    .leaf_marker      (leaf_marker),
    .header_valid     (header_valid),
    .header_leaf      (header_leaf),
    .credit_head      (credit_head),
    .credit_tree      (credit_tree),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_mark       (token_mark),
    .token_window_end (token_window_end),
    .token_read_id    (token_read_id),
    .token_window     (token_window),
    .token_begin      (token_begin),
    .token_end        (token_end),
    .token_gen        (token_gen),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_last          (wb_last),
    .wb_key           (wb_key),
    .mh_valid         (mh_valid),
    .mh_ready         (mh_ready),
    .mh_kind          (mh_kind),
    .mh_key           (mh_key),
    .mh_read_id       (mh_read_id),
    .mh_window        (mh_window),
    .mh_begin         (mh_begin),
    .mh_end           (mh_end),
    .mh_gen           (mh_gen),
    .idle             (merge_idle),
    .count_merged     (count_merged),
    .count_pass       (count_pass)
  );

  // Vote
  logic vote_idle;
  logic count_candidate;
  logic applied_gen;

  vote_unit u_vote (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_distance    (cfg_distance),
    .cfg_threshold   (cfg_threshold),
    .cfg_gen         (cfg_gen),
    .lane_idle       (lane_idle),
    .mh_valid        (mh_valid),
    .mh_ready        (mh_ready),
    .mh_kind         (mh_kind),
    .mh_key          (mh_key),
    .mh_read_id      (mh_read_id),
    .mh_window       (mh_window),
    .mh_begin        (mh_begin),
    .mh_end          (mh_end),
    .mh_gen          (mh_gen),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .active_gen      (applied_gen),
    .idle            (vote_idle),
    .count_candidate (count_candidate)
  );

  assign lane_idle = read_input_idle && minimizer_idle && probe_idle && hit_buffer_idle
                  && merge_idle && vote_idle;

  // Count error beats
  // A map error is counted when its miss-status entry replays, which can fall in the cycle of a
  // key error. The second error of such a cycle waits in a backlog and is counted later.
  logic       error_event;
  logic       count_error;
  logic [4:0] error_pending;
  logic [3:0] error_backlog;

  assign error_event   = count_map_error || count_key_error;
  assign error_pending = 5'(error_backlog) + 5'(count_map_error) + 5'(count_key_error);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_backlog <= '0;
      count_error   <= 1'b0;
    end else begin
      count_error   <= error_pending != '0;
      error_backlog <= (error_pending == '0) ? '0 : 4'(error_pending - 5'd1);
    end
  end

  // Check that the backlog never wraps
  // Error events outrun the counter only by the map errors held in the eight miss-status
  // entries, so the backlog stays far below its limit. The reset reaches the lane through up to
  // four flops from the top's pin, which may start in any state, so the first four cycles are
  // not judged.
  error_backlog_bounded: assert property (@(posedge clk)
    disable iff (!core_rst_n || $past(core_rst_n, 4) !== 1'b1)
    error_pending <= 5'd16);

  // Ring station and counters
  logic [NUM_COUNTERS-1:0] count_inc;

  assign count_inc = {
    count_pass,
    count_error,
    count_candidate,
    count_merged,
    count_key_beat,
    count_dropped,
    count_miss,
    count_hit,
    count_minimizer,
    count_read
  };

  ring_station #(
    .STATION_ID     (32'h534C_0001),
    .NUM_CONFIG     (NUM_CONFIG),
    .CONFIG_DEFAULT (CONFIG_DEFAULT),
    .CONFIG_MASK    (CONFIG_MASK),
    .NUM_COUNTERS   (NUM_COUNTERS),
    .NUM_GAUGES     (NUM_GAUGES),
    .NUM_LATE       (NUM_LATE)
  ) u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .cfg_pending    (cfg_pending),
    .cfg_gen        (cfg_gen),
    .applied_gen    (applied_gen),
    .count_inc      (count_inc),
    .gauges         ({16'd0, max_latency}),
    .late_inc       (count_capped),
    .error_event    (error_event)
  );

endmodule
