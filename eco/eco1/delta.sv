// ECO 1 logic added to the released lane

// The registers and gates that the CAPPED counter adds, written against the nets of the
// released lane that they join. Inputs with a _n suffix come from the QN pins of the
// released scan flops. The instance names match the patched RTL, so that the new
// registers take their names in the lane.
module eco1_delta (
  input  logic        probe_clk,
  input  logic        counter_clk,
  input  logic        hold_clk,
  input  logic        snapshot_clk,

  input  logic [15:0] queue_error_n,
  input  logic [3:0]  queue_read_n,
  input  logic [9:0]  head_total_n,
  input  logic        count_dropped_next,

  input  logic        core_reset,
  input  logic        snapshot_clear_n,
  input  logic [8:0]  skid0_n,
  input  logic [8:0]  skid1_n,
  input  logic        skid_read_pointer_n,
  input  logic [1:0]  skid_count_n,
  input  logic        in_frame_n,
  input  logic [2:0]  next_index_n,
  input  logic        out_valid_n,
  input  logic        ring_out_ready,
  input  logic [31:0] read_word_next,

  output logic [31:0] read_word_eco_next
);

  logic count_capped;

  eco1_probe u_probe (
    .clk                (probe_clk),
    .queue_error        (~queue_error_n),
    .queue_read         (~queue_read_n),
    .head_total         (~head_total_n),
    .count_dropped_next (count_dropped_next),
    .count_capped       (count_capped)
  );

  eco1_ring u_ring (
    .counter_clk        (counter_clk),
    .hold_clk           (hold_clk),
    .snapshot_clk       (snapshot_clk),
    .core_reset         (core_reset),
    .count_capped       (count_capped),
    .snapshot_clear     (~snapshot_clear_n),
    .skid0              (~skid0_n),
    .skid1              (~skid1_n),
    .skid_read_pointer  (~skid_read_pointer_n),
    .skid_count         (~skid_count_n),
    .in_frame           (~in_frame_n),
    .next_index         (~next_index_n),
    .out_valid          (~out_valid_n),
    .ring_out_ready     (ring_out_ready),
    .read_word_next     (read_word_next),
    .read_word_eco_next (read_word_eco_next)
  );

endmodule

// Capped minimizers in the probe
// count_dropped_next is the released D input of count_dropped, which already holds
// the core reset.
module eco1_probe (
  input  logic        clk,
  input  logic [15:0] queue_error,
  input  logic [3:0]  queue_read,
  input  logic [9:0]  head_total,
  input  logic        count_dropped_next,
  output logic        count_capped
);

  logic slot_error;

  always_ff @(posedge clk) begin
    slot_error <= queue_error[queue_read];
  end

  always_ff @(posedge clk) begin
    count_capped <= count_dropped_next && !slot_error && (head_total != 10'd0);
  end

endmodule

// CAPPED counter, hold and snapshot words and read select in the ring station
module eco1_ring (
  input  logic        counter_clk,
  input  logic        hold_clk,
  input  logic        snapshot_clk,
  input  logic        core_reset,
  input  logic        count_capped,
  input  logic        snapshot_clear,
  input  logic [8:0]  skid0,
  input  logic [8:0]  skid1,
  input  logic        skid_read_pointer,
  input  logic [1:0]  skid_count,
  input  logic        in_frame,
  input  logic [2:0]  next_index,
  input  logic        out_valid,
  input  logic        ring_out_ready,
  input  logic [31:0] read_word_next,
  output logic [31:0] read_word_eco_next
);

  logic [31:0] late_counter [1];
  logic [31:0] late_hold;
  logic [31:0] late_snapshot;

  always_ff @(posedge counter_clk) begin
    if (core_reset) begin
      late_counter[0] <= '0;
    end else if (count_capped) begin
      late_counter[0] <= late_counter[0] + 32'd1;
    end
  end

  always_ff @(posedge hold_clk) begin
    late_hold <= late_counter[0];
  end

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      late_snapshot <= '0;
    end else begin
      late_snapshot <= late_hold;
    end
  end

  // Take CAPPED into the read word where the released lane reads 0
  // The released read word loads the register value on the frame's address byte, and
  // no register answers at 0x1B.
  logic [8:0] head;
  logic       head_first;
  logic [7:0] head_data;
  logic [2:0] index;
  logic       forward;
  logic       take;

  assign head       = skid_read_pointer ? skid1 : skid0;
  assign head_first = head[8];
  assign head_data  = head[7:0];
  assign index      = head_first ? 3'd0 : next_index;
  assign forward    = (skid_count != 2'd0) && (head_first || in_frame) && (!out_valid || ring_out_ready);
  assign take       = forward && index == 3'd2 && head_data == 8'h1B;

  assign read_word_eco_next = take ? late_snapshot : read_word_next;

endmodule
