module freeland_lb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lb_pkg::*;
  import lb_ref_model::*;

  // SETTINGS
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_OFFSET_NS = 0.3;     // keeps the edges of the two clocks apart
  localparam int  ERROR_LIMIT = 20;
  localparam int  RING_TIMEOUT = 400;        // ring cycles
  localparam int  START_RESET_CYCLES = 60;
  localparam int  START_RING_RESET_CYCLES = 6;
  localparam int  PASS_EXTRA_CYCLES = 16;    // a pass starts every SWEEP_PERIOD + 16 cycles
  localparam int  ROW_WINDOW = 16;           // row r is due in cycles 16r to 16r + 15 of a pass
  localparam int  PERIOD_START = 2048;       // the period counter when initialization ends

  typedef enum int {
    EXPECT_DONE,
    EXPECT_BUSY,
    EXPECT_ERROR,
    EXPECT_DONE_OR_ERROR,
    EXPECT_DONE_OR_BUSY,
    EXPECT_PASS,
    EXPECT_UNCHANGED,
    EXPECT_LOST
  } ring_expect_t;

  typedef enum int {LANE_IDLE, LANE_FULL, LANE_RANDOM} lane_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  typedef struct {
    int           id;
    logic [47:0]  frame;
    ring_expect_t outcome;
    longint       issue_at;
    longint       sent;
    longint       core_first;
    longint       core_last;
    bit           lost;
    logic [47:0]  response;
  } ring_access_t;

  typedef struct {
    longint      cycle;
    int          pipe;
    int          lane;
    logic [31:0] data;
  } directed_desc_t;

  typedef struct {
    longint      cycle;
    int          pipe;
    logic [14:0] data;
  } directed_fb_t;

  typedef struct {
    int     pipe;
    int     lane;
    longint accept;
    int     stamp;
    int     uplink;
    string  what;
  } expectation_t;

  typedef struct {
    int         pipe;
    int         lane;
    longint     accept;
    logic [7:0] leaf;
    logic [6:0] decision;
  } decision_record_t;

  // PORTS
  logic                  clk;
  logic                  ring_clk;
  logic                  rst_n;
  logic                  ring_rst_n;
  logic [LANES-1:0]      desc_valid [PIPES];
  logic [LANES-1:0]      desc_ready [PIPES];
  logic [32*LANES-1:0]   desc_data [PIPES];
  logic [LANES-1:0]      dec_valid [PIPES];
  logic [LANES-1:0]      dec_ready [PIPES];
  logic [7*LANES-1:0]    dec_data [PIPES];
  logic                  fb_valid [PIPES];
  logic [14:0]           fb_data [PIPES];
  logic                  ring_in_valid;
  logic                  ring_in_ready;
  logic [47:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [47:0]           ring_out_data;
  logic                  scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                  scan_ring_in;
  logic                  scan_ring_out;

  freeland_lb dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc0_valid    (desc_valid[0]),
    .desc0_ready    (desc_ready[0]),
    .desc0_data     (desc_data[0]),
    .dec0_valid     (dec_valid[0]),
    .dec0_ready     (dec_ready[0]),
    .dec0_data      (dec_data[0]),
    .fb0_valid      (fb_valid[0]),
    .fb0_data       (fb_data[0]),
    .desc1_valid    (desc_valid[1]),
    .desc1_ready    (desc_ready[1]),
    .desc1_data     (desc_data[1]),
    .dec1_valid     (dec_valid[1]),
    .dec1_ready     (dec_ready[1]),
    .dec1_data      (dec_data[1]),
    .fb1_valid      (fb_valid[1]),
    .fb1_data       (fb_data[1]),
    .desc2_valid    (desc_valid[2]),
    .desc2_ready    (desc_ready[2]),
    .desc2_data     (desc_data[2]),
    .dec2_valid     (dec_valid[2]),
    .dec2_ready     (dec_ready[2]),
    .dec2_data      (dec_data[2]),
    .fb2_valid      (fb_valid[2]),
    .fb2_data       (fb_data[2]),
    .desc3_valid    (desc_valid[3]),
    .desc3_ready    (desc_ready[3]),
    .desc3_data     (desc_data[3]),
    .dec3_valid     (dec_valid[3]),
    .dec3_ready     (dec_ready[3]),
    .dec3_data      (dec_data[3]),
    .fb3_valid      (fb_valid[3]),
    .fb3_data       (fb_data[3]),
    .desc4_valid    (desc_valid[4]),
    .desc4_ready    (desc_ready[4]),
    .desc4_data     (desc_data[4]),
    .dec4_valid     (dec_valid[4]),
    .dec4_ready     (dec_ready[4]),
    .dec4_data      (dec_data[4]),
    .fb4_valid      (fb_valid[4]),
    .fb4_data       (fb_data[4]),
    .desc5_valid    (desc_valid[5]),
    .desc5_ready    (desc_ready[5]),
    .desc5_data     (desc_data[5]),
    .dec5_valid     (dec_valid[5]),
    .dec5_ready     (dec_ready[5]),
    .dec5_data      (dec_data[5]),
    .fb5_valid      (fb_valid[5]),
    .fb5_data       (fb_data[5]),
    .desc6_valid    (desc_valid[6]),
    .desc6_ready    (desc_ready[6]),
    .desc6_data     (desc_data[6]),
    .dec6_valid     (dec_valid[6]),
    .dec6_ready     (dec_ready[6]),
    .dec6_data      (dec_data[6]),
    .fb6_valid      (fb_valid[6]),
    .fb6_data       (fb_data[6]),
    .desc7_valid    (desc_valid[7]),
    .desc7_ready    (desc_ready[7]),
    .desc7_data     (desc_data[7]),
    .dec7_valid     (dec_valid[7]),
    .dec7_ready     (dec_ready[7]),
    .dec7_data      (dec_data[7]),
    .fb7_valid      (fb_valid[7]),
    .fb7_data       (fb_data[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // BENCH STATE
  lb_model          model;
  lb_random         rng;
  real              period_ns;
  string            test_name;
  int               seed;
  int               errors;
  bit               judging;
  event             core_tick;
  event             ring_tick;

  // Core stimulus
  bit               rst_drive;
  longint           pulse_first [$];
  longint           pulse_last [$];
  lane_mode_t       lane_mode [PIPES][LANES];
  ready_mode_t      ready_mode [PIPES][LANES];
  int               lane_percent;
  int               ready_percent;
  int               length_max;
  int               length_fixed;
  logic [7:0]       leaf_pool [$];
  int               fb_percent;
  int               fb_half;
  logic [7:0]       fb_pool [$];
  bit               held_valid [PIPES][LANES];
  logic [31:0]      held_data [PIPES][LANES];
  directed_desc_t   directed_descs [$];
  directed_fb_t     directed_fbs [$];
  logic [14:0]      feed_half0 [$];
  logic [14:0]      feed_half1 [$];
  expectation_t     expectations [$];
  bit               log_decisions;
  decision_record_t decision_log [$];
  longint           ready_seen_low [PIPES][LANES];
  int               first_ready_cycle;
  bit               check_first_ready;

  // Ring master
  bit               ring_rst_drive;
  bit               ring_rst_history [RESET_DELAY];
  bit               ring_held_before;
  longint           ring_now;
  int               ring_next_id;
  ring_access_t     ring_queue [$];
  ring_access_t     ring_flight [$];
  ring_access_t     ring_results [int];
  bit               ring_offering;
  ring_access_t     ring_offer;
  int               ring_inflight;
  bit               allow_overlap;
  longint           ring_first_ready;

  // CLOCKS
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Start time of core cycle c and of ring cycle k
  function automatic real core_edge(longint c);
    return period_ns / 2.0 + period_ns * c;
  endfunction

  function automatic real ring_edge(longint k);
    return RING_OFFSET_NS + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * k;
  endfunction

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (core cycle %0d, %0d after reset): %s", $realtime, model.now,
               model.cycle, message);
    if (errors == ERROR_LIMIT)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (expectations.size() > 0 && errors < ERROR_LIMIT)
      foreach (expectations[i])
        $display("ERROR: no decision for %s (pipeline %0d lane %0d accepted in cycle %0d)",
                 expectations[i].what, expectations[i].pipe, expectations[i].lane, expectations[i].accept);
    $display("%0d updates broadcast, %0d feedback words dropped, %0d decay steps, %0d errors",
             model.updates_applied, model.words_dropped, model.decay_steps, errors + expectations.size());
    if (errors == 0 && expectations.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CORE CYCLE
  function automatic logic [31:0] new_descriptor();
    logic [7:0]  leaf;
    int          length;
    logic [31:0] bits;
    bits = rng.next();
    leaf = (leaf_pool.size() > 0) ? leaf_pool[rng.below(leaf_pool.size())] : bits[7:0];
    length = (length_fixed >= 0) ? length_fixed : rng.below(length_max + 1);
    return descriptor_word(leaf, length, bits[31:22]);
  endfunction

  function automatic logic [14:0] new_feedback();
    logic [7:0]  leaf;
    logic [31:0] bits;
    bits = rng.next();
    leaf = (fb_pool.size() > 0) ? fb_pool[rng.below(fb_pool.size())] : bits[7:0];
    if (fb_half >= 0)
      leaf[0] = fb_half[0];
    return feedback_word(leaf, int'(bits[11:8]), int'(bits[14:12]));
  endfunction

  task automatic check_outputs();
    for (int p = 0; p < PIPES; p++)
      for (int l = 0; l < LANES; l++) begin
        if (desc_ready[p][l] !== model.exp_desc_ready[p][l])
          fail($sformatf("desc%0d_ready[%0d] is %b, expected %b", p, l, desc_ready[p][l],
                         model.exp_desc_ready[p][l]));
        if (dec_valid[p][l] !== model.exp_dec_valid[p][l])
          fail($sformatf("dec%0d_valid[%0d] is %b, expected %b", p, l, dec_valid[p][l],
                         model.exp_dec_valid[p][l]));
        else if (model.exp_dec_valid[p][l] && dec_data[p][7*l +: 7] !== model.exp_dec_data[p][l])
          fail($sformatf("dec%0d_data[%0d] is stamp %0d uplink %0d, expected stamp %0d uplink %0d (leaf 0x%02h accepted in cycle %0d)",
                         p, l, dec_data[p][7*l+4 +: 3], dec_data[p][7*l +: 4],
                         model.exp_dec_data[p][l][6:4], model.exp_dec_data[p][l][3:0],
                         model.head_leaf(p, l), model.head_accept(p, l)));
      end
  endtask

  task automatic drive_core_inputs();
    longint c;
    bit     reset_now;
    c = model.now;

    // Resets
    reset_now = !rst_drive;
    foreach (pulse_first[i])
      if (c >= pulse_first[i] && c <= pulse_last[i])
        reset_now = 1;
    rst_n = !reset_now;
    model.rst_port = !reset_now;

    // Descriptors and decision readies
    for (int p = 0; p < PIPES; p++)
      for (int l = 0; l < LANES; l++) begin
        bit          valid;
        bit          directed;
        logic [31:0] data;
        directed = 0;
        valid = 0;
        data = held_data[p][l];
        foreach (directed_descs[i])
          if (directed_descs[i].cycle == c && directed_descs[i].pipe == p && directed_descs[i].lane == l) begin
            directed = 1;
            valid = 1;
            data = directed_descs[i].data;
          end
        if (!directed)
          case (lane_mode[p][l])
            LANE_FULL: begin
              if (!held_valid[p][l])
                data = new_descriptor();
              valid = 1;
            end
            LANE_RANDOM: begin
              if (held_valid[p][l])
                valid = 1;
              else if (rng.percent(lane_percent)) begin
                data = new_descriptor();
                valid = 1;
              end
            end
            default: valid = 0;
          endcase
        if (directed && !model.exp_desc_ready[p][l])
          fail($sformatf("directed lookup on pipeline %0d lane %0d refused", p, l));
        if (!directed) begin
          held_valid[p][l] = valid && !model.exp_desc_ready[p][l];
          held_data[p][l] = data;
        end
        desc_valid[p][l] = valid;
        desc_data[p][32*l +: 32] = valid ? data : rng.next();
        model.desc_valid[p][l] = valid;
        model.desc_data[p][l] = data;

        case (ready_mode[p][l])
          READY_LOW:    dec_ready[p][l] = 1'b0;
          READY_RANDOM: dec_ready[p][l] = rng.percent(ready_percent);
          default:      dec_ready[p][l] = 1'b1;
        endcase
        model.dec_ready[p][l] = dec_ready[p][l];
        if (valid && !model.exp_desc_ready[p][l] && !model.in_reset && model.cycle >= INIT_CYCLES)
          ready_seen_low[p][l]++;
      end
    while (directed_descs.size() > 0 && directed_descs[0].cycle <= c)
      void'(directed_descs.pop_front());

    // Feedback
    for (int p = 0; p < PIPES; p++) begin
      bit          valid;
      logic [14:0] word;
      valid = 0;
      word = rng.next();
      foreach (directed_fbs[i])
        if (directed_fbs[i].cycle == c && directed_fbs[i].pipe == p) begin
          valid = 1;
          word = directed_fbs[i].data;
        end
      // Pipelines 6 and 7 feed queued words of halves 0 and 1 as fast as the merge takes them.
      if (!valid && p == PIPES - 2 && feed_half0.size() > 0 && model.merge_count[2 * p] + model.fb_reg_valid[p] < 3) begin
        valid = 1;
        word = feed_half0.pop_front();
      end
      if (!valid && p == PIPES - 1 && feed_half1.size() > 0 && model.merge_count[2 * p + 1] + model.fb_reg_valid[p] < 3) begin
        valid = 1;
        word = feed_half1.pop_front();
      end
      if (!valid && rng.percent(fb_percent)) begin
        valid = 1;
        word = new_feedback();
      end
      fb_valid[p] = valid;
      fb_data[p] = word;
      model.fb_valid[p] = valid;
      model.fb_data[p] = word;
    end
    while (directed_fbs.size() > 0 && directed_fbs[0].cycle <= c)
      void'(directed_fbs.pop_front());
  endtask

  task automatic note_decisions();
    for (int p = 0; p < PIPES; p++)
      for (int l = 0; l < LANES; l++)
        if (model.exp_dec_valid[p][l] && dec_ready[p][l]) begin
          longint     accept;
          logic [6:0] decision;
          accept = model.head_accept(p, l);
          decision = dec_data[p][7*l +: 7];
          for (int i = 0; i < expectations.size(); i++)
            if (expectations[i].pipe == p && expectations[i].lane == l && expectations[i].accept == accept) begin
              if (expectations[i].stamp >= 0 && decision[6:4] != expectations[i].stamp[2:0] ||
                  expectations[i].uplink >= 0 && decision[3:0] != expectations[i].uplink[3:0])
                fail($sformatf("%s: pipeline %0d lane %0d accepted in cycle %0d decided stamp %0d uplink %0d, expected stamp %0d uplink %0d",
                               expectations[i].what, p, l, accept, decision[6:4], decision[3:0],
                               expectations[i].stamp, expectations[i].uplink));
              expectations.delete(i);
              break;
            end
          if (log_decisions)
            decision_log.push_back('{p, l, accept, model.head_leaf(p, l), decision});
        end
  endtask

  task automatic core_cycle();
    if (model.now > RESET_DELAY)
      judging = 1;
    if (judging) begin
      check_outputs();
      if (check_first_ready && !model.in_reset) begin
        bit any_ready;
        any_ready = 0;
        for (int p = 0; p < PIPES; p++)
          any_ready |= |desc_ready[p];
        if (any_ready && first_ready_cycle < 0) begin
          first_ready_cycle = model.cycle;
          if (first_ready_cycle != INIT_CYCLES)
            fail($sformatf("desc_ready first high in cycle %0d after reset, expected %0d", first_ready_cycle, INIT_CYCLES));
        end
      end
      if (model.in_reset)
        first_ready_cycle = -1;
    end
    drive_core_inputs();
    note_decisions();
    model.step();
    -> core_tick;
  endtask

  initial begin : core_driver
    @(posedge clk);
    forever begin
      @(negedge clk);
      core_cycle();
    end
  end

  // RING MASTER
  function automatic bit frame_fits(ring_access_t access, logic [47:0] frame);
    logic [47:0] request;
    logic [1:0]  status;
    request = access.frame;
    status = frame[RING_STATUS_HI:RING_STATUS_LO];
    if (frame[RING_WRITE] != request[RING_WRITE] || frame[RING_ADDR_HI:RING_ADDR_LO] != request[RING_ADDR_HI:RING_ADDR_LO])
      return 0;
    case (access.outcome)
      EXPECT_PASS:
        return !frame[RING_RESPONSE] && frame[RING_HOP_HI:RING_HOP_LO] == request[RING_HOP_HI:RING_HOP_LO] - 9;
      EXPECT_UNCHANGED:
        return frame == request;
      EXPECT_DONE:          return frame[RING_RESPONSE] && status == STATUS_DONE;
      EXPECT_BUSY:          return frame[RING_RESPONSE] && status == STATUS_BUSY;
      EXPECT_ERROR:         return frame[RING_RESPONSE] && status == STATUS_ERROR;
      EXPECT_DONE_OR_ERROR: return frame[RING_RESPONSE] && (status == STATUS_DONE || status == STATUS_ERROR);
      EXPECT_DONE_OR_BUSY:  return frame[RING_RESPONSE] && (status == STATUS_DONE || status == STATUS_BUSY);
      default:              return 0;
    endcase
  endfunction

  function automatic bit performs(ring_expect_t outcome);
    return outcome == EXPECT_DONE || outcome == EXPECT_DONE_OR_ERROR || outcome == EXPECT_DONE_OR_BUSY;
  endfunction

  task automatic complete_access(ring_access_t access);
    access.core_last = model.now;
    ring_results[access.id] = access;
  endtask

  task automatic handle_frame(logic [47:0] frame);
    int          found;
    logic [47:0] request;
    found = -1;
    foreach (ring_flight[i])
      if (found < 0 && frame_fits(ring_flight[i], frame))
        found = i;
    if (found < 0) begin
      fail($sformatf("unexpected frame 0x%012h at ring_out", frame));
      return;
    end
    request = ring_flight[found].frame;
    if (frame[RING_RESPONSE] && !request[RING_RESPONSE]) begin
      if (frame[RING_HOP_HI:RING_HOP_LO] != 0)
        fail($sformatf("response 0x%012h carries hop %0d", frame, frame[RING_HOP_HI:RING_HOP_LO]));
      if (frame[RING_STATUS_HI:RING_STATUS_LO] == STATUS_DONE) begin
        if (request[RING_WRITE]) begin
          string note;
          if (frame[31:0] != request[31:0])
            fail($sformatf("write response 0x%012h does not carry the written data 0x%08h", frame, request[31:0]));
          if (performs(ring_flight[found].outcome) && !model.write_commit(note))
            fail({"bench: ", note});
        end
        else if (performs(ring_flight[found].outcome)) begin
          if (!model.read_matches(frame[31:0]))
            fail($sformatf("read of hop %0d address 0x%02h returned 0x%08h, which the model never held in cycles %0d to %0d (%s)",
                           request[RING_HOP_HI:RING_HOP_LO], request[RING_ADDR_HI:RING_ADDR_LO], frame[31:0],
                           model.watch_first, model.now - 1, model.read_range()));
          model.watch_end();
        end
      end
      else begin
        if (performs(ring_flight[found].outcome))
          model.access_abort();
        if (frame[RING_STATUS_HI:RING_STATUS_LO] == STATUS_BUSY && frame[31:0] != request[31:0])
          fail($sformatf("busy response 0x%012h changed the data 0x%08h", frame, request[31:0]));
      end
    end
    else if (frame[31:0] != request[31:0])
      fail($sformatf("frame 0x%012h left the ring with its data changed from 0x%08h", frame, request[31:0]));
    ring_flight[found].response = frame;
    complete_access(ring_flight[found]);
    ring_flight.delete(found);
  endtask

  task automatic ring_cycle();
    longint k;
    bit     held;
    bit     ready;
    k = ring_now;
    held = !ring_rst_history[RESET_DELAY - 1];
    ready = ring_in_ready;

    if (k > RESET_DELAY) begin
      if (ready !== !held)
        fail($sformatf("ring_in_ready is %b in ring cycle %0d, expected %b", ready, k, !held));
      if (ring_held_before && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in ring cycle %0d, just after the ring stages were held in reset", ring_out_valid, k));
    end

    // Frames leaving the ring
    if (k > RESET_DELAY + 1 && !ring_held_before && ring_out_valid === 1'b1) begin
      if (ring_inflight > 0)
        ring_inflight--;
      handle_frame(ring_out_data);
    end

    // Ring reset: frames in the ring are gone
    if (held) begin
      ring_inflight = 0;
      while (ring_flight.size() > 0) begin
        ring_access_t access;
        access = ring_flight.pop_front();
        if (access.outcome != EXPECT_LOST)
          fail($sformatf("ring access 0x%012h lost", access.frame));
        if (performs(access.outcome))
          model.access_abort();
        access.lost = 1;
        complete_access(access);
      end
    end

    // Timeouts
    for (int i = 0; i < ring_flight.size(); i++)
      if (ring_flight[i].outcome != EXPECT_LOST && k - ring_flight[i].sent > RING_TIMEOUT) begin
        fail($sformatf("no answer to ring frame 0x%012h sent in ring cycle %0d", ring_flight[i].frame, ring_flight[i].sent));
        if (performs(ring_flight[i].outcome))
          model.access_abort();
        ring_flight[i].lost = 1;
        complete_access(ring_flight[i]);
        ring_flight.delete(i);
        break;
      end

    // Next frame at ring_in
    if (ring_first_ready < 0 && ready === 1'b1)
      ring_first_ready = k;
    if (!ring_offering && ring_queue.size() > 0 && ring_queue[0].issue_at <= k) begin
      ring_offer = ring_queue.pop_front();
      ring_offering = 1;
    end
    ring_in_valid = ring_offering;
    ring_in_data = ring_offering ? ring_offer.frame : {rng.next(), rng.next()};
    if (ring_offering && ready === 1'b1) begin
      if (!ring_offer.frame[RING_RESPONSE]) begin
        assert (ring_inflight == 0 || allow_overlap)
        else $error("ring request 0x%012h sent with %0d frames outstanding", ring_offer.frame, ring_inflight);
      end
      ring_inflight++;
      ring_offer.sent = k + 1;
      ring_offer.core_first = model.now;
      if (performs(ring_offer.outcome))
        model.access_begin(int'(ring_offer.frame[RING_HOP_HI:RING_HOP_LO]), ring_offer.frame[RING_WRITE],
                           ring_offer.frame[RING_ADDR_HI:RING_ADDR_LO], ring_offer.frame[31:0]);
      ring_flight.push_back(ring_offer);
      ring_offering = 0;
    end

    // Ring reset port
    ring_rst_n = ring_rst_drive;
    ring_held_before = held;
    for (int i = RESET_DELAY - 1; i > 0; i--)
      ring_rst_history[i] = ring_rst_history[i - 1];
    ring_rst_history[0] = ring_rst_drive;
    ring_now++;
    -> ring_tick;
  endtask

  initial begin : ring_driver
    @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      ring_cycle();
    end
  end

  // SEQUENCER HELPERS
  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_cycle(int target);
    while (model.in_reset || model.cycle < target)
      @(core_tick);
  endtask

  task automatic wait_absolute(longint target);
    while (model.now < target)
      @(core_tick);
  endtask

  task automatic set_lanes(lane_mode_t mode);
    foreach (lane_mode[p, l])
      lane_mode[p][l] = mode;
  endtask

  task automatic set_ready(ready_mode_t mode);
    foreach (ready_mode[p, l])
      ready_mode[p][l] = mode;
  endtask

  task automatic ring_post(int hop, bit write, logic [7:0] addr, logic [31:0] data, ring_expect_t outcome,
                           longint issue_at, output int id);
    ring_access_t access;
    access.id = ring_next_id++;
    access.frame = {1'b0, write, STATUS_DONE, hop[3:0], addr, data};
    access.outcome = outcome;
    access.issue_at = issue_at;
    access.sent = -1;
    access.core_first = -1;
    access.core_last = -1;
    access.lost = 0;
    access.response = '0;
    ring_queue.push_back(access);
    id = access.id;
  endtask

  task automatic ring_wait(int id, output ring_access_t access);
    while (!ring_results.exists(id))
      @(ring_tick);
    access = ring_results[id];
    ring_results.delete(id);
  endtask

  task automatic ring_access(int hop, bit write, logic [7:0] addr, logic [31:0] data, ring_expect_t outcome,
                             output logic [31:0] value);
    int           id;
    ring_access_t access;
    ring_post(hop, write, addr, data, outcome, -1, id);
    ring_wait(id, access);
    value = access.response[31:0];
  endtask

  task automatic ring_write(int hop, logic [7:0] addr, logic [31:0] data);
    logic [31:0] value;
    ring_access(hop, 1, addr, data, EXPECT_DONE, value);
  endtask

  task automatic ring_read(int hop, logic [7:0] addr, output logic [31:0] value);
    ring_access(hop, 0, addr, '0, EXPECT_DONE, value);
  endtask

  task automatic ring_read_expect(int hop, logic [7:0] addr, logic [31:0] expected);
    logic [31:0] value;
    ring_read(hop, addr, value);
    if (value !== expected)
      fail($sformatf("hop %0d address 0x%02h read 0x%08h, expected 0x%08h", hop, addr, value, expected));
  endtask

  // A field updated in cycle U still shows its metric to lookups accepted up to U + T + 2, and the
  // sweep write that ages it comes no later than cycle U + 2T + 46.
  function automatic longint kept_cycles(int period);
    return period + 2;
  endfunction

  function automatic longint aged_cycles(int period);
    return 2 * period + 46;
  endfunction

  // First cycle of pass n, counted from 1, of a slice whose SWEEP_PERIOD holds from cycle 130 on
  function automatic int pass_cycle(int period, int pass);
    return INIT_CYCLES + pass * (period + PASS_EXTRA_CYCLES) - PERIOD_START;
  endfunction

  function automatic int cycle_of(longint at);
    return model.cycle + int'(at - model.now);
  endfunction

  // First cycle from 'from' on whose feedback reaches the slices four cycles later.
  function automatic longint clear_feedback_cycle(longint from);
    longint at;
    at = from;
    while (model.held_cycle(cycle_of(at + 2)))
      at++;
    return at;
  endfunction

  task automatic send_feedback(int pipe, logic [7:0] leaf, int uplink, int metric, longint at);
    directed_fbs.push_back('{at, pipe, feedback_word(leaf, uplink, metric)});
    directed_fbs.sort() with (item.cycle);
  endtask

  task automatic lookup_at(int pipe, int lane, logic [7:0] leaf, longint at, int stamp, int uplink, string what);
    if (lane < 0 || lane >= LANES) begin
      fail($sformatf("bench: directed lookup on pipeline %0d lane %0d of %0d", pipe, lane, LANES));
      return;
    end
    foreach (directed_descs[i])
      if (directed_descs[i].cycle == at && directed_descs[i].pipe == pipe && directed_descs[i].lane == lane) begin
        fail($sformatf("bench: two directed lookups on pipeline %0d lane %0d in cycle %0d", pipe, lane, at));
        return;
      end
    directed_descs.push_back('{at, pipe, lane, descriptor_word(leaf, 0, rng.next())});
    directed_descs.sort() with (item.cycle);
    if (stamp >= 0 || uplink >= 0)
      expectations.push_back('{pipe, lane, at, stamp, uplink, what});
  endtask

  // Directed cases take the lanes in turn, case n on lane n % LANES. A group of cases that runs
  // once is repeated on the next pipelines until the turn is back at lane 0, so that each case
  // meets every lane that the turn reaches. At four lanes that is one round.
  function automatic int case_rounds(int cases);
    int rounds;
    rounds = 1;
    while ((cases * rounds) % LANES != 0)
      rounds++;
    return rounds;
  endfunction

  // Writes every field of a leaf through one pipeline and waits until the slices see them.
  task automatic preset_leaf(logic [7:0] leaf, int metric, int except_uplink, int pipe);
    longint at;
    at = model.now + 1;
    for (int u = 0; u < UPLINKS; u++)
      if (u != except_uplink)
        send_feedback(pipe, leaf, u, metric, at + u);
    wait_absolute(at + UPLINKS + 24);
  endtask

  // First core cycle that starts after ring edge k
  function automatic longint core_cycle_after(longint k);
    longint a;
    a = $rtoi((ring_edge(k) - period_ns / 2.0) / period_ns);
    while (core_edge(a) < ring_edge(k) + 0.2)
      a++;
    return a;
  endfunction

  // Core cycle whose reset pulse of three cycles stays between two ring edges after ring cycle k.
  function automatic longint quiet_pulse_cycle(longint k);
    longint a;
    a = core_cycle_after(k);
    if (core_edge(a + 3) > ring_edge(k + 1) - 0.2)
      return -1;
    return a;
  endfunction

  task automatic core_reset_pulse_at(longint first_low);
    // The port is low three cycles ahead of the slices' reset input.
    pulse_first.push_back(first_low - RESET_DELAY);
    pulse_last.push_back(first_low - 1);
  endtask

  task automatic bring_up();
    ring_cycles(START_RING_RESET_CYCLES);
    ring_rst_drive = 1;
    wait_absolute(START_RESET_CYCLES);
    rst_drive = 1;
    wait_cycle(0);
  endtask

  task automatic drain();
    bit busy;
    set_lanes(LANE_IDLE);
    set_ready(READY_HIGH);
    fb_percent = 0;
    busy = 1;
    for (int i = 0; i < 200 && busy; i++) begin
      cycles(1);
      busy = 0;
      foreach (model.queue_count[p, l])
        if (model.queue_count[p][l] != 0)
          busy = 1;
    end
    cycles(8);
    if (busy)
      fail("decisions still queued after draining");
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    longint      first;
    longint      last;
    longint      taken [PIPES];
    real         lowest;
    logic [31:0] value;
    int          uplink;
    for (int i = 0; i < 48; i++)
      leaf_pool.push_back(rng.next());
    fb_pool = leaf_pool;
    fb_percent = 20;
    length_max = 1023;
    bring_up();
    wait_cycle(INIT_CYCLES);
    ring_write(TOP_HOP, ADDR_METRIC_SHIFT, 19);
    set_lanes(LANE_FULL);
    set_ready(READY_HIGH);
    cycles(32);
    first = model.now;
    foreach (taken[s]) begin
      taken[s] = 0;
      for (int l = 0; l < LANES; l++)
        taken[s] -= model.accepted[s][l];
    end
    uplink = 0;
    while (model.now < first + 3000) begin
      ring_read(TOP_HOP, ADDR_UTIL_COUNT + uplink, value);
      uplink = (uplink + 5) % UPLINKS;
    end
    last = model.now;
    lowest = 1.0e9;
    foreach (taken[s]) begin
      real rate;
      for (int l = 0; l < LANES; l++)
        taken[s] += model.accepted[s][l];
      rate = taken[s] / (period_ns * (last - first));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE glookups_per_s %0.3f", lowest);
    drain();
  endtask

  // RUN: VISIBILITY
  task automatic test_visibility();
    logic [7:0] leaf_a;
    logic [7:0] leaf_b;
    logic [7:0] leaf_c;
    longint     at;
    longint     update;
    leaf_a = 8'h36;
    leaf_b = 8'h8b;
    bring_up();
    wait_cycle(INIT_CYCLES);
    for (int hop = 1; hop <= LAST_HOP; hop++)
      ring_write(hop, ADDR_SWEEP_PERIOD, MIN_SWEEP_PERIOD);
    preset_leaf(leaf_a, 3, -1, 0);
    preset_leaf(leaf_b, 6, -1, 5);

    // Both sides of the boundary, every pipeline and both halves
    for (int trial = 0; trial < 16; trial++) begin
      int         pipe;
      int         slice;
      int         uplink;
      int         old_metric;
      logic [7:0] leaf;
      pipe = trial % PIPES;
      slice = (trial * 3) % PIPES;
      uplink = (trial * 5 + 2) % UPLINKS;
      leaf = trial[0] ? leaf_b : leaf_a;
      old_metric = trial[0] ? 6 : 3;
      at = clear_feedback_cycle(model.now + 2);
      update = at + 4;
      send_feedback(pipe, leaf, uplink, 1, at);
      lookup_at(slice, (4 * trial) % LANES, leaf, update - 1, old_metric, -1, "lookup before the update");
      lookup_at(slice, (4 * trial + 1) % LANES, leaf, update, old_metric, -1, "lookup in the update's cycle");
      lookup_at(slice, (4 * trial + 2) % LANES, leaf, update + 1, 1, uplink, "lookup one cycle after the update");
      lookup_at(slice, (4 * trial + 3) % LANES, leaf, update + 3, 1, uplink, "lookup three cycles after the update");
      lookup_at((slice + 1) % PIPES, trial % LANES, leaf, update + 2, 1, uplink, "lookup two cycles after the update");
      wait_absolute(update + 8);
      if (model.last_update[leaf[0]] != update)
        fail($sformatf("bench: feedback of cycle %0d reached the slices in cycle %0d, not %0d",
                       at, model.last_update[leaf[0]], update));
      at = model.now + 1;
      send_feedback(pipe, leaf, uplink, old_metric, at);
      wait_absolute(at + 12);
    end

    // An update one cycle before the sweeper reaches its row, in both halves
    leaf_c = 8'h08;
    preset_leaf(leaf_c, 7, 9, 2);
    preset_leaf(leaf_c | 8'h01, 7, 9, 3);
    while (model.pass_start[0] != model.now)
      cycles(1);

    // Row 4 is due from cycle 64 of the pass. The update takes the broadcast in that cycle, so
    // each half visits the row in the next one.
    update = model.now + ROW_WINDOW * leaf_c[7:1];
    at = update - 4;
    if (model.held_cycle(cycle_of(at + 2)))
      fail("bench: a held cycle falls on the grant of the update ahead of the sweeper");
    send_feedback(1, leaf_c, 9, 5, at);
    send_feedback(6, leaf_c | 8'h01, 9, 5, at);
    for (int r = 0; r < case_rounds(10); r++)
      for (int h = 0; h < 2; h++) begin
        int n;
        n = 10 * r + 5 * h;
        lookup_at((h + r) % PIPES, n % LANES, leaf_c | h[7:0], update, 0, 9, "lookup before the update ahead of the sweeper");
        lookup_at((h + r) % PIPES, (n + 1) % LANES, leaf_c | h[7:0], update + 1, 5, 9, "lookup after the update ahead of the sweeper");
        lookup_at((h + r) % PIPES, (n + 2) % LANES, leaf_c | h[7:0], update + 2, 5, 9, "lookup in the first cycle after the sweeper's visit");
        lookup_at((h + r) % PIPES, (n + 3) % LANES, leaf_c | h[7:0], update + 3, 5, 9, "lookup just after the sweeper's visit");
        lookup_at((h + 2 + r) % PIPES, (n + 4) % LANES, leaf_c | h[7:0], update + 40, 5, 9, "lookup well after the sweeper's visit");
      end
    wait_absolute(update + 60);
    for (int h = 0; h < 2; h++)
      if (model.last_update[h] != update)
        fail($sformatf("bench: the update ahead of the sweeper reached half %0d in cycle %0d, planned %0d", h, model.last_update[h], update));
    for (int s = 0; s < PIPES; s++)
      for (int h = 0; h < 2; h++)
        if (model.visit_cycle[s][h][4] != update + 1)
          fail($sformatf("bench: row 4 of half %0d in slice %0d visited in cycle %0d, planned %0d", h, s,
                         model.visit_cycle[s][h][4], update + 1));

    // Every lane once the pass has ended
    while (model.pass_active[0][0] || model.pass_active[0][1])
      cycles(1);
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < PIPES; p++)
        for (int l = 0; l < LANES; l++)
          lookup_at(p, l, leaf_c | h[7:0], model.now + 1 + h, 5, 9, "lookup after the pass");
    cycles(20);
    drain();

    // A refresh kept for its timeout, from a core reset
    rst_drive = 0;
    cycles(30);
    rst_drive = 1;
    timeout_case();
  endtask

  // RUN: SWEEP
  function automatic int table_metric(logic [7:0] leaf, int uplink);
    return 1 + (leaf * 5 + uplink * 3) % 7;
  endfunction

  function automatic bit sweeps_finished(int pass, int longest);
    for (int s = 0; s < PIPES; s++)
      if (model.pass_active[s][0] || model.pass_active[s][1])
        return 0;
    return model.cycle > pass_cycle(longest, pass);
  endfunction

  task automatic feed_fields(logic [7:0] leaves [$], logic [15:0] fields [256], bit complement);
    foreach (leaves[i])
      for (int u = 0; u < UPLINKS; u++)
        if (fields[leaves[i]][u] ^ complement) begin
          if (leaves[i][0])
            feed_half1.push_back(feedback_word(leaves[i], u, table_metric(leaves[i], u)));
          else
            feed_half0.push_back(feedback_word(leaves[i], u, table_metric(leaves[i], u)));
        end
  endtask

  function automatic bit broadcast_idle();
    foreach (model.fb_reg_valid[p])
      if (model.fb_reg_valid[p])
        return 0;
    foreach (model.merge_count[q])
      if (model.merge_count[q] != 0)
        return 0;
    foreach (model.bc_valid[i, h])
      if (model.bc_valid[i][h])
        return 0;
    return 1;
  endfunction

  // WHOLE ROWS ON EVERY LANE
  // The last lane carries the tracked lookups through the first three passes. Every lane of every
  // slice looks up the rows written whole after the third pass, once the fourth has visited them,
  // so a sweep write that disturbs a fresh field shows in any lane's copy. The rows are written
  // during the check after the third pass, each once that check has looked it up, and the writes
  // must land before the fourth pass reaches any of them.
  task automatic check_whole_rows(logic [7:0] whole_leaves [$], int longest, longint written);
    int check_start;
    int lookups;
    int other_stamps;

    if (written < 0) begin
      fail("bench: the whole rows were not written during the check after pass 3");
      return;
    end

    // Fourth pass
    while (!sweeps_finished(4, longest))
      cycles(1);
    for (int s = 0; s < PIPES; s++)
      foreach (whole_leaves[i]) begin
        int h;
        int r;
        h = whole_leaves[i][0];
        r = whole_leaves[i][7:1];
        if (model.visit_cycle[s][h][r] <= written)
          fail($sformatf("bench: row %0d of half %0d in slice %0d visited in cycle %0d, before the last write of the whole rows in cycle %0d",
                         r, h, s, cycle_of(model.visit_cycle[s][h][r]), cycle_of(written)));
        if ((model.table_row[s][h][r] & INIT_ROW) != 0)
          fail($sformatf("bench: row %0d of half %0d in slice %0d has aged fields before its check", r, h, s));
      end

    // Lookups on every lane
    log_decisions = 1;
    check_start = model.cycle + 1;
    for (int k = 0; k < UPLINKS * whole_leaves.size(); k++) begin
      for (int s = 0; s < PIPES; s++)
        for (int l = 0; l < LANES; l++)
          lookup_at(s, l, whole_leaves[(k / UPLINKS + l) % whole_leaves.size()], model.now + 1, -1, -1, "");
      cycles(1);
    end
    drain();

    // Every leaf has fields at metric 1 and none aged, so every decision must carry stamp 1.
    lookups = 0;
    other_stamps = 0;
    while (decision_log.size() > 0) begin
      decision_record_t record;
      record = decision_log.pop_front();
      lookups++;
      other_stamps += record.decision[6:4] != 1;
    end
    log_decisions = 0;
    $display("whole rows written by cycle %0d, checked after pass 4 from cycle %0d: %0d lookups of %0d leaves on every lane, %0d of them with a stamp other than 1",
             cycle_of(written), check_start, lookups, whole_leaves.size(), other_stamps);
    if (lookups != PIPES * LANES * UPLINKS * whole_leaves.size())
      fail($sformatf("bench: %0d decisions in the check after pass 4, expected %0d", lookups,
                     PIPES * LANES * UPLINKS * whole_leaves.size()));
    if (other_stamps != 0)
      fail($sformatf("bench: %0d decisions in the check after pass 4 have a stamp other than 1", other_stamps));
  endtask

  task automatic test_sweep();
    localparam int TRACKED = 8;
    localparam int CHECK_LANES = LANES - 1;     // the last lane looks up the tracked leaves
    localparam int REFRESH_SPAN = 20 + 16 * TRACKED + UPLINKS;   // cycles of a refresh's feedback
    logic [7:0]  tracked_leaf [TRACKED];
    int          tracked_uplink [TRACKED];
    longint      tracked_update [TRACKED];
    int          tracked_time [TRACKED];
    int          first_pass;
    logic [7:0]  kept_leaf;
    logic [7:0]  table_leaves [$];
    logic [7:0]  whole_leaves [$];
    logic [7:0]  late_leaves [$];      // order of the check after pass 3, the whole leaves first
    logic [7:0]  looked_up [$];
    int          check_length;
    logic [15:0] all_fields [256];
    logic [15:0] refreshed [256];
    int          longest;
    int          stage;
    longint      stage_start;
    longint      table_start;
    longint      refresh_at;
    longint      end_at;
    longint      kept_from;
    int          next_tracked;
    int          aged_seen;
    int          table_lookups;
    int          table_aged;
    longint      check_cycle [2];
    int          whole_fed;
    longint      whole_dropped;
    longint      whole_written;
    longint      earliest_aged;     // least age less T of an aged decision
    longint      latest_fresh;      // greatest age less 2T of a fresh decision

    // Tracked fields are updated once, the kept leaf is refreshed often, the rest of the table follows a pattern.
    kept_leaf = 8'h5c;
    for (int i = 0; i < TRACKED; i++) begin
      tracked_leaf[i] = 8'h10 + 8'(i * 13);
      tracked_uplink[i] = (i * 7 + 3) % UPLINKS;
      tracked_update[i] = -1;
    end
    // Tracked fields 3 to 5 meet the first visit of their rows. A field is written five cycles
    // after its time. Field 3 lands in the first cycle of its row's window in slice 0, so that
    // the visit follows it by one cycle, field 4 just after the visit in slice 7 and field 5 just
    // before it in slice 7.
    first_pass = pass_cycle(MIN_SWEEP_PERIOD, 1);
    tracked_time = '{400, first_pass - 600, first_pass - 92,
                     first_pass + ROW_WINDOW * tracked_leaf[3][7:1] - 5,
                     first_pass + 32 * (PIPES - 1) + ROW_WINDOW * tracked_leaf[4][7:1] + 2,
                     first_pass + 32 * (PIPES - 1) + ROW_WINDOW * tracked_leaf[5][7:1] - 8,
                     first_pass + 1958, first_pass + 1960};
    for (int leaf = 0; leaf < 256; leaf++) begin
      bit special;
      special = leaf == kept_leaf;
      for (int i = 0; i < TRACKED; i++)
        special |= leaf == tracked_leaf[i];
      all_fields[leaf] = 16'hffff;
      refreshed[leaf] = (leaf % 8 < 2) ? 16'hffff : rng.next();
      if (!special)
        table_leaves.push_back(leaf);
    end
    check_length = (table_leaves.size() + CHECK_LANES - 1) / CHECK_LANES;
    foreach (table_leaves[i])
      if (table_leaves[i] % 8 < 2)
        whole_leaves.push_back(table_leaves[i]);
    late_leaves = whole_leaves;
    foreach (table_leaves[i])
      if (table_leaves[i] % 8 >= 2)
        late_leaves.push_back(table_leaves[i]);

    bring_up();
    wait_cycle(INIT_CYCLES);

    // The table pattern goes in while the periods are written, so that it is ahead of the first pass.
    feed_fields(table_leaves, all_fields, 0);
    longest = MIN_SWEEP_PERIOD + 32 * (PIPES - 1);
    for (int s = 0; s < PIPES; s++)
      ring_write(hop_of_slice(s), ADDR_SWEEP_PERIOD, MIN_SWEEP_PERIOD + 32 * s);
    length_max = 0;
    log_decisions = 1;
    refresh_at = model.now;
    kept_from = model.now + 40;
    next_tracked = 0;
    aged_seen = 0;
    table_lookups = 0;
    table_aged = 0;
    stage = 0;
    stage_start = 0;
    table_start = 0;
    whole_fed = 0;
    whole_dropped = 0;
    whole_written = -1;
    earliest_aged = 1_000_000;
    latest_fresh = -1_000_000;
    end_at = model.reset_release + pass_cycle(longest, 3) + ROWS * ROW_WINDOW;
    while (model.now < end_at || stage < 5) begin
      longint c;
      c = model.now;

      // Table pattern: the refreshed fields before the second pass, the others before the third
      case (stage)
        0: if (sweeps_finished(1, longest)) begin
             feed_fields(table_leaves, refreshed, 0);
             stage = 1;
           end
        1, 3: if (sweeps_finished(stage == 1 ? 2 : 3, longest)) begin
             stage_start = c + 1;
             table_start = (stage == 1) ? stage_start + 2 * UPLINKS : stage_start;
             if (stage == 1)
               for (int s = 0; s < PIPES; s++)
                 for (int h = 0; h < 2; h++)
                   if ((model.table_row[s][h][0] & INIT_ROW) != 0)
                     fail($sformatf("bench: row 0 of half %0d in slice %0d has aged fields before its check", h, s));
             check_cycle[stage / 2] = model.cycle + 1;
             stage++;
           end
        2, 4: if (c + 1 >= table_start + 16 * check_length) begin
             if (stage == 2)
               feed_fields(table_leaves, refreshed, 1);
             stage++;
           end
        default: ;
      endcase

      // Between passes every sweeper rests at row 0, whose leaves were refreshed before the
      // second pass. They are looked up on every lane first, so that a lane whose own staged
      // write keeps ageing the resting row shows it.
      if (stage == 2 && c + 1 < table_start)
        for (int s = 0; s < PIPES; s++)
          for (int l = 0; l < LANES; l++)
            lookup_at(s, l, 8'((c + 1 - stage_start) / UPLINKS), c + 1, -1, -1, "");

      // Sixteen lookups of a leaf in a row show every uplink that ties
      if ((stage == 2 || stage == 4) && c + 1 >= table_start)
        for (int s = 0; s < PIPES; s++)
          for (int l = 0; l < CHECK_LANES; l++) begin
            int j;
            j = int'((c + 1 - table_start) / 16) * CHECK_LANES + l;
            if (j < table_leaves.size())
              lookup_at(s, l, (stage == 2) ? table_leaves[j] : late_leaves[j], c + 1, -1, -1, "");
          end

      // Whole rows rewritten behind the check after pass 3
      if (stage == 4 && c + 1 > table_start && (c + 1 - table_start) % 16 == 0 && whole_fed < whole_leaves.size()) begin
        if (whole_fed == 0)
          whole_dropped = model.words_dropped;
        looked_up.delete();
        while (whole_fed < whole_leaves.size() && whole_fed < (c + 1 - table_start) / 16 * CHECK_LANES)
          looked_up.push_back(whole_leaves[whole_fed++]);
        feed_fields(looked_up, all_fields, 0);
      end
      if (whole_fed == whole_leaves.size() && whole_written < 0 && feed_half0.size() + feed_half1.size() == 0 &&
          broadcast_idle()) begin
        whole_written = (model.last_update[0] > model.last_update[1]) ? model.last_update[0] : model.last_update[1];
        if (model.words_dropped != whole_dropped)
          fail("bench: a write of the whole rows was dropped");
      end

      // Refresh the kept leaf and the other fields of the tracked leaves. A refresh waits while
      // the next tracked update is due within its span, so that the update keeps its cycle.
      if (c >= refresh_at && (next_tracked == TRACKED || tracked_time[next_tracked] < model.cycle ||
                              tracked_time[next_tracked] - model.cycle > REFRESH_SPAN)) begin
        longint at;
        at = c + 1;
        for (int u = 0; u < UPLINKS; u++)
          send_feedback(u % 6, kept_leaf, u, 3, at + u);
        for (int i = 0; i < TRACKED; i++)
          for (int u = 0; u < UPLINKS; u++)
            if (u != tracked_uplink[i])
              send_feedback((i + u) % 6, tracked_leaf[i], u, 5, at + 20 + 16 * i + u);
        refresh_at = c + 1500;
      end

      // One update of each tracked field
      if (next_tracked < TRACKED && model.cycle >= tracked_time[next_tracked] && directed_fbs.size() == 0) begin
        longint at;
        at = clear_feedback_cycle(c + 1);
        send_feedback(next_tracked % 6, tracked_leaf[next_tracked], tracked_uplink[next_tracked], 1, at);
        tracked_update[next_tracked] = at + 4;
        if (next_tracked >= 3 && next_tracked <= 5 && cycle_of(at + 4) != tracked_time[next_tracked] + 5)
          fail($sformatf("bench: tracked field %0d written in cycle %0d, planned %0d", next_tracked, cycle_of(at + 4),
                         tracked_time[next_tracked] + 5));
        next_tracked++;
      end

      // Lookups of the tracked leaves and the kept leaf on the last lane
      if (!(stage == 2 && c + 1 < table_start))
        for (int s = 0; s < PIPES; s++)
          lookup_at(s, LANES - 1, c[0] ? kept_leaf : tracked_leaf[(c / 2 + s) % TRACKED], c + 1, -1, -1, "");
      cycles(1);

      // Judge the ageing window of each tracked field from the decisions
      while (decision_log.size() > 0) begin
        decision_record_t record;
        record = decision_log.pop_front();
        if (record.lane < CHECK_LANES) begin
          table_lookups++;
          table_aged += record.decision[6:4] == 0;
        end
        for (int i = 0; i < TRACKED; i++)
          if (record.leaf == tracked_leaf[i] && tracked_update[i] >= 0 && record.accept > tracked_update[i] + 20) begin
            longint age;
            int     period;
            period = MIN_SWEEP_PERIOD + 32 * record.pipe;
            age = record.accept - tracked_update[i];
            if (record.decision[6:4] == 0) begin
              aged_seen++;
              if (age - period < earliest_aged)
                earliest_aged = age - period;
              if (age <= kept_cycles(period))
                fail($sformatf("field %0d of leaf 0x%02h aged %0d cycles after its update in slice %0d, within T + 2 = %0d",
                               tracked_uplink[i], tracked_leaf[i], age, record.pipe, kept_cycles(period)));
            end
            else begin
              if (age - 2 * period > latest_fresh)
                latest_fresh = age - 2 * period;
              if (age > aged_cycles(period))
                fail($sformatf("field %0d of leaf 0x%02h still fresh %0d cycles after its update in slice %0d, beyond 2T + 46 = %0d",
                               tracked_uplink[i], tracked_leaf[i], age, record.pipe, aged_cycles(period)));
            end
          end
        if (record.leaf == kept_leaf && record.accept > kept_from && record.decision[6:4] != 3)
          fail($sformatf("refreshed leaf 0x%02h decided stamp %0d in slice %0d", kept_leaf, record.decision[6:4], record.pipe));
      end
    end
    $display("table checked after passes 2 and 3 from cycles %0d and %0d: %0d lookups, %0d of them on aged fields",
             check_cycle[0], check_cycle[1], table_lookups, table_aged);
    $display("tracked fields aged at T + %0d at the earliest and fresh at 2T + %0d at the latest, against T + 3 and 2T + 46",
             earliest_aged, latest_fresh);
    if (aged_seen == 0 || table_aged == 0)
      fail("bench: no field was seen aged");
    if (feed_half0.size() + feed_half1.size() > 0)
      fail("bench: table pattern not written in time");
    log_decisions = 0;
    drain();
    check_whole_rows(whole_leaves, longest, whole_written);
    neighbour_case();
  endtask

  // SWEEP: NEIGHBOUR CASE
  // Leaf 0x45 is row 34 of half 1. All its fields are written with metric 4, so up to U + T + 2
  // every decision for it carries stamp 4, and from U + 2T + 47 every field has aged and all 16
  // uplinks tie at stamp 0. Rows 32 to 39 of a half share one gated clock in the refresh map, so
  // leaf 0x47 (row 35 of half 1) is updated on every uplink each 512 cycles until the last lookup,
  // which puts an update of each uplink between any two visits of row 34. Each lane looks the leaf
  // up 16 times at the end of the kept window and 16 times from the ageing bound on, a whole turn
  // of the tie-break, so it must choose every uplink in the second group.
  localparam logic [7:0] NEIGHBOUR_AGED_LEAF = 8'h45;
  localparam logic [7:0] NEIGHBOUR_LEAF = 8'h47;
  localparam int         NEIGHBOUR_METRIC = 4;
  localparam int         NEIGHBOUR_INTERVAL = 512;

  task automatic neighbour_case();
    longint      sent;
    longint      first_update;   // U of the first field written
    longint      last_update;    // U of the last
    longint      next_neighbour;
    longint      last_lookup;
    int          neighbour_words;
    int          lookups;
    int          kept_wrong;
    int          aged_wrong;
    logic [15:0] chosen [PIPES][LANES];   // uplinks chosen from U + 2T + 47
    int          full_lanes;

    foreach (chosen[p, l])
      chosen[p][l] = '0;
    neighbour_words = 0;
    lookups = 0;
    kept_wrong = 0;
    aged_wrong = 0;

    // Every field of the leaf
    sent = clear_feedback_cycle(model.now + 1);
    first_update = sent + 4;
    for (int u = 0; u < UPLINKS; u++)
      send_feedback(u % 6, NEIGHBOUR_AGED_LEAF, u, NEIGHBOUR_METRIC, sent + u);
    wait_absolute(sent + UPLINKS + 24);
    last_update = model.last_update[1];
    if (model.table_row[0][1][NEIGHBOUR_AGED_LEAF[7:1]] != {UPLINKS{4'(NEIGHBOUR_METRIC)}} ||
        last_update - first_update < UPLINKS - 1 || last_update - first_update > UPLINKS + 1)
      fail($sformatf("bench: the writes of leaf 0x%02h sent from cycle %0d landed as 0x%016h by cycle %0d",
                     NEIGHBOUR_AGED_LEAF, cycle_of(sent), model.table_row[0][1][NEIGHBOUR_AGED_LEAF[7:1]],
                     cycle_of(last_update)));

    // Neighbour updates, and lookups in both windows of every slice
    log_decisions = 1;
    next_neighbour = model.now + 1;
    last_lookup = last_update + aged_cycles(MIN_SWEEP_PERIOD + 32 * (PIPES - 1)) + UPLINKS;
    while (model.now < last_lookup + 16) begin
      longint c;
      c = model.now;
      if (c + 1 >= next_neighbour && c + 1 + UPLINKS <= last_lookup) begin
        for (int u = 0; u < UPLINKS; u++)
          send_feedback(4 + u % 2, NEIGHBOUR_LEAF, u, 2, c + 1 + u);
        next_neighbour += NEIGHBOUR_INTERVAL;
        neighbour_words += UPLINKS;
      end
      for (int p = 0; p < PIPES; p++) begin
        int period;
        period = MIN_SWEEP_PERIOD + 32 * p;
        if (c + 1 > first_update + kept_cycles(period) - UPLINKS && c + 1 <= first_update + kept_cycles(period))
          for (int l = 0; l < LANES; l++)
            lookup_at(p, l, NEIGHBOUR_AGED_LEAF, c + 1, NEIGHBOUR_METRIC, -1, "lookup of leaf 0x45 before its fields age");
        if (c + 1 > last_update + aged_cycles(period) && c + 1 <= last_update + aged_cycles(period) + UPLINKS)
          for (int l = 0; l < LANES; l++)
            lookup_at(p, l, NEIGHBOUR_AGED_LEAF, c + 1, 0, -1, "lookup of leaf 0x45 after its fields age");
      end
      cycles(1);

      // Stamps against the ageing window
      while (decision_log.size() > 0) begin
        decision_record_t record;
        int               period;
        record = decision_log.pop_front();
        if (record.leaf != NEIGHBOUR_AGED_LEAF)
          continue;
        lookups++;
        period = MIN_SWEEP_PERIOD + 32 * record.pipe;
        if (record.accept <= first_update + kept_cycles(period))
          kept_wrong += record.decision[6:4] != NEIGHBOUR_METRIC;
        else if (record.accept > last_update + aged_cycles(period)) begin
          aged_wrong += record.decision[6:4] != 0;
          chosen[record.pipe][record.lane][record.decision[3:0]] = 1'b1;
        end
      end
    end
    log_decisions = 0;
    drain();

    // Every uplink on every lane after the ageing bound
    full_lanes = 0;
    foreach (chosen[p, l])
      if (&chosen[p][l])
        full_lanes++;
      else
        fail($sformatf("pipeline %0d lane %0d chose only uplinks 0x%04h for leaf 0x%02h in the %0d lookups from 2T + 47 = %0d cycles after its last update in cycle %0d",
                       p, l, chosen[p][l], NEIGHBOUR_AGED_LEAF, UPLINKS, aged_cycles(MIN_SWEEP_PERIOD + 32 * p) + 1,
                       cycle_of(last_update)));
    $display("leaf 0x%02h written in cycles %0d to %0d, leaf 0x%02h updated %0d times beside it: %0d lookups, %0d up to T + 2 without stamp %0d, %0d from 2T + 47 without stamp 0, %0d of %0d lanes chose every uplink",
             NEIGHBOUR_AGED_LEAF, cycle_of(first_update), cycle_of(last_update), NEIGHBOUR_LEAF, neighbour_words, lookups,
             kept_wrong, NEIGHBOUR_METRIC, aged_wrong, full_lanes, PIPES * LANES);
    if (kept_wrong != 0)
      fail($sformatf("%0d decisions for leaf 0x%02h up to T + 2 after its update did not carry stamp %0d", kept_wrong,
                     NEIGHBOUR_AGED_LEAF, NEIGHBOUR_METRIC));
    if (aged_wrong != 0)
      fail($sformatf("%0d decisions for leaf 0x%02h from 2T + 47 after its update did not carry stamp 0", aged_wrong,
                     NEIGHBOUR_AGED_LEAF));
    if (lookups != 2 * UPLINKS * PIPES * LANES)
      fail($sformatf("bench: %0d decisions for leaf 0x%02h, expected %0d", lookups, NEIGHBOUR_AGED_LEAF,
                     2 * UPLINKS * PIPES * LANES));
  endtask

  // VISIBILITY: TIMEOUT CASE
  // Every lane looks up leaf 0xfe, row 127 of half 0, in every cycle. Its fields keep their
  // initial values, so all 16 uplinks tie until field 5 is written with metric 7. That write
  // lands shortly before the first pass visits the row, while updates in every cycle hold the
  // sweeper of half 0 to one row a window.
  localparam logic [7:0] TIMEOUT_LEAF = 8'hfe;
  localparam int         TIMEOUT_UPLINK = 5;
  localparam int         TIMEOUT_PERIOD = 32'h1000;

  longint timeout_update;                 // U, or -1 until the write reaches the slices
  longint uplink_before [PIPES][LANES];   // last lookup up to U that chose the uplink
  longint uplink_again [PIPES][LANES];    // first lookup after U that chose it
  int     early_lanes;                    // lanes that chose it again by U + T + 2

  task automatic timeout_cycle();
    cycles(1);
    if (timeout_update < 0 && model.table_row[0][0][TIMEOUT_LEAF[7:1]][4 * TIMEOUT_UPLINK +: 4] == 4'b0111)
      timeout_update = model.last_update[0];
    while (decision_log.size() > 0) begin
      decision_record_t record;
      record = decision_log.pop_front();
      if (record.leaf != TIMEOUT_LEAF || record.decision[3:0] != TIMEOUT_UPLINK)
        continue;
      if (timeout_update < 0 || record.accept <= timeout_update)
        uplink_before[record.pipe][record.lane] = record.accept;
      else if (uplink_again[record.pipe][record.lane] < 0) begin
        uplink_again[record.pipe][record.lane] = record.accept;
        if (record.accept <= timeout_update + kept_cycles(TIMEOUT_PERIOD)) begin
          if (early_lanes == 0)
            fail($sformatf("pipeline %0d lane %0d chose uplink %0d for leaf 0x%02h accepted in cycle %0d, %0d cycles after its update in cycle %0d, within T + 2 = %0d",
                           record.pipe, record.lane, TIMEOUT_UPLINK, TIMEOUT_LEAF, cycle_of(record.accept),
                           record.accept - timeout_update, cycle_of(timeout_update), kept_cycles(TIMEOUT_PERIOD)));
          early_lanes++;
        end
      end
    end
  endtask

  task automatic timeout_case();
    longint first_start;
    longint sent;
    longint deadline;
    longint earliest;
    longint latest;
    int     waiting;
    foreach (uplink_before[p, l]) begin
      uplink_before[p][l] = -1;
      uplink_again[p][l] = -1;
    end
    timeout_update = -1;
    early_lanes = 0;
    leaf_pool.delete();
    leaf_pool.push_back(TIMEOUT_LEAF);
    length_fixed = 0;
    set_lanes(LANE_FULL);
    set_ready(READY_HIGH);
    log_decisions = 1;
    wait_cycle(INIT_CYCLES);
    for (int hop = 1; hop <= LAST_HOP; hop++)
      ring_write(hop, ADDR_SWEEP_PERIOD, TIMEOUT_PERIOD);

    // First pass, with an update of half 0 in every cycle that is not held
    while (model.pass_start[0] != model.now)
      timeout_cycle();
    first_start = model.now;
    for (int s = 1; s < PIPES; s++)
      if (model.pass_start[s] != first_start)
        fail($sformatf("bench: slice %0d started its first pass in cycle %0d, slice 0 in cycle %0d", s,
                       cycle_of(model.pass_start[s]), cycle_of(first_start)));
    sent = -1;
    while (model.pass_active[0][0]) begin
      for (int p = 1; p < PIPES; p++)
        send_feedback(p, {7'(rng.below(100)), 1'b0}, rng.below(UPLINKS), 3, model.now);
      if (sent < 0 && model.pass_row[0][0] == ROWS - 2) begin
        sent = model.now;
        send_feedback(0, TIMEOUT_LEAF, TIMEOUT_UPLINK, 7, sent);
      end
      timeout_cycle();
    end
    for (int i = 0; i < 64 && timeout_update < 0; i++)
      timeout_cycle();
    if (timeout_update < 0) begin
      fail($sformatf("bench: the write of leaf 0x%02h sent in cycle %0d did not reach the slices",
                     TIMEOUT_LEAF, cycle_of(sent)));
      drain();
      return;
    end
    for (int s = 0; s < PIPES; s++)
      if (model.visit_cycle[s][0][TIMEOUT_LEAF[7:1]] <= timeout_update)
        fail($sformatf("bench: row 127 of half 0 in slice %0d visited in cycle %0d, before its update in cycle %0d", s,
                       cycle_of(model.visit_cycle[s][0][TIMEOUT_LEAF[7:1]]), cycle_of(timeout_update)));

    // Second pass, without updates. The field is aged by cycle U + 2T + 46, and from U + 2T + 47
    // all 16 uplinks tie again. Sixteen lookups in a row then choose every uplink once under
    // either pointer rule, so each lane must have chosen uplink 5 again by U + 2T + 62.
    deadline = timeout_update + aged_cycles(TIMEOUT_PERIOD) + UPLINKS;
    do begin
      timeout_cycle();
      waiting = 0;
      foreach (uplink_again[p, l])
        waiting += uplink_again[p][l] < 0;
    end while (waiting > 0 && model.now <= deadline + DECISION_DELAY + 1);
    if (model.pass_start[0] == first_start || model.last_update[0] >= model.pass_start[0])
      fail($sformatf("bench: half 0 last updated in cycle %0d, the second pass started in cycle %0d",
                     cycle_of(model.last_update[0]), cycle_of(model.pass_start[0])));

    // Every lane
    earliest = -1;
    latest = -1;
    foreach (uplink_again[p, l]) begin
      if (uplink_before[p][l] < timeout_update - (UPLINKS - 1))
        fail($sformatf("bench: pipeline %0d lane %0d did not choose uplink %0d in its 16 lookups up to cycle %0d",
                       p, l, TIMEOUT_UPLINK, cycle_of(timeout_update)));
      if (uplink_again[p][l] < 0 || uplink_again[p][l] > deadline)
        fail($sformatf("pipeline %0d lane %0d did not choose uplink %0d again by cycle %0d, U + 2T + 62, after its update in cycle %0d",
                       p, l, TIMEOUT_UPLINK, cycle_of(deadline), cycle_of(timeout_update)));
      else begin
        if (earliest < 0 || uplink_again[p][l] < earliest)
          earliest = uplink_again[p][l];
        if (uplink_again[p][l] > latest)
          latest = uplink_again[p][l];
      end
    end
    $display("timeout: leaf 0x%02h uplink %0d sent in cycle %0d and written at the slices in cycle %0d (U), T = %0d",
             TIMEOUT_LEAF, TIMEOUT_UPLINK, cycle_of(sent), cycle_of(timeout_update), TIMEOUT_PERIOD);
    $display("timeout: uplink %0d chosen again from cycle %0d (age %0d) on the first lane to cycle %0d (age %0d) on the last of %0d, %0d of them by U + T + 2 = %0d, all due by U + 2T + 62 = %0d",
             TIMEOUT_UPLINK, cycle_of(earliest), earliest - timeout_update, cycle_of(latest), latest - timeout_update,
             PIPES * LANES - waiting, early_lanes, cycle_of(timeout_update + kept_cycles(TIMEOUT_PERIOD)), cycle_of(deadline));
    log_decisions = 0;
    decision_log.delete();
    drain();
  endtask

  // RUN: MERGE_FULL
  task automatic test_merge_full();
    logic [31:0]  value;
    int           id;
    ring_access_t access;
    longint       read_cycle;
    longint       clear_at;
    longint       issue_edge;
    longint       repeat_edges;
    fb_percent = 100;
    fb_half = -1;
    lane_percent = 60;
    length_max = 4000;
    set_lanes(LANE_RANDOM);
    set_ready(READY_HIGH);
    bring_up();

    // Saturate half 0 from the middle of initialization on
    wait_cycle(100);
    fb_half = 0;
    for (int i = 0; i < 24; i++)
      fb_pool.push_back({rng.next(), 1'b0});
    wait_cycle(400);

    // Read DROP_COUNT, which then tells the cycle in which the node performed the access
    issue_edge = ring_now + 4;
    ring_post(TOP_HOP, 0, ADDR_DROP_COUNT, '0, EXPECT_DONE, issue_edge, id);
    ring_wait(id, access);
    read_cycle = model.drop_read_cycle(access.response[31:0], access.core_first, access.core_last);
    $display("DROP_COUNT read 0x%08h in ring cycle %0d, performed in core cycle %0d", access.response[31:0], access.sent, read_cycle);

    // Clear it at the same phase of the two clocks, in a cycle with a drop
    repeat_edges = 0;
    for (int m = 1; m < 1000 && repeat_edges == 0; m++) begin
      real span;
      span = m * RING_PERIOD_NS / period_ns;
      if (span - $floor(span + 0.5) < 1.0e-6 && $floor(span + 0.5) - span < 1.0e-6)
        repeat_edges = m;
    end
    if (read_cycle < 0)
      fail("bench: the DROP_COUNT read could not be placed in one core cycle");
    if (read_cycle >= 0 && repeat_edges > 0) begin
      longint clear_edge;
      clear_edge = access.sent - 1 + repeat_edges * ((ring_now - access.sent) / repeat_edges + 2);
      clear_at = read_cycle + $rtoi((clear_edge - (access.sent - 1)) * RING_PERIOD_NS / period_ns + 0.5);
      ring_post(TOP_HOP, 1, ADDR_DROP_COUNT, 32'h8000_1234, EXPECT_DONE, clear_edge, id);
      model.schedule_clear(clear_at);
      $display("DROP_COUNT cleared in ring cycle %0d, placed in core cycle %0d", clear_edge + 1, clear_at);
      ring_wait(id, access);
      $display("DROP_COUNT clearing write sent in core cycle %0d, answered in %0d", access.core_first, access.core_last);
      wait_absolute(clear_at + 20);
      if (model.drop_prefix[clear_at + 1] == model.drop_prefix[clear_at])
        fail("bench: no drop in the cycle of the clearing write");
    end
    else
      ring_write(TOP_HOP, ADDR_DROP_COUNT, 0);

    // Drops stop, so the count settles
    fb_half = 1;
    fb_percent = 10;
    cycles(40);
    ring_read(TOP_HOP, ADDR_DROP_COUNT, value);
    ring_read(TOP_HOP, ADDR_DROP_COUNT, value);
    ring_write(TOP_HOP, ADDR_DROP_COUNT, 32'hffff_ffff);
    ring_read(TOP_HOP, ADDR_DROP_COUNT, value);

    // Bursts on half 1 from every pipeline
    for (int burst = 0; burst < 3; burst++) begin
      fb_percent = 100;
      cycles(30 + 10 * burst);
      fb_percent = 0;
      cycles(40);
      ring_read(TOP_HOP, ADDR_DROP_COUNT, value);
    end

    // Feedback through a core reset and the next initialization is not counted
    fb_half = -1;
    fb_percent = 100;
    rst_drive = 0;
    cycles(40);
    rst_drive = 1;
    wait_cycle(HOLD_CYCLES - 2);
    fb_percent = 0;
    cycles(60);
    ring_read_expect(TOP_HOP, ADDR_DROP_COUNT, 0);
    drain();
  endtask

  // RUN: BACKPRESSURE
  task automatic test_backpressure();
    longint stop_at;
    bit     low_seen;
    fb_percent = 15;
    length_max = 2000;
    ready_percent = 50;
    bring_up();
    wait_cycle(INIT_CYCLES - 20);
    set_lanes(LANE_FULL);
    for (int p = 0; p < PIPES; p++)
      for (int l = 0; l < LANES; l++)
        ready_mode[p][l] = (p < 2) ? READY_LOW : (p < 6) ? READY_RANDOM : READY_HIGH;
    lane_percent = 70;
    for (int l = 0; l < LANES; l++)
      lane_mode[7][l] = LANE_RANDOM;
    stop_at = model.now + 3000;
    while (model.now < stop_at) begin
      for (int l = 0; l < LANES; l++) begin
        // Long stretches on pipelines 0 and 1, short bursts on 6 and 7
        if (rng.percent(2))
          ready_mode[0][l] = (ready_mode[0][l] == READY_LOW) ? READY_HIGH : READY_LOW;
        if (rng.percent(1))
          ready_mode[1][l] = (ready_mode[1][l] == READY_LOW) ? READY_HIGH : READY_LOW;
        ready_mode[6][l] = rng.percent(5) ? READY_LOW : READY_HIGH;
        if (ready_mode[7][l] == READY_LOW)
          ready_mode[7][l] = rng.percent(10) ? READY_HIGH : READY_LOW;
        else
          ready_mode[7][l] = rng.percent(1) ? READY_LOW : READY_HIGH;
      end
      cycles(4);
    end
    low_seen = 0;
    for (int l = 0; l < LANES; l++)
      low_seen |= ready_seen_low[0][l] > 0 && ready_seen_low[1][l] > 0;
    if (!low_seen)
      fail("bench: desc_ready never fell on the held lanes");
    drain();
  endtask

  // RUN: CORE_RESET
  task automatic test_core_reset();
    int           id;
    ring_access_t access;
    longint       ready_at;
    fb_percent = 20;
    length_max = 16383;
    ready_percent = 80;
    set_lanes(LANE_FULL);
    set_ready(READY_RANDOM);
    check_first_ready = 1;
    bring_up();
    wait_cycle(700);

    // Reset in mid-traffic
    rst_drive = 0;
    cycles(30);
    rst_drive = 1;
    wait_cycle(0);
    if (first_ready_cycle >= 0)
      fail("bench: desc_ready seen before the end of initialization");

    // Every port in the first cycle after initialization
    for (int p = 0; p < PIPES; p++)
      send_feedback(p, 8'(p * 29), p, 4, model.now + HOLD_CYCLES - 1 + p % 4);
    wait_cycle(INIT_CYCLES - 1);
    ready_at = model.now + 1;
    while (ring_edge(ring_now) < core_edge(ready_at))
      @(ring_tick);
    ring_post(TOP_HOP, 0, ADDR_DECAY_INTERVAL, '0, EXPECT_DONE, ring_now, id);
    ring_wait(id, access);
    if (access.response[31:0] !== RESET_DECAY_INTERVAL)
      fail($sformatf("DECAY_INTERVAL read 0x%08h after reset", access.response[31:0]));
    ring_read_expect(hop_of_slice(6), ADDR_SWEEP_PERIOD, RESET_SWEEP_PERIOD);
    wait_cycle(600);

    // A short reset, then one during initialization
    rst_drive = 0;
    cycles(5);
    rst_drive = 1;
    wait_cycle(60);
    rst_drive = 0;
    cycles(8);
    rst_drive = 1;
    wait_cycle(500);
    if (first_ready_cycle != INIT_CYCLES)
      fail("bench: desc_ready never rose after the last reset");
    drain();
    first_pass_case();
  endtask

  // CORE_RESET: FIRST PASS CASE
  // After a core reset, all 16 fields of leaf 0xfe (row 127 of half 0, the last row that a pass
  // visits) and of leaf 0xbf (row 95 of half 1) are written from cycle 131, the first cycle in
  // which an update can reach the slices, uplink 5 of leaf 0xfe first. Slice 0 sweeps with
  // T = 4,096 and slice 5 with T = 5,105. The other slices keep the reset value, so they must keep
  // the metrics to the end of the case. Each lane of slices 0 and 5 looks each leaf up 16 times
  // up to U + T + 2 of its first field, where every decision must carry the leaf's metric, and
  // 16 times from U + 2T + 47 of its last, where every decision must carry stamp 0 and the lane
  // must choose every uplink. The other slices look both leaves up in slice 5's last window.
  localparam logic [7:0] FIRST_LEAF [2] = '{8'hfe, 8'hbf};
  localparam int         FIRST_METRIC [2] = '{7, 6};
  localparam int         FIRST_UPLINK = 5;
  localparam int         FIRST_PERIOD [2] = '{32'h1000, 5105};
  localparam int         FIRST_SLICE [2] = '{0, 5};

  task automatic first_pass_case();
    longint      start;
    longint      first_update;
    longint      last_update;
    longint      kept_end [PIPES];     // last lookup that must see the metrics
    longint      aged_start [PIPES];   // first lookup that must not, or -1
    longint      last_lookup;
    int          period [PIPES];
    longint      pass_seen [PIPES];
    logic [15:0] chosen [PIPES][LANES][2];
    int          lookups;
    int          kept_wrong;
    int          aged_wrong;
    int          full_lanes;

    foreach (chosen[p, l, k])
      chosen[p][l][k] = '0;
    foreach (period[p]) begin
      period[p] = RESET_SWEEP_PERIOD;
      pass_seen[p] = -1;
    end
    for (int k = 0; k < 2; k++)
      period[FIRST_SLICE[k]] = FIRST_PERIOD[k];
    lookups = 0;
    kept_wrong = 0;
    aged_wrong = 0;

    // Core reset, then both leaves from the first cycle whose feedback the merge takes
    rst_drive = 0;
    cycles(30);
    rst_drive = 1;
    wait_cycle(0);
    start = model.now;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < UPLINKS; i++)
        send_feedback(k, FIRST_LEAF[k], (FIRST_UPLINK + i) % UPLINKS, FIRST_METRIC[k], start + HOLD_CYCLES - 1 + i);
    first_update = start + HOLD_CYCLES + 3;

    // Periods, once the nodes see the core out of reset. Slice 0's write lands during
    // initialization at 850 MHz and a few cycles after it at 1 GHz, long before the counter nears
    // T + 15, so the first pass starts in cycle T - 1,902 either way.
    ring_cycles(2);
    ring_write(hop_of_slice(FIRST_SLICE[0]), ADDR_SWEEP_PERIOD, FIRST_PERIOD[0]);
    ring_write(hop_of_slice(FIRST_SLICE[1]), ADDR_SWEEP_PERIOD, FIRST_PERIOD[1]);
    wait_absolute(first_update + UPLINKS + 24);
    last_update = (model.last_update[0] > model.last_update[1]) ? model.last_update[0] : model.last_update[1];
    for (int k = 0; k < 2; k++)
      if (model.table_row[0][k][FIRST_LEAF[k][7:1]] != {UPLINKS{4'(FIRST_METRIC[k])}} ||
          last_update - first_update < UPLINKS - 1 || last_update - first_update > UPLINKS + 1)
        fail($sformatf("bench: the writes of leaf 0x%02h planned from cycle %0d landed as 0x%016h by cycle %0d",
                       FIRST_LEAF[k], cycle_of(first_update), model.table_row[0][k][FIRST_LEAF[k][7:1]],
                       cycle_of(last_update)));

    // Windows of every slice, those of the reset period at the end of slice 5's last one
    last_lookup = 0;
    foreach (period[p]) begin
      kept_end[p] = -1;
      aged_start[p] = -1;
      if (period[p] != RESET_SWEEP_PERIOD) begin
        kept_end[p] = first_update + kept_cycles(period[p]);
        aged_start[p] = last_update + aged_cycles(period[p]) + 1;
        if (aged_start[p] + 2 * UPLINKS > last_lookup)
          last_lookup = aged_start[p] + 2 * UPLINKS - 1;
      end
    end
    foreach (kept_end[p])
      if (period[p] == RESET_SWEEP_PERIOD)
        kept_end[p] = last_lookup;

    // Lookups, each leaf 16 times in a row on every lane
    log_decisions = 1;
    while (model.now < last_lookup + 16) begin
      longint c;
      c = model.now;
      for (int p = 0; p < PIPES; p++) begin
        if (c + 1 > kept_end[p] - 2 * UPLINKS && c + 1 <= kept_end[p])
          for (int l = 0; l < LANES; l++)
            lookup_at(p, l, FIRST_LEAF[c + 1 > kept_end[p] - UPLINKS], c + 1, FIRST_METRIC[c + 1 > kept_end[p] - UPLINKS], -1,
                      "lookup before the first pass ages the fields");
        if (aged_start[p] >= 0 && c + 1 >= aged_start[p] && c + 1 < aged_start[p] + 2 * UPLINKS)
          for (int l = 0; l < LANES; l++)
            lookup_at(p, l, FIRST_LEAF[c + 1 >= aged_start[p] + UPLINKS], c + 1, 0, -1, "lookup after the fields age");
      end
      cycles(1);
      foreach (pass_seen[p])
        if (pass_seen[p] < 0 && model.pass_start[p] >= 0)
          pass_seen[p] = model.pass_start[p];

      // Stamps against the ageing window
      while (decision_log.size() > 0) begin
        decision_record_t record;
        int               k;
        record = decision_log.pop_front();
        k = record.leaf == FIRST_LEAF[1];
        if (record.leaf != FIRST_LEAF[0] && record.leaf != FIRST_LEAF[1])
          continue;
        lookups++;
        if (record.accept <= kept_end[record.pipe])
          kept_wrong += record.decision[6:4] != FIRST_METRIC[k];
        else if (aged_start[record.pipe] >= 0 && record.accept >= aged_start[record.pipe]) begin
          aged_wrong += record.decision[6:4] != 0;
          chosen[record.pipe][record.lane][k][record.decision[3:0]] = 1'b1;
        end
      end
    end
    log_decisions = 0;
    drain();

    // First passes where the specification puts them
    foreach (pass_seen[p])
      if (period[p] != RESET_SWEEP_PERIOD && pass_seen[p] != start + pass_cycle(period[p], 1))
        fail($sformatf("bench: slice %0d started its first pass in cycle %0d, planned T - 1,902 = %0d", p,
                       cycle_of(pass_seen[p]), pass_cycle(period[p], 1)));
      else if (period[p] == RESET_SWEEP_PERIOD && pass_seen[p] >= 0)
        fail($sformatf("bench: slice %0d started a pass in cycle %0d with the reset period", p, cycle_of(pass_seen[p])));

    // Every uplink on every lane after the ageing bound
    full_lanes = 0;
    foreach (chosen[p, l])
      if (aged_start[p] >= 0) begin
        full_lanes += &chosen[p][l][0] && &chosen[p][l][1];
        for (int k = 0; k < 2; k++)
          if (!(&chosen[p][l][k]))
            fail($sformatf("pipeline %0d lane %0d chose only uplinks 0x%04h for leaf 0x%02h in the %0d lookups from 2T + 47 = %0d cycles after its last update in cycle %0d",
                           p, l, chosen[p][l][k], FIRST_LEAF[k], UPLINKS, aged_cycles(period[p]) + 1, cycle_of(last_update)));
      end
    $display("first pass: leaves 0x%02h and 0x%02h written in cycles %0d to %0d, first passes in cycles %0d (T = %0d) and %0d (T = %0d): %0d lookups, %0d up to T + 2 without the metric, %0d from 2T + 47 without stamp 0, %0d of %0d lanes chose every uplink of both leaves",
             FIRST_LEAF[0], FIRST_LEAF[1], cycle_of(first_update), cycle_of(last_update), cycle_of(pass_seen[FIRST_SLICE[0]]),
             FIRST_PERIOD[0], cycle_of(pass_seen[FIRST_SLICE[1]]), FIRST_PERIOD[1], lookups, kept_wrong, aged_wrong, full_lanes,
             2 * LANES);
    if (kept_wrong != 0)
      fail($sformatf("%0d decisions up to T + 2 after the first update did not carry the leaf's metric", kept_wrong));
    if (aged_wrong != 0)
      fail($sformatf("%0d decisions from 2T + 47 after the last update did not carry stamp 0", aged_wrong));
    if (lookups != 2 * UPLINKS * LANES * (PIPES + 2))
      fail($sformatf("bench: %0d decisions for leaves 0x%02h and 0x%02h, expected %0d", lookups, FIRST_LEAF[0], FIRST_LEAF[1],
                     2 * UPLINKS * LANES * (PIPES + 2)));
  endtask

  // RUN: RING_RESET
  task automatic test_ring_reset();
    logic [31:0]  value;
    int           id;
    longint       issue_edge;
    ring_access_t access;
    fb_percent = 15;
    length_max = 3000;
    set_lanes(LANE_FULL);
    set_ready(READY_RANDOM);
    ready_percent = 90;
    bring_up();
    wait_cycle(INIT_CYCLES + 50);
    ring_read_expect(hop_of_slice(4), ADDR_SWEEP_PERIOD, RESET_SWEEP_PERIOD);

    // Reset while an access travels to the last node
    ring_post(LAST_HOP, 0, ADDR_SWEEP_PERIOD, '0, EXPECT_LOST, -1, id);
    ring_cycles(6);
    ring_rst_drive = 0;
    ring_cycles(12);
    ring_first_ready = -1;
    ring_rst_drive = 1;
    ring_wait(id, access);
    if (!access.lost)
      fail("the access sent before the ring reset was answered");

    // An access offered until the port is ready again
    ring_post(1, 0, ADDR_SWEEP_PERIOD, '0, EXPECT_DONE, -1, id);
    ring_wait(id, access);
    if (access.sent - 1 != ring_first_ready)
      fail($sformatf("bench: the first access after the ring reset went in ring cycle %0d, not %0d",
                     access.sent - 1, ring_first_ready));
    if (access.response[31:0] !== RESET_SWEEP_PERIOD)
      fail($sformatf("SWEEP_PERIOD read 0x%08h after the ring reset", access.response[31:0]));

    // The node of the lost access serves again once its handshake has settled
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_post(LAST_HOP, 0, ADDR_SWEEP_PERIOD, '0, EXPECT_DONE_OR_BUSY, -1, id);
      ring_wait(id, access);
      if (access.response[RING_STATUS_HI:RING_STATUS_LO] == STATUS_DONE)
        break;
      if (attempt == 9)
        fail("node of the lost access stays busy");
    end

    // A frame offered in the cycle in which the port falls is taken and lost
    cycles(100);
    issue_edge = ring_now + 2;
    ring_post(TOP_HOP, 0, ADDR_DECAY_SHIFT, '0, EXPECT_LOST, issue_edge, id);
    while (ring_now < issue_edge)
      @(ring_tick);
    ring_rst_drive = 0;
    ring_cycles(4);
    ring_first_ready = -1;
    ring_rst_drive = 1;
    ring_wait(id, access);
    if (!access.lost)
      fail("the frame offered as the ring reset began was answered");
    for (int hop = 0; hop <= LAST_HOP; hop++)
      ring_read(hop, (hop == 0) ? ADDR_DECAY_SHIFT : ADDR_SLICE_STATUS, value);
    cycles(200);
    drain();
  endtask

  // RUN: RING_ACCESS
  function automatic logic [7:0] probe_address(int hop);
    return (hop == TOP_HOP) ? ADDR_DECAY_SHIFT : ADDR_SWEEP_PERIOD;
  endfunction

  function automatic logic [31:0] probe_reset_value(int hop);
    return (hop == TOP_HOP) ? RESET_DECAY_SHIFT : RESET_SWEEP_PERIOD;
  endfunction

  task automatic test_ring_access();
    localparam int UNUSED_TOP = 5;
    logic [31:0]  value;
    int           id;
    int           id2;
    ring_access_t access;
    ring_access_t access2;
    longint       issue_edge;
    logic [7:0]   unused_top [UNUSED_TOP];
    unused_top = '{8'h04, 8'h05, 8'h0f, 8'h20, 8'hff};
    bring_up();

    // Status during initialization, where the node may still see the core in reset
    wait_cycle(20);
    ring_access(1, 0, ADDR_SLICE_STATUS, '0, EXPECT_DONE_OR_ERROR, value);
    wait_cycle(INIT_CYCLES + 10);

    // Registers whose writes must land before their counters get far
    ring_read_expect(TOP_HOP, ADDR_DECAY_INTERVAL, RESET_DECAY_INTERVAL);
    ring_write(TOP_HOP, ADDR_DECAY_INTERVAL, 32'h1234_0800);
    for (int hop = 1; hop <= LAST_HOP; hop++)
      ring_write(hop, ADDR_SWEEP_PERIOD, (hop == 3) ? 100 : (hop == 6) ? 32'hffff_ffff : MIN_SWEEP_PERIOD - 2 + hop);
    ring_read_expect(TOP_HOP, ADDR_DECAY_INTERVAL, 32'h0000_0800);

    // Slice registers at every hop
    for (int hop = 1; hop <= LAST_HOP; hop++) begin
      logic [31:0] period;
      period = (hop == 3) ? MIN_SWEEP_PERIOD : (hop == 6) ? 32'h000f_ffff :
               (hop == 1) ? MIN_SWEEP_PERIOD : MIN_SWEEP_PERIOD - 2 + hop;
      ring_write(hop, ADDR_SLICE_STATUS, 32'hffff_ffff);
      ring_write(hop, (hop % 2 == 0) ? 8'h02 : 8'h80, 32'h1111_1111);
      ring_read_expect(hop, ADDR_SWEEP_PERIOD, period);
      ring_read(hop, ADDR_SLICE_STATUS, value);
      ring_read_expect(hop, (hop % 2 == 0) ? 8'h02 : 8'h80, 0);
    end

    // Top registers
    ring_read_expect(TOP_HOP, ADDR_DECAY_SHIFT, RESET_DECAY_SHIFT);
    ring_read_expect(TOP_HOP, ADDR_METRIC_SHIFT, RESET_METRIC_SHIFT);
    ring_read_expect(TOP_HOP, ADDR_DROP_COUNT, 0);
    ring_write(TOP_HOP, ADDR_DECAY_SHIFT, 32'hffff_ffe5);
    ring_read_expect(TOP_HOP, ADDR_DECAY_SHIFT, 5);
    ring_write(TOP_HOP, ADDR_METRIC_SHIFT, 32'h0000_003f);
    ring_read_expect(TOP_HOP, ADDR_METRIC_SHIFT, 31);
    ring_write(TOP_HOP, ADDR_DROP_COUNT, 32'h5a5a_5a5a);
    ring_read_expect(TOP_HOP, ADDR_DROP_COUNT, 0);
    ring_write(TOP_HOP, ADDR_UTIL_COUNT + 3, 32'h00ab_cdef);
    for (int u = 3; u < UPLINKS; u += 4)
      ring_read_expect(TOP_HOP, ADDR_UTIL_COUNT + u, 0);
    ring_write(TOP_HOP, 8'h05, 32'hffff_ffff);
    for (int i = 0; i < UNUSED_TOP; i++)
      ring_read_expect(TOP_HOP, unused_top[i], 0);

    // Hops beyond the ring, and a response entering at ring_in
    for (int hop = LAST_HOP + 1; hop < 16; hop += 3)
      ring_access(hop, hop[0], 8'(hop * 11), 32'hc0de_0000 + hop, EXPECT_PASS, value);
    begin
      ring_access_t response;
      response.id = ring_next_id++;
      response.frame = {1'b1, 1'b0, STATUS_ERROR, 4'd0, 8'h33, 32'h0bad_f00d};
      response.outcome = EXPECT_UNCHANGED;
      response.issue_at = -1;
      response.lost = 0;
      ring_queue.push_back(response);
      ring_wait(response.id, access);
    end

    // Back-to-back requests to one node
    allow_overlap = 1;
    for (int hop = 0; hop <= LAST_HOP; hop += 4) begin
      issue_edge = ring_now + 2;
      ring_post(hop, 0, probe_address(hop), '0, EXPECT_DONE, issue_edge, id);
      ring_post(hop, 1, 8'h07, 32'h7777_0000 + hop, EXPECT_BUSY, issue_edge + 1, id2);
      ring_wait(id, access);
      ring_wait(id2, access2);
    end
    allow_overlap = 0;
    ring_read_expect(TOP_HOP, ADDR_DECAY_SHIFT, 5);

    // Core resets against an access at every node
    for (int hop = 0; hop <= LAST_HOP; hop++) begin
      longint first_low;

      // A long reset from the cycle in which the request enters the ring
      issue_edge = ring_now + 8;
      first_low = core_cycle_after(issue_edge + 1);
      pulse_first.push_back(first_low - RESET_DELAY);
      pulse_last.push_back(first_low + 100);
      ring_post(hop, 0, probe_address(hop), '0, EXPECT_ERROR, issue_edge, id);
      ring_wait(id, access);
      wait_absolute(first_low + 101);
      wait_cycle(INIT_CYCLES + 20);
      ring_read_expect(hop, probe_address(hop), probe_reset_value(hop));

      // Short resets, each between two ring edges, while the access is in its node
      issue_edge = ring_now + 8;
      ring_post(hop, 0, probe_address(hop), '0, EXPECT_ERROR, issue_edge, id);
      for (int j = 1; j <= 8; j++) begin
        first_low = quiet_pulse_cycle(issue_edge + hop + j);
        if (first_low < 0)
          fail("bench: no room for a short reset between two ring edges");
        else
          core_reset_pulse_at(first_low);
      end
      ring_wait(id, access);
      wait_absolute(pulse_last[pulse_last.size() - 1] + 1);
      wait_cycle(INIT_CYCLES + 20);
      ring_read_expect(hop, probe_address(hop), probe_reset_value(hop));
      pulse_first.delete();
      pulse_last.delete();
    end
    drain();
  endtask

  // Writes to the decay registers go in early in an interval, so their cycle does not matter.
  task automatic wait_decay_start();
    while (model.interval_count > 100 || model.interval_count < 2)
      cycles(1);
  endtask

  // RUN: LOAD
  task automatic test_load();
    logic [7:0]  leaf;
    logic [31:0] value;
    int          early_nine;
    int          late_nine;
    int          early_total;
    int          late_total;
    longint      start;
    leaf = 8'h42;
    bring_up();
    wait_cycle(INIT_CYCLES);
    ring_write(TOP_HOP, ADDR_METRIC_SHIFT, 21);
    preset_leaf(leaf, 4, 9, 0);
    send_feedback(1, leaf, 9, 0, model.now + 1);
    cycles(12);

    // Maximum lengths to uplink 9 on every lane
    leaf_pool.push_back(leaf);
    length_fixed = 16383;
    log_decisions = 1;
    set_lanes(LANE_FULL);
    set_ready(READY_HIGH);
    start = model.now;
    while (model.counter[9] != COUNTER_MAX)
      ring_read(TOP_HOP, ADDR_UTIL_COUNT + 9, value);
    ring_read_expect(TOP_HOP, ADDR_UTIL_COUNT + 9, COUNTER_MAX);
    for (int u = 0; u < UPLINKS; u += 3)
      ring_read(TOP_HOP, ADDR_UTIL_COUNT + u, value);
    cycles(400);

    // The local metric moves picks away from uplink 9
    early_nine = 0;
    late_nine = 0;
    early_total = 0;
    late_total = 0;
    foreach (decision_log[i])
      if (decision_log[i].accept < start + 20) begin
        early_total++;
        early_nine += decision_log[i].decision[3:0] == 9;
      end
      else if (decision_log[i].accept > model.now - 100) begin
        late_total++;
        late_nine += decision_log[i].decision[3:0] == 9;
      end
    log_decisions = 0;
    decision_log.delete();
    $display("uplink 9 took %0d of %0d early decisions and %0d of %0d late ones", early_nine, early_total, late_nine, late_total);
    if (early_total == 0 || early_nine != early_total || late_nine * 4 > late_total)
      fail("picks did not follow the local metric of uplink 9");

    // Counters decay once the traffic stops
    set_lanes(LANE_IDLE);
    cycles(1100);
    for (int u = 0; u < UPLINKS; u += 4)
      ring_read(TOP_HOP, ADDR_UTIL_COUNT + u, value);

    // A shift of 24 keeps the counters, and so does an interval of 0
    wait_decay_start();
    ring_write(TOP_HOP, ADDR_DECAY_SHIFT, 24);
    value = model.counter[9];
    cycles(1100);
    ring_read_expect(TOP_HOP, ADDR_UTIL_COUNT + 9, value);
    wait_decay_start();
    ring_write(TOP_HOP, ADDR_DECAY_SHIFT, RESET_DECAY_SHIFT);
    wait_decay_start();
    ring_write(TOP_HOP, ADDR_DECAY_INTERVAL, 0);
    value = model.counter[9];
    cycles(2200);
    ring_read_expect(TOP_HOP, ADDR_UTIL_COUNT + 9, value);
    drain();
  endtask

  // RUN: COLLIDE
  task automatic test_collide();
    logic [7:0] leaf_x;
    logic [7:0] leaf_y;
    logic [7:0] leaf_z;
    logic [7:0] leaf_p;
    logic [7:0] leaf_q;
    longint     at;
    longint     update;
    longint     start;
    longint     due;
    leaf_x = 8'h2a;
    leaf_y = 8'h64;
    leaf_z = 8'h65;
    leaf_p = 8'h14;
    leaf_q = 8'h15;

    // Lookups and feedback around the end of initialization
    leaf_pool.push_back(leaf_x);
    length_max = 0;
    set_lanes(LANE_FULL);
    set_ready(READY_HIGH);
    check_first_ready = 1;
    bring_up();
    send_feedback(3, leaf_x, 3, 6, model.now + HOLD_CYCLES - 2);
    send_feedback(4, leaf_x, 4, 5, model.now + HOLD_CYCLES - 1);
    send_feedback(5, leaf_x, 5, 2, model.now + HOLD_CYCLES);
    wait_cycle(INIT_CYCLES + 40);
    set_lanes(LANE_RANDOM);
    lane_percent = 10;
    leaf_pool.delete();
    for (int hop = 1; hop <= LAST_HOP; hop++)
      ring_write(hop, ADDR_SWEEP_PERIOD, MIN_SWEEP_PERIOD);
    set_lanes(LANE_IDLE);
    preset_leaf(leaf_y, 6, -1, 0);
    preset_leaf(leaf_z, 6, -1, 1);

    // Two updates of one field in consecutive cycles
    at = clear_feedback_cycle(model.now + 2);
    while (model.held_cycle(cycle_of(at + 3)))
      at = clear_feedback_cycle(at + 1);
    update = at + 4;
    send_feedback(2, leaf_y, 5, 3, at);
    send_feedback(2, leaf_y, 5, 1, at + 1);
    for (int r = 0; r < case_rounds(4); r++) begin
      lookup_at(r, (4 * r) % LANES, leaf_y, update, 6, -1, "lookup before two updates");
      lookup_at(r, (4 * r + 1) % LANES, leaf_y, update + 1, 3, 5, "lookup between two updates");
      lookup_at(r, (4 * r + 2) % LANES, leaf_y, update + 2, 1, 5, "lookup after two updates");
      lookup_at(r, (4 * r + 3) % LANES, leaf_y, update + 4, 1, 5, "lookup well after two updates");
    end
    wait_absolute(update + 20);

    // One field from two pipelines in the same cycle, then both halves in one cycle
    at = clear_feedback_cycle(model.now + 2);
    send_feedback(3, leaf_y, 7, 2, at);
    send_feedback(6, leaf_y, 7, 4, at);
    for (int i = 0; i < 6; i++)
      lookup_at(1, i % LANES, leaf_y, at + 3 + i, -1, -1, "");
    wait_absolute(at + 20);
    at = clear_feedback_cycle(model.now + 2);
    update = at + 4;
    send_feedback(1, leaf_y, 2, 0, at);
    send_feedback(4, leaf_z, 2, 0, at);
    for (int r = 0; r < case_rounds(4); r++) begin
      lookup_at(2 + r, (4 * r) % LANES, leaf_y, update, -1, -1, "");
      lookup_at(2 + r, (4 * r + 1) % LANES, leaf_z, update, 6, -1, "lookup of half 1 before an update on both halves");
      lookup_at(2 + r, (4 * r + 2) % LANES, leaf_y, update + 1, 0, 2, "lookup of half 0 after an update on both halves");
      lookup_at(2 + r, (4 * r + 3) % LANES, leaf_z, update + 1, 0, 2, "lookup of half 1 after an update on both halves");
    end
    wait_absolute(update + 20);

    // Rows 10 of both halves before the first pass, refreshed after it except the fields under test
    preset_leaf(leaf_p, 6, -1, 2);
    preset_leaf(leaf_q, 6, -1, 3);
    wait_cycle(pass_cycle(MIN_SWEEP_PERIOD, 1) + ROW_WINDOW * leaf_p[7:1] + 24);
    for (int s = 0; s < PIPES; s++)
      for (int h = 0; h < 2; h++)
        if (model.visit_cycle[s][h][leaf_p[7:1]] < 0)
          fail($sformatf("bench: row 10 of half %0d in slice %0d not yet visited by the first pass", h, s));
    preset_leaf(leaf_p, 6, 3, 4);
    preset_leaf(leaf_q, 6, 8, 5);

    // Second pass: an update one cycle before the visit of row 10 in half 0, one cycle after it in half 1
    while (model.pass_start[0] != model.now || model.cycle <= pass_cycle(MIN_SWEEP_PERIOD, 1))
      cycles(1);
    start = model.now;

    // Row 10 is due from cycle 160 of the pass. Half 0's update takes that cycle and moves its
    // visit to the next, while half 1 is visited in it and updated in the next.
    due = start + ROW_WINDOW * leaf_p[7:1];
    if (model.held_cycle(cycle_of(due - 2)) || model.held_cycle(cycle_of(due - 1)))
      fail("bench: a held cycle falls on the planned updates");
    send_feedback(6, leaf_p, 3, 2, due - 4);
    send_feedback(7, leaf_q, 8, 5, due - 3);
    for (int r = 0; r < case_rounds(8); r++) begin
      int n;
      n = 8 * r;
      lookup_at((3 + r) % PIPES, n % LANES, leaf_p, due, 6, -1, "lookup of row 10 in half 0 before the update");
      lookup_at((3 + r) % PIPES, (n + 1) % LANES, leaf_p, due + 1, 2, 3, "lookup of row 10 in half 0 after the update");
      lookup_at((3 + r) % PIPES, (n + 2) % LANES, leaf_p, due + 2, 2, 3, "lookup of row 10 in half 0 after the visit");
      lookup_at((3 + r) % PIPES, (n + 3) % LANES, leaf_p, due + 30, 2, 3, "lookup of row 10 in half 0 well after the visit");
      lookup_at((4 + r) % PIPES, (n + 4) % LANES, leaf_q, due, 6, -1, "lookup of row 10 in half 1 before the visit");
      lookup_at((4 + r) % PIPES, (n + 5) % LANES, leaf_q, due + 1, 0, 8, "lookup of row 10 in half 1 after the visit");
      lookup_at((4 + r) % PIPES, (n + 6) % LANES, leaf_q, due + 2, 5, 8, "lookup of row 10 in half 1 after the update");
      lookup_at((4 + r) % PIPES, (n + 7) % LANES, leaf_q, due + 30, 5, 8, "lookup of row 10 in half 1 well after the update");
    end
    wait_absolute(due + 50);
    for (int s = 0; s < PIPES; s++)
      if (model.visit_cycle[s][0][10] != due + 1 || model.visit_cycle[s][1][10] != due)
        fail($sformatf("bench: rows 10 of slice %0d visited in cycles %0d and %0d, planned %0d and %0d", s,
                       model.visit_cycle[s][0][10], model.visit_cycle[s][1][10], due + 1, due));

    // Every lane once the pass has ended
    while (model.pass_active[0][0] || model.pass_active[0][1])
      cycles(1);
    for (int p = 0; p < PIPES; p++)
      for (int l = 0; l < LANES; l++) begin
        lookup_at(p, l, leaf_p, model.now + 1, 2, 3, "lookup of row 10 in half 0 after the pass");
        lookup_at(p, l, leaf_q, model.now + 2, 5, 8, "lookup of row 10 in half 1 after the pass");
      end
    cycles(20);
    drain();
  endtask

  // SEQUENCER
  initial begin : sequencer
    longint limit_ns;

    // Bench state
    errors = 0;
    judging = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rng = new(seed);
    model = new();
    rst_drive = 0;
    ring_rst_drive = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    lane_percent = 50;
    ready_percent = 50;
    length_max = 16383;
    length_fixed = -1;
    fb_percent = 0;
    fb_half = -1;
    log_decisions = 0;
    first_ready_cycle = -1;
    check_first_ready = 0;
    ring_now = 0;
    ring_next_id = 0;
    ring_offering = 0;
    ring_inflight = 0;
    allow_overlap = 0;
    ring_held_before = 1;
    ring_first_ready = -1;
    foreach (ring_rst_history[i])
      ring_rst_history[i] = 0;
    foreach (lane_mode[p, l]) begin
      lane_mode[p][l] = LANE_IDLE;
      ready_mode[p][l] = READY_HIGH;
      held_valid[p][l] = 0;
      held_data[p][l] = '0;
      ready_seen_low[p][l] = 0;
      desc_valid[p][l] = 1'b0;
      dec_ready[p][l] = 1'b1;
    end
    foreach (desc_data[p]) begin
      desc_data[p] = '0;
      fb_valid[p] = 1'b0;
      fb_data[p] = '0;
    end

    // Watchdog
    case (test_name)
      "sweep":       limit_ns = 40_000;
      "collide":     limit_ns = 16_000;
      "visibility":  limit_ns = 32_000;
      "core_reset":  limit_ns = 20_000;
      "merge_full":  limit_ns = 16_000;
      "ring_access": limit_ns = 40_000;
      "load":        limit_ns = 16_000;
      default:       limit_ns = 12_000;
    endcase
    fork
      begin
        #(limit_ns * 1.0);
        $display("ERROR: watchdog expired after %0d ns", limit_ns);
        errors++;
        finish_bench();
      end
    join_none

    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "visibility":   test_visibility();
      "sweep":        test_sweep();
      "merge_full":   test_merge_full();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "ring_access":  test_ring_access();
      "load":         test_load();
      "collide":      test_collide();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase
    finish_bench();
  end

endmodule
