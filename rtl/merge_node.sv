// Two-input merge node

module merge_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        left_push,
  input  logic [32:0] left_entry,
  output logic        left_space,
  output logic        left_pop,

  input  logic        right_push,
  input  logic [32:0] right_entry,
  output logic        right_space,
  output logic        right_pop,

  output logic        out_push,
  output logic [32:0] out_entry,
  input  logic        out_space,

  output logic        idle
);

  // Entry bit 32 marks the end of a pass and sorts above every key.
  logic [32:0] left_slot [2];
  logic [32:0] right_slot [2];
  logic [1:0]  left_count;
  logic [1:0]  right_count;

  logic        both_ready;
  logic        left_first;
  logic        both_markers;

  // Compare the registered heads
  assign both_ready   = (left_count != 2'd0) && (right_count != 2'd0) && out_space;
  assign left_first   = left_slot[0] <= right_slot[0];
  assign both_markers = left_slot[0][32] && right_slot[0][32];

  assign left_pop  = both_ready && (left_first || both_markers);
  assign right_pop = both_ready && (!left_first || both_markers);
  assign out_push  = both_ready;
  assign out_entry = left_first ? left_slot[0] : right_slot[0];

  // Space counts only registered state, so no decision crosses a level
  assign left_space  = left_count != 2'd2;
  assign right_space = right_count != 2'd2;
  assign idle        = (left_count == 2'd0) && (right_count == 2'd0);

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
`endif

endmodule
