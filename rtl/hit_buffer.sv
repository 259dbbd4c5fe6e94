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
  input  logic [255:0]             key_data,
  input  logic                     key_err,

  output logic [3:0]               read_valid,
  output logic [4*LEAF_BITS-1:0]   read_leaf,
  output logic [7:0]               read_mask,
  output logic [255:0]             read_data,
  output logic [MERGE_FANIN-1:0]   leaf_marker,
  output logic                     header_valid,
  output logic [LEAF_BITS-1:0]     header_leaf,
  output logic                     header_carried,
  output logic                     header_strand,
  output logic [15:0]              header_pos,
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

  // Credits cover a leaf's read-ahead queue and the node queue above it,
  // which holds only that leaf's entries. The depth is kept at 4 or more,
  // because a shallower leaf cannot refill at one entry a cycle.
  localparam int LEAF_DEPTH  = (12 - 2 * LEAF_BITS > 4) ? 12 - 2 * LEAF_BITS : 4;
  localparam int CREDITS     = LEAF_DEPTH + 2;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int LIST_BITS   = LEAF_BITS + 1;
  localparam int FILL_DEPTH  = 2 * MERGE_FANIN;
  localparam int FILL_BITS   = $clog2(FILL_DEPTH + 1);
  localparam int ORDER_DEPTH = 4;

  // List table

  logic [8:0]             list_start     [2][MERGE_FANIN];
  logic [8:0]             list_forward   [2][MERGE_FANIN];
  logic [8:0]             list_reverse   [2][MERGE_FANIN];
  logic [15:0]            list_pos       [2][MERGE_FANIN];
  logic [5:0]             list_last_beat [2][MERGE_FANIN];
  logic [MERGE_FANIN-1:0] list_strand    [2];
  logic [MERGE_FANIN-1:0] list_error     [2];
  logic [LIST_BITS-1:0]   list_count     [2];
  logic [LIST_BITS-1:0]   lists_filled   [2];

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

  // Fill

  // Key beats follow the list descriptors in order, so keep that order
  logic [LEAF_BITS:0]   fill_slot [FILL_DEPTH];
  logic [FILL_BITS-1:0] fill_count;
  logic [FILL_BITS-1:0] fill_base;
  logic [5:0]           fill_beat;
  logic                 fill_head_half;
  logic [LEAF_BITS-1:0] fill_head_index;
  logic                 fill_present;
  logic                 fill_step;
  logic                 fill_pop;
  logic                 fill_q;
  logic [7:0]           fill_row_q;
  logic [255:0]         key_data_q;

  assign fill_head_half  = fill_slot[0][LEAF_BITS];
  assign fill_head_index = fill_slot[0][LEAF_BITS-1:0];
  assign fill_present    = fill_count != '0;
  assign fill_step       = key_valid && fill_present;
  assign fill_pop        = fill_step &&
                           (list_last_beat[fill_head_half][fill_head_index] == fill_beat);
  assign fill_base       = fill_count - FILL_BITS'(fill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_beat  <= '0;
      fill_q     <= 1'b0;
    end else begin
      fill_count <= fill_count + FILL_BITS'(list_accept) - FILL_BITS'(fill_pop);
      if (fill_pop) begin
        fill_beat <= '0;
      end else if (fill_step) begin
        fill_beat <= fill_beat + 6'd1;
      end
      fill_q <= fill_step;
    end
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
      key_data_q <= key_data;
    end
  end

  // Mark error lists and clear the mark of a new list
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int list = 0; list < MERGE_FANIN; list++) begin
        if (list_accept && (pd_half == half[0]) && (list_index == LEAF_BITS'(list))) begin
          list_error[half][list] <= 1'b0;
        end else if (fill_step && key_err && (fill_head_half == half[0]) &&
                     (fill_head_index == LEAF_BITS'(list))) begin
          list_error[half][list] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_key_beat  <= 1'b0;
      count_key_error <= 1'b0;
    end else begin
      count_key_beat  <= key_valid;
      count_key_error <= key_valid && key_err;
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
        order_slot[index] <= {pd_kind == 2'd2, pd_half, pd_carried, pd_window_end, pd_read_id,
                              pd_window, pd_begin, pd_end, pd_gen};
      end else begin
        order_slot[index] <= shifted;
      end
    end
  end

  // Leaf state

  logic [9:0]             leaf_pointer   [MERGE_FANIN];
  logic [9:0]             leaf_remaining [MERGE_FANIN];
  logic [CREDIT_BITS-1:0] leaf_credit    [MERGE_FANIN];
  logic [MERGE_FANIN-1:0] leaf_half;
  logic [MERGE_FANIN-1:0] leaf_active;
  logic [MERGE_FANIN-1:0] leaf_marker_due;
  logic [MERGE_FANIN-1:0] leaf_two;
  logic [MERGE_FANIN-1:0] leaf_request;
  logic [MERGE_FANIN-1:0] leaf_granted;
  logic [MERGE_FANIN-1:0] marker_issue;
  logic [MERGE_FANIN-1:0] leaf_free;
  logic [MERGE_FANIN-1:0] leaf_assign;
  logic [MERGE_FANIN-1:0] lone_marker;
  logic [9:0]             assign_pointer;
  logic [9:0]             assign_count;
  logic                   assign_carried;

  logic                   launch_active;
  logic                   launch_half;
  logic [LIST_BITS-1:0]   launch_list;
  logic                   launch_reverse;
  logic                   launch_carry;
  logic                   launch_window_end;
  logic [MERGE_FANIN-1:0] launch_used;
  logic                   launch_done;
  logic                   head_ready;
  logic [LEAF_BITS-1:0]   current_list;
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

  // Write-back

  logic [73:0] wbq_slot [2];
  logic [1:0]  wbq_count;
  logic        wbq_push;
  logic [73:0] wbq_entry;
  logic        wb_go;
  logic        wb_next;
  logic [1:0]  wb_next_sram;
  logic        wb_accept;
  logic [31:0] wb_low;
  logic        wb_low_valid;
  logic [9:0]  wb_entry;
  logic        wb_half;
  logic        wb_closing;
  logic        wb_complete;
  logic [9:0]  carried_count;
  logic        wb_start;
  logic        wb_start_half;

  assign wb_ready  = !wb_low_valid || (wbq_count != 2'd2);
  assign wb_accept = wb_valid && wb_ready;
  assign wbq_push  = wb_accept && wb_low_valid;
  assign wbq_entry = {wb_half, 1'b0, wb_entry[8:3], wb_entry[2:1],
                      wb_last ? 32'd0 : wb_key, wb_low};

  // Decide one cycle ahead whether the queue head is written
  assign wb_next      = !key_valid && (wb_go ? (wbq_count == 2'd2) : (wbq_count != 2'd0));
  assign wb_next_sram = wb_go ? wbq_slot[1][65:64] : wbq_slot[0][65:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbq_count    <= 2'd0;
      wb_go        <= 1'b0;
      wb_low_valid <= 1'b0;
      wb_closing   <= 1'b0;
      wb_complete  <= 1'b0;
      wb_entry     <= '0;
      wb_half      <= 1'b0;
      carried_count <= '0;
    end else begin
      wbq_count <= wbq_count + {1'b0, wbq_push} - {1'b0, wb_go};
      wb_go     <= wb_next;

      if (wb_start) begin
        wb_entry <= '0;
        wb_half  <= wb_start_half;
      end else if (wb_accept && !wb_last) begin
        wb_entry <= wb_entry + 10'd1;
      end

      if (wb_accept) begin
        wb_low_valid <= !wb_low_valid && !wb_last;
      end

      if (wb_accept && wb_last) begin
        carried_count <= wb_entry;
        wb_closing    <= 1'b1;
      end else if (wb_closing && (wbq_count == 2'd0)) begin
        wb_closing <= 1'b0;
      end

      if (wb_closing && (wbq_count == 2'd0)) begin
        wb_complete <= 1'b1;
      end else if (carry_step) begin
        wb_complete <= 1'b0;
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
    if (wbq_push && (wbq_count == 2'd1) && !wb_go) begin
      wbq_slot[1] <= wbq_entry;
    end
  end

  // Pass launch

  assign head_ready  = head_mark || (lists_filled[head_half] == list_count[head_half]);
  assign token_valid = (order_count != 3'd0) && !launch_active && head_ready;
  assign order_pop   = token_valid && token_ready;

  assign token_mark       = head_mark;
  assign token_window_end = head_window_end;
  assign token_read_id    = head_read_id;
  assign token_window     = head_window;
  assign token_begin      = head_begin;
  assign token_end        = head_end;
  assign token_gen        = head_gen;

  // Give each run the lowest free leaf, so that a pass loads while the last
  // runs of the one before it are still being read.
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
  assign current_list = launch_list[LEAF_BITS-1:0];
  assign run_count    = launch_reverse ? list_reverse[launch_half][current_list] :
                                         list_forward[launch_half][current_list];
  assign run_start    = launch_reverse ?
                        list_start[launch_half][current_list] + list_forward[launch_half][current_list] :
                        list_start[launch_half][current_list];
  assign run_empty    = (run_count == 9'd0) || list_error[launch_half][current_list];
  assign lists_left   = launch_list != list_count[launch_half];
  assign run_step     = launch_active && lists_left &&
                        (run_empty || target_found || (launch_used == '1));

  // Place the carried run last, once the write-back of the pass before is in
  assign carry_step = launch_active && !lists_left && launch_carry && wb_complete &&
                      ((carried_count == 10'd0) || target_found);

  assign launch_done = launch_active && !lists_left && !launch_carry &&
                       ((~launch_used & (leaf_active | leaf_marker_due)) == '0);

  assign wb_start      = (order_pop && !head_mark && !head_carried && !head_window_end) ||
                         (carry_step && !launch_window_end);
  assign wb_start_half = carry_step ? !launch_half : !head_half;

  always_comb begin
    leaf_assign    = '0;
    assign_pointer = '0;
    assign_count   = '0;
    assign_carried = 1'b0;
    if (launch_active && lists_left && !run_empty) begin
      leaf_assign    = target;
      assign_pointer = {1'b1, run_start};
      assign_count   = {1'b0, run_count};
    end else if (carry_step && (carried_count != 10'd0)) begin
      leaf_assign    = target;
      assign_pointer = 10'd0;
      assign_count   = carried_count;
      assign_carried = 1'b1;
    end
  end

  assign lone_marker = launch_done ? ~launch_used : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_active     <= 1'b0;
      launch_half       <= 1'b0;
      launch_list       <= '0;
      launch_reverse    <= 1'b0;
      launch_carry      <= 1'b0;
      launch_window_end <= 1'b0;
      launch_used       <= '0;
    end else if (order_pop && !head_mark) begin
      launch_active     <= 1'b1;
      launch_half       <= head_half;
      launch_list       <= '0;
      launch_reverse    <= 1'b0;
      launch_carry      <= head_carried;
      launch_window_end <= head_window_end;
      launch_used       <= '0;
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

  // Half state

  // Offer a half only when the next pass end is due there. This keeps the
  // offer from going stale while the probe's pass end is still on its way.
  logic       pass_parity;
  logic [1:0] half_busy;
  logic [1:0] half_launched;
  logic [1:0] half_read;
  logic [1:0] half_read_q;
  logic [1:0] half_read_qq;

  assign half_free[0] = !pass_parity && !half_busy[0];
  assign half_free[1] = pass_parity && !half_busy[1];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_read[half] = half_launched[half] &&
                        ((leaf_active & (half[0] ? leaf_half : ~leaf_half)) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_parity   <= 1'b0;
      half_busy     <= 2'b00;
      half_launched <= 2'b00;
      half_read_q   <= 2'b00;
      half_read_qq  <= 2'b00;
      list_count[0]   <= '0;
      list_count[1]   <= '0;
      lists_filled[0] <= '0;
      lists_filled[1] <= '0;
    end else begin
      if (pass_accept) begin
        pass_parity <= !pass_parity;
      end
      half_read_q  <= half_read;
      half_read_qq <= half_read_q & half_read;
      for (int half = 0; half < 2; half++) begin
        if (pass_accept && (pd_half == half[0])) begin
          half_busy[half] <= 1'b1;
        end else if (half_launched[half] && half_read_qq[half]) begin
          half_busy[half] <= 1'b0;
        end
        if (launch_done && (launch_half == half[0])) begin
          half_launched[half] <= 1'b1;
        end else if (half_read_qq[half]) begin
          half_launched[half] <= 1'b0;
        end
        if (launch_done && (launch_half == half[0])) begin
          list_count[half]   <= '0;
          lists_filled[half] <= '0;
        end else begin
          if (list_accept && (pd_half == half[0])) begin
            list_count[half] <= list_count[half] + 1'b1;
          end
          if (fill_pop && (fill_head_half == half[0])) begin
            lists_filled[half] <= lists_filled[half] + 1'b1;
          end
        end
      end
    end
  end

  // Merge reads

  logic [MERGE_FANIN-1:0] sram_request [4];
  logic [MERGE_FANIN-1:0] sram_grant   [4];
  logic [3:0]             sram_open;
  logic [3:0]             read_enable_q;
  logic [7:0]             read_address_q [4];
  logic [LEAF_BITS-1:0]   tag_leaf_q [4];
  logic [1:0]             tag_mask_q [4];
  logic [MERGE_FANIN-1:0] marker_q;
  logic                   header_valid_q;
  logic [LEAF_BITS-1:0]   header_leaf_q;
  logic                   header_carried_q;
  logic                   header_strand_q;
  logic [15:0]            header_pos_q;

  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf_request
    assign leaf_two[leaf]     = !leaf_pointer[leaf][0] && (leaf_remaining[leaf] != 10'd1);
    assign leaf_request[leaf] = leaf_active[leaf] &&
                                (leaf_credit[leaf] >= (leaf_two[leaf] ? CREDIT_BITS'(2) :
                                                                        CREDIT_BITS'(1)));
    assign marker_issue[leaf] = !leaf_active[leaf] && leaf_marker_due[leaf] &&
                                (leaf_credit[leaf] != '0);
    assign leaf_free[leaf]    = !leaf_active[leaf] && !leaf_marker_due[leaf] &&
                                (leaf_credit[leaf] != '0);
  end

  // Fills and write-backs take the SRAMs first
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram_grant
    assign sram_open[sram] = !key_valid && !(wb_next && (wb_next_sram == 2'(sram)));

    for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_request
      assign sram_request[sram][leaf] = leaf_request[leaf] && sram_open[sram] &&
                                        (leaf_pointer[leaf][2:1] == 2'(sram));
    end

    assign sram_grant[sram] = sram_request[sram] & (~sram_request[sram] + 1'b1);
  end

  always_comb begin
    leaf_granted = '0;
    for (int sram = 0; sram < 4; sram++) begin
      leaf_granted = leaf_granted | sram_grant[sram];
    end
  end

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
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 4'd0;
      read_valid     <= 4'd0;
      marker_q       <= '0;
      leaf_marker    <= '0;
      header_valid_q <= 1'b0;
      header_valid   <= 1'b0;
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        read_enable_q[sram] <= sram_grant[sram] != '0;
      end
      read_valid     <= read_enable_q;
      marker_q       <= marker_issue;
      leaf_marker    <= marker_q;
      header_valid_q <= leaf_assign != '0;
      header_valid   <= header_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      read_leaf[LEAF_BITS*sram +: LEAF_BITS] <= tag_leaf_q[sram];
      read_mask[2*sram +: 2]                 <= tag_mask_q[sram];
    end
    header_leaf_q    <= target_index;
    header_carried_q <= assign_carried;
    header_strand_q  <= list_strand[launch_half][current_list] ^ launch_reverse;
    header_pos_q     <= list_pos[launch_half][current_list];
    header_leaf      <= header_leaf_q;
    header_carried   <= header_carried_q;
    header_strand    <= header_strand_q;
    header_pos       <= header_pos_q;
  end

  // Advance each leaf's run and credit
  for (genvar leaf = 0; leaf < MERGE_FANIN; leaf++) begin : g_leaf_state
    logic [9:0] step;
    logic [3:0] spend;

    assign step  = leaf_two[leaf] ? 10'd2 : 10'd1;
    assign spend = (leaf_granted[leaf] ? 4'(step) : 4'd0) + 4'(marker_issue[leaf]) +
                   4'(leaf_assign[leaf]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        leaf_active[leaf]     <= 1'b0;
        leaf_marker_due[leaf] <= 1'b0;
        leaf_credit[leaf]     <= CREDIT_BITS'(CREDITS);
      end else begin
        leaf_credit[leaf] <= CREDIT_BITS'(4'(leaf_credit[leaf]) - spend +
                                          4'(credit_head[leaf]) + 4'(credit_tree[leaf]));
        if (leaf_assign[leaf]) begin
          leaf_active[leaf]     <= 1'b1;
          leaf_marker_due[leaf] <= 1'b1;
        end else begin
          if (leaf_granted[leaf] && (leaf_remaining[leaf] == step)) begin
            leaf_active[leaf] <= 1'b0;
          end
          if (marker_issue[leaf]) begin
            leaf_marker_due[leaf] <= 1'b0;
          end else if (lone_marker[leaf]) begin
            leaf_marker_due[leaf] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (leaf_assign[leaf]) begin
        leaf_pointer[leaf]   <= assign_pointer;
        leaf_remaining[leaf] <= assign_count;
        leaf_half[leaf]      <= launch_half;
      end else if (leaf_granted[leaf]) begin
        leaf_pointer[leaf]   <= leaf_pointer[leaf] + step;
        leaf_remaining[leaf] <= leaf_remaining[leaf] - step;
      end
    end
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
      .read_data  (read_data[64*sram +: 64])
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
              (leaf_active == '0) && (leaf_marker_due == '0) && (half_busy == 2'b00) &&
              (list_count[0] == '0) && (list_count[1] == '0) &&
              (wbq_count == 2'd0) && !wb_low_valid && !wb_closing && !wb_go &&
              (read_enable_q == 4'd0) && (read_valid == 4'd0) &&
              (marker_q == '0) && (leaf_marker == '0) && !header_valid_q && !header_valid &&
              !pd_valid && !key_valid;
    end
  end

`ifndef SYNTHESIS
  beat_has_list: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    key_valid |-> fill_present);
  pass_alternates: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    pass_accept |-> (pd_half == pass_parity));
  runs_fit: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    (launch_active && lists_left && !run_empty) |-> (launch_used != '1));
  list_fits: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    list_accept |-> (list_count[pd_half] != LIST_BITS'(MERGE_FANIN)));
`endif

endmodule
