// Lookup lane: own table copy, six-cycle lookup pipeline and decision queue.
module lb_lane
  import lb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_done_next,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [31:0]        desc_data,

  output logic               dec_valid,
  input  logic               dec_ready,
  output logic [6:0]         dec_data,

  input  table_write_t [1:0] write,
  input  logic [47:0]        local_metric,

  output logic               pick_valid,
  output logic [3:0]         pick_uplink,
  output logic [13:0]        pick_length
);

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;  // queue entries behind the head register

  // ACCEPT
  logic        accept;
  logic        ready;        // credit left after the previous cycle, once initialized
  logic        address_valid;
  logic [7:0]  address_leaf;
  logic [13:0] address_length;

  assign desc_ready = ready & rst_n;
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    address_leaf <= desc_data[7:0];
    address_length <= desc_data[21:8];
  end

  // ADDRESS STAGE
  logic         address_half;
  logic [6:0]   address_row;
  logic [1:0]   read_enable;
  logic         collision;
  table_write_t bypass;
  logic         read_valid;
  logic         read_half;
  logic [13:0]  read_length;
  table_write_t read_bypass;

  assign address_half = address_leaf[0];
  assign address_row = address_leaf[7:1];
  assign read_enable[0] = address_valid & ~address_half;
  assign read_enable[1] = address_valid & address_half;

  // The half writes at the same edge as this read, and the macro then returns
  // the old row, so the write is carried along and merged in the read stage.
  assign collision = address_valid & write[address_half].valid & (write[address_half].row == address_row);

  always_comb begin
    bypass = write[address_half];
    bypass.valid = collision;
  end

  always_ff @(posedge clk) begin
    read_half <= address_half;
    read_length <= address_length;
    read_bypass <= bypass;
  end

  // TABLE MACROS
  logic [1:0][63:0] table_data;

  lb_table_ram u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_row     (address_row),
    .read_data    (table_data[0]),
    .write_enable (write[0].valid),
    .write_row    (write[0].row),
    .write_data   (write_data(write[0])),
    .write_mask   (write_mask(write[0]))
  );

  lb_table_ram u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_row     (address_row),
    .read_data    (table_data[1]),
    .write_enable (write[1].valid),
    .write_row    (write[1].row),
    .write_data   (write_data(write[1])),
    .write_mask   (write_mask(write[1]))
  );

  // READ STAGE
  logic [63:0] row_read;
  logic [63:0] merge_mask;
  logic [63:0] merge_data;
  logic        effective_valid;
  logic [63:0] effective_row;
  logic [13:0] effective_length;

  assign row_read = read_half ? table_data[1] : table_data[0];
  assign merge_mask = write_mask(read_bypass);
  assign merge_data = write_data(read_bypass);

  always_ff @(posedge clk) begin
    effective_row <= (row_read & ~merge_mask) | (merge_data & merge_mask);
    effective_length <= read_length;
  end

  // EFFECTIVE STAGE
  logic [47:0]             local_delayed;  // port value of the cycle after accept
  logic [UPLINKS-1:0][2:0] remote;
  logic [UPLINKS-1:0][2:0] local_value;
  logic [UPLINKS-1:0][2:0] effective;
  logic                    minimum_valid;
  logic [UPLINKS-1:0][2:0] minimum_metric;
  logic [13:0]             minimum_length;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      remote[u] = effective_row[4*u+3] ? 3'd0 : effective_row[4*u +: 3];
      local_value[u] = local_delayed[3*u +: 3];
      effective[u] = (remote[u] > local_value[u]) ? remote[u] : local_value[u];
    end
  end

  always_ff @(posedge clk) begin
    local_delayed <= local_metric;
    minimum_metric <= effective;
    minimum_length <= effective_length;
  end

  // MINIMUM STAGE
  // reached[v] is set when some uplink has a metric of v or less. It is
  // monotonic in v, so the stamp is its first set bit, and no comparator
  // tree stands between the metrics and the tie mask.
  logic [6:0]         reached;
  logic [2:0]         stamp;
  logic [UPLINKS-1:0] ties;
  logic               choice_valid;
  logic [UPLINKS-1:0] choice_ties;
  logic [2:0]         choice_stamp;
  logic [13:0]        choice_length;

  always_comb begin
    for (int v = 0; v < 7; v++) begin
      reached[v] = 1'b0;
      for (int u = 0; u < UPLINKS; u++) begin
        reached[v] = reached[v] | (minimum_metric[u] <= 3'(v));
      end
    end
  end

  always_comb begin
    stamp = 3'd7;
    for (int v = 6; v >= 0; v--) begin
      if (reached[v]) begin
        stamp = 3'(v);
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      ties[u] = minimum_metric[u] == stamp;
    end
  end

  always_ff @(posedge clk) begin
    choice_ties <= ties;
    choice_stamp <= stamp;
    choice_length <= minimum_length;
  end

  // PICK STAGE
  // The pointer moves to the uplink after the chosen one, a loop that closes
  // through the rotating pick in one cycle. Keep the pick shallow.
  logic [3:0]         pointer;
  logic [UPLINKS-1:0] at_or_after;
  logic [UPLINKS-1:0] ties_after;
  logic [3:0]         chosen;
  logic [6:0]         decision;

  function automatic logic [3:0] lowest_set(logic [UPLINKS-1:0] bits);
    lowest_set = 4'd0;
    for (int u = UPLINKS - 1; u >= 0; u--) begin
      if (bits[u]) begin
        lowest_set = 4'(u);
      end
    end
  endfunction

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      at_or_after[u] = 4'(u) >= pointer;
    end
  end

  assign ties_after = choice_ties & at_or_after;
  assign chosen = (|ties_after) ? lowest_set(ties_after) : lowest_set(choice_ties);
  assign decision = {choice_stamp, chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'd0;
    end else if (choice_valid) begin
      pointer <= chosen + 4'd1;
    end
  end

  // PICK REPORT
  // Uplink and length read zero between lookups, so the report never
  // carries unknown datapath values after reset.
  always_ff @(posedge clk) begin
    pick_uplink <= chosen & {4{choice_valid}};
    pick_length <= choice_length & {14{choice_valid}};
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      effective_valid <= 1'b0;
      minimum_valid <= 1'b0;
      choice_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      address_valid <= accept;
      read_valid <= address_valid;
      effective_valid <= read_valid;
      minimum_valid <= effective_valid;
      choice_valid <= minimum_valid;
      pick_valid <= choice_valid;
    end
  end

  // DECISION QUEUE
  // The head register drives the decision port, and up to seven more
  // decisions wait in a circular store behind it.
  logic                         head_valid;
  logic [6:0]                   head_data;
  logic [6:0]                   store [STORE_DEPTH];
  logic [2:0]                   store_read;
  logic [2:0]                   store_write;
  logic [2:0]                   store_count;
  logic                         store_empty;
  logic [2:0]                   count_kept;
  logic [2:0]                   count_moved;
  logic                         dequeue;
  logic                         head_free;
  logic                         head_from_store;
  logic                         head_from_pick;
  logic                         push;
  logic [6:0]                   store_head;

  assign dec_valid = head_valid & rst_n;
  assign dec_data = head_data;

  assign dequeue = head_valid & dec_ready;
  assign head_free = ~head_valid | dec_ready;
  assign store_empty = store_count == 3'd0;
  assign head_from_store = head_free & ~store_empty;
  assign head_from_pick = head_free & store_empty & choice_valid;
  assign push = choice_valid & ~head_from_pick;

  // dec_ready arrives late, so the next store count is worked out for a head
  // that stays and for one that is freed, and dec_ready only selects.
  assign count_kept = store_count + 3'(choice_valid);
  assign count_moved = store_empty ? 3'd0 : store_count - 3'd1 + 3'(choice_valid);

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (store_read == 3'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= 7'd0;
    end else begin
      if (head_free) begin
        head_valid <= ~store_empty | choice_valid;
      end
      if (head_from_store) begin
        head_data <= store_head;
      end else if (head_from_pick) begin
        head_data <= decision;
      end
    end
  end

  // The credits leave the slot at the write index free whenever a decision
  // arrives, so the slot is written on every decision and only the index
  // waits for push. This keeps dec_ready off the store's load enables.
  always_ff @(posedge clk) begin
    if (choice_valid) begin
      store[store_write] <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= 3'd0;
      store_write <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (head_from_store) begin
        store_read <= (store_read == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_read + 3'd1;
      end
      if (push) begin
        store_write <= (store_write == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_write + 3'd1;
      end
      store_count <= (head_valid & ~dec_ready) ? count_kept : count_moved;
    end
  end

  // CREDITS
  // in_flight counts the lookups accepted and not yet dequeued. Its next
  // value and the next ready are chosen by the two late inputs from values
  // decoded ahead.
  logic [3:0] in_flight;
  logic [3:0] in_flight_up;
  logic [3:0] in_flight_down;
  logic [3:0] in_flight_next;
  logic       room_after_accept;
  logic       room_now;
  logic       ready_next;

  assign in_flight_up = in_flight + 4'd1;
  assign in_flight_down = in_flight - 4'd1;
  assign room_after_accept = in_flight <= 4'(QUEUE_DEPTH - 2);
  assign room_now = in_flight <= 4'(QUEUE_DEPTH - 1);

  always_comb begin
    case ({accept, dequeue})
      2'b10: begin
        in_flight_next = in_flight_up;
        ready_next = room_after_accept;
      end
      2'b01: begin
        in_flight_next = in_flight_down;
        ready_next = 1'b1;
      end
      default: begin
        in_flight_next = in_flight;
        ready_next = room_now;
      end
    endcase
  end

  // The ready register also waits for the end of initialization, so that
  // desc_ready leaves it through the reset gate alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
      ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      ready <= ready_next & init_done_next;
    end
  end

endmodule
