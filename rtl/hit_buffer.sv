// Hit buffer

module hit_buffer #(
  parameter  int MERGE_FANIN = 16,
  localparam int LEAF_BITS   = $clog2(MERGE_FANIN)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     pd_valid,
  output logic                     pd_ready,
  input  logic [1:0]               pd_kind,
  input  logic                     pd_half,
  input  logic [5:0]               pd_row,
  input  logic [2:0]               pd_offset,
  input  logic [8:0]               pd_forward,
  input  logic [8:0]               pd_reverse,
  input  logic [15:0]              pd_pos,
  input  logic                     pd_strand,
  input  logic                     pd_carried,
  input  logic                     pd_window_end,
  input  logic [15:0]              pd_read_id,
  input  logic [7:0]               pd_window,
  input  logic [15:0]              pd_begin,
  input  logic [15:0]              pd_end,
  input  logic                     pd_gen,
  output logic [1:0]               half_free,

  input  logic                     key_valid,
  output logic                     key_ready,
  // Positions lie below 2^31, so bit 31 of each entry is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             key_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     key_err,

  output logic [3:0]               read_valid,
  output logic [4*LEAF_BITS-1:0]   read_leaf,
  output logic [7:0]               read_mask,
  output logic [255:0]             read_data,
  output logic [MERGE_FANIN-1:0]   leaf_marker,
  output logic                     header_valid,
  output logic [LEAF_BITS-1:0]     header_leaf,
  input  logic [MERGE_FANIN-1:0]   credit_head,
  input  logic [MERGE_FANIN-1:0]   credit_tree,

  output logic                     token_valid,
  input  logic                     token_ready,
  output logic                     token_mark,
  output logic                     token_window_end,
  output logic [15:0]              token_read_id,
  output logic [7:0]               token_window,
  output logic [15:0]              token_begin,
  output logic [15:0]              token_end,
  output logic                     token_gen,

  input  logic                     wb_valid,
  output logic                     wb_ready,
  input  logic                     wb_last,
  input  logic [31:0]              wb_key,

  output logic                     idle,
  output logic                     count_key_beat,
  output logic                     count_key_error
);

  // Credits cover a leaf's read-ahead queue and the node queue above it, which holds only
  // that leaf's entries. A read takes six cycles from grant to returned credit and may get
  // only every other cycle during a key train, so 8 entries are needed for a run drained
  // alone to give one a cycle.
  localparam int LEAF_DEPTH  = 8;
  localparam int CREDITS     = LEAF_DEPTH + 2;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int LOW_MARK    = CREDITS - 1;
  localparam int LIST_BITS   = LEAF_BITS + 1;
  localparam int FILL_DEPTH  = 2 * MERGE_FANIN;
  localparam int FILL_BITS   = $clog2(FILL_DEPTH + 1);
  localparam int ORDER_DEPTH = 4;
  localparam int DEST_DEPTH  = 4;

  // List table

  logic [8:0]             list_start     [2][MERGE_FANIN];
  logic [8:0]             list_forward   [2][MERGE_FANIN];
  logic [8:0]             list_reverse   [2][MERGE_FANIN];
  logic [15:0]            list_pos       [2][MERGE_FANIN];
  logic [5:0]             list_last_beat [2][MERGE_FANIN];
  logic [MERGE_FANIN-1:0] list_strand    [2];
  logic [LIST_BITS-1:0]   list_count     [2];

  logic                   list_accept;
  logic [LEAF_BITS-1:0]   list_index;
  logic [5:0]             list_last;

  assign list_accept  = pd_valid && (pd_kind == 2'd0);
  assign list_index   = list_count[pd_half][LEAF_BITS-1:0];
  // Lists hold at most 64 beats, so the entry count fits nine bits
  assign list_last    = 6'((9'(pd_offset) + pd_forward + pd_reverse - 9'd1) >> 3);

  always_ff @(posedge clk) begin
    if (list_accept) begin
      list_start[pd_half][list_index]     <= {pd_row, pd_offset};
      list_forward[pd_half][list_index]   <= pd_forward;
      list_reverse[pd_half][list_index]   <= pd_reverse;
      list_pos[pd_half][list_index]       <= pd_pos;
      list_last_beat[pd_half][list_index] <= list_last;
      list_strand[pd_half][list_index]    <= pd_strand;
    end
  end

  // Key beat admission
  // A fill takes all four SRAMs, so a beat waits while a run is low on entries or a
  // write-back is due. key_ready is decided a cycle ahead from the state of this cycle, so
  // an urgency that starts in the cycle itself waits one cycle. A refused beat is taken in
  // the next cycle, so that the lane's ready falls only for single cycles.
  logic fill_urgent;
  logic wb_waiting_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= (key_valid && !key_ready) || (!fill_urgent && !wb_waiting_next);
    end
  end

  // Fill

  // Key beats follow the list descriptors in order, so keep that order
  logic [LEAF_BITS:0]   fill_slot [FILL_DEPTH];
  logic [FILL_BITS-1:0] fill_count;
  logic [FILL_BITS-1:0] fill_base;
  logic [5:0]           fill_beat;
  logic [5:0]           fill_last;
  logic                 fill_head_half;
  logic [LEAF_BITS-1:0] fill_head_index;
  logic                 fill_next_half;
  logic [LEAF_BITS-1:0] fill_next_index;
  logic                 fill_present;
  logic                 fill_step;
  logic                 fill_pop;
  logic                 fill_q;
  logic [7:0]           fill_row_q;
  logic [255:0]         key_data_q;
  logic [FILL_BITS-1:0] fill_pending [2];

  assign fill_head_half  = fill_slot[0][LEAF_BITS];
  assign fill_head_index = fill_slot[0][LEAF_BITS-1:0];
  assign fill_next_half  = fill_slot[1][LEAF_BITS];
  assign fill_next_index = fill_slot[1][LEAF_BITS-1:0];
  assign fill_present    = fill_count != '0;
  assign fill_step       = key_valid && key_ready && fill_present;
  assign fill_pop        = fill_step && (fill_beat == fill_last);
  assign fill_base       = fill_count - FILL_BITS'(fill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count      <= '0;
      fill_beat       <= '0;
      fill_q          <= 1'b0;
      fill_pending[0] <= '0;
      fill_pending[1] <= '0;
    end else begin
      fill_count <= fill_count + FILL_BITS'(list_accept) - FILL_BITS'(fill_pop);
      if (fill_pop) begin
        fill_beat <= '0;
      end else if (fill_step) begin
        fill_beat <= fill_beat + 6'd1;
      end
      fill_q <= fill_step;
      for (int half = 0; half < 2; half++) begin
        fill_pending[half] <= fill_pending[half] +
                              FILL_BITS'(list_accept && (pd_half == half[0])) -
                              FILL_BITS'(fill_pop && (fill_head_half == half[0]));
      end
    end
  end

  // Keep the head list's last beat and conversion at hand
  // fill_ahead counts the forward entries from the first entry of the beat being filled on,
  // and fill_forward marks them among the beat's eight.
  logic        fill_strand;
  logic [9:0]  fill_ahead;
  logic [9:0]  ahead_next;
  logic [7:0]  fill_forward;
  logic [16:0] fill_forward_addend;
  logic [16:0] fill_reverse_addend;
  logic        head_load;
  logic        load_strand;
  logic [15:0] load_pos;
  logic [16:0] pos_addend;
  logic [16:0] negative_addend;

  assign head_load = fill_pop && (fill_count > FILL_BITS'(1));

  // Form the conversion of the next list and of a list that arrives first, then pick one
  logic [16:0] table_forward_addend;
  logic [16:0] table_reverse_addend;
  logic [16:0] port_forward_addend;
  logic [16:0] port_reverse_addend;
  logic [9:0]  table_boundary;
  logic [9:0]  port_boundary;

  assign load_strand     = list_strand[fill_next_half][fill_next_index];
  assign load_pos        = list_pos[fill_next_half][fill_next_index];
  assign pos_addend      = {1'b0, load_pos};
  assign negative_addend = 17'h10000 - {1'b0, load_pos};
  assign table_boundary  = 10'(list_start[fill_next_half][fill_next_index][2:0]) +
                           10'(list_forward[fill_next_half][fill_next_index]);
  assign table_forward_addend = load_strand ? pos_addend : negative_addend;
  assign table_reverse_addend = load_strand ? negative_addend : pos_addend;
  assign port_boundary        = 10'(pd_offset) + 10'(pd_forward);
  assign port_forward_addend  = pd_strand ? {1'b0, pd_pos} : 17'h10000 - {1'b0, pd_pos};
  assign port_reverse_addend  = pd_strand ? 17'h10000 - {1'b0, pd_pos} : {1'b0, pd_pos};

  always_comb begin
    if (head_load) begin
      ahead_next = table_boundary;
    end else if (list_accept && (fill_base == '0)) begin
      ahead_next = port_boundary;
    end else if (fill_step) begin
      ahead_next = (fill_ahead > 10'd8) ? fill_ahead - 10'd8 : 10'd0;
    end else begin
      ahead_next = fill_ahead;
    end
  end

  always_ff @(posedge clk) begin
    fill_ahead <= ahead_next;
    for (int slot = 0; slot < 8; slot++) begin
      fill_forward[slot] <= ahead_next > 10'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      fill_last           <= list_last_beat[fill_next_half][fill_next_index];
      fill_strand         <= load_strand;
      fill_forward_addend <= table_forward_addend;
      fill_reverse_addend <= table_reverse_addend;
    end else if (list_accept && (fill_base == '0)) begin
      fill_last           <= list_last;
      fill_strand         <= pd_strand;
      fill_forward_addend <= port_forward_addend;
      fill_reverse_addend <= port_reverse_addend;
    end
  end

  // Turn the beat's positions into keys
  // A strand-0 hit has the diagonal r + 65536 - p and a strand-1 hit r + p. Entries outside
  // the list take a key too, which no read uses.
  logic [255:0] key_converted;

  for (genvar slot = 0; slot < 8; slot++) begin : g_convert
    logic        forward;
    logic [16:0] addend;
    logic [30:0] diagonal;

    assign forward  = fill_forward[slot];
    assign addend   = forward ? fill_forward_addend : fill_reverse_addend;
    assign diagonal = key_data[32*slot +: 31] + {14'd0, addend};
    assign key_converted[32*slot +: 32] = {diagonal, forward ? fill_strand : !fill_strand};
  end

  for (genvar index = 0; index < FILL_DEPTH; index++) begin : g_fill
    logic [LEAF_BITS:0] shifted;

    if (index < FILL_DEPTH - 1) begin : g_inner
      assign shifted = fill_pop ? fill_slot[index + 1] : fill_slot[index];
    end else begin : g_last
      assign shifted = fill_slot[index];
    end

    always_ff @(posedge clk) begin
      if (list_accept && (fill_base == FILL_BITS'(index))) begin
        fill_slot[index] <= {pd_half, list_index};
      end else begin
        fill_slot[index] <= shifted;
      end
    end
  end

  // Register the beat and its row for the write in the next cycle
  always_ff @(posedge clk) begin
    if (fill_step) begin
      fill_row_q <= {fill_head_half, 1'b1,
                     list_start[fill_head_half][fill_head_index][8:3] + fill_beat};
      key_data_q <= key_converted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_key_beat  <= 1'b0;
      count_key_error <= 1'b0;
    end else begin
      count_key_beat  <= key_valid && key_ready;
      count_key_error <= key_valid && key_ready && key_err;
    end
  end

  // Pass ends and read marks

  logic [60:0] order_slot [ORDER_DEPTH];
  logic [2:0]  order_count;
  logic [2:0]  order_base;
  logic        order_accept;
  logic        order_pop;
  logic        pass_accept;

  logic        head_mark;
  logic        head_half;
  logic        head_carried;
  logic        head_window_end;
  logic [15:0] head_read_id;
  logic [7:0]  head_window;
  logic [15:0] head_begin;
  logic [15:0] head_end;
  logic        head_gen;

  // Only pass ends and read marks may wait
  assign pd_ready     = (pd_kind == 2'd0) || (order_count != 3'(ORDER_DEPTH));
  assign order_accept = pd_valid && pd_ready && ((pd_kind == 2'd1) || (pd_kind == 2'd2));
  assign pass_accept  = pd_valid && pd_ready && (pd_kind == 2'd1);
  assign order_base   = order_count - {2'd0, order_pop};

  assign {head_mark, head_half, head_carried, head_window_end, head_read_id, head_window,
          head_begin, head_end, head_gen} = order_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_count + {2'd0, order_accept} - {2'd0, order_pop};
    end
  end

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_order
    logic [60:0] shifted;

    if (index < ORDER_DEPTH - 1) begin : g_inner
      assign shifted = order_pop ? order_slot[index + 1] : order_slot[index];
    end else begin : g_last
      assign shifted = order_slot[index];
    end

    always_ff @(posedge clk) begin
      if (order_accept && (order_base == 3'(index))) begin
        order_slot[index] <= {pd_kind == 2'd2, pd_half, pd_carried, pd_window_end && (pd_kind == 2'd1), pd_read_id,
                              pd_window, pd_begin, pd_end, pd_gen};
      end else begin
        order_slot[index] <= shifted;
      end
    end
  end

  // Window errors
  // Lists and pass ends arrive in read order, so a window ends with the pass end that carries
  // window_end and the next list starts the next window. Windows take turns on two sticky
  // flags. A flag is cleared by the first list of its next window, which is accepted only
  // once the half of its previous user has been released, and so after its status was sent.
  logic       fill_window;
  logic       window_fresh;
  logic [1:0] half_window;
  logic [1:0] window_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_window  <= 1'b0;
      window_fresh <= 1'b1;
    end else if (pass_accept && pd_window_end) begin
      fill_window  <= !fill_window;
      window_fresh <= 1'b1;
    end else if (list_accept) begin
      window_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_window <= 2'b00;
    end else if (list_accept) begin
      half_window[pd_half] <= fill_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_error <= 2'b00;
    end else begin
      for (int window = 0; window < 2; window++) begin
        if (fill_step && key_err && (half_window[fill_head_half] == window[0])) begin
          window_error[window] <= 1'b1;
        end else if (list_accept && window_fresh && (fill_window == window[0])) begin
          window_error[window] <= 1'b0;
        end
      end
    end
  end

  // Leaf state

  logic [9:0]             leaf_pointer   [MERGE_FANIN];
  logic [9:0]             leaf_remaining [MERGE_FANIN];
  logic [CREDIT_BITS-1:0] leaf_credit    [MERGE_FANIN];
  logic [MERGE_FANIN-1:0] leaf_half;
  logic [MERGE_FANIN-1:0] leaf_active;
  logic [MERGE_FANIN-1:0] leaf_open;
  logic [MERGE_FANIN-1:0] leaf_known;
  logic [MERGE_FANIN-1:0] leaf_settle;
  logic [MERGE_FANIN-1:0] leaf_readable;
  logic [MERGE_FANIN-1:0] leaf_marker_due;
  logic [MERGE_FANIN-1:0] leaf_two;
  logic [MERGE_FANIN-1:0] leaf_final;
  logic [MERGE_FANIN-1:0] leaf_request;
  logic [MERGE_FANIN-1:0] leaf_asking;
  logic [MERGE_FANIN-1:0] leaf_ample;
  logic [MERGE_FANIN-1:0] leaf_urgent;
  logic [MERGE_FANIN-1:0] leaf_loading;
  logic [MERGE_FANIN-1:0] leaf_current;
  logic                   current_half;
  logic [MERGE_FANIN-1:0] leaf_granted;
  logic [MERGE_FANIN-1:0] leaf_closing;
  logic [MERGE_FANIN-1:0] marker_issue;
  logic [MERGE_FANIN-1:0] marker_send;
  logic [MERGE_FANIN-1:0] leaf_free;
  logic [MERGE_FANIN-1:0] leaf_assign;
  logic [MERGE_FANIN-1:0] lone_marker;
  logic [9:0]             assign_pointer;
  logic [9:0]             assign_count;
  logic                   assign_carried;
  logic                   assign_readable;

  // Pass launch state
  logic                   launch_active;
  logic                   launch_half;
  logic [LIST_BITS-1:0]   launch_list;
  logic                   launch_reverse;
  logic                   launch_carry;
  logic [MERGE_FANIN-1:0] launch_used;
  logic                   launch_done;
  logic [8:0]             launch_forward_start;
  logic [8:0]             launch_reverse_start;
  logic [8:0]             launch_forward_count;
  logic [8:0]             launch_reverse_count;
  logic [8:0]             run_count;
  logic [8:0]             run_start;
  logic                   run_empty;
  logic                   run_step;
  logic                   lists_left;
  logic                   carry_step;
  logic [MERGE_FANIN-1:0] open_leaves;
  logic [MERGE_FANIN-1:0] target;
  logic                   target_found;
  logic [LEAF_BITS-1:0]   target_index;

  // Written rows of each half's lists and words of its carried run
  logic [6:0]             frontier      [2];
  logic [8:0]             carried_words [2];
  logic [9:0]             carried_total [2];
  logic [1:0]             carried_known;

  // Write-back

  logic [73:0] wbq_slot [2];
  logic [1:0]  wbq_count;
  logic [1:0]  wbq_count_next;
  logic        wbq_push;
  logic [73:0] wbq_entry;
  logic        wb_go;
  logic        wb_next;
  logic        wb_has_next;
  logic [1:0]  wb_next_sram;
  logic        wb_accept;
  logic [31:0] wb_low;
  logic        wb_low_valid;
  logic [9:0]  wb_entry;
  logic        wb_half;
  logic        wb_done;

  // Destination halves of the write-backs to come, in pass order
  logic [DEST_DEPTH-1:0] dest_slot;
  logic [2:0]            dest_count;
  logic                  dest_push;

  // Every pass that is written back holds at least one hit, so wb_last always comes on a key
  assign wb_half   = dest_slot[0];
  assign wb_ready  = (wbq_count != 2'd2) || wb_go || !(wb_low_valid || wb_last);
  assign wb_accept = wb_valid && wb_ready;
  assign wbq_push  = wb_accept && (wb_low_valid || wb_last);
  assign wbq_entry = {wb_half, 1'b0, wb_entry[8:3], wb_entry[2:1],
                      wb_low_valid ? wb_key : 32'd0,
                      wb_low_valid ? wb_low : wb_key};
  assign wb_done   = wb_accept && wb_last;

  assign wbq_count_next = wbq_count + {1'b0, wbq_push} - {1'b0, wb_go};

  // Decide one cycle ahead whether the queue head is written
  assign wb_has_next     = wb_go ? (wbq_count == 2'd2) : (wbq_count != 2'd0);
  assign wb_next_sram    = wb_go ? wbq_slot[1][65:64] : wbq_slot[0][65:64];
  assign wb_waiting_next = wb_next ? (wbq_count_next == 2'd2) : (wbq_count_next != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbq_count    <= 2'd0;
      wb_go        <= 1'b0;
      wb_low_valid <= 1'b0;
      wb_entry     <= '0;
    end else begin
      wbq_count <= wbq_count_next;
      wb_go     <= wb_next;
      if (wb_done) begin
        wb_entry <= '0;
      end else if (wb_accept) begin
        wb_entry <= wb_entry + 10'd1;
      end
      if (wb_accept) begin
        wb_low_valid <= !wb_low_valid && !wb_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_accept && !wb_low_valid) begin
      wb_low <= wb_key;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_go) begin
      wbq_slot[0] <= (wbq_count == 2'd2) ? wbq_slot[1] : wbq_entry;
    end else if (wbq_count == 2'd0) begin
      wbq_slot[0] <= wbq_entry;
    end
    if (wbq_push && (wbq_count_next == 2'd2)) begin
      wbq_slot[1] <= wbq_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_count <= 3'd0;
    end else begin
      dest_count <= dest_count + {2'd0, dest_push} - {2'd0, wb_done};
    end
  end

  for (genvar index = 0; index < DEST_DEPTH; index++) begin : g_dest
    logic shifted;

    if (index < DEST_DEPTH - 1) begin : g_inner
      assign shifted = wb_done ? dest_slot[index + 1] : dest_slot[index];
    end else begin : g_last
      assign shifted = dest_slot[index];
    end

    always_ff @(posedge clk) begin
      if (dest_push && (dest_count - {2'd0, wb_done} == 3'(index))) begin
        dest_slot[index] <= !head_half;
      end else begin
        dest_slot[index] <= shifted;
      end
    end
  end

  // Window status

  // A voted pass owes the merge its window's status, which is known once every list of the
  // pass has all its beats in, as the key beats arrive in list order. The oldest status due
  // goes first, and a status goes ahead of the next pass end or read mark.
  logic [1:0] status_due;
  logic       status_first;
  logic       status_half;
  logic       status_go;
  logic       status_set;

  assign status_half = (status_due == 2'b11) ? status_first : status_due[1];
  assign status_go   = status_due[status_half] && (fill_pending[status_half] == '0);
  assign status_set  = order_pop && !head_mark && head_window_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_due <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (status_set && (head_half == half[0])) begin
          status_due[half] <= 1'b1;
        end else if (status_go && (status_half == half[0])) begin
          status_due[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_set && status_due[!head_half] && !(status_go && (status_half != head_half))) begin
      status_first <= !head_half;
    end
  end

  // Pass launch

  // A pass is launched as soon as its pass end is at the head. Its runs wait for their rows
  // in the leaves, so the pass starts as its first entries land.
  assign token_valid = status_go || ((order_count != 3'd0) && !launch_active);
  assign order_pop   = !status_go && (order_count != 3'd0) && !launch_active && token_ready;
  assign dest_push   = order_pop && !head_mark && !head_window_end;

  assign token_mark       = status_go || head_mark;
  assign token_window_end = status_go || head_window_end;
  assign token_read_id    = head_read_id;
  assign token_window     = head_window;
  assign token_begin      = head_begin;
  assign token_end        = head_end;
  assign token_gen        = status_go ? window_error[half_window[status_half]] : head_gen;

  // Give each run the lowest free leaf, so that a pass loads while the last runs of the one
  // before it are still being read
  assign open_leaves  = leaf_free & ~launch_used;
  assign target       = open_leaves & (~open_leaves + 1'b1);
  assign target_found = open_leaves != '0;

  always_comb begin
    target_index = '0;
    for (int leaf = 0; leaf < MERGE_FANIN; leaf++) begin
      if (target[leaf]) begin
        target_index = target_index | LEAF_BITS'(leaf);
      end
    end
  end

  // Walk the pass's lists, one run a cycle
  // The list under the walk is copied out of the table a cycle ahead, so that a run's leaf
  // is assigned from registers.
  logic                 table_half;
  logic [LEAF_BITS-1:0] table_index;
  logic                 table_load;

  // An idle launch keeps copying the first list of the half at the head of the queue.
  assign table_half  = launch_active ? launch_half : head_half;
  assign table_index = launch_active ? LEAF_BITS'(launch_list + 1'b1) : '0;
  assign table_load  = !launch_active || (run_step && launch_reverse);

  always_ff @(posedge clk) begin
    if (table_load) begin
      launch_forward_start <= list_start[table_half][table_index];
      launch_reverse_start <= list_start[table_half][table_index] +
                              list_forward[table_half][table_index];
      launch_forward_count <= list_forward[table_half][table_index];
      launch_reverse_count <= list_reverse[table_half][table_index];
    end
  end

  assign run_count  = launch_reverse ? launch_reverse_count : launch_forward_count;
  assign run_start  = launch_reverse ? launch_reverse_start : launch_forward_start;
  assign run_empty  = run_count == 9'd0;
  assign lists_left = launch_list != list_count[launch_half];
  assign run_step   = launch_active && lists_left &&
                      (run_empty || target_found || (launch_used == '1));

  // Place the carried run last. Its length is known only when the write-back of the pass
  // before ends, so it is read as it is written until then.
  assign carry_step = launch_active && !lists_left && launch_carry && target_found;

  assign launch_done = launch_active && !lists_left && !launch_carry &&
                       ((~launch_used & (leaf_active | leaf_marker_due)) == '0);

  always_comb begin
    leaf_assign    = '0;
    assign_pointer = '0;
    assign_count   = '0;
    assign_carried = 1'b0;
    if (launch_active && lists_left && !run_empty) begin
      leaf_assign    = target;
      assign_pointer = {1'b1, run_start};
      assign_count   = {1'b0, run_count};
    end else if (carry_step) begin
      leaf_assign    = target;
      assign_carried = 1'b1;
    end
  end

  assign assign_readable = assign_carried ? (carried_words[launch_half] != 9'd0) :
                           ({1'b0, run_start[8:3]} < frontier[launch_half]);

  assign lone_marker = launch_done ? ~launch_used : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_active  <= 1'b0;
      launch_half    <= 1'b0;
      launch_list    <= '0;
      launch_reverse <= 1'b0;
      launch_carry   <= 1'b0;
      launch_used    <= '0;
    end else if (order_pop && !head_mark) begin
      launch_active  <= 1'b1;
      launch_half    <= head_half;
      launch_list    <= '0;
      launch_reverse <= 1'b0;
      launch_carry   <= head_carried;
      launch_used    <= '0;
    end else if (launch_done) begin
      launch_active <= 1'b0;
    end else begin
      launch_used <= launch_used | leaf_assign;
      if (run_step) begin
        launch_reverse <= !launch_reverse;
        if (launch_reverse) begin
          launch_list <= launch_list + 1'b1;
        end
      end
      if (carry_step) begin
        launch_carry <= 1'b0;
      end
    end
  end

  // Follow the write-back into each half
  // Every read of the pass before in the other half has ended when a pass finishes its
  // launch, so that half's carried-run state is cleared then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried_words[0] <= '0;
      carried_words[1] <= '0;
      carried_known    <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (launch_done && (launch_half != half[0])) begin
          carried_words[half] <= '0;
          carried_known[half] <= 1'b0;
        end else begin
          if (wb_go && (wbq_slot[0][73] == half[0])) begin
            carried_words[half] <= carried_words[half] + 9'd1;
          end
          if (wb_done && (wb_half == half[0])) begin
            carried_known[half] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_done) begin
      carried_total[wb_half] <= wb_entry + 10'd1;
    end
  end

  // Half state

  // Offer a half only when the next pass end is due there. This keeps the offer from going
  // stale while the probe's pass end is still on its way.
  logic       pass_parity;
  logic [1:0] half_busy;
  logic [1:0] half_launched;
  logic [1:0] half_done;
  logic [1:0] half_read;
  logic [1:0] half_read_q;
  logic [1:0] half_read_qq;
  logic [1:0] half_release;

  assign half_free[0] = !pass_parity && !half_busy[0];
  assign half_free[1] = pass_parity && !half_busy[1];

  // The pass being read moves on once its leaves are idle. Its half is free only when every
  // beat of its lists is in and its window status has gone, since the next user of the half
  // may start a window whose error flag is the one that the status reads.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_done[half]    = half_launched[half] &&
                           ((leaf_active & (half[0] ? leaf_half : ~leaf_half)) == '0);
      half_read[half]    = half_done[half] && (fill_pending[half] == '0) && !status_due[half];
      half_release[half] = half_launched[half] && half_read_qq[half];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_parity   <= 1'b0;
      current_half  <= 1'b0;
      half_busy     <= 2'b00;
      half_launched <= 2'b00;
      half_read_q   <= 2'b00;
      half_read_qq  <= 2'b00;
      list_count[0] <= '0;
      list_count[1] <= '0;
      frontier[0]   <= '0;
      frontier[1]   <= '0;
    end else begin
      if (pass_accept) begin
        pass_parity <= !pass_parity;
      end
      if (half_done[current_half]) begin
        current_half <= !current_half;
      end
      half_read_q  <= half_read;
      half_read_qq <= half_read_q & half_read;
      for (int half = 0; half < 2; half++) begin
        if (pass_accept && (pd_half == half[0])) begin
          half_busy[half] <= 1'b1;
        end else if (half_release[half]) begin
          half_busy[half] <= 1'b0;
        end
        if (launch_done && (launch_half == half[0])) begin
          half_launched[half] <= 1'b1;
        end else if (half_read_qq[half]) begin
          half_launched[half] <= 1'b0;
        end
        if (launch_done && (launch_half == half[0])) begin
          list_count[half] <= '0;
        end else if (list_accept && (pd_half == half[0])) begin
          list_count[half] <= list_count[half] + 1'b1;
        end
        if (half_release[half]) begin
          frontier[half] <= '0;
        end else if (fill_q && (fill_row_q[7] == half[0])) begin
          frontier[half] <= {1'b0, fill_row_q[5:0]} + 7'd1;
        end
      end
    end
  end

  // Merge reads

  logic [MERGE_FANIN-1:0] sram_urgent  [4];
  logic [MERGE_FANIN-1:0] sram_loading [4];
  logic [MERGE_FANIN-1:0] sram_normal  [4];
  logic [MERGE_FANIN-1:0] sram_grant   [4];
  logic [3:0]             sram_has_urgent;
  logic [3:0]             sram_open;
  logic                   fill_take;
  logic [3:0]             read_enable_q;
  logic [3:0]             read_valid_q;
  logic [7:0]             read_address_q [4];
  logic [LEAF_BITS-1:0]   tag_leaf_q  [4];
  logic [1:0]             tag_mask_q  [4];
  logic [LEAF_BITS-1:0]   tag_leaf_qq [4];
  logic [1:0]             tag_mask_qq [4];
  logic [MERGE_FANIN-1:0] marker_q;
  logic [MERGE_FANIN-1:0] marker_qq;
  logic                   header_valid_q;
  logic                   header_valid_qq;
  logic [LEAF_BITS-1:0]   header_leaf_q;
  logic [LEAF_BITS-1:0]   header_leaf_qq;
  logic [255:0]           sram_data;

  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf_request
    // Read one entry when one credit is left, so that a run drained alone
    // keeps pace with the root
    assign leaf_two[leaf]     = !leaf_pointer[leaf][0] && (leaf_credit[leaf] >= CREDIT_BITS'(2)) &&
                                (leaf_open[leaf] || (leaf_remaining[leaf] != 10'd1));
    assign leaf_request[leaf] = leaf_asking[leaf];
    assign leaf_current[leaf] = leaf_half[leaf] == current_half;
    assign leaf_urgent[leaf]  = leaf_request[leaf] && leaf_current[leaf] && leaf_ample[leaf];
    assign leaf_loading[leaf] = leaf_request[leaf] && !leaf_current[leaf];
    assign leaf_final[leaf]   = !leaf_open[leaf] &&
                                (leaf_remaining[leaf] == (leaf_two[leaf] ? 10'd2 : 10'd1));
    assign marker_issue[leaf] = !leaf_active[leaf] && leaf_marker_due[leaf] &&
                                (leaf_credit[leaf] != '0);
    assign leaf_free[leaf]    = !leaf_active[leaf] && !leaf_marker_due[leaf] &&
                                (leaf_credit[leaf] != '0);
  end

  assign fill_urgent = (leaf_urgent | leaf_loading) != '0;
  assign fill_take   = fill_step;

  // A run of the pass being read that has fallen below its low mark goes first, then the
  // write-back, then the runs of the next pass, then a fill, then the rest. The next pass
  // ranks after the write-back, because its preload would otherwise hold the write-back
  // until the root stalls.
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int leaf = 0; leaf < MERGE_FANIN; leaf++) begin
        sram_urgent[sram][leaf]  = leaf_urgent[leaf] && (leaf_pointer[leaf][2:1] == 2'(sram));
        sram_loading[sram][leaf] = leaf_loading[leaf] && (leaf_pointer[leaf][2:1] == 2'(sram));
        sram_normal[sram][leaf]  = leaf_request[leaf] && (leaf_pointer[leaf][2:1] == 2'(sram));
      end
      sram_has_urgent[sram] = sram_urgent[sram] != '0;
    end
  end

  // A full write-back queue goes ahead of urgent reads as well, because the
  // root stalls behind it. Reads and write-backs both walk the SRAMs in turn
  // and can otherwise meet on the same SRAM cycle after cycle.
  assign wb_next = !fill_take && wb_has_next &&
                   ((wbq_count_next == 2'd2) || !sram_has_urgent[wb_next_sram]);

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram_grant
    logic [MERGE_FANIN-1:0] urgent_first;
    logic [MERGE_FANIN-1:0] loading_first;
    logic [MERGE_FANIN-1:0] normal_first;

    assign sram_open[sram]  = !fill_take && !(wb_next && (wb_next_sram == 2'(sram)));
    assign urgent_first     = sram_urgent[sram] & (~sram_urgent[sram] + 1'b1);
    assign loading_first    = sram_loading[sram] & (~sram_loading[sram] + 1'b1);
    assign normal_first     = sram_normal[sram] & (~sram_normal[sram] + 1'b1);
    assign sram_grant[sram] = !sram_open[sram] ? '0 :
                              sram_has_urgent[sram] ? urgent_first :
                              (sram_loading[sram] != '0) ? loading_first : normal_first;
  end

  always_comb begin
    leaf_granted = '0;
    for (int sram = 0; sram < 4; sram++) begin
      leaf_granted = leaf_granted | sram_grant[sram];
    end
  end

  assign leaf_closing = leaf_granted & leaf_final;
  assign marker_send  = marker_issue | leaf_closing;

  // Register the read requests and their tags
  logic [7:0]           grant_address [4];
  logic [LEAF_BITS-1:0] grant_leaf    [4];
  logic [1:0]           grant_mask    [4];

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      grant_address[sram] = '0;
      grant_leaf[sram]    = '0;
      grant_mask[sram]    = '0;
      for (int leaf = 0; leaf < MERGE_FANIN; leaf++) begin
        if (sram_grant[sram][leaf]) begin
          grant_address[sram] = grant_address[sram] | {leaf_half[leaf], leaf_pointer[leaf][9:3]};
          grant_leaf[sram]    = grant_leaf[sram] | LEAF_BITS'(leaf);
          grant_mask[sram]    = grant_mask[sram] | (leaf_pointer[leaf][0] ? 2'b10 :
                                                    leaf_two[leaf] ? 2'b11 : 2'b01);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= grant_address;
    tag_leaf_q     <= grant_leaf;
    tag_mask_q     <= grant_mask;
    tag_leaf_qq    <= tag_leaf_q;
    tag_mask_qq    <= tag_mask_q;
  end

  // The SRAM output arrives late in its cycle, so it is registered here and
  // the markers and headers are delayed to stay in step with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q   <= 4'd0;
      read_valid_q    <= 4'd0;
      read_valid      <= 4'd0;
      marker_q        <= '0;
      marker_qq       <= '0;
      leaf_marker     <= '0;
      header_valid_q  <= 1'b0;
      header_valid_qq <= 1'b0;
      header_valid    <= 1'b0;
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        read_enable_q[sram] <= sram_grant[sram] != '0;
      end
      read_valid_q    <= read_enable_q;
      read_valid      <= read_valid_q;
      marker_q        <= marker_send;
      marker_qq       <= marker_q;
      leaf_marker     <= marker_qq;
      header_valid_q  <= leaf_assign != '0;
      header_valid_qq <= header_valid_q;
      header_valid    <= header_valid_qq;
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      if (read_valid_q[sram]) begin
        read_data[64*sram +: 64] <= sram_data[64*sram +: 64];
      end
      read_leaf[LEAF_BITS*sram +: LEAF_BITS] <= tag_leaf_qq[sram];
      read_mask[2*sram +: 2]                 <= tag_mask_qq[sram];
    end
    header_leaf_q  <= target_index;
    header_leaf_qq <= header_leaf_q;
    header_leaf    <= header_leaf_qq;
  end

  // Advance each leaf's run and credit
  // Whether a leaf asks for a read, and whether it has more than the low mark of credits
  // free, is decided with its next state and kept in flops, so that the reads are granted
  // from flops. Each next state is formed for both outcomes of the grant, which only picks
  // one at the end. The credits that the merge frees arrive late, so they join last.
  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf_state
    logic [9:0]             step;
    logic [9:0]             advanced;
    logic [CREDIT_BITS-1:0] credit_spent;
    logic [CREDIT_BITS-1:0] credit_read;
    logic [1:0]             returned;
    logic                   here_now;
    logic                   here_next;
    logic                   active_next;
    logic                   open_next;
    logic                   known_next;
    logic                   settle_next;
    logic                   marker_next;
    logic                   readable_kept;
    logic                   some_kept;
    logic                   some_read;
    logic                   ample_kept;
    logic                   ample_read;
    logic                   asking_kept;
    logic                   asking_read;

    assign step     = leaf_two[leaf] ? 10'd2 : 10'd1;
    assign advanced = leaf_pointer[leaf] + step;

    // Settle the credit for both outcomes without the merge's returns, then add them
    assign credit_spent = leaf_credit[leaf] - CREDIT_BITS'(marker_issue[leaf]) -
                          CREDIT_BITS'(leaf_assign[leaf]);
    assign credit_read  = leaf_credit[leaf] - CREDIT_BITS'(step);
    assign returned     = 2'(credit_head[leaf]) + 2'(credit_tree[leaf]);
    assign some_kept    = (credit_spent != '0) || (returned != 2'd0);
    assign some_read    = (credit_read != '0) || (returned != 2'd0);
    assign ample_kept   = (credit_spent > CREDIT_BITS'(CREDITS - LOW_MARK)) ||
                          ((credit_spent == CREDIT_BITS'(CREDITS - LOW_MARK)) && (returned != 2'd0)) ||
                          (returned == 2'd2);
    assign ample_read   = (credit_read > CREDIT_BITS'(CREDITS - LOW_MARK)) ||
                          ((credit_read == CREDIT_BITS'(CREDITS - LOW_MARK)) && (returned != 2'd0)) ||
                          (returned == 2'd2);

    // Decide whether the next entry is written, one cycle ahead
    assign here_now  = leaf_pointer[leaf][9] ?
                       ({1'b0, leaf_pointer[leaf][8:3]} < frontier[leaf_half[leaf]]) :
                       ({1'b0, leaf_pointer[leaf][8:1]} < carried_words[leaf_half[leaf]]);
    assign here_next = advanced[9] ?
                       ({1'b0, advanced[8:3]} < frontier[leaf_half[leaf]]) :
                       ({1'b0, advanced[8:1]} < carried_words[leaf_half[leaf]]);

    // Take a carried run's length in two steps, total then remainder
    // A granted leaf is active and neither assigned, known nor settling.
    always_comb begin
      active_next = leaf_active[leaf];
      open_next   = leaf_open[leaf];
      marker_next = leaf_marker_due[leaf];
      known_next  = !leaf_assign[leaf] && !leaf_known[leaf] && !leaf_settle[leaf] &&
                    leaf_open[leaf] && carried_known[leaf_half[leaf]];
      settle_next = leaf_known[leaf];
      if (leaf_assign[leaf]) begin
        active_next = 1'b1;
        open_next   = assign_carried;
        marker_next = 1'b0;
      end else if (leaf_settle[leaf]) begin
        open_next = 1'b0;
        if (leaf_remaining[leaf] == leaf_pointer[leaf]) begin
          active_next = 1'b0;
          marker_next = 1'b1;
        end
      end else begin
        if (marker_issue[leaf]) begin
          marker_next = 1'b0;
        end else if (lone_marker[leaf]) begin
          marker_next = 1'b1;
        end
      end
      readable_kept = leaf_assign[leaf] ? assign_readable : here_now;
    end

    assign asking_kept = active_next && readable_kept && !known_next && !settle_next && some_kept;
    assign asking_read = !leaf_final[leaf] && here_next && !known_next && some_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        leaf_active[leaf]     <= 1'b0;
        leaf_open[leaf]       <= 1'b0;
        leaf_known[leaf]      <= 1'b0;
        leaf_settle[leaf]     <= 1'b0;
        leaf_marker_due[leaf] <= 1'b0;
        leaf_readable[leaf]   <= 1'b0;
        leaf_asking[leaf]     <= 1'b0;
        leaf_ample[leaf]      <= 1'b1;
        leaf_credit[leaf]     <= CREDIT_BITS'(CREDITS);
      end else if (leaf_granted[leaf]) begin
        leaf_credit[leaf]     <= credit_read + CREDIT_BITS'(returned);
        leaf_active[leaf]     <= !leaf_final[leaf];
        leaf_known[leaf]      <= known_next;
        leaf_settle[leaf]     <= 1'b0;
        leaf_readable[leaf]   <= here_next;
        leaf_asking[leaf]     <= asking_read;
        leaf_ample[leaf]      <= ample_read;
      end else begin
        leaf_credit[leaf]     <= credit_spent + CREDIT_BITS'(returned);
        leaf_active[leaf]     <= active_next;
        leaf_open[leaf]       <= open_next;
        leaf_known[leaf]      <= known_next;
        leaf_settle[leaf]     <= settle_next;
        leaf_marker_due[leaf] <= marker_next;
        leaf_readable[leaf]   <= readable_kept;
        leaf_asking[leaf]     <= asking_kept;
        leaf_ample[leaf]      <= ample_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (leaf_assign[leaf]) begin
        leaf_pointer[leaf]   <= assign_pointer;
        leaf_remaining[leaf] <= assign_count;
        leaf_half[leaf]      <= launch_half;
      end else if (leaf_known[leaf]) begin
        leaf_remaining[leaf] <= carried_total[leaf_half[leaf]];
      end else if (leaf_settle[leaf]) begin
        leaf_remaining[leaf] <= leaf_remaining[leaf] - leaf_pointer[leaf];
      end else if (leaf_granted[leaf]) begin
        leaf_pointer[leaf]   <= advanced;
        leaf_remaining[leaf] <= leaf_remaining[leaf] - step;
      end
    end

`ifndef SYNTHESIS
    no_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      32'(leaf_credit[leaf]) <= CREDITS);
    asking_matches: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      (leaf_asking[leaf] == (leaf_active[leaf] && leaf_readable[leaf] && !leaf_known[leaf] &&
                             !leaf_settle[leaf] && (leaf_credit[leaf] != '0))) &&
      (leaf_ample[leaf] == (leaf_credit[leaf] > CREDIT_BITS'(CREDITS - LOW_MARK))));
`endif
  end

  // SRAMs

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    logic        wb_here;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign wb_here    = wb_go && (wbq_slot[0][65:64] == 2'(sram));
    assign enable     = fill_q || wb_here || read_enable_q[sram];
    assign write      = fill_q || wb_here;
    assign address    = fill_q ? fill_row_q : wb_here ? wbq_slot[0][73:66] : read_address_q[sram];
    assign write_data = fill_q ? key_data_q[64*sram +: 64] : wbq_slot[0][63:0];

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_data[64*sram +: 64])
    );

`ifndef SYNTHESIS
    single_use: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      $onehot0({fill_q, wb_here, read_enable_q[sram]}));
`endif
  end

  // Idle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (order_count == 3'd0) && (fill_count == '0) && !fill_q && !launch_active &&
              (status_due == 2'b00) &&
              (leaf_active == '0) && (leaf_marker_due == '0) && (half_busy == 2'b00) &&
              (list_count[0] == '0) && (list_count[1] == '0) &&
              (wbq_count == 2'd0) && !wb_low_valid && !wb_go && (dest_count == 3'd0) &&
              (read_enable_q == 4'd0) && (read_valid_q == 4'd0) && (read_valid == 4'd0) &&
              (marker_q == '0) && (marker_qq == '0) && (leaf_marker == '0) &&
              !header_valid_q && !header_valid_qq && !header_valid &&
              !pd_valid && !key_valid;
    end
  end

`ifndef SYNTHESIS
  beat_has_list: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    key_valid |-> fill_present);
  status_alone: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    status_set |-> !status_due[head_half]);
  pass_alternates: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    pass_accept |-> (pd_half == pass_parity));
  runs_fit: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    (launch_active && lists_left && !run_empty) |-> (launch_used != '1));
  list_fits: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    list_accept |-> (list_count[pd_half] != LIST_BITS'(MERGE_FANIN)));
  dest_known: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    wb_accept |-> (dest_count != 3'd0));
  dest_fits: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    dest_push |-> (dest_count != 3'(DEST_DEPTH)) || wb_done);
`endif

endmodule
