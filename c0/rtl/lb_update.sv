// Broadcast input registers, table write staging, table initialization and the sweeper of a slice.
module lb_update
  import lb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    bc_valid,
  input  logic [13:0]                   bc_row,
  input  logic [7:0]                    bc_uplink,
  input  logic [5:0]                    bc_metric,
  input  logic [47:0]                   bc_local,
  input  logic [19:0]                   sweep_period,
  output logic                          init_done,
  output logic                          init_done_next,
  output logic                          init_busy,
  output logic                          sweep_busy,
  output table_write_t [LANES-1:0][1:0] write,
  output logic [47:0]                   local_metric,
  output logic [1:0]                    refresh_set,
  output logic [1:0][6:0]               refresh_set_row,
  output logic [1:0][3:0]               refresh_set_uplink,
  output logic [1:0]                    refresh_sweep,
  output logic [1:0][6:0]               refresh_sweep_row,
  input  logic [1:0][15:0]              refresh_bits
);

  // INITIALIZATION
  logic [7:0] init_count;   // cycle number, stops at INIT_CYCLES
  logic       init_done_q;
  logic       init_writing;

  // The lanes' ready registers take the next value of init_done.
  assign init_done_next = init_done_q | (init_count == 8'(INIT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_count <= init_count + 8'd1;
      init_done_q <= init_done_next;
    end
  end

  assign init_writing = init_count < 8'(ROWS);

  assign init_done = init_done_q;
  assign init_busy = ~init_done_q | ~rst_n;

  // BROADCAST INPUT REGISTERS
  logic [1:0]      update_valid;
  logic [1:0][6:0] update_row;
  logic [1:0][3:0] update_uplink;
  logic [1:0][2:0] update_metric;

  // Updates of cycles 0 to 127 are dropped at capture, while the rows are still being initialized.
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 2'b00;
    else
      update_valid <= bc_valid & {2{~init_writing}};
  end

  always_ff @(posedge clk) begin
    update_row <= bc_row;
    update_uplink <= bc_uplink;
    update_metric <= bc_metric;
    local_metric <= bc_local;
  end

  // SWEEP PERIOD
  // Passes start every T + 16 cycles, where T is the timeout in SWEEP_PERIOD. The count is one
  // bit wider than T, since it reaches T + 15. It starts at FIRST_COUNT when initialization
  // ends, so that the first pass starts T + 16 cycles after a pass that would have visited its
  // last row by cycle 129: initialization stands for that pass, and no update reaches the rows
  // before cycle 128. A field updated before the first pass is then aged within 2T + 46 cycles,
  // as in every later pass.
  localparam logic [20:0] FIRST_COUNT = 21'd2048;

  logic [20:0] period_count;
  logic        period_end;
  logic        pass_start;   // a pass starts at the broadcast input this cycle

  assign period_end = period_count >= {1'b0, sweep_period} + 21'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= FIRST_COUNT;
      pass_start <= 1'b0;
    end else if (init_done_q) begin
      period_count <= period_end ? '0 : period_count + 21'd1;
      pass_start <= period_end;
    end
  end

  // SWEEP PASSES
  // The pass registers trail the broadcast input by one cycle, as the update registers do.
  // A visit is then decided against the broadcast cycle that it must keep clear of.
  // Row r of a pass is visited no sooner than 16r cycles into it. Every 16th broadcast cycle is
  // held at the top, so each row is visited within its 16 cycles, and two visits of one row lie
  // between the pass period less 15 and the pass period plus 15 cycles apart, whatever the
  // updates of either half do. The pass count stops at its last value.
  logic [10:0]     pass_count;
  logic [1:0]      pass_active;
  logic [1:0][6:0] pass_row;
  logic [1:0]      visit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_count <= '0;
    else if (pass_start)
      pass_count <= '0;
    else if (pass_count != '1)
      pass_count <= pass_count + 11'd1;
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      visit[h] = pass_active[h] & ~update_valid[h] & (pass_row[h] <= pass_count[10:4]);
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        pass_active[h] <= 1'b0;
        pass_row[h] <= '0;
      end else if (pass_start) begin
        pass_active[h] <= 1'b1;
        pass_row[h] <= '0;
      end else if (visit[h]) begin
        pass_active[h] <= pass_row[h] != 7'(ROWS - 1);
        pass_row[h] <= pass_row[h] + 7'd1;
      end
    end
  end

  assign sweep_busy = |pass_active;

  // A row still to be visited in the last of its 16 cycles is visited in that cycle. A pass
  // that starts leaves its row, so that cycle is not checked. It is also the state of every
  // register set to 1 at power-up, before the reset reaches the slice.
  for (genvar h = 0; h < 2; h++) begin : schedule
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(pass_active[h] && !pass_start && pass_count[3:0] == 4'hf && pass_row[h] == pass_count[10:4] && !visit[h]));
  end

  // REFRESH MAP ACCESS
  assign refresh_set = update_valid;
  assign refresh_set_row = update_row;
  assign refresh_set_uplink = update_uplink;
  assign refresh_sweep = visit;
  assign refresh_sweep_row = pass_row;

  // WRITE STAGING
  table_write_t [1:0] staged;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      staged[h].valid = init_writing | update_valid[h] | visit[h];
      if (init_writing) begin
        staged[h].kind = WRITE_INIT;
        staged[h].row = init_count[6:0];
      end else if (update_valid[h]) begin
        staged[h].kind = WRITE_UPDATE;
        staged[h].row = update_row[h];
      end else begin
        staged[h].kind = WRITE_SWEEP;
        staged[h].row = pass_row[h];
      end
      staged[h].uplink = update_uplink[h];
      staged[h].metric = update_metric[h];
      staged[h].age = ~refresh_bits[h];
    end
  end

  // One register set per lane and half, all equal, so that each can be placed beside its
  // macro. The keep attribute stops synthesis from merging the equal sets.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int h = 0; h < 2; h++) begin
        write[lane][h] <= staged[h];
        if (!rst_n)
          write[lane][h].valid <= 1'b0;
      end
    end
  end

endmodule
