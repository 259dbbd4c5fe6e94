// Read distributor

module read_distributor (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reads_tvalid,
  output logic              reads_tready,
  input  logic [127:0]      reads_tdata,
  input  logic              reads_tlast,

  input  logic [7:0]        cfg_lanes,
  input  logic              cfg_gen,
  output logic              applied_gen,

  output logic [7:0]        read_valid,
  output logic [3:0][127:0] read_data,
  output logic [3:0]        read_last,
  input  logic [7:0]        read_credit,

  output logic              count_read
);

  localparam logic [3:0] QUEUE_BEATS = 4'd9;

  logic              accepting;
  logic              main_valid;
  logic [128:0]      main_beat;
  logic              skid_valid;
  logic [128:0]      skid_beat;
  logic              pop;
  logic [7:0]        active_lanes;
  logic              active_gen;
  logic              in_read;
  logic [2:0]        current_lane;
  logic [7:0][3:0]   credit;
  logic [7:0]        has_credit;
  logic [7:0]        eligible;
  logic [2:0]        next_lane;
  logic              next_found;
  logic              switch_config;
  logic              start_read;
  logic              continue_read;
  logic [2:0]        send_lane;
  logic [7:0]        send;
  logic [1:0][1:0]   forward_valid;
  logic [3:0][1:0]   column_valid;
  logic [1:0]        far_credit_west;
  logic [1:0]        far_credit_east;
  logic [7:0]        returned;

  // Input skid buffer, closed while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign reads_tready = accepting && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop || !main_valid) begin
      main_valid <= skid_valid || (reads_tvalid && reads_tready);
      skid_valid <= 1'b0;
    end else if (reads_tvalid && reads_tready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !main_valid) begin
      main_beat <= skid_valid ? skid_beat : {reads_tlast, reads_tdata};
    end
    if (main_valid && !pop && !skid_valid) begin
      skid_beat <= {reads_tlast, reads_tdata};
    end
  end

  // Take a new LANES mask between reads
  assign switch_config = !in_read && (cfg_gen != active_gen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_lanes <= 8'hFF;
      active_gen   <= 1'b0;
    end else if (switch_config) begin
      active_lanes <= cfg_lanes;
      active_gen   <= cfg_gen;
    end
  end

  assign applied_gen = active_gen;

  // Find the next enabled lane with a credit, after the lane of the last read
  for (genvar lane = 0; lane < 8; lane++) begin : g_credit_flag
    assign has_credit[lane] = credit[lane] != 4'd0;
  end

  assign eligible = active_lanes & has_credit;

  always_comb begin
    logic [2:0] lane;
    next_found = 1'b0;
    next_lane  = current_lane;
    for (int step = 1; step <= 8; step++) begin
      lane = current_lane + 3'(step);
      if (!next_found && eligible[lane]) begin
        next_found = 1'b1;
        next_lane  = lane;
      end
    end
  end

  // Send the head beat against a credit of its lane
  assign start_read    = main_valid && !in_read && !switch_config && next_found;
  assign continue_read = main_valid && in_read && has_credit[current_lane];
  assign pop           = start_read || continue_read;
  assign send_lane     = in_read ? current_lane : next_lane;
  assign send          = pop ? (8'b0000_0001 << send_lane) : 8'b0000_0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read      <= 1'b0;
      current_lane <= 3'd7;
      count_read   <= 1'b0;
    end else begin
      if (pop) begin
        in_read <= !main_beat[128];
      end
      if (start_read) begin
        current_lane <= next_lane;
      end
      count_read <= start_read;
    end
  end

  // Credits, returned through the column stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_credit_west <= 2'b00;
      far_credit_east <= 2'b00;
      returned        <= 8'h00;
    end else begin
      far_credit_west <= read_credit[1:0];
      far_credit_east <= read_credit[7:6];
      returned        <= {far_credit_east, read_credit[5:2], far_credit_west};
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= QUEUE_BEATS;
      end else if (returned[lane] && !send[lane]) begin
        credit[lane] <= credit[lane] + 4'd1;
      end else if (!returned[lane] && send[lane]) begin
        credit[lane] <= credit[lane] - 4'd1;
      end
    end

    // The reset reaches this unit through up to four flops from the pin, which may start in any
    // state, so the first four cycles are not judged.
    a_credit_range: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      credit[lane] <= QUEUE_BEATS);
  end

  // Column stages from the centre out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid  <= '0;
      forward_valid <= '0;
    end else begin
      column_valid[1]  <= send[3:2];
      forward_valid[0] <= send[1:0];
      column_valid[0]  <= forward_valid[0];
      column_valid[2]  <= send[5:4];
      forward_valid[1] <= send[7:6];
      column_valid[3]  <= forward_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_data[1] <= main_beat[127:0];
    read_last[1] <= main_beat[128];
    read_data[0] <= read_data[1];
    read_last[0] <= read_last[1];
    read_data[2] <= main_beat[127:0];
    read_last[2] <= main_beat[128];
    read_data[3] <= read_data[2];
    read_last[3] <= read_last[2];
  end

  assign read_valid = column_valid;

endmodule
