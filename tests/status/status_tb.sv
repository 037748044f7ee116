// Directed check of a slice's SLICE_STATUS register through initialization and a sweep pass.
module status_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lb_pkg::*;

  // SETTINGS
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_OFFSET_NS = 0.3;       // keeps the edges of the two clocks apart
  localparam int  RESET_CYCLES = 40;
  localparam int  RESPONSE_TIMEOUT = 40;      // ring cycles
  localparam int  ERROR_RETRIES = 6;

  // Register map and timing of the interface specification
  localparam logic [7:0]  ADDR_SWEEP_PERIOD = 8'h00;
  localparam logic [7:0]  ADDR_SLICE_STATUS = 8'h01;
  localparam logic [31:0] STATUS_INIT = 32'h1;
  localparam logic [31:0] STATUS_SWEEP = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h0;
  localparam int          INIT_END = 130;     // first cycle after initialization
  localparam int          PERIOD_MIN = 4096;
  localparam int          ROWS_PER_HALF = 128;
  localparam int          FREE_EVERY = 16;    // one cycle in 16 carries no update
  localparam int          PASS_START = PERIOD_MIN - 1902;   // the first pass starts in cycle T - 1,902
  localparam int          PASS_LENGTH = ROWS_PER_HALF * FREE_EVERY;
  localparam int          EDGE_MARGIN = 16;   // cycles kept clear of every change of the status

  // DESIGN
  real                    period_ns;
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [LANES-1:0]       desc_valid = '0;
  logic [LANES-1:0]       desc_ready;
  logic [32*LANES-1:0]    desc_data = '0;
  logic [LANES-1:0]       dec_valid;
  logic [LANES-1:0]       dec_ready = '1;
  logic [7*LANES-1:0]     dec_data;
  logic [1:0]             bc_valid = '0;
  logic [13:0]            bc_row = '0;
  logic [7:0]             bc_uplink = '0;
  logic [5:0]             bc_metric = '0;
  logic [47:0]            bc_local = '0;
  logic                   load_valid;
  logic [3:0]             load_uplink;
  logic [20:0]            load_bytes;
  logic                   ring_in_valid = 1'b0;
  logic [47:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_ring_in = 1'b0;
  logic                   scan_ring_out;

  lb_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .bc_valid       (bc_valid),
    .bc_row         (bc_row),
    .bc_uplink      (bc_uplink),
    .bc_metric      (bc_metric),
    .bc_local       (bc_local),
    .load_valid     (load_valid),
    .load_uplink    (load_uplink),
    .load_bytes     (load_bytes),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // CLOCKS
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CYCLE COUNT
  // Cycle 0 is the first cycle in which the slice's reset input is high.
  longint now = -1;
  longint cycle_zero = -1;

  always @(posedge clk) now++;

  function automatic longint cycle();
    return (cycle_zero < 0) ? -1 : now - cycle_zero;
  endfunction

  // BROADCAST
  // From cycle 128 both halves carry an update in every cycle but one in 16, as under the top's
  // merge, so a sweep pass stays at each row for 16 cycles and is easy to land a read in.
  always @(negedge clk) begin
    if (cycle() >= ROWS_PER_HALF && cycle() % FREE_EVERY != FREE_EVERY - 1) begin
      bc_valid = 2'b11;
      bc_row = 14'($urandom());
      bc_uplink = 8'($urandom());
      bc_metric = 6'($urandom());
    end else begin
      bc_valid = 2'b00;
    end
  end

  // RING ACCESS
  int passed = 0;
  int failed = 0;

  task automatic fail(string message);
    failed++;
    $display("ERROR at cycle %0d: %s", cycle(), message);
  endtask

  // One request at a time into the slice's node, hop 0. The response must come back done, or
  // with an error while the node may still see the core in reset when retries are allowed.
  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] data, int retries,
                             output logic [31:0] value, output longint first, output longint last);
    logic [1:0] status;
    int         waited;
    status = STATUS_ERROR;
    value = 'x;
    for (int attempt = 0; attempt <= retries && status != STATUS_DONE; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, write, STATUS_DONE, 4'd0, address, data};
      first = cycle();
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom(), $urandom()};
      waited = 0;
      while (!(ring_out_valid === 1'b1 && ring_out_data[RING_RESPONSE] === 1'b1) && waited < RESPONSE_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      last = cycle();
      if (waited == RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to the access of address 0x%02h", address));
        return;
      end
      status = ring_out_data[RING_STATUS_HI:RING_STATUS_LO];
      value = ring_out_data[31:0];
    end
    if (status != STATUS_DONE)
      fail($sformatf("access of address 0x%02h ended with status %0d", address, status));
  endtask

  // The read is performed in one cycle of its window, and the window must lie inside a span in
  // which the interface specification fixes the status.
  task automatic read_status(string phase, longint span_first, longint span_last, logic [31:0] expected,
                             int retries);
    logic [31:0] value;
    longint      first;
    longint      last;
    ring_access(1'b0, ADDR_SLICE_STATUS, '0, retries, value, first, last);
    $display("status %s read 0x%08h in cycles %0d to %0d, expected 0x%08h", phase, value, first, last, expected);
    if (first < span_first || last > span_last)
      fail($sformatf("bench: the %s read took cycles %0d to %0d, outside cycles %0d to %0d", phase, first, last,
                     span_first, span_last));
    else if (value !== expected)
      fail($sformatf("SLICE_STATUS read 0x%08h %s, expected 0x%08h", value, phase, expected));
    else
      passed++;
  endtask

  task automatic wait_cycle(longint target);
    while (cycle() < target)
      @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    longint      first;
    longint      last;

    // Resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycle_zero = now;

    // Initialization
    wait_cycle(EDGE_MARGIN);
    read_status("in initialization", 0, INIT_END - EDGE_MARGIN, STATUS_INIT, ERROR_RETRIES);

    // Idle, with the shortest sweep period
    wait_cycle(INIT_END + EDGE_MARGIN);
    read_status("after initialization", INIT_END + EDGE_MARGIN, PASS_START - EDGE_MARGIN, STATUS_IDLE, 0);
    ring_access(1'b1, ADDR_SWEEP_PERIOD, 32'h0000_0100, 0, value, first, last);
    ring_access(1'b0, ADDR_SWEEP_PERIOD, '0, 0, value, first, last);
    if (value !== 32'(PERIOD_MIN))
      fail($sformatf("SWEEP_PERIOD read 0x%08h after a write of 0x100, expected 0x%08h", value, PERIOD_MIN));
    wait_cycle(PASS_START - 8 * EDGE_MARGIN);
    read_status("before the pass", INIT_END + EDGE_MARGIN, PASS_START - EDGE_MARGIN, STATUS_IDLE, 0);

    // Sweep pass
    wait_cycle(PASS_START + EDGE_MARGIN);
    read_status("at pass start", PASS_START + EDGE_MARGIN, PASS_START + PASS_LENGTH - EDGE_MARGIN, STATUS_SWEEP, 0);
    wait_cycle(PASS_START + PASS_LENGTH / 2);
    read_status("in the pass", PASS_START + EDGE_MARGIN, PASS_START + PASS_LENGTH - EDGE_MARGIN, STATUS_SWEEP, 0);

    // After the pass, well ahead of the next one
    wait_cycle(PASS_START + PASS_LENGTH + 4 * EDGE_MARGIN);
    read_status("after the pass", PASS_START + PASS_LENGTH + EDGE_MARGIN, PASS_START + PERIOD_MIN - EDGE_MARGIN,
                STATUS_IDLE, 0);

    // RESULT
    $display("status: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed != 6)
      $error("SLICE_STATUS differs from the register table");
    $finish;
  end

  initial begin
    #20us;
    $error("status check did not finish");
    $finish;
  end

endmodule
