// Merge tree

module merge_unit #(
  parameter  int MERGE_FANIN = 16,
  localparam int LEAF_BITS   = $clog2(MERGE_FANIN)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               read_valid,
  input  logic [4*LEAF_BITS-1:0]   read_leaf,
  input  logic [7:0]               read_mask,
  input  logic [255:0]             read_data,
  input  logic [MERGE_FANIN-1:0]   leaf_marker,
  input  logic                     header_valid,
  input  logic [LEAF_BITS-1:0]     header_leaf,
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [MERGE_FANIN-1:0]   credit_head,
  output logic [MERGE_FANIN-1:0]   credit_tree,

  input  logic                     token_valid,
  output logic                     token_ready,
  input  logic                     token_mark,
  input  logic                     token_window_end,
  input  logic [15:0]              token_read_id,
  input  logic [7:0]               token_window,
  input  logic [15:0]              token_begin,
  input  logic [15:0]              token_end,
  input  logic                     token_gen,

  output logic                     wb_valid,
  input  logic                     wb_ready,
  output logic                     wb_last,
  output logic [31:0]              wb_key,

  output logic                     mh_valid,
  input  logic                     mh_ready,
  output logic [1:0]               mh_kind,
  output logic [31:0]              mh_key,
  output logic [15:0]              mh_read_id,
  output logic [7:0]               mh_window,
  output logic [15:0]              mh_begin,
  output logic [15:0]              mh_end,
  output logic                     mh_gen,

  output logic                     idle,
  output logic                     count_merged,
  output logic                     count_pass
);

  localparam int LEAF_DEPTH  = 8;
  localparam int LEAF_COUNT  = $clog2(LEAF_DEPTH + 1);
  localparam int LINKS       = 2 * MERGE_FANIN;
  localparam int TOKEN_DEPTH = 4;

  // Link n is the output of node n (1 to F-1) or of leaf n-F (F to 2F-1). An entry is
  // {last, marker, key}.
  logic [LINKS-1:1] link_push;
  logic [LINKS-1:1] link_space;
  logic [LINKS-1:1] link_pop;
  logic [33:0]      link_entry [LINKS];
  logic [MERGE_FANIN-1:1] node_idle;
  logic [MERGE_FANIN-1:0] leaf_idle;

  assign link_entry[0] = '0;

  // Leaves
  // The hit buffer writes keys, so a run's header carries no conversion and only frees the
  // credit that its leaf assignment took. A marker that comes with a read flags the read's
  // last entry as the run's last. A marker alone stands for a run that ends without a key,
  // and goes on as a marker entry.
  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf
    logic [33:0]           slot [LEAF_DEPTH];
    logic [LEAF_COUNT-1:0] count;
    logic [3:0]            lane_select;
    logic [63:0]           word;
    logic [1:0]            mask;
    logic                  header_hit;
    logic                  marker_hit;
    logic [31:0]           low_key;
    logic [31:0]           high_key;
    logic [33:0]           first_entry;
    logic [33:0]           second_entry;
    logic [1:0]            write_count;
    logic [LEAF_COUNT-1:0] base;
    logic                  head_valid;
    logic                  pop;

    // Pick the lane that carries this leaf
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign lane_select[lane] = read_valid[lane] &&
                                 (read_leaf[LEAF_BITS*lane +: LEAF_BITS] == LEAF_BITS'(leaf));
    end

    always_comb begin
      word = '0;
      mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_select[lane]) begin
          word = word | read_data[64*lane +: 64];
          mask = mask | read_mask[2*lane +: 2];
        end
      end
    end

    assign header_hit = header_valid && (header_leaf == LEAF_BITS'(leaf));
    assign marker_hit = leaf_marker[leaf];

    assign low_key  = word[31:0];
    assign high_key = word[63:32];

    // Form the new entries
    always_comb begin
      if (mask == 2'b00) begin
        first_entry = {2'b01, 32'd0};
      end else if (mask == 2'b10) begin
        first_entry = {marker_hit, 1'b0, high_key};
      end else if (mask == 2'b11) begin
        first_entry = {2'b00, low_key};
      end else begin
        first_entry = {marker_hit, 1'b0, low_key};
      end
      second_entry = {marker_hit, 1'b0, high_key};
      if (mask == 2'b11) begin
        write_count = 2'd2;
      end else if (marker_hit || (mask != 2'b00)) begin
        write_count = 2'd1;
      end else begin
        write_count = 2'd0;
      end
    end

    // Pass entries to the node
    assign head_valid = count != '0;
    assign pop        = head_valid && link_space[MERGE_FANIN + leaf];
    assign base       = count - LEAF_COUNT'(pop);

    assign link_push[MERGE_FANIN + leaf]  = pop;
    assign link_entry[MERGE_FANIN + leaf] = slot[0];

    // Free a header's credit at once, and an entry's as the node takes it from its queue
    assign credit_head[leaf] = header_hit;
    assign credit_tree[leaf] = link_pop[MERGE_FANIN + leaf];
    assign leaf_idle[leaf]   = count == '0;

    // Update the read-ahead queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + LEAF_COUNT'(write_count) - LEAF_COUNT'(pop);
      end
    end

    for (genvar index = 0; index < LEAF_DEPTH; index++) begin : g_slot
      logic [33:0] shifted;

      if (index < LEAF_DEPTH - 1) begin : g_inner
        assign shifted = pop ? slot[index + 1] : slot[index];
      end else begin : g_last
        assign shifted = slot[index];
      end

      always_ff @(posedge clk) begin
        if ((write_count != 2'd0) && (base == LEAF_COUNT'(index))) begin
          slot[index] <= first_entry;
        end else if ((write_count == 2'd2) && (base + 1'b1 == LEAF_COUNT'(index))) begin
          slot[index] <= second_entry;
        end else begin
          slot[index] <= shifted;
        end
      end
    end

`ifndef SYNTHESIS
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      32'(count) + 32'(write_count) - 32'(pop) <= LEAF_DEPTH);
    header_alone: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      header_hit |-> !marker_hit && (mask == 2'b00));
`endif
  end

  // Nodes
  for (genvar node = 1; node < MERGE_FANIN; node++) begin : g_node
    merge_node u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .left_push   (link_push[2*node]),
      .left_entry  (link_entry[2*node]),
      .left_space  (link_space[2*node]),
      .left_pop    (link_pop[2*node]),
      .right_push  (link_push[2*node + 1]),
      .right_entry (link_entry[2*node + 1]),
      .right_space (link_space[2*node + 1]),
      .right_pop   (link_pop[2*node + 1]),
      .out_push    (link_push[node]),
      .out_entry   (link_entry[node]),
      .out_space   (link_space[node]),
      .idle        (node_idle[node])
    );
  end

  // Root queue
  logic [33:0] root_slot [2];
  logic [1:0]  root_count;
  logic        root_pop;

  assign link_space[1] = root_count != 2'd2;
  assign link_pop[1]   = root_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_count <= 2'd0;
    end else begin
      root_count <= root_count + {1'b0, link_push[1]} - {1'b0, root_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (root_pop) begin
      root_slot[0] <= (root_count == 2'd2) ? root_slot[1] : link_entry[1];
    end else if (root_count == 2'd0) begin
      root_slot[0] <= link_entry[1];
    end
    if (link_push[1] && (root_count == 2'd1) && !root_pop) begin
      root_slot[1] <= link_entry[1];
    end
  end

  // Token queue
  // A token with both mark and window_end set is a window status, whose gen bit says that a
  // key beat of the window had an error. Statuses come in the order of the voted passes and
  // wait apart, so that one is never held behind the pass tokens that follow its pass.
  logic [58:0] token_slot [TOKEN_DEPTH];
  logic [2:0]  token_count;
  logic        token_push;
  logic        token_pop;
  logic [2:0]  token_base;
  logic        status_token;

  assign status_token = token_mark && token_window_end;
  assign token_ready  = status_token || (token_count != 3'(TOKEN_DEPTH));
  assign token_push   = token_valid && token_ready && !status_token;
  assign token_base   = token_count - {2'd0, token_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= 3'd0;
    end else begin
      token_count <= token_count + {2'd0, token_push} - {2'd0, token_pop};
    end
  end

  for (genvar index = 0; index < TOKEN_DEPTH; index++) begin : g_token
    logic [58:0] shifted;

    if (index < TOKEN_DEPTH - 1) begin : g_inner
      assign shifted = token_pop ? token_slot[index + 1] : token_slot[index];
    end else begin : g_last
      assign shifted = token_slot[index];
    end

    always_ff @(posedge clk) begin
      if (token_push && (token_base == 3'(index))) begin
        token_slot[index] <= {token_mark, token_window_end, token_read_id, token_window,
                              token_begin, token_end, token_gen};
      end else begin
        token_slot[index] <= shifted;
      end
    end
  end

  // Window statuses
  logic [TOKEN_DEPTH-1:0] status_error;
  logic [2:0]             status_count;
  logic                   status_push;
  logic                   status_pop;
  logic [2:0]             status_base;

  assign status_push = token_valid && status_token;
  assign status_base = status_count - {2'd0, status_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= 3'd0;
    end else begin
      status_count <= status_count + {2'd0, status_push} - {2'd0, status_pop};
    end
  end

  for (genvar index = 0; index < TOKEN_DEPTH; index++) begin : g_status
    logic shifted;

    if (index < TOKEN_DEPTH - 1) begin : g_inner
      assign shifted = status_pop ? status_error[index + 1] : status_error[index];
    end else begin : g_last
      assign shifted = status_error[index];
    end

    always_ff @(posedge clk) begin
      if (status_push && (status_base == 3'(index))) begin
        status_error[index] <= token_gen;
      end else begin
        status_error[index] <= shifted;
      end
    end
  end

  // Route the root output
  // A voted pass goes to the vote unit only once its window's status is in, because the vote
  // unit may close segments and send candidates long before the window's last hit. A window
  // with an error sends only its last hit, flagged, so that none of its segments reaches the
  // candidate queue. The hits that it holds back are still merged and counted.
  localparam logic [1:0] KIND_HIT        = 2'd0;
  localparam logic [1:0] KIND_LAST       = 2'd1;
  localparam logic [1:0] KIND_MARK       = 2'd2;
  localparam logic [1:0] KIND_LAST_ERROR = 2'd3;

  logic        head_mark;
  logic        head_voted;
  logic [15:0] head_read_id;
  logic [7:0]  head_window;
  logic [15:0] head_begin;
  logic [15:0] head_end;
  logic        head_gen;
  logic        token_present;
  logic        root_present;
  logic        root_marker;
  logic        root_last;
  logic        root_done;
  logic        status_present;
  logic        window_error;
  logic        mh_free;
  logic        wb_free;
  logic        mh_open;
  logic        mh_mark_due;
  logic        mh_mark_gen;
  logic        mh_mark_go;
  logic        mh_load;
  logic        mark_load;
  logic        wb_load;
  logic        mark_take;

  assign {head_mark, head_voted, head_read_id, head_window, head_begin, head_end, head_gen} =
         token_slot[0];
  assign token_present  = token_count != 3'd0;
  assign root_present   = root_count != 2'd0;
  assign root_marker    = root_slot[0][32];
  assign root_last      = root_slot[0][33];
  assign root_done      = root_marker || root_last;
  assign status_present = status_count != 3'd0;
  assign window_error   = status_error[0];
  assign mh_free        = !mh_valid || mh_ready;
  assign wb_free        = !wb_valid || wb_ready;
  assign mh_mark_go     = mh_mark_due && mh_free;
  assign mh_open        = mh_free && !mh_mark_due;

  // A read mark goes out at once when the vote unit can take it. Otherwise it waits as a
  // flag, so that write-back hits behind it go on.
  always_comb begin
    mh_load    = 1'b0;
    mark_load  = 1'b0;
    wb_load    = 1'b0;
    root_pop   = 1'b0;
    token_pop  = 1'b0;
    status_pop = 1'b0;
    mark_take  = 1'b0;
    if (token_present && head_mark) begin
      mark_load = mh_open;
      mark_take = !mh_mark_due && !mh_open;
      token_pop = !mh_mark_due;
    end else if (token_present && root_present && head_voted && status_present) begin
      if (root_marker || (window_error && !root_last)) begin
        root_pop = 1'b1;
      end else begin
        mh_load  = mh_open;
        root_pop = mh_open;
      end
      token_pop  = root_pop && root_done;
      status_pop = root_pop && root_done;
    end else if (token_present && root_present && !head_voted) begin
      wb_load   = wb_free;
      root_pop  = wb_free;
      token_pop = wb_free && root_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mh_mark_due <= 1'b0;
    end else if (mark_take) begin
      mh_mark_due <= 1'b1;
    end else if (mh_mark_go) begin
      mh_mark_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_take) begin
      mh_mark_gen <= head_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mh_valid <= 1'b0;
    end else if (mh_free) begin
      mh_valid <= mh_load || mark_load || mh_mark_go;
    end
  end

  // Send the window fields with every hit, because the vote unit closes segments before the
  // window's last hit
  always_ff @(posedge clk) begin
    if (mh_mark_go) begin
      mh_kind <= KIND_MARK;
      mh_gen  <= mh_mark_gen;
    end else if (mark_load) begin
      mh_kind <= KIND_MARK;
      mh_gen  <= head_gen;
    end else if (mh_load) begin
      mh_kind    <= !root_last ? KIND_HIT : window_error ? KIND_LAST_ERROR : KIND_LAST;
      mh_key     <= root_slot[0][31:0];
      mh_read_id <= head_read_id;
      mh_window  <= head_window;
      mh_begin   <= head_begin;
      mh_end     <= head_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_free) begin
      wb_valid <= wb_load;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_key  <= root_slot[0][31:0];
      wb_last <= root_last;
    end
  end

  // Count hits and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_merged <= 1'b0;
      count_pass   <= 1'b0;
      idle         <= 1'b1;
    end else begin
      count_merged <= root_pop && !root_marker;
      count_pass   <= root_pop && root_done;
      idle         <= (token_count == 3'd0) && (status_count == 3'd0) && (root_count == 2'd0) &&
                      !mh_valid && !wb_valid && !mh_mark_due &&
                      (&node_idle) && (&leaf_idle) && (read_valid == 4'd0) &&
                      (leaf_marker == '0) && !header_valid;
    end
  end

`ifndef SYNTHESIS
  mark_alone: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    $onehot0({mh_mark_go, mark_load, mh_load}));
  // Every pass that is written back carries at least one hit
  no_empty_writeback: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(wb_load && root_marker));
  status_fits: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(status_push && status_count == 3'(TOKEN_DEPTH)));
`endif

endmodule
