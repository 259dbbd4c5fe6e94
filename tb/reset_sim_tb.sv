// Four-state reset testbench

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam realtime CorePeriod = 1.0ns;
  localparam realtime RingPeriod = 10.0ns;
  localparam int CoreResetCycles = 10;
  localparam int RingResetCycles = 10;
  localparam int CheckedCycles = 200;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  int   unknown_samples;
  int   checked_samples;
  int   unknown_count [16];
  int   core_edges;
  int   ring_edges;

`ifdef TOP_LEVEL
  localparam int Chains = 36;
  localparam int Controls = 9;

  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic              reads_tready;
  logic              cand_valid;
  logic [127:0]      cand_data;
  logic [1:0]        arvalid;
  logic [1:0][33:0]  araddr;
  logic [1:0][3:0]   arid;
  logic [1:0][7:0]   arlen;
  logic [1:0][2:0]   arsize;
  logic [1:0][1:0]   arburst;
  logic [1:0]        rready;
  logic              ring_in_ready;
  logic              ring_out_valid;
  logic              ring_out_first;
  logic [7:0]        ring_out_data;
  logic [Controls-1:0] controls;
  string             control_names [Controls] = '{"reads_tready", "cand_valid", "idx0_arvalid", "idx0_rready",
                                                  "idx1_arvalid", "idx1_rready", "ring_in_ready", "ring_out_valid",
                                                  "ring_out_first"};

  // Hold every valid low and every ready high, with data at 0
  dragonera dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .reads_tvalid   (1'b0),
    .reads_tready   (reads_tready),
    .reads_tdata    (128'b0),
    .reads_tlast    (1'b0),
    .cand_valid     (cand_valid),
    .cand_ready     (1'b1),
    .cand_data      (cand_data),
    .idx0_arvalid   (arvalid[0]),
    .idx0_arready   (1'b1),
    .idx0_araddr    (araddr[0]),
    .idx0_arid      (arid[0]),
    .idx0_arlen     (arlen[0]),
    .idx0_arsize    (arsize[0]),
    .idx0_arburst   (arburst[0]),
    .idx0_rvalid    (1'b0),
    .idx0_rready    (rready[0]),
    .idx0_rdata     (256'b0),
    .idx0_rid       (4'b0),
    .idx0_rresp     (2'b0),
    .idx0_rlast     (1'b0),
    .idx1_arvalid   (arvalid[1]),
    .idx1_arready   (1'b1),
    .idx1_araddr    (araddr[1]),
    .idx1_arid      (arid[1]),
    .idx1_arlen     (arlen[1]),
    .idx1_arsize    (arsize[1]),
    .idx1_arburst   (arburst[1]),
    .idx1_rvalid    (1'b0),
    .idx1_rready    (rready[1]),
    .idx1_rdata     (256'b0),
    .idx1_rid       (4'b0),
    .idx1_rresp     (2'b0),
    .idx1_rlast     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  assign controls = {ring_out_first, ring_out_valid, ring_in_ready, rready[1], arvalid[1], rready[0], arvalid[0],
                     cand_valid, reads_tready};

  // Leave the data outputs unread
  logic unused_outputs;

  assign unused_outputs = ^{scan_out, cand_data, araddr, arid, arlen, arsize, arburst, ring_out_data};
`else
  localparam int Chains = 4;
  localparam int Controls = 6;

  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic              read_credit;
  logic              ireq_valid;
  logic [33:0]       ireq_addr;
  logic [2:0]        ireq_len;
  logic              ireq_array;
  logic              cand_valid;
  logic [127:0]      cand_data;
  logic              ring_in_ready;
  logic              ring_out_valid;
  logic              ring_out_first;
  logic [7:0]        ring_out_data;
  logic [Controls-1:0] controls;
  string             control_names [Controls] = '{"read_credit", "ireq_valid", "cand_valid", "ring_in_ready",
                                                  "ring_out_valid", "ring_out_first"};

  // Hold every valid low and every ready high, with data at 0
  seed_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .read_valid     (1'b0),
    .read_data      (128'b0),
    .read_last      (1'b0),
    .read_credit    (read_credit),
    .ireq_valid     (ireq_valid),
    .ireq_ready     (1'b1),
    .ireq_addr      (ireq_addr),
    .ireq_len       (ireq_len),
    .ireq_array     (ireq_array),
    .irsp_valid     (1'b0),
    .irsp_data      (256'b0),
    .irsp_last      (1'b0),
    .irsp_array     (1'b0),
    .irsp_err       (1'b0),
    .cand_valid     (cand_valid),
    .cand_ready     (1'b1),
    .cand_data      (cand_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  assign controls = {ring_out_first, ring_out_valid, ring_in_ready, cand_valid, ireq_valid, read_credit};

  // Leave the data outputs unread
  logic unused_outputs;

  assign unused_outputs = ^{scan_out, ireq_addr, ireq_len, ireq_array, cand_data, ring_out_data};
`endif

  // Run both clocks, the ring clock a quarter period late so that their edges differ
  initial begin
    clk = 1'b0;
    forever begin
      #(CorePeriod / 2);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RingPeriod / 4);
    forever begin
      #(RingPeriod / 2);
      ring_clk = ~ring_clk;
    end
  end

  // Count clock edges during reset
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // Release each reset after its specified cycles, away from its clock edge
  initial begin
    core_edges = 0;
    ring_edges = 0;
    unknown_samples = 0;
    checked_samples = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset: clocks running, rst_n and ring_rst_n low, every register and SRAM word unknown");

    fork
      begin
        wait (core_edges == CoreResetCycles);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset: rst_n released after %0d clk cycles at %0t", core_edges, $time);
      end
      begin
        wait (ring_edges == RingResetCycles);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("reset: ring_rst_n released after %0d ring_clk cycles at %0t", ring_edges, $time);
      end
    join

    // Sample the control outputs at every falling clk edge after both resets
    for (int control = 0; control < Controls; control++) begin
      unknown_count[control] = 0;
    end
    for (int cycle = 0; cycle < CheckedCycles; cycle++) begin
      @(negedge clk);
      for (int control = 0; control < Controls; control++) begin
        checked_samples++;
        if ($isunknown(controls[control])) begin
          if (unknown_count[control] == 0) begin
            $display("reset: first unknown %s (%b) in cycle %0d after reset", control_names[control], controls[control],
                     cycle);
          end
          unknown_count[control]++;
          unknown_samples++;
        end
      end
    end

    // Report each control
    for (int control = 0; control < Controls; control++) begin
      $display("reset: last %s %b, unknown in %0d of %0d cycles", control_names[control], controls[control],
               unknown_count[control], CheckedCycles);
    end
    if (unknown_samples == 0) begin
      $display("RESET PASS: %0d controls known in each of %0d cycles after reset", Controls, CheckedCycles);
    end else begin
      $error("RESET FAIL: %0d of %0d samples of the controls were X or Z", unknown_samples, checked_samples);
    end
    $finish;
  end

endmodule
