// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge; these are the only asynchronous flops.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test so that scan controls the reset directly
  // The bypass is a kit cell, because synthesis maps a multiplexer here with a
  // consensus term, through which the raw reset would still reach the registers
  // with test_mode at 0.
  logic functional_mode;

  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (reset_out_n)
  );

endmodule
