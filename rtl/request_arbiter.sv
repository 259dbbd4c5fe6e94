// Index request arbiter

module request_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       ireq_valid,
  output logic [7:0]       ireq_ready,
  input  logic [7:0][33:0] ireq_addr,
  input  logic [7:0][2:0]  ireq_len,
  input  logic [7:0]       ireq_array,

  output logic [1:0]       arvalid,
  input  logic [1:0]       arready,
  output logic [1:0][33:0] araddr,
  output logic [1:0][3:0]  arid,
  output logic [1:0][7:0]  arlen,
  output logic [1:0][2:0]  arsize,
  output logic [1:0][1:0]  arburst,

  output logic [1:0]       count_request
);

  // Master m serves lanes 4m to 4m + 3. Its chain starts at the far column and ends at the
  // port registers in the centre.
  for (genvar m = 0; m < 2; m++) begin : g_master
    localparam int FAR_LANE  = m ? 6 : 0;
    localparam int NEAR_LANE = m ? 4 : 2;

    logic        far_valid;
    logic        far_ready;
    logic [40:0] far_request;
    logic        near_valid;
    logic        near_ready;
    logic [40:0] near_request;
    logic        main_valid;
    logic [40:0] main_request;
    logic        skid_valid;
    logic [40:0] skid_request;
    logic        pop;

    // Far column node
    request_node #(
      .HAS_UPSTREAM (1'b0),
      .LANE_A       (3'(FAR_LANE)),
      .LANE_B       (3'(FAR_LANE + 1))
    ) u_far (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_valid     (ireq_valid[FAR_LANE]),
      .a_ready     (ireq_ready[FAR_LANE]),
      .a_addr      (ireq_addr[FAR_LANE]),
      .a_len       (ireq_len[FAR_LANE]),
      .a_array     (ireq_array[FAR_LANE]),
      .b_valid     (ireq_valid[FAR_LANE + 1]),
      .b_ready     (ireq_ready[FAR_LANE + 1]),
      .b_addr      (ireq_addr[FAR_LANE + 1]),
      .b_len       (ireq_len[FAR_LANE + 1]),
      .b_array     (ireq_array[FAR_LANE + 1]),
      .up_valid    (1'b0),
      /* verilator lint_off PINCONNECTEMPTY */
      .up_ready    (),
      /* verilator lint_on PINCONNECTEMPTY */
      .up_request  ('0),
      .out_valid   (far_valid),
      .out_ready   (far_ready),
      .out_request (far_request)
    );

    // Near column node
    request_node #(
      .HAS_UPSTREAM (1'b1),
      .LANE_A       (3'(NEAR_LANE)),
      .LANE_B       (3'(NEAR_LANE + 1))
    ) u_near (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_valid     (ireq_valid[NEAR_LANE]),
      .a_ready     (ireq_ready[NEAR_LANE]),
      .a_addr      (ireq_addr[NEAR_LANE]),
      .a_len       (ireq_len[NEAR_LANE]),
      .a_array     (ireq_array[NEAR_LANE]),
      .b_valid     (ireq_valid[NEAR_LANE + 1]),
      .b_ready     (ireq_ready[NEAR_LANE + 1]),
      .b_addr      (ireq_addr[NEAR_LANE + 1]),
      .b_len       (ireq_len[NEAR_LANE + 1]),
      .b_array     (ireq_array[NEAR_LANE + 1]),
      .up_valid    (far_valid),
      .up_ready    (far_ready),
      .up_request  (far_request),
      .out_valid   (near_valid),
      .out_ready   (near_ready),
      .out_request (near_request)
    );

    // Port skid buffer
    assign near_ready = !skid_valid;
    assign pop        = main_valid && arready[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (pop || !main_valid) begin
        main_valid <= skid_valid || near_valid;
        skid_valid <= 1'b0;
      end else if (near_valid) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop || !main_valid) begin
        main_request <= skid_valid ? skid_request : near_request;
      end
      if (main_valid && !pop && !skid_valid) begin
        skid_request <= near_request;
      end
    end

    // Drive the AR channel from the port registers
    assign arvalid[m] = main_valid;
    assign araddr[m]  = main_request[33:0];
    assign arid[m]    = main_request[40:37];
    assign arlen[m]   = {5'b0, main_request[36:34]};
    assign arsize[m]  = 3'd5;
    assign arburst[m] = 2'd1;

    // Count bursts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_request[m] <= 1'b0;
      end else begin
        count_request[m] <= pop;
      end
    end
  end

endmodule
