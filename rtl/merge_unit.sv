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
  input  logic                     header_carried,
  input  logic                     header_strand,
  input  logic [15:0]              header_pos,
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

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  // Link n is the output of node n (1 to F-1) or of leaf n-F (F to 2F-1)
  logic [LINKS-1:1] link_push;
  logic [LINKS-1:1] link_space;
  logic [LINKS-1:1] link_pop;
  logic [33:0]      link_entry [LINKS];
  logic [MERGE_FANIN-1:1] node_idle;
  logic [MERGE_FANIN-1:0] leaf_idle;

  assign link_entry[0] = '0;

  // Leaves
  // A marker that comes with a read flags the read's last entry as the run's last. A marker
  // alone stands for a run that ends without a key, and goes on as a marker entry.
  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf
    logic [33:0]           slot [LEAF_DEPTH];
    logic [LEAF_COUNT-1:0] count;
    logic [3:0]            lane_select;
    logic [63:0]           word;
    logic [1:0]            mask;
    logic                  header_hit;
    logic                  marker_hit;
    logic [1:0]            data_kind;
    logic [33:0]           first_entry;
    logic [33:0]           second_entry;
    logic [1:0]            write_count;
    logic [LEAF_COUNT-1:0] base;
    logic                  head_valid;
    logic                  head_header;
    logic                  head_marker;
    logic                  pop;
    logic                  conv_carried;
    logic                  conv_strand;
    logic [16:0]           conv_addend;
    logic [30:0]           diagonal;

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
    assign data_kind  = marker_hit ? KIND_LAST : KIND_DATA;

    // Form the new entries
    always_comb begin
      if (header_hit) begin
        first_entry = {KIND_HEADER, 14'd0, header_carried, header_strand, header_pos};
      end else if (mask == 2'b00) begin
        first_entry = {KIND_MARKER, 32'd0};
      end else if (mask == 2'b10) begin
        first_entry = {data_kind, word[63:32]};
      end else if (mask == 2'b11) begin
        first_entry = {KIND_DATA, word[31:0]};
      end else begin
        first_entry = {data_kind, word[31:0]};
      end
      second_entry = {data_kind, word[63:32]};
      if (mask == 2'b11) begin
        write_count = 2'd2;
      end else if (header_hit || marker_hit || (mask != 2'b00)) begin
        write_count = 2'd1;
      end else begin
        write_count = 2'd0;
      end
    end

    // Consume headers here, pass keys and markers to the node
    assign head_valid  = count != '0;
    assign head_header = slot[0][33:32] == KIND_HEADER;
    assign head_marker = slot[0][33:32] == KIND_MARKER;
    assign pop         = head_valid && (head_header || link_space[MERGE_FANIN + leaf]);
    assign base        = count - LEAF_COUNT'(pop);

    assign diagonal = slot[0][30:0] + {14'd0, conv_addend};

    assign link_push[MERGE_FANIN + leaf]  = head_valid && !head_header && link_space[MERGE_FANIN + leaf];
    assign link_entry[MERGE_FANIN + leaf] = head_marker  ? {2'b01, 32'd0} :
                                            conv_carried ? {slot[0][33], 1'b0, slot[0][31:0]} :
                                            {slot[0][33], 1'b0, diagonal, conv_strand};

    assign credit_head[leaf] = head_valid && head_header;
    assign credit_tree[leaf] = link_pop[MERGE_FANIN + leaf];
    assign leaf_idle[leaf]   = count == '0;

    // Load the run's conversion
    always_ff @(posedge clk) begin
      if (head_valid && head_header) begin
        conv_carried <= slot[0][17];
        conv_strand  <= slot[0][16];
        conv_addend  <= slot[0][16] ? {1'b0, slot[0][15:0]} : 17'h10000 - {1'b0, slot[0][15:0]};
      end
    end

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
    one_source: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      $onehot0({header_hit, marker_hit || (mask != 2'b00)}));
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
  logic [58:0] token_slot [TOKEN_DEPTH];
  logic [2:0]  token_count;
  logic        token_push;
  logic        token_pop;
  logic [2:0]  token_base;

  assign token_ready = token_count != 3'(TOKEN_DEPTH);
  assign token_push  = token_valid && token_ready;
  assign token_base  = token_count - {2'd0, token_pop};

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

  // Route the root output
  // The window end that follows a flagged last hit waits as a flag, so that the root goes on
  // with the next pass when that pass is written back.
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
  logic        mh_free;
  logic        wb_free;
  logic        mh_open;
  logic        mh_end_due;
  logic        mh_mark_due;
  logic        mh_mark_gen;
  logic        mh_end_go;
  logic        mh_mark_go;
  logic        mh_load;
  logic        wb_load;
  logic        mark_take;
  logic [1:0]  mh_kind_next;

  assign {head_mark, head_voted, head_read_id, head_window, head_begin, head_end, head_gen} =
         token_slot[0];
  assign token_present = token_count != 3'd0;
  assign root_present  = root_count != 2'd0;
  assign root_marker   = root_slot[0][32];
  assign root_last     = root_slot[0][33];
  assign mh_free       = !mh_valid || mh_ready;
  assign wb_free       = !wb_valid || wb_ready;
  assign mh_end_go     = mh_end_due && mh_free;
  assign mh_mark_go    = mh_mark_due && !mh_end_due && mh_free;
  assign mh_open       = mh_free && !mh_end_due && !mh_mark_due;

  // A read mark also waits as a flag, so that write-back hits behind it go on
  always_comb begin
    mh_load      = 1'b0;
    wb_load      = 1'b0;
    root_pop     = 1'b0;
    token_pop    = 1'b0;
    mark_take    = 1'b0;
    mh_kind_next = 2'd0;
    if (token_present && head_mark) begin
      mark_take = !mh_mark_due;
      token_pop = !mh_mark_due;
    end else if (token_present && root_present && head_voted) begin
      mh_load      = mh_open;
      root_pop     = mh_open;
      token_pop    = mh_open && (root_marker || root_last);
      mh_kind_next = root_marker ? 2'd1 : 2'd0;
    end else if (token_present && root_present) begin
      wb_load   = wb_free;
      root_pop  = wb_free;
      token_pop = wb_free && (root_marker || root_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mh_end_due  <= 1'b0;
      mh_mark_due <= 1'b0;
    end else begin
      if (mh_load && root_last) begin
        mh_end_due <= 1'b1;
      end else if (mh_end_go) begin
        mh_end_due <= 1'b0;
      end
      if (mark_take) begin
        mh_mark_due <= 1'b1;
      end else if (mh_mark_go) begin
        mh_mark_due <= 1'b0;
      end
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
      mh_valid <= mh_load || mh_end_go || mh_mark_go;
    end
  end

  // Send the window fields with every hit as well, because the vote unit
  // closes segments before the window end arrives. A due window end keeps the
  // fields of the hit before it.
  always_ff @(posedge clk) begin
    if (mh_end_go) begin
      mh_kind <= 2'd1;
    end else if (mh_mark_go) begin
      mh_kind <= 2'd2;
      mh_gen  <= mh_mark_gen;
    end else if (mh_load) begin
      mh_kind    <= mh_kind_next;
      mh_key     <= root_slot[0][31:0];
      mh_read_id <= head_read_id;
      mh_window  <= head_window;
      mh_begin   <= head_begin;
      mh_end     <= head_end;
      mh_gen     <= head_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_free) begin
      wb_valid <= wb_load;
    end
  end

  // A pass without hits ends on a key of all ones, which no hit takes
  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_key  <= root_marker ? '1 : root_slot[0][31:0];
      wb_last <= root_marker || root_last;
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
      count_pass   <= root_pop && (root_marker || root_last);
      idle         <= (token_count == 3'd0) && (root_count == 2'd0) && !mh_valid && !wb_valid &&
                      !mh_end_due && !mh_mark_due &&
                      (&node_idle) && (&leaf_idle) && (read_valid == 4'd0) &&
                      (leaf_marker == '0) && !header_valid;
    end
  end

`ifndef SYNTHESIS
  end_alone: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(mh_end_go && mh_load) && !(mh_mark_go && mh_load));
`endif

endmodule
