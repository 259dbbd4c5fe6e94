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

endmodule
