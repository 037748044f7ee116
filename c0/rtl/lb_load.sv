// Per-uplink byte accumulators of a slice and its load report to the top.
module lb_load
  import lb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,
  input  logic [LANES-1:0]       pick_valid,
  input  logic [LANES-1:0][3:0]  pick_uplink,
  input  logic [LANES-1:0][13:0] pick_length,
  output logic                   load_valid,
  output logic [3:0]             load_uplink,
  output logic [20:0]            load_bytes
);

  localparam int SUM_BITS = 14 + $clog2(LANES);

  // The report counter starts so that uplink 0 is read out at the end of cycle INIT_CYCLES - 1
  // and shows at the port in cycle INIT_CYCLES.
  localparam logic [3:0] FIRST_UPLINK = 4'((UPLINKS - (INIT_CYCLES - 1) % UPLINKS) % UPLINKS);

  // LANE MERGE
  // Lanes that picked the same uplink are summed into the lowest of them, and at most one
  // sum reaches each accumulator. This takes LANES * (LANES - 1) / 2 adders in all,
  // against LANES - 1 for every uplink.
  // The reset clears the lead flags behind the adders, which drops the same lookups as a
  // reset at the merge's inputs and keeps it off the adders' path.
  logic [LANES-1:0][LANES-1:0]      same;   // same[i][j]: lane j picked the uplink of lane i
  logic [LANES-1:0]                 lead;
  logic [LANES-1:0][SUM_BITS-1:0]   merged;
  logic [LANES-1:0]                 lead_q;
  logic [LANES-1:0][3:0]            lead_uplink;
  logic [LANES-1:0][SUM_BITS-1:0]   lead_bytes;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same[i][j] = pick_valid[j] && pick_uplink[j] == pick_uplink[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lead[i] = pick_valid[i];
      for (int j = 0; j < i; j++) begin
        if (same[i][j])
          lead[i] = 1'b0;
      end
    end
  end

  // Lane i's own length and that of the next lane are the first two rows, and every further
  // lane is folded in by one full adder per bit.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [SUM_BITS-1:0] sum_row;
      logic [SUM_BITS-1:0] carry_row;
      logic [SUM_BITS-1:0] addend;
      logic [SUM_BITS-1:0] carry;
      sum_row = SUM_BITS'(pick_length[i]);
      carry_row = '0;
      for (int j = i + 1; j < LANES; j++) begin
        addend = same[i][j] ? SUM_BITS'(pick_length[j]) : '0;
        if (j == i + 1) begin
          carry_row = addend;
        end else begin
          carry = (sum_row & carry_row) | (sum_row & addend) | (carry_row & addend);
          sum_row = sum_row ^ carry_row ^ addend;
          carry_row = carry << 1;
        end
      end
      merged[i] = sum_row + carry_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lead_q <= '0;
    else
      lead_q <= lead;
  end

  always_ff @(posedge clk) begin
    lead_uplink <= pick_uplink;
    lead_bytes <= merged;
  end

  // PER-UPLINK SUMS
  logic [UPLINKS-1:0][SUM_BITS-1:0] sum;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      sum[u] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (lead_q[i] && lead_uplink[i] == 4'(u))
          sum[u] = sum[u] | lead_bytes[i];
      end
    end
  end

  // ACCUMULATORS
  logic [3:0]               report_uplink;   // uplink read out at the end of this cycle
  logic [UPLINKS-1:0][20:0] bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_uplink <= FIRST_UPLINK;
    else
      report_uplink <= report_uplink + 4'd1;
  end

  // The uplink read out at an edge restarts from the sum arriving at that edge.
  for (genvar u = 0; u < UPLINKS; u++) begin : accumulators
    logic [20:0] base;
    logic [21:0] total;

    assign base = (report_uplink == 4'(u)) ? 21'd0 : bytes[u];
    assign total = {1'b0, base} + 22'(sum[u]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        bytes[u] <= '0;
      else if (total[21])
        bytes[u] <= '1;
      else
        bytes[u] <= total[20:0];
    end
  end

  // REPORT
  always_ff @(posedge clk) begin
    load_uplink <= report_uplink;
    load_bytes <= bytes[report_uplink];
  end

  assign load_valid = init_done & rst_n;

endmodule
