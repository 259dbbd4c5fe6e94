// Request chain node

module request_node #(
  parameter bit         HAS_UPSTREAM = 1'b1,
  parameter logic [2:0] LANE_A       = 3'd0,
  parameter logic [2:0] LANE_B       = 3'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  output logic        a_ready,
  input  logic [33:0] a_addr,
  input  logic [2:0]  a_len,
  input  logic        a_array,

  input  logic        b_valid,
  output logic        b_ready,
  input  logic [33:0] b_addr,
  input  logic [2:0]  b_len,
  input  logic        b_array,

  // The end of a chain leaves the upstream input open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        up_valid,
  output logic        up_ready,
  input  logic [40:0] up_request,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        out_valid,
  input  logic        out_ready,
  output logic [40:0] out_request
);

  // Request word: lane [40:38], array [37], len [36:34], addr [33:0]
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

  logic              in_valid     [INPUTS];
  logic [37:0]       in_request   [INPUTS];
  logic              in_ready     [INPUTS];
  logic              main_valid   [INPUTS];
  logic [37:0]       main_request [INPUTS];
  logic              skid_valid   [INPUTS];
  logic [37:0]       skid_request [INPUTS];
  logic [2:0]        main_lane    [INPUTS];
  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] pop;
  logic [1:0]        pointer;
  logic [1:0]        grant_slot;

  // Gather the inputs
  assign in_valid[0]   = a_valid;
  assign in_request[0] = {a_array, a_len, a_addr};
  assign a_ready       = in_ready[0];
  assign main_lane[0]  = LANE_A;
  assign in_valid[1]   = b_valid;
  assign in_request[1] = {b_array, b_len, b_addr};
  assign b_ready       = in_ready[1];
  assign main_lane[1]  = LANE_B;

  if (HAS_UPSTREAM) begin : g_upstream
    logic [2:0] skid_lane;

    assign in_valid[2]   = up_valid;
    assign in_request[2] = up_request[37:0];
    assign up_ready      = in_ready[2];

    // Hold the upstream lane number beside its request
    always_ff @(posedge clk) begin
      if (pop[2] || !main_valid[2]) begin
        main_lane[2] <= skid_valid[2] ? skid_lane : up_request[40:38];
      end
      if (main_valid[2] && !pop[2] && !skid_valid[2]) begin
        skid_lane <= up_request[40:38];
      end
    end
  end else begin : g_end
    assign up_ready = 1'b0;
  end

  // Input skid buffers
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign in_ready[i] = !skid_valid[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[i] <= 1'b0;
        skid_valid[i] <= 1'b0;
      end else if (pop[i] || !main_valid[i]) begin
        main_valid[i] <= skid_valid[i] || in_valid[i];
        skid_valid[i] <= 1'b0;
      end else if (in_valid[i]) begin
        skid_valid[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[i] || !main_valid[i]) begin
        main_request[i] <= skid_valid[i] ? skid_request[i] : in_request[i];
      end
      if (main_valid[i] && !pop[i] && !skid_valid[i]) begin
        skid_request[i] <= in_request[i];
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

  // Forward the granted request
  always_comb begin
    out_request = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_request = out_request | ({41{grant[i]}} & {main_lane[i], main_request[i]});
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
