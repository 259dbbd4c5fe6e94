// Candidate chain node

module candidate_node #(
  parameter bit HAS_UPSTREAM = 1'b1,
  parameter bit LANE_INPUTS  = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_data,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [127:0] b_data,

  // The end of a chain leaves the upstream input open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [127:0] up_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam int INPUTS = HAS_UPSTREAM ? 3 : 2;
  localparam int SLOTS  = HAS_UPSTREAM ? 4 : 2;

  // The upstream input carries two lanes, so it owns two of the four slots.
  function automatic int slot_input(input int slot);
    if (SLOTS == 2) begin
      return slot;
    end
    case (slot)
      0:       return 0;
      2:       return 1;
      default: return 2;
    endcase
  endfunction

  logic              in_valid   [INPUTS];
  logic [127:0]      in_data    [INPUTS];
  logic              in_ready   [INPUTS];
  logic              main_valid [INPUTS];
  logic [127:0]      main_data  [INPUTS];
  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] pop;
  logic [1:0]        pointer;
  logic [1:0]        grant_slot;

  // Gather the inputs
  assign in_valid[0] = a_valid;
  assign in_data[0]  = a_data;
  assign a_ready     = in_ready[0];
  assign in_valid[1] = b_valid;
  assign in_data[1]  = b_data;
  assign b_ready     = in_ready[1];

  if (HAS_UPSTREAM) begin : g_upstream
    assign in_valid[2] = up_valid;
    assign in_data[2]  = up_data;
    assign up_ready    = in_ready[2];
  end else begin : g_end
    assign up_ready = 1'b0;
  end

  // Input stages
  // A lane input holds one candidate behind a registered ready, so a lane sends at most every
  // other cycle, which is enough for candidates on a shared link. Chain inputs carry several
  // lanes and keep a two-entry skid buffer.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    if (LANE_INPUTS && i < 2) begin : g_single
      assign in_ready[i] = !main_valid[i];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          main_valid[i] <= 1'b0;
        end else begin
          main_valid[i] <= pop[i] ? 1'b0 : (main_valid[i] || in_valid[i]);
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid[i] && in_ready[i]) begin
          main_data[i] <= in_data[i];
        end
      end
    end else begin : g_skid
      logic         skid_valid;
      logic [127:0] skid_data;

      assign in_ready[i] = !skid_valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          main_valid[i] <= 1'b0;
          skid_valid    <= 1'b0;
        end else if (pop[i] || !main_valid[i]) begin
          main_valid[i] <= skid_valid || in_valid[i];
          skid_valid    <= 1'b0;
        end else if (in_valid[i]) begin
          skid_valid <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (pop[i] || !main_valid[i]) begin
          main_data[i] <= skid_valid ? skid_data : in_data[i];
        end
        if (main_valid[i] && !pop[i] && !skid_valid) begin
          skid_data <= in_data[i];
        end
      end
    end
  end

  // Pick the first waiting slot after the last grant
  always_comb begin
    int slot;
    grant      = '0;
    grant_slot = pointer;
    for (int step = 1; step <= SLOTS; step++) begin
      slot = (int'(pointer) + step) % SLOTS;
      if (grant == '0 && main_valid[slot_input(slot)]) begin
        grant[slot_input(slot)] = 1'b1;
        grant_slot              = 2'(slot);
      end
    end
  end

  // Forward the granted candidate
  always_comb begin
    out_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_data = out_data | ({128{grant[i]}} & main_data[i]);
    end
  end

  assign out_valid = |grant;
  assign pop       = out_ready ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'(SLOTS - 1);
    end else if (out_valid && out_ready) begin
      pointer <= grant_slot;
    end
  end

endmodule
