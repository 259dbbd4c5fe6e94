// Seed lane

module seed_lane #(
  parameter int MERGE_FANIN = 16
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic         read_last,
  output logic         read_credit,

  output logic         ireq_valid,
  input  logic         ireq_ready,
  output logic [33:0]  ireq_addr,
  output logic [2:0]   ireq_len,
  output logic         ireq_array,

  input  logic         irsp_valid,
  input  logic [255:0] irsp_data,
  input  logic         irsp_last,
  input  logic         irsp_array,
  input  logic         irsp_err,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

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
