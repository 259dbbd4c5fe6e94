// Dragonera-SLU top level

module dragonera (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         reads_tvalid,
  output logic         reads_tready,
  input  logic [127:0] reads_tdata,
  input  logic         reads_tlast,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  output logic         idx0_arvalid,
  input  logic         idx0_arready,
  output logic [33:0]  idx0_araddr,
  output logic [3:0]   idx0_arid,
  output logic [7:0]   idx0_arlen,
  output logic [2:0]   idx0_arsize,
  output logic [1:0]   idx0_arburst,
  input  logic         idx0_rvalid,
  output logic         idx0_rready,
  input  logic [255:0] idx0_rdata,
  input  logic [3:0]   idx0_rid,
  input  logic [1:0]   idx0_rresp,
  input  logic         idx0_rlast,

  output logic         idx1_arvalid,
  input  logic         idx1_arready,
  output logic [33:0]  idx1_araddr,
  output logic [3:0]   idx1_arid,
  output logic [7:0]   idx1_arlen,
  output logic [2:0]   idx1_arsize,
  output logic [1:0]   idx1_arburst,
  input  logic         idx1_rvalid,
  output logic         idx1_rready,
  input  logic [255:0] idx1_rdata,
  input  logic [3:0]   idx1_rid,
  input  logic [1:0]   idx1_rresp,
  input  logic         idx1_rlast,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data
);

  logic              sync_rst_n;
  logic              rst_pipe_n;
  logic              rst_pipe2_n;
  logic              top_rst_n;
  logic              ports_open;
  logic [3:0]        column_rst_n;
  logic              sync_ring_rst_n;
  logic [3:0]        column_ring_rst_n;

  logic [7:0]        read_valid;
  logic [3:0][127:0] read_data;
  logic [3:0]        read_last;
  logic [7:0]        read_credit;
  logic              distributor_tready;

  logic [7:0]        ireq_valid;
  logic [7:0]        ireq_ready;
  logic [7:0][33:0]  ireq_addr;
  logic [7:0][2:0]   ireq_len;
  logic [7:0]        ireq_array;
  logic [1:0]        arvalid;
  logic [1:0]        arready;
  logic [1:0][33:0]  araddr;
  logic [1:0][3:0]   arid;
  logic [1:0][7:0]   arlen;
  logic [1:0][2:0]   arsize;
  logic [1:0][1:0]   arburst;

  logic [1:0]        rvalid;
  logic [1:0]        rready;
  logic [7:0]        irsp_valid;
  logic [3:0][255:0] irsp_data;
  logic [3:0]        irsp_last;
  logic [3:0]        irsp_array;
  logic [3:0]        irsp_err;
  logic [7:0]        irsp_ready;

  logic [7:0]        lane_cand_valid;
  logic [7:0]        lane_cand_ready;
  logic [7:0][127:0] lane_cand_data;
  logic              collector_valid;

  logic [8:0]        ring_valid;
  logic [8:0]        ring_ready;
  logic [8:0]        ring_first;
  logic [8:0][7:0]   ring_data;

  logic              count_read;
  logic              count_candidate;
  logic [1:0]        count_request;
  logic [1:0]        count_beat;
  logic              count_error;
  logic              applied_gen;
  logic              cfg_gen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       top_config;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset synchronizers
  reset_sync u_rst_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (sync_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (sync_ring_rst_n)
  );

  // Register the lane resets at each column, outward from the centre
  always_ff @(posedge clk) begin
    column_rst_n[1] <= sync_rst_n;
    column_rst_n[2] <= sync_rst_n;
    column_rst_n[0] <= column_rst_n[1];
    column_rst_n[3] <= column_rst_n[2];
  end

  always_ff @(posedge ring_clk) begin
    column_ring_rst_n[1] <= sync_ring_rst_n;
    column_ring_rst_n[2] <= sync_ring_rst_n;
    column_ring_rst_n[0] <= column_ring_rst_n[1];
    column_ring_rst_n[3] <= column_ring_rst_n[2];
  end

  // Delay the top's own reset
  // The top's logic leaves reset together with the far columns' lanes, which register the
  // column reset once more inside, so it never sends to a lane still in reset.
  always_ff @(posedge clk) begin
    rst_pipe_n  <= sync_rst_n;
    rst_pipe2_n <= rst_pipe_n;
    top_rst_n   <= rst_pipe2_n;
  end

  // Close the ports while any stage of the reset pipeline is low
  // Only flops close the ports, so no path runs from a reset pin to an output. The ports close
  // at the first clock edge after rst_n falls and open when the logic behind them leaves reset.
  assign ports_open = rst_pipe_n && rst_pipe2_n && top_rst_n;

  assign reads_tready = distributor_tready && ports_open;
  assign idx0_arvalid = arvalid[0] && ports_open;
  assign idx1_arvalid = arvalid[1] && ports_open;
  assign arready      = {idx1_arready, idx0_arready} & {2{ports_open}};
  assign idx0_rready  = rready[0] && ports_open;
  assign idx1_rready  = rready[1] && ports_open;
  assign rvalid       = {idx1_rvalid, idx0_rvalid} & {2{ports_open}};
  assign cand_valid   = collector_valid && ports_open;

  // Read stream to the lanes
  read_distributor u_distributor (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .reads_tvalid (reads_tvalid && ports_open),
    .reads_tready (distributor_tready),
    .reads_tdata  (reads_tdata),
    .reads_tlast  (reads_tlast),
    .cfg_lanes    (top_config[7:0]),
    .cfg_gen      (cfg_gen),
    .applied_gen  (applied_gen),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last),
    .read_credit  (read_credit),
    .count_read   (count_read)
  );

  // Index requests
  request_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .ireq_valid    (ireq_valid),
    .ireq_ready    (ireq_ready),
    .ireq_addr     (ireq_addr),
    .ireq_len      (ireq_len),
    .ireq_array    (ireq_array),
    .arvalid       (arvalid),
    .arready       (arready),
    .araddr        (araddr),
    .arid          (arid),
    .arlen         (arlen),
    .arsize        (arsize),
    .arburst       (arburst),
    .count_request (count_request)
  );

  assign idx0_araddr  = araddr[0];
  assign idx0_arid    = arid[0];
  assign idx0_arlen   = arlen[0];
  assign idx0_arsize  = arsize[0];
  assign idx0_arburst = arburst[0];
  assign idx1_araddr  = araddr[1];
  assign idx1_arid    = arid[1];
  assign idx1_arlen   = arlen[1];
  assign idx1_arsize  = arsize[1];
  assign idx1_arburst = arburst[1];

  // Index responses
  response_router u_router (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .rvalid      (rvalid),
    .rready      (rready),
    .rdata       ({idx1_rdata, idx0_rdata}),
    .rid         ({idx1_rid, idx0_rid}),
    .rresp       ({idx1_rresp, idx0_rresp}),
    .rlast       ({idx1_rlast, idx0_rlast}),
    .irsp_valid  (irsp_valid),
    .irsp_data   (irsp_data),
    .irsp_last   (irsp_last),
    .irsp_array  (irsp_array),
    .irsp_err    (irsp_err),
    .irsp_ready  (irsp_ready),
    .count_beat  (count_beat),
    .count_error (count_error)
  );

  // Candidate link
  candidate_collector u_collector (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .lane_valid      (lane_cand_valid),
    .lane_ready      (lane_cand_ready),
    .lane_data       (lane_cand_data),
    .cand_valid      (collector_valid),
    .cand_ready      (cand_ready && ports_open),
    .cand_data       (cand_data),
    .count_candidate (count_candidate)
  );

  // Top ring station, hop 0
  ring_station #(
    .STATION_ID     (32'h534C_0100),
    .NUM_CONFIG     (1),
    .CONFIG_DEFAULT (32'h0000_00FF),
    .CONFIG_MASK    (32'h0000_00FF),
    .NUM_COUNTERS   (7),
    .NUM_GAUGES     (0)
  ) u_ring (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (sync_ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_ready (ring_ready[0]),
    .ring_out_first (ring_first[0]),
    .ring_out_data  (ring_data[0]),
    .cfg_pending    (top_config),
    .cfg_gen        (cfg_gen),
    .applied_gen    (applied_gen),
    .count_inc      ({count_error, count_beat, count_request, count_candidate, count_read}),
    .gauges         (32'd0),
    .late_inc       (1'b0),
    .error_event    (count_error)
  );

  // Lanes, column by column, north before south
  seed_lane u_lane0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[0]),
    .ring_rst_n     (column_ring_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .read_valid     (read_valid[0]),
    .read_data      (read_data[0]),
    .read_last      (read_last[0]),
    .read_credit    (read_credit[0]),
    .ireq_valid     (ireq_valid[0]),
    .ireq_ready     (ireq_ready[0]),
    .ireq_addr      (ireq_addr[0]),
    .ireq_len       (ireq_len[0]),
    .ireq_array     (ireq_array[0]),
    .irsp_valid     (irsp_valid[0]),
    .irsp_data      (irsp_data[0]),
    .irsp_last      (irsp_last[0]),
    .irsp_array     (irsp_array[0]),
    .irsp_err       (irsp_err[0]),
    .irsp_ready     (irsp_ready[0]),
    .cand_valid     (lane_cand_valid[0]),
    .cand_ready     (lane_cand_ready[0]),
    .cand_data      (lane_cand_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_in_first  (ring_first[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_ready (ring_ready[1]),
    .ring_out_first (ring_first[1]),
    .ring_out_data  (ring_data[1])
  );

  seed_lane u_lane1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[0]),
    .ring_rst_n     (column_ring_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .read_valid     (read_valid[1]),
    .read_data      (read_data[0]),
    .read_last      (read_last[0]),
    .read_credit    (read_credit[1]),
    .ireq_valid     (ireq_valid[1]),
    .ireq_ready     (ireq_ready[1]),
    .ireq_addr      (ireq_addr[1]),
    .ireq_len       (ireq_len[1]),
    .ireq_array     (ireq_array[1]),
    .irsp_valid     (irsp_valid[1]),
    .irsp_data      (irsp_data[0]),
    .irsp_last      (irsp_last[0]),
    .irsp_array     (irsp_array[0]),
    .irsp_err       (irsp_err[0]),
    .irsp_ready     (irsp_ready[1]),
    .cand_valid     (lane_cand_valid[1]),
    .cand_ready     (lane_cand_ready[1]),
    .cand_data      (lane_cand_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_in_first  (ring_first[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_ready (ring_ready[2]),
    .ring_out_first (ring_first[2]),
    .ring_out_data  (ring_data[2])
  );

  seed_lane u_lane2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[1]),
    .ring_rst_n     (column_ring_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .read_valid     (read_valid[2]),
    .read_data      (read_data[1]),
    .read_last      (read_last[1]),
    .read_credit    (read_credit[2]),
    .ireq_valid     (ireq_valid[2]),
    .ireq_ready     (ireq_ready[2]),
    .ireq_addr      (ireq_addr[2]),
    .ireq_len       (ireq_len[2]),
    .ireq_array     (ireq_array[2]),
    .irsp_valid     (irsp_valid[2]),
    .irsp_data      (irsp_data[1]),
    .irsp_last      (irsp_last[1]),
    .irsp_array     (irsp_array[1]),
    .irsp_err       (irsp_err[1]),
    .irsp_ready     (irsp_ready[2]),
    .cand_valid     (lane_cand_valid[2]),
    .cand_ready     (lane_cand_ready[2]),
    .cand_data      (lane_cand_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_in_first  (ring_first[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_ready (ring_ready[3]),
    .ring_out_first (ring_first[3]),
    .ring_out_data  (ring_data[3])
  );

  seed_lane u_lane3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[1]),
    .ring_rst_n     (column_ring_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .read_valid     (read_valid[3]),
    .read_data      (read_data[1]),
    .read_last      (read_last[1]),
    .read_credit    (read_credit[3]),
    .ireq_valid     (ireq_valid[3]),
    .ireq_ready     (ireq_ready[3]),
    .ireq_addr      (ireq_addr[3]),
    .ireq_len       (ireq_len[3]),
    .ireq_array     (ireq_array[3]),
    .irsp_valid     (irsp_valid[3]),
    .irsp_data      (irsp_data[1]),
    .irsp_last      (irsp_last[1]),
    .irsp_array     (irsp_array[1]),
    .irsp_err       (irsp_err[1]),
    .irsp_ready     (irsp_ready[3]),
    .cand_valid     (lane_cand_valid[3]),
    .cand_ready     (lane_cand_ready[3]),
    .cand_data      (lane_cand_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_in_first  (ring_first[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_ready (ring_ready[4]),
    .ring_out_first (ring_first[4]),
    .ring_out_data  (ring_data[4])
  );

  seed_lane u_lane4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[2]),
    .ring_rst_n     (column_ring_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .read_valid     (read_valid[4]),
    .read_data      (read_data[2]),
    .read_last      (read_last[2]),
    .read_credit    (read_credit[4]),
    .ireq_valid     (ireq_valid[4]),
    .ireq_ready     (ireq_ready[4]),
    .ireq_addr      (ireq_addr[4]),
    .ireq_len       (ireq_len[4]),
    .ireq_array     (ireq_array[4]),
    .irsp_valid     (irsp_valid[4]),
    .irsp_data      (irsp_data[2]),
    .irsp_last      (irsp_last[2]),
    .irsp_array     (irsp_array[2]),
    .irsp_err       (irsp_err[2]),
    .irsp_ready     (irsp_ready[4]),
    .cand_valid     (lane_cand_valid[4]),
    .cand_ready     (lane_cand_ready[4]),
    .cand_data      (lane_cand_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_ready  (ring_ready[4]),
    .ring_in_first  (ring_first[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_ready (ring_ready[5]),
    .ring_out_first (ring_first[5]),
    .ring_out_data  (ring_data[5])
  );

  seed_lane u_lane5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[2]),
    .ring_rst_n     (column_ring_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .read_valid     (read_valid[5]),
    .read_data      (read_data[2]),
    .read_last      (read_last[2]),
    .read_credit    (read_credit[5]),
    .ireq_valid     (ireq_valid[5]),
    .ireq_ready     (ireq_ready[5]),
    .ireq_addr      (ireq_addr[5]),
    .ireq_len       (ireq_len[5]),
    .ireq_array     (ireq_array[5]),
    .irsp_valid     (irsp_valid[5]),
    .irsp_data      (irsp_data[2]),
    .irsp_last      (irsp_last[2]),
    .irsp_array     (irsp_array[2]),
    .irsp_err       (irsp_err[2]),
    .irsp_ready     (irsp_ready[5]),
    .cand_valid     (lane_cand_valid[5]),
    .cand_ready     (lane_cand_ready[5]),
    .cand_data      (lane_cand_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_ready  (ring_ready[5]),
    .ring_in_first  (ring_first[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_ready (ring_ready[6]),
    .ring_out_first (ring_first[6]),
    .ring_out_data  (ring_data[6])
  );

  seed_lane u_lane6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[3]),
    .ring_rst_n     (column_ring_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .read_valid     (read_valid[6]),
    .read_data      (read_data[3]),
    .read_last      (read_last[3]),
    .read_credit    (read_credit[6]),
    .ireq_valid     (ireq_valid[6]),
    .ireq_ready     (ireq_ready[6]),
    .ireq_addr      (ireq_addr[6]),
    .ireq_len       (ireq_len[6]),
    .ireq_array     (ireq_array[6]),
    .irsp_valid     (irsp_valid[6]),
    .irsp_data      (irsp_data[3]),
    .irsp_last      (irsp_last[3]),
    .irsp_array     (irsp_array[3]),
    .irsp_err       (irsp_err[3]),
    .irsp_ready     (irsp_ready[6]),
    .cand_valid     (lane_cand_valid[6]),
    .cand_ready     (lane_cand_ready[6]),
    .cand_data      (lane_cand_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_ready  (ring_ready[6]),
    .ring_in_first  (ring_first[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_ready (ring_ready[7]),
    .ring_out_first (ring_first[7]),
    .ring_out_data  (ring_data[7])
  );

  seed_lane u_lane7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[3]),
    .ring_rst_n     (column_ring_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .read_valid     (read_valid[7]),
    .read_data      (read_data[3]),
    .read_last      (read_last[3]),
    .read_credit    (read_credit[7]),
    .ireq_valid     (ireq_valid[7]),
    .ireq_ready     (ireq_ready[7]),
    .ireq_addr      (ireq_addr[7]),
    .ireq_len       (ireq_len[7]),
    .ireq_array     (ireq_array[7]),
    .irsp_valid     (irsp_valid[7]),
    .irsp_data      (irsp_data[3]),
    .irsp_last      (irsp_last[3]),
    .irsp_array     (irsp_array[3]),
    .irsp_err       (irsp_err[3]),
    .irsp_ready     (irsp_ready[7]),
    .cand_valid     (lane_cand_valid[7]),
    .cand_ready     (lane_cand_ready[7]),
    .cand_data      (lane_cand_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_ready  (ring_ready[7]),
    .ring_in_first  (ring_first[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_ready (ring_ready[8]),
    .ring_out_first (ring_first[8]),
    .ring_out_data  (ring_data[8])
  );

  // Close the ring at the east end
  assign ring_out_valid = ring_valid[8];
  assign ring_ready[8]  = ring_out_ready;
  assign ring_out_first = ring_first[8];
  assign ring_out_data  = ring_data[8];

  // Chains 32 to 35 pass through the top's own registers once they are stitched, so they
  // are tied off here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan     = scan_in[35:32];
  assign scan_out[35:32] = 4'b0000;

endmodule
