// Minimizer unit

module minimizer_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  cfg_k,
  input  logic [4:0]  cfg_w,
  input  logic        cfg_gen,
  input  logic        lane_idle,

  input  logic        rin_valid,
  output logic        rin_ready,
  input  logic        rin_header,
  input  logic [15:0] rin_read_id,
  input  logic [15:0] rin_length,
  input  logic        rin_gen,
  input  logic [1:0]  rin_base,
  input  logic        rin_last,

  output logic        mz_valid,
  input  logic        mz_ready,
  output logic [1:0]  mz_kind,
  output logic [15:0] mz_read_id,
  output logic        mz_gen,
  output logic [41:0] mz_hash,
  output logic [15:0] mz_pos,
  output logic        mz_strand,

  output logic        idle
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_BASE  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam int WINDOW_MAX = 19;
  localparam int FIFO_DEPTH = 2;

  // Move every stage together while the output queue has room. The stall flop is loaded from the
  // next queue count, so it is up in every cycle in which the queue is full.
  logic stall;
  logic advance;

  assign advance = !stall;

  // Switch the configuration between reads
  logic [4:0] k;
  logic [4:0] w;
  logic       active_gen;
  logic       fresh;
  logic       pipe_empty;
  logic       end_pending;
  logic       new_gen_header;
  logic       accept;
  logic       load_config;

  assign new_gen_header = rin_valid && rin_header && (rin_gen != active_gen);
  assign rin_ready      = advance && !end_pending && !(new_gen_header && !pipe_empty);
  assign accept         = rin_valid && rin_ready;
  assign load_config    = fresh || (accept && new_gen_header) || (lane_idle && cfg_gen != active_gen);

  // Load in the first cycle after reset too, when the pending copy holds its reset value,
  // so that a reset of any length leaves the active copy in step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh      <= 1'b1;
      active_gen <= 1'b0;
    end else begin
      fresh <= 1'b0;
      if (load_config) begin
        active_gen <= cfg_gen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_config) begin
      k <= cfg_k;
      w <= cfg_w;
    end
  end

  // Mask values to 2k bits
  logic [41:0] value_mask;

  always_comb begin
    for (int j = 0; j < 42; j++) begin
      value_mask[j] = j < 2 * int'(k);
    end
  end

  // Add a read end after the last base or an empty header
  logic inject_end;

  assign inject_end = advance && end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (inject_end) begin
      end_pending <= 1'b0;
    end else if (accept) begin
      end_pending <= rin_header ? (rin_length == '0) : rin_last;
    end
  end

  // Shift the base into the k-mer values. Along the pipeline, info holds the read identifier of a
  // read start and the position of a base, and flag holds the generation or the strand.
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [15:0] s1_info;
  logic        s1_flag;
  logic        s1_kmer;
  logic [41:0] forward;
  logic [41:0] reverse;
  logic [15:0] base_count;
  logic [4:0]  filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= accept || inject_end;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_end) begin
      s1_kind <= KIND_END;
    end else if (accept && rin_header) begin
      s1_kind    <= KIND_START;
      s1_info    <= rin_read_id;
      s1_flag    <= rin_gen;
      base_count <= '0;
      filled     <= '0;
      forward    <= '0;
      reverse    <= '0;
    end else if (accept) begin
      s1_kind    <= KIND_BASE;
      s1_info    <= base_count;
      s1_kmer    <= filled >= k - 5'd1;
      base_count <= base_count + 16'd1;
      filled     <= (filled == '1) ? filled : filled + 5'd1;
      forward    <= ((forward << 2) | 42'(rin_base)) & value_mask;
      reverse    <= ((reverse >> 2) | (42'(~rin_base) << (2 * k - 5'd2))) & value_mask;
    end
  end

  // Pick the canonical value
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [15:0] s2_info;
  logic        s2_flag;
  logic        s2_kmer;
  logic [41:0] s2_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_kind  <= s1_kind;
      s2_kmer  <= s1_kmer && s1_kind == KIND_BASE;
      s2_value <= (forward <= reverse) ? forward : reverse;
      if (s1_kind == KIND_START) begin
        s2_info <= s1_info;
        s2_flag <= s1_flag;
      end else begin
        s2_info <= s1_info - 16'(k - 5'd1);
        s2_flag <= forward > reverse;
      end
    end
  end

  // Carry the token through the hash stages
  logic [5:0]  hash_valid;
  logic [1:0]  hash_kind [6];
  logic [15:0] hash_info [6];
  logic        hash_flag [6];
  logic        hash_kmer [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= '0;
    end else if (advance) begin
      hash_valid <= {hash_valid[4:0], s2_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hash_kind[0] <= s2_kind;
      hash_info[0] <= s2_info;
      hash_flag[0] <= s2_flag;
      hash_kmer[0] <= s2_kmer;
      for (int i = 1; i < 6; i++) begin
        hash_kind[i] <= hash_kind[i - 1];
        hash_info[i] <= hash_info[i - 1];
        hash_flag[i] <= hash_flag[i - 1];
        hash_kmer[i] <= hash_kmer[i - 1];
      end
    end
  end

  // Hash in six stages, each three-term sum as a carry-save stage and an adder stage
  logic [41:0] hash_step1;
  logic [41:0] hash_step2;
  logic [41:0] hash_sum3;
  logic [41:0] hash_carry3;
  logic [41:0] hash_step3;
  logic [41:0] hash_step4;
  logic [41:0] hash_sum5;
  logic [41:0] hash_carry5;
  logic [41:0] hash_step5;
  logic [41:0] hash_step6;
  logic [41:0] hash_value;

  assign hash_step2 = hash_step1 ^ (hash_step1 >> 24);
  assign hash_step4 = hash_step3 ^ (hash_step3 >> 14);
  assign hash_step6 = hash_step5 ^ (hash_step5 >> 28);

  always_ff @(posedge clk) begin
    if (advance) begin
      hash_step1  <= (~s2_value + (s2_value << 21)) & value_mask;
      hash_sum3   <= hash_step2 ^ (hash_step2 << 3) ^ (hash_step2 << 8);
      hash_carry3 <= ((hash_step2 & (hash_step2 << 3))
                    | (hash_step2 & (hash_step2 << 8))
                    | ((hash_step2 << 3) & (hash_step2 << 8))) << 1;
      hash_step3  <= (hash_sum3 + hash_carry3) & value_mask;
      hash_sum5   <= hash_step4 ^ (hash_step4 << 2) ^ (hash_step4 << 4);
      hash_carry5 <= ((hash_step4 & (hash_step4 << 2))
                    | (hash_step4 & (hash_step4 << 4))
                    | ((hash_step4 << 2) & (hash_step4 << 4))) << 1;
      hash_step5  <= (hash_sum5 + hash_carry5) & value_mask;
      hash_value  <= (hash_step6 + (hash_step6 << 31)) & value_mask;
    end
  end

  // Hold the next k-mer and the one entering the window
  logic        s9_valid;
  logic [1:0]  s9_kind;
  logic [15:0] s9_info;
  logic        s9_flag;
  logic        s9_kmer;
  logic        s9_full;
  logic [15:0] s9_expire;
  logic [41:0] s9_hash;

  logic        s10_valid;
  logic [1:0]  s10_kind;
  logic [15:0] s10_info;
  logic        s10_flag;
  logic        s10_kmer;
  logic        s10_full;
  logic [41:0] s10_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
    end else if (advance) begin
      s9_valid  <= hash_valid[5];
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s9_kind   <= hash_kind[5];
      s9_info   <= hash_info[5];
      s9_flag   <= hash_flag[5];
      s9_kmer   <= hash_kmer[5];
      s9_full   <= hash_info[5] >= 16'(w - 5'd1);
      s9_expire <= hash_info[5] - 16'(w);
      s9_hash   <= hash_value;
      s10_kind  <= s9_kind;
      s10_info  <= s9_info;
      s10_flag  <= s9_flag;
      s10_kmer  <= s9_kmer;
      s10_full  <= s9_full;
      s10_hash  <= s9_hash;
    end
  end

  // Keep the window candidates, hash and position rising from the front
  logic        queue_valid  [WINDOW_MAX];
  logic [41:0] queue_hash   [WINDOW_MAX];
  logic [15:0] queue_pos    [WINDOW_MAX];
  logic        queue_strand [WINDOW_MAX];

  // These compare results belong to the k-mer in stage 10 and were taken a cycle ahead, so that
  // the one-cycle queue update holds no 42-bit compare.
  logic        greater [WINDOW_MAX];
  logic        front_expires;

  // Compare the stage-9 k-mer with every entry and with the stage-10 k-mer
  logic entry_greater [WINDOW_MAX];
  logic token_greater;
  logic entry_expires [2];
  logic token_expires;

  always_comb begin
    for (int i = 0; i < WINDOW_MAX; i++) begin
      entry_greater[i] = queue_hash[i] > s9_hash;
    end
    token_greater = s10_hash > s9_hash;
    for (int i = 0; i < 2; i++) begin
      entry_expires[i] = queue_pos[i] == s9_expire;
    end
    token_expires = s10_info == s9_expire;
  end

  // Keep the entries not above the new k-mer and append it
  localparam int SLOTS = WINDOW_MAX + 1;

  logic        keep         [SLOTS];
  logic        list_valid   [SLOTS];
  logic [41:0] list_hash    [SLOTS];
  logic [15:0] list_pos     [SLOTS];
  logic        list_strand  [SLOTS];
  logic        list_greater [SLOTS];
  logic        list_expires [2];
  logic        insert;
  logic        shift;

  always_comb begin
    for (int i = 0; i < WINDOW_MAX; i++) begin
      keep[i] = queue_valid[i] && !greater[i];
    end
    keep[WINDOW_MAX] = 1'b0;

    for (int i = 0; i < SLOTS; i++) begin
      list_valid[i]   = keep[i] || i == 0 || keep[i == 0 ? 0 : i - 1];
      list_hash[i]    = s10_hash;
      list_pos[i]     = s10_info;
      list_strand[i]  = s10_flag;
      list_greater[i] = token_greater;
    end
    for (int i = 0; i < WINDOW_MAX; i++) begin
      if (keep[i]) begin
        list_hash[i]    = queue_hash[i];
        list_pos[i]     = queue_pos[i];
        list_strand[i]  = queue_strand[i];
        list_greater[i] = entry_greater[i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      list_expires[i] = keep[i] ? entry_expires[i] : token_expires;
    end
  end

  // Drop the front when it leaves the window
  assign insert = s10_valid && s10_kind == KIND_BASE && s10_kmer;
  assign shift  = keep[0] && front_expires;

  logic        next_valid   [WINDOW_MAX];
  logic [41:0] next_hash    [WINDOW_MAX];
  logic [15:0] next_pos     [WINDOW_MAX];
  logic        next_strand  [WINDOW_MAX];
  logic        next_greater [WINDOW_MAX];
  logic        next_expires;

  always_comb begin
    for (int j = 0; j < WINDOW_MAX; j++) begin
      if (!insert) begin
        next_valid[j]   = queue_valid[j];
        next_hash[j]    = queue_hash[j];
        next_pos[j]     = queue_pos[j];
        next_strand[j]  = queue_strand[j];
        next_greater[j] = entry_greater[j];
      end else if (shift) begin
        next_valid[j]   = list_valid[j + 1];
        next_hash[j]    = list_hash[j + 1];
        next_pos[j]     = list_pos[j + 1];
        next_strand[j]  = list_strand[j + 1];
        next_greater[j] = list_greater[j + 1];
      end else begin
        next_valid[j]   = list_valid[j];
        next_hash[j]    = list_hash[j];
        next_pos[j]     = list_pos[j];
        next_strand[j]  = list_strand[j];
        next_greater[j] = list_greater[j];
      end
    end

    if (!insert) begin
      next_expires = entry_expires[0];
    end else if (shift) begin
      next_expires = list_expires[1];
    end else begin
      next_expires = list_expires[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW_MAX; j++) begin
      if (!rst_n) begin
        queue_valid[j] <= 1'b0;
      end else if (advance && s10_valid && s10_kind == KIND_START) begin
        queue_valid[j] <= 1'b0;
      end else if (advance) begin
        queue_valid[j] <= next_valid[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      front_expires <= next_expires;
      for (int j = 0; j < WINDOW_MAX; j++) begin
        queue_hash[j]   <= next_hash[j];
        queue_pos[j]    <= next_pos[j];
        queue_strand[j] <= next_strand[j];
        greater[j]      <= next_greater[j];
      end
    end
  end

  // Emit the front of a full window when it moved
  logic        s11_valid;
  logic [1:0]  s11_kind;
  logic [15:0] s11_info;
  logic        s11_flag;
  logic        s11_window;
  logic        emitted;
  logic [15:0] emitted_pos;
  logic        emit_minimizer;
  logic        fifo_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else if (advance) begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s11_kind   <= s10_kind;
      s11_info   <= s10_info;
      s11_flag   <= s10_flag;
      s11_window <= s10_kmer && s10_full;
    end
  end

  assign emit_minimizer = s11_valid && s11_kind == KIND_BASE && s11_window
                       && (!emitted || queue_pos[0] != emitted_pos);
  assign fifo_write     = advance && s11_valid && (s11_kind != KIND_BASE || emit_minimizer);

  always_ff @(posedge clk) begin
    if (advance && s11_valid && s11_kind == KIND_START) begin
      emitted <= 1'b0;
    end else if (advance && emit_minimizer) begin
      emitted     <= 1'b1;
      emitted_pos <= queue_pos[0];
    end
  end

  // Queue the output tokens
  logic [1:0]  fifo_kind   [FIFO_DEPTH];
  logic [41:0] fifo_hash   [FIFO_DEPTH];
  logic [15:0] fifo_info   [FIFO_DEPTH];
  logic        fifo_flag   [FIFO_DEPTH];
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(FIFO_DEPTH + 1);

  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [COUNT_BITS-1:0]   fifo_count_next;
  logic        fifo_read;

  assign fifo_read       = mz_valid && mz_ready;
  assign fifo_count_next = fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(fifo_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      stall              <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + POINTER_BITS'(fifo_write);
      fifo_read_pointer  <= fifo_read_pointer + POINTER_BITS'(fifo_read);
      fifo_count         <= fifo_count_next;
      stall              <= fifo_count_next == COUNT_BITS'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_kind[fifo_write_pointer] <= s11_kind;
      fifo_hash[fifo_write_pointer] <= queue_hash[0];
      if (s11_kind == KIND_START) begin
        fifo_info[fifo_write_pointer] <= s11_info;
        fifo_flag[fifo_write_pointer] <= s11_flag;
      end else begin
        fifo_info[fifo_write_pointer] <= queue_pos[0];
        fifo_flag[fifo_write_pointer] <= queue_strand[0];
      end
    end
  end

  assign mz_valid   = fifo_count != '0;
  assign mz_kind    = fifo_kind[fifo_read_pointer];
  assign mz_hash    = fifo_hash[fifo_read_pointer];
  assign mz_pos     = fifo_info[fifo_read_pointer];
  assign mz_read_id = fifo_info[fifo_read_pointer];
  assign mz_strand  = fifo_flag[fifo_read_pointer];
  assign mz_gen     = fifo_flag[fifo_read_pointer];

  // Report idle
  assign pipe_empty = !s1_valid && !s2_valid && hash_valid == '0 && !s9_valid && !s10_valid && !s11_valid;
  assign idle       = pipe_empty && !end_pending && fifo_count == '0;

  // Check that a full window always drops its front
  // The reset reaches this unit through up to four flops from the top's reset pin, which may
  // start in any state, so the first four cycles are not judged.
  window_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(advance && insert && keep[WINDOW_MAX - 1]) || shift);

  // Check that a new generation arrives with the pending one
  generation_match: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(accept && new_gen_header) || rin_gen == cfg_gen);

endmodule
