// Vote unit

module vote_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  cfg_distance,
  input  logic [8:0]   cfg_threshold,
  input  logic         cfg_gen,
  input  logic         lane_idle,

  input  logic         mh_valid,
  output logic         mh_ready,
  input  logic [1:0]   mh_kind,
  input  logic [31:0]  mh_key,
  input  logic [15:0]  mh_read_id,
  input  logic [7:0]   mh_window,
  input  logic [15:0]  mh_begin,
  input  logic [15:0]  mh_end,
  input  logic         mh_gen,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  output logic         active_gen,
  output logic         idle,
  output logic         count_candidate
);

  // A plain hit is kind 0. The window end and its error flag ride on the window's last hit.
  localparam logic [1:0] KIND_LAST       = 2'd1;
  localparam logic [1:0] KIND_MARK       = 2'd2;
  localparam logic [1:0] KIND_LAST_ERROR = 2'd3;

  localparam int QUEUE_DEPTH = 4;

  logic [15:0] distance;
  logic        distance_gen;
  logic [8:0]  threshold;
  logic        idle_switch;

  // Candidate queue and the closes waiting for it
  logic [127:0] queue_slot [QUEUE_DEPTH];
  logic [2:0]   queue_count;
  logic [2:0]   queue_next;
  logic [2:0]   close_valid;
  logic [1:0]   close_count;
  logic [2:0]   room_used;

  // Stage 1: take a token and add the distance ahead of the loop
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [30:0] stage_diagonal;
  logic        stage_strand;
  logic [31:0] stage_limit;
  logic [15:0] stage_read_id;
  logic [7:0]  stage_window;
  logic [15:0] stage_begin;
  logic [15:0] stage_end;
  logic        stage_gen;
  logic        stage_mark;
  logic        stage_last;
  logic        stage_error;
  logic        stage_room;
  logic        stage_advance;
  logic        accept;

  assign stage_mark  = stage_kind == KIND_MARK;
  assign stage_last  = (stage_kind == KIND_LAST) || (stage_kind == KIND_LAST_ERROR);
  assign stage_error = stage_kind == KIND_LAST_ERROR;

  // Reserve queue room for every candidate that the hit can close
  assign close_count = 2'(close_valid[0]) + 2'(close_valid[1]) + 2'(close_valid[2]);
  assign room_used   = queue_count + 3'(close_count);
  assign stage_room  = stage_last ? (room_used <= 3'(QUEUE_DEPTH - 3)) :
                                    (room_used <= 3'(QUEUE_DEPTH - 1));

  assign stage_advance = stage_valid && (stage_mark || stage_room);
  assign mh_ready      = !stage_valid || stage_advance;
  assign accept        = mh_valid && mh_ready;
  assign idle_switch   = lane_idle && (cfg_gen != active_gen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (mh_ready) begin
      stage_valid <= mh_valid;
    end
  end

  // Add the distance to the low half and select the carried upper half
  logic [16:0] limit_low;
  logic [15:0] limit_high;

  assign limit_low  = {1'b0, mh_key[16:1]} + {1'b0, distance};
  assign limit_high = limit_low[16] ? {1'b0, mh_key[31:17]} + 16'd1 : {1'b0, mh_key[31:17]};

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_kind     <= mh_kind;
      stage_diagonal <= mh_key[31:1];
      stage_strand   <= mh_key[0];
      stage_limit    <= {limit_high, limit_low[15:0]};
      stage_read_id  <= mh_read_id;
      stage_window   <= mh_window;
      stage_begin    <= mh_begin;
      stage_end      <= mh_end;
      stage_gen      <= mh_gen;
    end
  end

  // Switch the distance where it is added, as a read mark enters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance     <= 16'd64;
      distance_gen <= 1'b0;
    end else if (idle_switch) begin
      distance     <= cfg_distance;
      distance_gen <= cfg_gen;
    end else if (accept && (mh_kind == KIND_MARK) && (mh_gen != distance_gen)) begin
      distance     <= cfg_distance;
      distance_gen <= mh_gen;
    end
  end

  // Stage 2: the one-cycle segment loop
  logic [1:0]  seg_open;
  logic [30:0] seg_first [2];
  logic [30:0] seg_last  [2];
  logic [8:0]  seg_votes [2];
  logic [31:0] seg_limit [2];
  logic        hit_step;
  logic        joins;
  logic [8:0]  joined_votes;
  logic        own_open;
  logic [8:0]  own_votes;

  assign hit_step     = stage_advance && !stage_mark;
  assign own_open     = seg_open[stage_strand];
  assign own_votes    = seg_votes[stage_strand];
  assign joins        = own_open && ({1'b0, stage_diagonal} <= seg_limit[stage_strand]);
  assign joined_votes = (own_votes == 9'd511) ? 9'd511 : own_votes + 9'd1;

  // Close both segments after the last hit of a window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_open <= 2'b00;
    end else if (hit_step && stage_last) begin
      seg_open <= 2'b00;
    end else if (hit_step) begin
      seg_open[stage_strand] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_step) begin
      seg_last[stage_strand]  <= stage_diagonal;
      seg_limit[stage_strand] <= stage_limit;
      if (joins) begin
        seg_votes[stage_strand] <= joined_votes;
      end else begin
        seg_first[stage_strand] <= stage_diagonal;
        seg_votes[stage_strand] <= 9'd1;
      end
    end
  end

  // Stage 3: the closed segments, in candidate order
  // Close 0 is the segment that a hit ends on its own strand. At a window end, closes 1 and 2
  // are the strand-0 and strand-1 segments as the last hit leaves them. The loop's outcome
  // is judged against the threshold here, and the segments are rebuilt from a copy of the
  // loop state in the next cycle.
  logic [1:0]  after_valid;
  logic [70:0] close_before [2];
  logic [30:0] close_diagonal;
  logic [8:0]  close_joined_votes;
  logic        close_joins;
  logic        close_strand;
  logic [55:0] close_window;
  logic [71:0] close_segment [3];

  for (genvar strand = 0; strand < 2; strand++) begin : g_after
    logic own;

    assign own = stage_strand == strand[0];

    always_comb begin
      if (own && joins) begin
        after_valid[strand] = joined_votes >= threshold;
      end else if (own) begin
        after_valid[strand] = threshold == 9'd1;
      end else begin
        after_valid[strand] = seg_open[strand] && (seg_votes[strand] >= threshold);
      end
    end

    always_comb begin
      if ((close_strand == strand[0]) && close_joins) begin
        close_segment[strand + 1] = {close_joined_votes, close_diagonal, close_before[strand][30:0],
                                     strand[0]};
      end else if (close_strand == strand[0]) begin
        close_segment[strand + 1] = {9'd1, close_diagonal, close_diagonal, strand[0]};
      end else begin
        close_segment[strand + 1] = {close_before[strand], strand[0]};
      end
    end
  end

  assign close_segment[0] = {close_before[close_strand], close_strand};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 3'b000;
    end else begin
      close_valid[0] <= hit_step && !stage_error && own_open && !joins && (own_votes >= threshold);
      close_valid[1] <= hit_step && !stage_error && stage_last && after_valid[0];
      close_valid[2] <= hit_step && !stage_error && stage_last && after_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (hit_step) begin
      close_before[0]    <= {seg_votes[0], seg_last[0], seg_first[0]};
      close_before[1]    <= {seg_votes[1], seg_last[1], seg_first[1]};
      close_diagonal     <= stage_diagonal;
      close_joined_votes <= joined_votes;
      close_joins        <= joins;
      close_strand       <= stage_strand;
      close_window       <= {stage_end, stage_begin, stage_window, stage_read_id};
    end
  end

  // Switch the threshold and the generation as a read mark leaves the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold  <= 9'd3;
      active_gen <= 1'b0;
    end else if (idle_switch) begin
      threshold  <= cfg_threshold;
      active_gen <= cfg_gen;
    end else if (stage_advance && stage_mark && (stage_gen != active_gen)) begin
      threshold  <= cfg_threshold;
      active_gen <= stage_gen;
    end
  end

  // Pack the closes that passed the threshold
  logic [127:0] push_entry [3];
  logic [71:0]  push_segment [3];

  assign push_segment[0] = close_valid[0] ? close_segment[0] :
                           close_valid[1] ? close_segment[1] : close_segment[2];
  assign push_segment[1] = (close_valid[0] && close_valid[1]) ? close_segment[1] : close_segment[2];
  assign push_segment[2] = close_segment[2];

  for (genvar index = 0; index < 3; index++) begin : g_push
    assign push_entry[index] = {push_segment[index][71:63], close_window[55:24],
                                push_segment[index][62:0], close_window[23:0]};
  end

  // Queue candidates in a ring
  // cand_ready arrives late in the cycle, so it only loads the output register and the flag
  // of that load. The ring's count and read pointer take the load in the next cycle.
  logic [2:0] queue_stored;
  logic [1:0] queue_first;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic       queue_moved;
  logic       queue_any;
  logic       output_load;

  assign queue_count = queue_stored - 3'(queue_moved);
  assign queue_read  = queue_first + 2'(queue_moved);
  assign queue_any   = queue_count != 3'd0;
  assign queue_next  = queue_count + 3'(close_count);
  assign output_load = !cand_valid || cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_stored    <= 3'd0;
      queue_first     <= 2'd0;
      queue_write     <= 2'd0;
      queue_moved     <= 1'b0;
      cand_valid      <= 1'b0;
      count_candidate <= 1'b0;
      idle            <= 1'b1;
    end else begin
      queue_stored    <= queue_next;
      queue_first     <= queue_read;
      queue_write     <= queue_write + 2'(close_count);
      queue_moved     <= output_load && queue_any;
      count_candidate <= cand_valid && cand_ready;
      if (output_load) begin
        cand_valid <= queue_any;
      end
      idle <= !stage_valid && !mh_valid && !queue_any && (close_valid == 3'b000) &&
              !cand_valid;
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic [1:0] offset;

    assign offset = 2'(index) - queue_write;

    always_ff @(posedge clk) begin
      if ((offset == 2'd0) && (close_count != 2'd0)) begin
        queue_slot[index] <= push_entry[0];
      end else if ((offset == 2'd1) && (close_count >= 2'd2)) begin
        queue_slot[index] <= push_entry[1];
      end else if ((offset == 2'd2) && (close_count == 2'd3)) begin
        queue_slot[index] <= push_entry[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      cand_data <= queue_slot[queue_read];
    end
  end

`ifndef SYNTHESIS
  queue_fits: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    queue_next <= 3'(QUEUE_DEPTH));
`endif

endmodule
