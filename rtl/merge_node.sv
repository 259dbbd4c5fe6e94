// Two-input merge node

module merge_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        left_push,
  input  logic [33:0] left_entry,
  output logic        left_space,
  output logic        left_pop,

  input  logic        right_push,
  input  logic [33:0] right_entry,
  output logic        right_space,
  output logic        right_pop,

  output logic        out_push,
  output logic [33:0] out_entry,
  input  logic        out_space,

  output logic        idle
);

  // An entry is {last, marker, key}. A pass reaches the node on each input either as keys
  // with the last one flagged, or as one marker when that side has no key in the pass. The
  // node passes the pass on the same way, so that a pass change costs no cycle here.
  logic [33:0] left_slot [2];
  logic [33:0] right_slot [2];
  logic [1:0]  left_count;
  logic [1:0]  right_count;
  logic        left_ended;
  logic        right_ended;

  logic        left_marker;
  logic        right_marker;
  logic        left_done;
  logic        right_done;
  logic        left_key;
  logic        right_key;
  logic        left_first;
  logic        take_left;
  logic        take_right;
  logic        take_marker;
  logic        take_last;
  logic        finish;

  // Classify the registered heads
  assign left_marker  = (left_count != 2'd0) && !left_ended && left_slot[0][32];
  assign right_marker = (right_count != 2'd0) && !right_ended && right_slot[0][32];
  assign left_done    = left_ended || left_marker;
  assign right_done   = right_ended || right_marker;
  assign left_key     = (left_count != 2'd0) && !left_ended && !left_slot[0][32];
  assign right_key    = (right_count != 2'd0) && !right_ended && !right_slot[0][32];
  assign left_first   = left_slot[0][31:0] <= right_slot[0][31:0];

  // Pick the output
  assign take_left   = left_key && (right_done || (right_key && left_first));
  assign take_right  = right_key && (left_done || (left_key && !left_first));
  assign take_marker = left_done && right_done;
  assign take_last   = take_left ? (left_slot[0][33] && right_done) :
                                   (right_slot[0][33] && left_done);

  assign out_push  = out_space && (take_left || take_right || take_marker);
  assign finish    = out_push && (take_marker || take_last);
  assign out_entry = take_marker ? {2'b01, 32'd0} :
                     take_left   ? {take_last, 1'b0, left_slot[0][31:0]} :
                                   {take_last, 1'b0, right_slot[0][31:0]};

  // A marker is dropped when the pass finishes here
  assign left_pop  = (out_push && take_left) || (finish && left_marker);
  assign right_pop = (out_push && take_right) || (finish && right_marker);

  assign left_space  = left_count != 2'd2;
  assign right_space = right_count != 2'd2;
  assign idle        = (left_count == 2'd0) && (right_count == 2'd0) && !left_ended &&
                       !right_ended;

  // Remember a side whose last key has gone ahead of the other side's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_ended  <= 1'b0;
      right_ended <= 1'b0;
    end else if (finish) begin
      left_ended  <= 1'b0;
      right_ended <= 1'b0;
    end else if (out_push) begin
      if (take_left && left_slot[0][33]) begin
        left_ended <= 1'b1;
      end
      if (take_right && right_slot[0][33]) begin
        right_ended <= 1'b1;
      end
    end
  end

  // Shift the left queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_count <= 2'd0;
    end else begin
      left_count <= left_count + {1'b0, left_push} - {1'b0, left_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (left_pop) begin
      left_slot[0] <= (left_count == 2'd2) ? left_slot[1] : left_entry;
    end else if (left_count == 2'd0) begin
      left_slot[0] <= left_entry;
    end
    if (left_push && (left_count == 2'd1) && !left_pop) begin
      left_slot[1] <= left_entry;
    end
  end

  // Shift the right queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_count <= 2'd0;
    end else begin
      right_count <= right_count + {1'b0, right_push} - {1'b0, right_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (right_pop) begin
      right_slot[0] <= (right_count == 2'd2) ? right_slot[1] : right_entry;
    end else if (right_count == 2'd0) begin
      right_slot[0] <= right_entry;
    end
    if (right_push && (right_count == 2'd1) && !right_pop) begin
      right_slot[1] <= right_entry;
    end
  end

`ifndef SYNTHESIS
  left_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(left_push && left_count == 2'd2));
  right_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(right_push && right_count == 2'd2));
  one_side_ended: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(left_ended && right_ended));
`endif

endmodule
