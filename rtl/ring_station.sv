// Register ring station

module ring_station #(
  parameter logic [31:0]              STATION_ID     = 32'h0,
  parameter int                       NUM_CONFIG     = 1,
  parameter logic [NUM_CONFIG*32-1:0] CONFIG_DEFAULT = '0,
  parameter logic [NUM_CONFIG*32-1:0] CONFIG_MASK    = '1,
  parameter int                       NUM_COUNTERS   = 1,
  parameter int                       NUM_GAUGES     = 0,
  parameter int                       NUM_LATE       = 0
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          ring_clk,
  input  logic                                          ring_rst_n,
  input  logic                                          scan_en,

  input  logic                                          ring_in_valid,
  output logic                                          ring_in_ready,
  input  logic                                          ring_in_first,
  input  logic [7:0]                                    ring_in_data,
  output logic                                          ring_out_valid,
  input  logic                                          ring_out_ready,
  output logic                                          ring_out_first,
  output logic [7:0]                                    ring_out_data,

  output logic [NUM_CONFIG*32-1:0]                      cfg_pending,
  output logic                                          cfg_gen,
  input  logic                                          applied_gen,
  input  logic [NUM_COUNTERS-1:0]                       count_inc,
  input  logic [((NUM_GAUGES > 0) ? NUM_GAUGES : 1)*32-1:0] gauges,
  input  logic [((NUM_LATE > 0) ? NUM_LATE : 1)-1:0]    late_inc,
  input  logic                                          error_event
);

  localparam int NUM_WORDS  = NUM_COUNTERS + NUM_GAUGES;
  localparam int LATE_WORDS = (NUM_LATE > 0) ? NUM_LATE : 1;
  localparam int HOLD_WIDTH = NUM_WORDS * 32 + 1;

  localparam logic [7:0] ADDRESS_ID       = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND  = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h02;
  localparam logic [7:0] ADDRESS_CONFIG   = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  localparam logic [NUM_CONFIG*32-1:0] CONFIG_RESET = CONFIG_DEFAULT & CONFIG_MASK;

  // Take bytes into a two-entry skid buffer with a registered ready
  logic       skid_ready;
  logic [8:0] skid [2];
  logic       skid_write_pointer;
  logic       skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_push;
  logic       skid_pop;

  assign skid_push       = ring_in_valid && ring_in_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= '0;
      skid_ready         <= 1'b0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer  <= skid_read_pointer ^ skid_pop;
      skid_count         <= skid_count_next;
      skid_ready         <= skid_count_next != 2'd2;
    end
  end

  // Drive ready from its flop alone, which is low in reset, so that no path runs from the
  // ring reset or ring_out_ready to ring_in_ready. A byte is taken from the second cycle
  // after the reset.
  assign ring_in_ready = skid_ready;

  always_ff @(posedge ring_clk) begin
    if (skid_push) begin
      skid[skid_write_pointer] <= {ring_in_first, ring_in_data};
    end
  end

  // Track the byte position in the frame
  logic       head_valid;
  logic       head_first;
  logic [7:0] head_data;
  logic       in_frame;
  logic [2:0] next_index;
  logic [2:0] index;
  logic       framed;
  logic       output_free;
  logic       forward;
  logic       out_valid;

  assign head_valid  = skid_count != '0;
  assign {head_first, head_data} = skid[skid_read_pointer];
  assign index       = head_first ? 3'd0 : next_index;
  assign framed      = head_first || in_frame;
  assign output_free = !out_valid || ring_out_ready;
  assign skid_pop    = head_valid && (!framed || output_free);
  assign forward     = head_valid && framed && output_free;

  // Bytes outside a frame are dropped, which also discards a partial frame after reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else if (forward) begin
      in_frame <= index != 3'd6;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      next_index <= index + 3'd1;
    end
  end

  // Decode the frame header
  logic        target;
  logic        write;
  logic [7:0]  address;
  logic [31:0] read_word;
  logic [23:0] write_word;
  logic [31:0] register_value;

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      case (index)
        3'd0: target <= head_data == 8'd0;
        3'd1: write <= head_data[0];
        3'd2: begin
          address   <= head_data;
          read_word <= register_value;
        end
        3'd3: write_word[7:0] <= head_data;
        3'd4: write_word[15:8] <= head_data;
        3'd5: write_word[23:16] <= head_data;
        default: ;
      endcase
    end
  end

  // Pass every byte on with the hop count less one
  logic [7:0] out_byte;

  always_comb begin
    out_byte = head_data;
    case (index)
      3'd0: out_byte = head_data - 8'd1;
      3'd1: out_byte = target ? (head_data | 8'h80) : head_data;
      3'd3: out_byte = (target && !write) ? read_word[7:0] : head_data;
      3'd4: out_byte = (target && !write) ? read_word[15:8] : head_data;
      3'd5: out_byte = (target && !write) ? read_word[23:16] : head_data;
      3'd6: out_byte = (target && !write) ? read_word[31:24] : head_data;
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else if (forward) begin
      out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid;

  // Reset the frame flag, so the east neighbor never sees it unknown
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_first <= 1'b0;
    end else if (forward) begin
      ring_out_first <= index == 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= out_byte;
    end
  end

  // Apply a write once its last byte passes
  logic        register_write;
  logic [31:0] write_value;

  assign register_write = forward && index == 3'd6 && target && write;
  assign write_value    = {head_data, write_word};

  // Write the configuration words
  logic [31:0] config_word [NUM_CONFIG];

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < NUM_CONFIG; i++) begin
      if (!ring_rst_n) begin
        config_word[i] <= CONFIG_RESET[32 * i +: 32];
      end else if (register_write && address == ADDRESS_CONFIG + 8'(i)) begin
        config_word[i] <= write_value & CONFIG_MASK[32 * i +: 32];
      end
    end
  end

  // Start an apply or a snapshot from COMMAND
  logic apply_request;
  logic apply_acknowledge_sync;
  logic apply_busy;
  logic apply_start;
  logic snapshot_request;
  logic snapshot_acknowledge_sync;
  logic snapshot_busy;
  logic snapshot_start;
  logic snapshot_take;

  assign apply_busy     = apply_request || apply_acknowledge_sync;
  assign snapshot_busy  = snapshot_request || snapshot_acknowledge_sync;
  assign apply_start    = register_write && address == ADDRESS_COMMAND && write_value[0] && !apply_busy;
  assign snapshot_start = register_write && address == ADDRESS_COMMAND && write_value[1] && !snapshot_busy;
  assign snapshot_take  = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_request    <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (apply_start) begin
        apply_request <= 1'b1;
      end else if (apply_acknowledge_sync) begin
        apply_request <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_acknowledge_sync) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // Copy the configuration for the core
  logic                         apply_clk;
  logic [NUM_CONFIG*32-1:0]     apply_copy;

  clock_gate u_apply_gate (
    .clk         (ring_clk),
    .enable      (apply_start),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    for (int i = 0; i < NUM_CONFIG; i++) begin
      apply_copy[32 * i +: 32] <= config_word[i];
    end
  end

  // Copy the core's hold register once it is acknowledged
  // The copy is cleared from a registered ring reset. With the reset input as enable and clear,
  // the gated clock fires at the edge where the input rises, and a simulator that updates the
  // input first loads the unwritten hold register instead of clearing.
  logic                  snapshot_clear;
  logic                  snapshot_clk;
  logic [HOLD_WIDTH-1:0] hold;
  logic [HOLD_WIDTH-1:0] snapshot;

  always_ff @(posedge ring_clk) begin
    snapshot_clear <= !ring_rst_n;
  end

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_take || snapshot_clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      snapshot <= '0;
    end else begin
      snapshot <= hold;
    end
  end

  // Copy the late counters with the hold register
  // Late counters are read after the gauges. They have hold and snapshot registers of their
  // own beside the others, taken by the same clock gates and cleared the same way.
  logic [LATE_WORDS*32-1:0] late_hold;
  logic [LATE_WORDS*32-1:0] late_snapshot;

  always_ff @(posedge snapshot_clk) begin
    for (int i = 0; i < NUM_LATE; i++) begin
      if (snapshot_clear) begin
        late_snapshot[32 * i +: 32] <= '0;
      end else begin
        late_snapshot[32 * i +: 32] <= late_hold[32 * i +: 32];
      end
    end
  end

  // Read a register
  logic [31:0] status;

  assign status = {29'd0, snapshot[HOLD_WIDTH - 1], snapshot_busy, apply_busy};

  always_comb begin
    register_value = 32'd0;
    if (head_data == ADDRESS_ID) begin
      register_value = STATION_ID;
    end
    if (head_data == ADDRESS_STATUS) begin
      register_value = status;
    end
    for (int i = 0; i < NUM_CONFIG; i++) begin
      if (head_data == ADDRESS_CONFIG + 8'(i)) begin
        register_value = config_word[i];
      end
    end
    for (int i = 0; i < NUM_WORDS; i++) begin
      if (head_data == ADDRESS_COUNTERS + 8'(i)) begin
        register_value = snapshot[32 * i +: 32];
      end
    end
    for (int i = 0; i < NUM_LATE; i++) begin
      if (head_data == ADDRESS_COUNTERS + 8'(NUM_WORDS + i)) begin
        register_value = late_snapshot[32 * i +: 32];
      end
    end
  end

  // Synchronize the handshakes
  logic apply_request_sync;
  logic apply_acknowledge;
  logic snapshot_request_sync;
  logic snapshot_acknowledge;

  sync_cell u_apply_request_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (apply_request_sync)
  );

  sync_cell u_apply_acknowledge_sync (
    .clk (ring_clk),
    .d   (apply_acknowledge),
    .q   (apply_acknowledge_sync)
  );

  sync_cell u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  sync_cell u_snapshot_acknowledge_sync (
    .clk (ring_clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // Take an apply, wait for the lane to switch, then acknowledge
  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_WAIT,
    APPLY_DONE
  } apply_state_t;

  apply_state_t apply_state;
  logic         apply_take;

  // A new apply waits until the last generation is applied, so cfg_gen never runs two ahead.
  assign apply_take        = apply_state == APPLY_IDLE && apply_request_sync && applied_gen == cfg_gen;
  assign apply_acknowledge = apply_state == APPLY_DONE;

  // A request that falls in APPLY_WAIT was withdrawn by a ring reset. The state returns to idle
  // without an acknowledge, and the new generation still completes in the lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= APPLY_IDLE;
      cfg_gen     <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          if (apply_take) begin
            apply_state <= APPLY_WAIT;
            cfg_gen     <= !cfg_gen;
          end
        end
        APPLY_WAIT: begin
          if (!apply_request_sync) begin
            apply_state <= APPLY_IDLE;
          end else if (applied_gen == cfg_gen) begin
            apply_state <= APPLY_DONE;
          end
        end
        default: begin
          if (!apply_request_sync) begin
            apply_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (apply_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      cfg_pending <= CONFIG_RESET;
    end else begin
      cfg_pending <= apply_copy;
    end
  end

  // Count events
  logic [31:0] counter [NUM_COUNTERS];
  logic        error_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (error_event) begin
      error_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (count_inc[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  logic [31:0] late_counter [LATE_WORDS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LATE; i++) begin
      if (!rst_n) begin
        late_counter[i] <= '0;
      end else if (late_inc[i]) begin
        late_counter[i] <= late_counter[i] + 32'd1;
      end
    end
  end

  // Take a snapshot into the hold register on a rising request
  logic                  hold_take;
  logic                  hold_clk;
  logic [HOLD_WIDTH-1:0] hold_value;

  assign hold_take = snapshot_request_sync && !snapshot_acknowledge;

  // The acknowledge only follows the request and has no core reset. Clearing it in a core reset
  // could take the hold register again while the ring side copies it.
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  always_comb begin
    hold_value = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      hold_value[32 * i +: 32] = counter[i];
    end
    for (int i = 0; i < NUM_GAUGES; i++) begin
      hold_value[32 * (NUM_COUNTERS + i) +: 32] = gauges[32 * i +: 32];
    end
    hold_value[HOLD_WIDTH - 1] = error_flag;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= hold_value;
  end

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < NUM_LATE; i++) begin
      late_hold[32 * i +: 32] <= late_counter[i];
    end
  end

  // Check that the crossing data holds still
  // The apply copy and the hold register are the only data that cross, and each must keep its
  // value while the other side may sample it. The ring reset reaches a lane station through up
  // to three flops from the top's pin, which may start in any state, so the first four ring
  // cycles are not judged.
  apply_copy_stable: assert property (@(posedge ring_clk)
    disable iff (!ring_rst_n || $past(ring_rst_n, 4) !== 1'b1)
    $past(apply_request) !== 1'b1 || !apply_request || apply_copy == $past(apply_copy));

  hold_stable: assert property (@(posedge clk)
    $past(snapshot_acknowledge) !== 1'b1 || !snapshot_acknowledge || hold == $past(hold));

endmodule
