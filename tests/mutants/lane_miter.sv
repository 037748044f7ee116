// Two lookup lanes, as written and mutated, on shared inputs with their ports compared.
module lane_miter
  import lb_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               init_done,
  input logic               desc_valid,
  input logic [31:0]        desc_data,
  input logic               dec_ready,
  input table_write_t [1:0] write,
  input logic [47:0]        local_metric,
  input logic [6:0]         cell_row,     // table stage only
  input logic [5:0]         cell_column
);

  // LANES
  // The inputs are connected by name, so that one miter takes both A0's
  // init_done and C0's registered init_done_next.
  logic        init_done_next;
  logic        desc_ready [2];
  logic        dec_valid [2];
  logic [6:0]  dec_data [2];
  logic        pick_valid [2];
  logic [3:0]  pick_uplink [2];
  logic [13:0] pick_length [2];

  assign init_done_next = init_done;

  lb_lane reference (
    .*,
    .desc_ready   (desc_ready[0]),
    .dec_valid    (dec_valid[0]),
    .dec_data     (dec_data[0]),
    .pick_valid   (pick_valid[0]),
    .pick_uplink  (pick_uplink[0]),
    .pick_length  (pick_length[0])
  );

  lb_lane_mutant mutant (
    .*,
    .desc_ready   (desc_ready[1]),
    .dec_valid    (dec_valid[1]),
    .dec_data     (dec_data[1]),
    .pick_valid   (pick_valid[1]),
    .pick_uplink  (pick_uplink[1]),
    .pick_length  (pick_length[1])
  );

  // START
  // Both lanes power up in the same state, tables included.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The second macro's age bit of field 4 may differ while that field's
  // metric is 0, since a lookup takes an aged field as 0 and that metric
  // reads 0 either way. Every other table bit must be equal.
  localparam logic [63:0] LOOSE = 64'h0000_0000_0008_0000;
  localparam logic [63:0] LOOSE_FIELD = 64'h0000_0000_000f_0000;

  function automatic logic alike(logic [63:0] a, logic [63:0] b);
    alike = ((a & ~LOOSE) == (b & ~LOOSE)) && ((a & LOOSE) == (b & LOOSE) || a[18:16] == 3'd0);
  endfunction

  `define SAME(signal) (reference.signal == mutant.signal)

`ifdef TABLE_STAGE
  // WRITE PINS
  // The loose mask bit of the second macro may differ only where the metric
  // bits below it are written with 0.
  logic loose_write;

  assign loose_write = (reference.u_ram1.write_mask & LOOSE) != (mutant.u_ram1.write_mask & LOOSE);

  always_comb begin
    assert (`SAME(u_ram0.write_enable) && `SAME(u_ram0.write_row) && `SAME(u_ram0.write_data) &&
      `SAME(u_ram0.write_mask));
    assert (`SAME(u_ram1.write_enable) && `SAME(u_ram1.write_row) && `SAME(u_ram1.write_data) &&
      (reference.u_ram1.write_mask & ~LOOSE) == (mutant.u_ram1.write_mask & ~LOOSE));
    if (loose_write) begin
      assert (reference.u_ram1.write_mask[18:16] == 3'b111 && reference.u_ram1.write_data[18:16] == 3'd0);
    end
  end

  // LOOSE FIELD
  for (genvar row = 0; row < ROWS; row++) begin : loose_rows
    always_comb begin
      if (!started) begin
        assume (`SAME(u_ram1.u_macro.memory[row][19:16]));
      end
      assert (alike(reference.u_ram1.u_macro.memory[row] & LOOSE_FIELD,
        mutant.u_ram1.u_macro.memory[row] & LOOSE_FIELD));
    end
  end

  // EVERY OTHER TABLE BIT
  // A table bit takes only its own old value and its own write pins, so one
  // bit at a row and column chosen freely in the first cycle and then held
  // stands for all of them. Comparing all rows at once is far slower.
  logic [12:0] cell_held;
  logic [63:0] cell_word [2][2];
  logic [1:0]  cell_same;

  always_ff @(posedge clk) begin
    cell_held <= {cell_row, cell_column};
  end

  assign cell_word[0][0] = reference.u_ram0.u_macro.memory[cell_row];
  assign cell_word[0][1] = mutant.u_ram0.u_macro.memory[cell_row];
  assign cell_word[1][0] = reference.u_ram1.u_macro.memory[cell_row];
  assign cell_word[1][1] = mutant.u_ram1.u_macro.memory[cell_row];
  assign cell_same[0] = cell_word[0][0][cell_column] == cell_word[0][1][cell_column];
  assign cell_same[1] = cell_word[1][0][cell_column] == cell_word[1][1][cell_column] ||
    LOOSE_FIELD[cell_column];

  always_comb begin
    if (!started) begin
      assume (cell_same == 2'b11);
    end else begin
      assume ({cell_row, cell_column} == cell_held);
    end
    assert (cell_same == 2'b11);
  end
`else
  // LANE START
  // The reset is held in the first cycle.
  logic same_state;

  assign same_state = `SAME(address_valid) && `SAME(address_leaf) && `SAME(address_length) &&
    `SAME(read_valid) && `SAME(read_half) && `SAME(read_length) && `SAME(read_bypass) &&
    `SAME(effective_valid) && `SAME(effective_length) && `SAME(local_delayed) &&
    `SAME(minimum_valid) && `SAME(minimum_length) && `SAME(choice_valid) && `SAME(choice_length) &&
    `SAME(pointer) && `SAME(pick_valid) && `SAME(pick_uplink) && `SAME(pick_length) &&
    `SAME(head_valid) && `SAME(head_data) && `SAME(store_read) && `SAME(store_write) &&
    `SAME(store_count) && `SAME(in_flight) && `SAME(ready) &&
    `SAME(store[0]) && `SAME(store[1]) && `SAME(store[2]) && `SAME(store[3]) &&
    `SAME(store[4]) && `SAME(store[5]) && `SAME(store[6]);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (same_state);
      assume (`SAME(effective_row) && `SAME(minimum_metric) && `SAME(choice_ties) && `SAME(choice_stamp));
      assume (`SAME(u_ram0.u_macro.rdata_out) && `SAME(u_ram1.u_macro.rdata_out));
    end
  end

  // TABLES
  // The table stage proves the first macro's rows equal and the second's
  // alike in every cycle, so they are taken as given here.
  for (genvar row = 0; row < ROWS; row++) begin : table_rows
    always_comb begin
      if (!started) begin
        assume (`SAME(u_ram1.u_macro.memory[row]));
      end
      assume (`SAME(u_ram0.u_macro.memory[row]));
      assume (alike(reference.u_ram1.u_macro.memory[row], mutant.u_ram1.u_macro.memory[row]));
    end
  end

  // PORTS
  always_comb begin
    assert (desc_ready[0] == desc_ready[1]);
    assert (dec_valid[0] == dec_valid[1]);
    assert (dec_data[0] == dec_data[1]);
    assert (pick_valid[0] == pick_valid[1]);
    assert (pick_uplink[0] == pick_uplink[1]);
    assert (pick_length[0] == pick_length[1]);
  end

  // A decision that leaves both lanes shows that the assumptions leave room
  // for lookups.
  always_comb begin
    cover (dec_valid[0] && dec_valid[1] && dec_ready);
  end

`ifndef PORTS_ONLY
  // PIPELINE
  // The read and pipeline data that a valid stage holds read alike in both
  // lanes, and every other register is equal.
  always_comb begin
    assert (same_state);
    if (reference.read_valid && !reference.read_half) begin
      assert (`SAME(u_ram0.u_macro.rdata_out));
    end
    if (reference.read_valid && reference.read_half) begin
      assert (alike(reference.u_ram1.u_macro.rdata_out, mutant.u_ram1.u_macro.rdata_out));
    end
    if (reference.effective_valid) begin
      assert (alike(reference.effective_row, mutant.effective_row));
    end
    if (reference.minimum_valid) begin
      assert (`SAME(minimum_metric));
    end
    if (reference.choice_valid) begin
      assert (`SAME(choice_ties) && `SAME(choice_stamp));
    end
  end
`endif
`endif

endmodule
