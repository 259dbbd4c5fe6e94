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
  input  logic [7:0]        irsp_ready,

  output logic [1:0]        count_beat,
  output logic              count_error
);

  logic [1:0]  beat_error;
  logic [15:0] error_backlog;
  logic [16:0] error_pending;

  // Master m serves lanes 4m to 4m + 3. The near column holds lanes 2 and 3 of idx0 and
  // lanes 4 and 5 of idx1.
  // Each of the three stages below is a two-entry buffer whose ready comes from a flop, so
  // no ready path runs across a column. A stage keeps its head in the head register, which
  // drives the stage below without a multiplexer, and its spare register catches only the
  // beat that arrives while the head waits. The valid bits are one-hot by lane of the half.
  for (genvar m = 0; m < 2; m++) begin : g_master
    localparam int NEAR_COLUMN = m ? 2 : 1;
    localparam int FAR_COLUMN  = m ? 3 : 0;
    localparam int NEAR_LOCAL  = m ? 0 : 1;
    localparam int FAR_LOCAL   = 1 - NEAR_LOCAL;

    logic         in_half;
    logic [3:0]   route;
    logic         port_take;
    logic [3:0]   port_arrival;
    logic         port_pop;
    logic         port_load;
    logic         port_ready;
    logic [3:0]   port_valid;
    logic [255:0] port_data;
    logic         port_last;
    logic         port_array;
    logic         port_err;
    logic [3:0]   port_spare_valid;
    logic [255:0] port_spare_data;
    logic         port_spare_last;
    logic         port_spare_array;
    logic         port_spare_err;

    logic         near_take;
    logic [3:0]   near_arrival;
    logic [3:0]   near_accept;
    logic         near_pop;
    logic         near_load;
    logic         near_ready;
    logic [3:0]   near_valid;
    logic [255:0] near_data;
    logic         near_last;
    logic         near_array;
    logic         near_err;
    logic [3:0]   near_spare_valid;
    logic [255:0] near_spare_data;
    logic         near_spare_last;
    logic         near_spare_array;
    logic         near_spare_err;

    logic [1:0]   far_offer;
    logic         far_take;
    logic [1:0]   far_arrival;
    logic         far_pop;
    logic         far_load;
    logic         far_ready;
    logic [1:0]   far_valid;
    logic [255:0] far_data;
    logic         far_last;
    logic         far_array;
    logic         far_err;
    logic [1:0]   far_spare_valid;
    logic [255:0] far_spare_data;
    logic         far_spare_last;
    logic         far_spare_array;
    logic         far_spare_err;

    // Decode the lane within the half
    // A beat for the other half breaks the memory's contract, because every ID that the
    // arbiter issues on this master names a lane of its half. It is taken, dropped and
    // counted as an error.
    assign in_half   = rid[m][3] == 1'(m);
    assign route     = in_half ? (4'b0001 << rid[m][2:1]) : 4'b0000;
    assign port_take = rvalid[m] && port_ready;

    // Count beats and errors as they are taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_beat[m] <= 1'b0;
        beat_error[m] <= 1'b0;
      end else begin
        count_beat[m] <= port_take;
        beat_error[m] <= port_take && (!in_half || rresp[m] != 2'b00);
      end
    end

    // Port stage
    assign port_arrival = port_spare_valid | (port_take ? route : 4'b0000);
    assign port_pop     = (port_valid != 4'b0000) && near_ready;
    assign port_load    = (port_valid == 4'b0000) || port_pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid       <= 4'b0000;
        port_spare_valid <= 4'b0000;
        port_ready       <= 1'b0;
      end else begin
        if (port_load) begin
          port_valid       <= port_arrival;
          port_spare_valid <= 4'b0000;
        end else begin
          port_spare_valid <= port_arrival;
        end
        port_ready <= port_load || (port_arrival == 4'b0000);
      end
    end

    // Load the data registers in every cycle in which they could take a beat, so that rvalid
    // stays off their enables and only sets the valid bits.
    always_ff @(posedge clk) begin
      if (port_load && (port_spare_valid != 4'b0000)) begin
        port_data  <= port_spare_data;
        port_last  <= port_spare_last;
        port_array <= port_spare_array;
        port_err   <= port_spare_err;
      end else if (port_load) begin
        port_data  <= rdata[m];
        port_last  <= rlast[m];
        port_array <= rid[m][0];
        port_err   <= rresp[m] != 2'b00;
      end
    end

    always_ff @(posedge clk) begin
      if (!port_load && port_ready) begin
        port_spare_data  <= rdata[m];
        port_spare_last  <= rlast[m];
        port_spare_array <= rid[m][0];
        port_spare_err   <= rresp[m] != 2'b00;
      end
    end

    assign rready[m] = port_ready;

    // Near column stage
    // The near lanes take their beats from the head, and beats for the far column move on.
    assign near_take                       = port_pop;
    assign near_arrival                    = near_spare_valid | (near_take ? port_valid : 4'b0000);
    assign near_accept[2*NEAR_LOCAL +: 2]  = irsp_ready[2*NEAR_COLUMN +: 2];
    assign near_accept[2*FAR_LOCAL +: 2]   = {2{far_ready}};
    assign near_pop                        = (near_valid & near_accept) != 4'b0000;
    assign near_load                       = (near_valid == 4'b0000) || near_pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid       <= 4'b0000;
        near_spare_valid <= 4'b0000;
        near_ready       <= 1'b0;
      end else begin
        if (near_load) begin
          near_valid       <= near_arrival;
          near_spare_valid <= 4'b0000;
        end else begin
          near_spare_valid <= near_arrival;
        end
        near_ready <= near_load || (near_arrival == 4'b0000);
      end
    end

    always_ff @(posedge clk) begin
      if (near_load && (near_spare_valid != 4'b0000)) begin
        near_data  <= near_spare_data;
        near_last  <= near_spare_last;
        near_array <= near_spare_array;
        near_err   <= near_spare_err;
      end else if (near_load) begin
        near_data  <= port_data;
        near_last  <= port_last;
        near_array <= port_array;
        near_err   <= port_err;
      end
    end

    always_ff @(posedge clk) begin
      if (!near_load && near_ready) begin
        near_spare_data  <= port_data;
        near_spare_last  <= port_last;
        near_spare_array <= port_array;
        near_spare_err   <= port_err;
      end
    end

    // Far column stage
    assign far_offer   = near_valid[2*FAR_LOCAL +: 2];
    assign far_take    = (far_offer != 2'b00) && far_ready;
    assign far_arrival = far_spare_valid | (far_take ? far_offer : 2'b00);
    assign far_pop     = (far_valid & irsp_ready[2*FAR_COLUMN +: 2]) != 2'b00;
    assign far_load    = (far_valid == 2'b00) || far_pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_valid       <= 2'b00;
        far_spare_valid <= 2'b00;
        far_ready       <= 1'b0;
      end else begin
        if (far_load) begin
          far_valid       <= far_arrival;
          far_spare_valid <= 2'b00;
        end else begin
          far_spare_valid <= far_arrival;
        end
        far_ready <= far_load || (far_arrival == 2'b00);
      end
    end

    always_ff @(posedge clk) begin
      if (far_load && (far_spare_valid != 2'b00)) begin
        far_data  <= far_spare_data;
        far_last  <= far_spare_last;
        far_array <= far_spare_array;
        far_err   <= far_spare_err;
      end else if (far_load) begin
        far_data  <= near_data;
        far_last  <= near_last;
        far_array <= near_array;
        far_err   <= near_err;
      end
    end

    always_ff @(posedge clk) begin
      if (!far_load && far_ready) begin
        far_spare_data  <= near_data;
        far_spare_last  <= near_last;
        far_spare_array <= near_array;
        far_spare_err   <= near_err;
      end
    end

    // Drive the lanes of both columns
    assign irsp_valid[2*NEAR_COLUMN +: 2] = near_valid[2*NEAR_LOCAL +: 2];
    assign irsp_data[NEAR_COLUMN]         = near_data;
    assign irsp_last[NEAR_COLUMN]         = near_last;
    assign irsp_array[NEAR_COLUMN]        = near_array;
    assign irsp_err[NEAR_COLUMN]          = near_err;
    assign irsp_valid[2*FAR_COLUMN +: 2]  = far_valid;
    assign irsp_data[FAR_COLUMN]          = far_data;
    assign irsp_last[FAR_COLUMN]          = far_last;
    assign irsp_array[FAR_COLUMN]         = far_array;
    assign irsp_err[FAR_COLUMN]           = far_err;

    // Check the stages
    // A stage takes a beat only while its spare is empty, and its valid bits name at most one
    // lane. The reset reaches this unit through up to four flops from the pin, which may start
    // in any state, so the first four cycles are not judged.
    a_beat_in_half: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      !port_take || in_half);

    a_port_room: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      !port_take || port_spare_valid == 4'b0000);

    a_near_room: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      !near_take || near_spare_valid == 4'b0000);

    a_far_room: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      !far_take || far_spare_valid == 2'b00);

    a_one_lane: assert property (@(posedge clk) disable iff (!rst_n || $past(rst_n, 4) !== 1'b1)
      $onehot0(port_valid) && $onehot0(near_valid) && $onehot0(far_valid));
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
