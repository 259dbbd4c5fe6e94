// Candidate collector

module candidate_collector (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        lane_valid,
  output logic [7:0]        lane_ready,
  input  logic [7:0][127:0] lane_data,

  output logic              cand_valid,
  input  logic              cand_ready,
  output logic [127:0]      cand_data,

  output logic              count_candidate
);

  logic [1:0]        half_valid;
  logic [1:0]        half_ready;
  logic [1:0][127:0] half_data;
  logic              merge_valid;
  logic              merge_ready;
  logic [127:0]      merge_data;
  logic              main_valid;
  logic [127:0]      main_data;
  logic              skid_valid;
  logic [127:0]      skid_data;
  logic              pop;

  // Half h holds lanes 4h to 4h + 3. Its chain runs from the far column to the centre.
  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int FAR_LANE  = h ? 6 : 0;
    localparam int NEAR_LANE = h ? 4 : 2;

    logic         far_valid;
    logic         far_ready;
    logic [127:0] far_data;

    // Far column node
    candidate_node #(
      .HAS_UPSTREAM (1'b0)
    ) u_far (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_valid   (lane_valid[FAR_LANE]),
      .a_ready   (lane_ready[FAR_LANE]),
      .a_data    (lane_data[FAR_LANE]),
      .b_valid   (lane_valid[FAR_LANE + 1]),
      .b_ready   (lane_ready[FAR_LANE + 1]),
      .b_data    (lane_data[FAR_LANE + 1]),
      .up_valid  (1'b0),
      /* verilator lint_off PINCONNECTEMPTY */
      .up_ready  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .up_data   ('0),
      .out_valid (far_valid),
      .out_ready (far_ready),
      .out_data  (far_data)
    );

    // Near column node
    candidate_node #(
      .HAS_UPSTREAM (1'b1)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_valid   (lane_valid[NEAR_LANE]),
      .a_ready   (lane_ready[NEAR_LANE]),
      .a_data    (lane_data[NEAR_LANE]),
      .b_valid   (lane_valid[NEAR_LANE + 1]),
      .b_ready   (lane_ready[NEAR_LANE + 1]),
      .b_data    (lane_data[NEAR_LANE + 1]),
      .up_valid  (far_valid),
      .up_ready  (far_ready),
      .up_data   (far_data),
      .out_valid (half_valid[h]),
      .out_ready (half_ready[h]),
      .out_data  (half_data[h])
    );
  end

  // Merge the two halves
  candidate_node #(
    .HAS_UPSTREAM (1'b0),
    .LANE_INPUTS  (1'b0)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (half_valid[0]),
    .a_ready   (half_ready[0]),
    .a_data    (half_data[0]),
    .b_valid   (half_valid[1]),
    .b_ready   (half_ready[1]),
    .b_data    (half_data[1]),
    .up_valid  (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .up_ready  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .up_data   ('0),
    .out_valid (merge_valid),
    .out_ready (merge_ready),
    .out_data  (merge_data)
  );

  // Port skid buffer
  assign merge_ready = !skid_valid;
  assign pop         = main_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop || !main_valid) begin
      main_valid <= skid_valid || merge_valid;
      skid_valid <= 1'b0;
    end else if (merge_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !main_valid) begin
      main_data <= skid_valid ? skid_data : merge_data;
    end
    if (main_valid && !pop && !skid_valid) begin
      skid_data <= merge_data;
    end
  end

  assign cand_valid = main_valid;
  assign cand_data  = main_data;

  // Count candidates sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_candidate <= 1'b0;
    end else begin
      count_candidate <= pop;
    end
  end

endmodule
