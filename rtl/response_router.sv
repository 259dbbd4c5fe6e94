// Index response router

module response_router (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        rvalid,
  output logic [1:0]        rready,
  input  logic [1:0][255:0] rdata,
  input  logic [1:0][3:0]   rid,
  input  logic [1:0][1:0]   rresp,
  input  logic [1:0]        rlast,

  output logic [7:0]        irsp_valid,
  output logic [3:0][255:0] irsp_data,
  output logic [3:0]        irsp_last,
  output logic [3:0]        irsp_array,
  output logic [3:0]        irsp_err,

  output logic [1:0]        count_beat,
  output logic              count_error
);

  logic        accepting;
  logic [1:0]  beat_error;
  logic [15:0] error_backlog;
  logic [16:0] error_pending;

  // Open the R channels one cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign rready = {accepting, accepting};

  // Master m serves lanes 4m to 4m + 3. The near column holds lanes 2 and 3 of idx0 and
  // lanes 4 and 5 of idx1.
  for (genvar m = 0; m < 2; m++) begin : g_master
    localparam int NEAR_COLUMN = m ? 2 : 1;
    localparam int FAR_COLUMN  = m ? 3 : 0;
    localparam int NEAR_LOCAL  = m ? 0 : 1;

    logic         port_valid;
    logic [255:0] port_data;
    logic [3:0]   port_id;
    logic [1:0]   port_resp;
    logic         port_last;
    logic         in_half;
    logic [3:0]   lane_select;
    logic [1:0]   near_valid;
    logic [1:0]   forward_valid;
    logic [255:0] near_data;
    logic         near_last;
    logic         near_array;
    logic         near_err;
    logic [1:0]   far_valid;
    logic [255:0] far_data;
    logic         far_last;
    logic         far_array;
    logic         far_err;

    // Port registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= rvalid[m] && accepting;
      end
    end

    always_ff @(posedge clk) begin
      port_data <= rdata[m];
      port_id   <= rid[m];
      port_resp <= rresp[m];
      port_last <= rlast[m];
    end

    // Decode the lane within the half
    assign in_half     = port_id[3] == 1'(m);
    assign lane_select = (port_valid && in_half) ? (4'b0001 << port_id[2:1]) : 4'b0000;

    // Near column stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid    <= 2'b00;
        forward_valid <= 2'b00;
      end else begin
        near_valid    <= lane_select[2*NEAR_LOCAL +: 2];
        forward_valid <= lane_select[2*(1-NEAR_LOCAL) +: 2];
      end
    end

    always_ff @(posedge clk) begin
      near_data  <= port_data;
      near_last  <= port_last;
      near_array <= port_id[0];
      near_err   <= port_resp != 2'b00;
    end

    // Far column stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_valid <= 2'b00;
      end else begin
        far_valid <= forward_valid;
      end
    end

    always_ff @(posedge clk) begin
      far_data  <= near_data;
      far_last  <= near_last;
      far_array <= near_array;
      far_err   <= near_err;
    end

    // Drive the lanes of both columns
    assign irsp_valid[2*NEAR_COLUMN +: 2] = near_valid;
    assign irsp_data[NEAR_COLUMN]         = near_data;
    assign irsp_last[NEAR_COLUMN]         = near_last;
    assign irsp_array[NEAR_COLUMN]        = near_array;
    assign irsp_err[NEAR_COLUMN]          = near_err;
    assign irsp_valid[2*FAR_COLUMN +: 2]  = far_valid;
    assign irsp_data[FAR_COLUMN]          = far_data;
    assign irsp_last[FAR_COLUMN]          = far_last;
    assign irsp_array[FAR_COLUMN]         = far_array;
    assign irsp_err[FAR_COLUMN]           = far_err;

    // Every ID that the arbiter issues on this master names a lane of its half, so a beat
    // for the other half breaks the memory's contract. Drop it and count it as an error.
    assign beat_error[m] = port_valid && (!in_half || port_resp != 2'b00);

    // The reset reaches this unit through up to four flops from the pin, which may start in any
    // state, so the first four cycles are not judged.
    a_beat_in_half: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      !port_valid || in_half);

    assign count_beat[m] = port_valid;
  end

  // Both masters can report an error beat in the same cycle, but the counter takes one
  // increment a cycle. Hold the surplus in a backlog and pay it out one a cycle.
  assign error_pending = 17'(error_backlog) + 17'(beat_error[0]) + 17'(beat_error[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog <= '0;
      count_error   <= 1'b0;
    end else if (error_pending == '0) begin
      count_error <= 1'b0;
    end else begin
      error_backlog <= (error_pending > 17'hFFFF) ? 16'hFFFF : 16'(error_pending - 1'b1);
      count_error   <= 1'b1;
    end
  end

endmodule
