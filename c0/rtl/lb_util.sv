// Decaying utilization counters of the 16 uplinks and their local metrics.
module lb_util
  import lb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [PIPES-1:0]         load_valid,
  input  logic [PIPES-1:0][3:0]    load_uplink,
  input  logic [PIPES-1:0][20:0]   load_bytes,
  input  logic [15:0]              decay_interval,
  input  logic                     decay_interval_write,
  input  logic [15:0]              decay_interval_data,
  input  logic [4:0]               decay_shift,
  input  logic [4:0]               metric_shift,
  output logic [47:0]              local_metric,
  output logic [UPLINKS-1:0][23:0] util_count
);

  // REPORT REGISTERS
  // The slices leave reset together, so only the uplink of slice 0 is kept.
  logic [PIPES-1:0]       report_valid;
  logic [3:0]             report_uplink;
  logic [PIPES-1:0][20:0] report_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_uplink <= load_uplink[0];
    report_bytes <= load_bytes;
  end

  // SUM OF THE EIGHT REPORTS
  // Eight reports of 21 bits always fit in 24 bits.
  logic [23:0] report_sum;
  logic        sum_valid;
  logic [3:0]  sum_uplink;
  logic [23:0] sum_bytes;

  always_comb begin
    report_sum = '0;
    for (int s = 0; s < PIPES; s++) begin
      if (report_valid[s]) begin
        report_sum = report_sum + 24'(report_bytes[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |report_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_uplink <= report_uplink;
    sum_bytes <= report_sum;
  end

  // DECAY INTERVAL
  // The decay step selects the loss of all 16 counters, so it is a register, decided a cycle
  // ahead from the next count. A write of the interval is known late, so the step is worked out
  // for the interval kept and for the one written, and the write selects. A reset leaves a
  // count of 0, where no step is due at the reset interval.
  logic [15:0] interval_count;
  logic [15:0] interval_count_next;
  logic        decay_step;
  logic        step_if_kept;
  logic        step_if_written;
  logic        decay_step_next;

  function automatic logic step_due(logic [15:0] count, logic [15:0] interval);
    return interval != 16'd0 && count >= interval - 16'd1;
  endfunction

  assign interval_count_next = decay_step ? 16'd0 : interval_count + 16'd1;
  assign step_if_kept = step_due(interval_count_next, decay_interval);
  assign step_if_written = step_due(interval_count_next, decay_interval_data);
  assign decay_step_next = decay_interval_write ? step_if_written : step_if_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      decay_step <= 1'b0;
    end else begin
      interval_count <= interval_count_next;
      decay_step <= decay_step_next;
    end
  end

  // COUNTERS
  // The count, the inverted loss and the gain are reduced in carry-save form, and the one that
  // completes the two's complement of the loss goes into the free low bit of the carries.
  logic [UPLINKS-1:0][23:0] count_next;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      logic [24:0] count_row;
      logic [24:0] loss_row;
      logic [24:0] gain_row;
      logic [24:0] sum_row;
      logic [23:0] carry;
      logic [24:0] total;
      count_row = {1'b0, util_count[u]};
      loss_row = ~{1'b0, decay_step ? util_count[u] >> decay_shift : 24'd0};
      gain_row = {1'b0, sum_valid && sum_uplink == u[3:0] ? sum_bytes : 24'd0};
      sum_row = count_row ^ loss_row ^ gain_row;
      carry = (count_row[23:0] & loss_row[23:0]) | (count_row[23:0] & gain_row[23:0])
            | (loss_row[23:0] & gain_row[23:0]);
      // The loss never exceeds the count, so only the gain can carry out.
      total = sum_row + {carry, 1'b1};
      count_next[u] = total[24] ? 24'hff_ffff : total[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      util_count <= '0;
    end else begin
      util_count <= count_next;
    end
  end

  // LOCAL METRICS
  logic [47:0] metric_next;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      logic [23:0] scaled;
      scaled = util_count[u] >> metric_shift;
      metric_next[3*u +: 3] = |scaled[23:3] ? 3'd7 : scaled[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_metric <= '0;
    end else begin
      local_metric <= metric_next;
    end
  end

endmodule
