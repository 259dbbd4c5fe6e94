// Read input queue

module read_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic         read_last,
  output logic         read_credit,

  input  logic         cfg_gen,

  output logic         rin_valid,
  input  logic         rin_ready,
  output logic         rin_header,
  output logic [15:0]  rin_read_id,
  output logic [15:0]  rin_length,
  output logic         rin_gen,
  output logic [1:0]   rin_base,
  output logic         rin_last,

  output logic         idle,
  output logic         count_read
);

  localparam int DEPTH = 9;
  localparam int BASES_PER_BEAT = 64;

  // Register the port
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      port_data <= read_data;
      port_last <= read_last;
      port_gen  <= cfg_gen;
    end
  end

  // Mark the beat after a last beat as a header
  logic expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      count_read    <= 1'b0;
    end else begin
      count_read <= port_valid && expect_header;
      if (port_valid) begin
        expect_header <= port_last;
      end
    end
  end

  // Move the queue pointers
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] occupancy;
  logic       pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      read_credit   <= 1'b0;
    end else begin
      read_credit <= pop;
      if (port_valid) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? '0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? '0 : read_pointer + 4'd1;
      end
      occupancy <= occupancy + 4'(port_valid) - 4'(pop);
    end
  end

  // Write each entry on its own gated clock
  logic [128:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {port_gen, port_data};
    end

    assign entry[i] = entry_word;
  end

  // Select the head entry
  logic [127:0] head_data;
  logic         head_gen;
  logic         queue_empty;

  always_comb begin
    {head_gen, head_data} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        {head_gen, head_data} = entry[i];
      end
    end
  end

  assign queue_empty = (occupancy == '0);

  // Send the header, then one base a cycle from the head beat
  logic        reading;
  logic [15:0] remaining;
  logic [5:0]  base_index;
  logic        output_free;
  logic        send_header;
  logic        send_base;
  logic        beat_done;

  assign output_free = !rin_valid || rin_ready;
  assign send_header = output_free && !reading && !queue_empty;
  assign send_base   = output_free && reading && !queue_empty;
  assign beat_done   = base_index == 6'(BASES_PER_BEAT - 1) || remaining == 16'd1;
  assign pop         = send_header || (send_base && beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
      reading   <= 1'b0;
    end else if (send_header) begin
      rin_valid <= 1'b1;
      reading   <= head_data[31:16] != '0;
    end else if (send_base) begin
      rin_valid <= 1'b1;
      reading   <= remaining != 16'd1;
    end else if (rin_ready) begin
      rin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      remaining   <= head_data[31:16];
      base_index  <= '0;
      rin_header  <= 1'b1;
      rin_read_id <= head_data[15:0];
      rin_length  <= head_data[31:16];
      rin_gen     <= head_gen;
      rin_last    <= 1'b0;
    end else if (send_base) begin
      remaining  <= remaining - 16'd1;
      base_index <= base_index + 6'd1;
      rin_header <= 1'b0;
      rin_base   <= head_data[2 * base_index +: 2];
      rin_last   <= remaining == 16'd1;
    end
  end

  // Report idle
  assign idle = !port_valid && queue_empty && !reading && !rin_valid;

  // Check that the distributor keeps to its credits
  // The reset reaches this unit through up to four flops from the top's reset pin, which may
  // start in any state, so the first four cycles are not judged.
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
    !(port_valid && occupancy == 4'(DEPTH)));

endmodule
