// Lane with an unreset request valid

module seed_lane (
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

  logic request_pending;
  logic ring_open;

  // Hold a request until it is taken, in a flop without reset
  always_ff @(posedge clk) begin
    if (read_valid && read_last) begin
      request_pending <= 1'b1;
    end else if (ireq_valid && ireq_ready) begin
      request_pending <= 1'b0;
    end
  end

  // Open the ring port after reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_open <= 1'b0;
    end else begin
      ring_open <= 1'b1;
    end
  end

  assign ireq_valid     = request_pending;
  assign ireq_addr      = {6'b0, read_data[27:0]};
  assign ireq_len       = 3'd0;
  assign ireq_array     = 1'b0;
  assign read_credit    = 1'b0;
  assign cand_valid     = 1'b0;
  assign cand_data      = irsp_data[127:0];
  assign ring_in_ready  = ring_open;
  assign ring_out_valid = 1'b0;
  assign ring_out_first = 1'b0;
  assign ring_out_data  = ring_in_data;
  assign scan_out       = scan_in;

endmodule
