// Scan chain testbench

`timescale 1ns / 1ps

`ifndef DUT
`define DUT seed_lane
`endif
`ifndef CHAINS
`define CHAINS 4
`endif

module scan_chain_tb;

  localparam int Chains = `CHAINS;
  localparam int Compared = 256;
  localparam realtime Period = 10.0ns;

  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  int                length [Chains];
  int                invert [Chains];
  logic [31:0]       pattern [Chains];
  logic              sent [Chains][$];
  int                matched [Chains];
  int                mismatched [Chains];
  int                unknown [Chains];
  int                longest;
  int                failures;

  // Functional inputs stay open. With scan_en at 1 every scan flop takes SI, and every
  // clock gate is enabled by its test input, so their values do not matter.
  /* verilator lint_off PINMISSING */
  `DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  /* verilator lint_on PINMISSING */

  // Run both clocks in phase, as the tester does in shift mode
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(Period / 2);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // Step a chain's pattern generator
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    // Read each chain's length and whether it inverts
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || invert[chain] < 0
          || invert[chain] > 1) begin
        $error("scan: no inversion for chain %0d (+invert%0d=0 or 1)", chain, chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      matched[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d bits compared on each", Chains, longest, Compared);

    // Enter shift mode
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Shift, and compare each output with the bit sent its chain length earlier. Inputs
    // change and outputs are read at the falling edge. The traced netlist gives each
    // chain's inversion, from its QN outputs and the inverters in its links.
    for (int cycle = 0; cycle < longest + Compared; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + Compared) begin
          logic expected;
          expected = sent[chain].pop_front() ^ invert[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
        pattern[chain] = next_pattern(pattern[chain]);
      end
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, longest + Compared);
      end
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      if (matched[chain] != Compared) begin
        failures++;
      end
      $display("scan: chain %0d length %0d inverting %0d: %0d matched, %0d wrong, %0d unknown%s", chain,
               length[chain], invert[chain], matched[chain], mismatched[chain], unknown[chain],
               matched[chain] == Compared ? "" : "  BROKEN");
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted through", Chains);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains broken", failures, Chains);
    end
    $finish;
  end

endmodule
