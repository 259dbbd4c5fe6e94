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

  localparam logic [1:0] KIND_HIT  = 2'd0;
  localparam logic [1:0] KIND_END  = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

  logic [15:0] distance;
  logic        distance_gen;
  logic [8:0]  threshold;
  logic        idle_switch;

  // Stage 1: take a token and add the window ahead of the loop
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
  logic        stage_work;
  logic        stage_advance;
  logic        accept;
  logic        end_phase;

  // Candidate queue
  logic [127:0] cand_slot [2];
  logic [1:0]   cand_count;
  logic         cand_space;
  logic         cand_push;
  logic         cand_pop;
  logic [127:0] cand_entry;

  assign cand_space = cand_count != 2'd2;
  assign cand_pop   = cand_valid && cand_ready;

  assign stage_work    = stage_valid && ((stage_kind == KIND_MARK) || cand_space);
  assign stage_advance = stage_work && ((stage_kind != KIND_END) || end_phase);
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

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_kind     <= mh_kind;
      stage_diagonal <= mh_key[31:1];
      stage_strand   <= mh_key[0];
      stage_limit    <= {1'b0, mh_key[31:1]} + {16'd0, distance};
      stage_read_id  <= mh_read_id;
      stage_window   <= mh_window;
      stage_begin    <= mh_begin;
      stage_end      <= mh_end;
      stage_gen      <= mh_gen;
    end
  end

  // Switch the distance where it is used, as a read mark enters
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
  logic        close_strand;
  logic        end_step;

  assign hit_step     = stage_work && (stage_kind == KIND_HIT);
  assign end_step     = stage_work && (stage_kind == KIND_END);
  assign joins         = seg_open[stage_strand] &&
                        ({1'b0, stage_diagonal} <= seg_limit[stage_strand]);
  assign close_strand = (stage_kind == KIND_END) ? end_phase : stage_strand;
  assign cand_push    = (hit_step || end_step) && seg_open[close_strand] &&
                        (end_step || !joins) && (seg_votes[close_strand] >= threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_phase <= 1'b0;
    end else if (end_step) begin
      end_phase <= !end_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_open <= 2'b00;
    end else if (hit_step) begin
      seg_open[stage_strand] <= 1'b1;
    end else if (end_step) begin
      seg_open[end_phase] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_step) begin
      seg_last[stage_strand]  <= stage_diagonal;
      seg_limit[stage_strand] <= stage_limit;
      if (joins) begin
        seg_votes[stage_strand] <= (seg_votes[stage_strand] == 9'd511) ? 9'd511 :
                                   seg_votes[stage_strand] + 9'd1;
      end else begin
        seg_first[stage_strand] <= stage_diagonal;
        seg_votes[stage_strand] <= 9'd1;
      end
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
    end else if (stage_advance && (stage_kind == KIND_MARK) && (stage_gen != active_gen)) begin
      threshold  <= cfg_threshold;
      active_gen <= stage_gen;
    end
  end

  // Queue and send candidates
  assign cand_entry = {seg_votes[close_strand], stage_end, stage_begin, seg_last[close_strand],
                       seg_first[close_strand], close_strand, stage_window, stage_read_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_count      <= 2'd0;
      cand_valid      <= 1'b0;
      count_candidate <= 1'b0;
      idle            <= 1'b1;
    end else begin
      cand_count      <= cand_count + {1'b0, cand_push} - {1'b0, cand_pop};
      cand_valid      <= (cand_count + {1'b0, cand_push} - {1'b0, cand_pop}) != 2'd0;
      count_candidate <= cand_pop;
      idle            <= !stage_valid && !mh_valid && (cand_count == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (cand_pop) begin
      cand_slot[0] <= (cand_count == 2'd2) ? cand_slot[1] : cand_entry;
    end else if (cand_count == 2'd0) begin
      cand_slot[0] <= cand_entry;
    end
    if (cand_push && (cand_count == 2'd1) && !cand_pop) begin
      cand_slot[1] <= cand_entry;
    end
  end

  assign cand_data = cand_slot[0];

`ifndef SYNTHESIS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(cand_push && !cand_space));
`endif

endmodule
