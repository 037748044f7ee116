--- a/tb/freeland_lb_tb.sv
+++ b/tb/freeland_lb_tb.sv
@@ -1652,6 +1652,357 @@
     drain();
   endtask
 
+  // RUN: POINTER_RULE
+  // Leaf 0 ties all 16 uplinks, leaf w ties w of them, and the last leaf has one uplink alone.
+  localparam int TIE_LEAVES = UPLINKS + 1;
+  localparam int LONE = UPLINKS;
+
+  logic [7:0]         tie_leaf [TIE_LEAVES];
+  logic [UPLINKS-1:0] tie_set [TIE_LEAVES];
+  int                 tie_stamp [TIE_LEAVES];
+  bit                 ties_initial;          // all fields aged, as after initialization
+  int                 tie_pointer [PIPES][LANES];
+  longint             tie_last [PIPES][LANES];
+  int                 tie_last_chosen [PIPES][LANES];
+  int                 tie_last_width [PIPES][LANES];
+  logic [UPLINKS:1]   widths_seen [PIPES][LANES];
+  int                 wraps_seen [PIPES][LANES];
+  int                 lone_seen [PIPES][LANES];
+  int                 back_to_back;
+
+  function automatic int first_tie(logic [UPLINKS-1:0] ties, int pointer);
+    for (int i = 0; i < UPLINKS; i++)
+      if (ties[(pointer + i) % UPLINKS])
+        return (pointer + i) % UPLINKS;
+    return -1;
+  endfunction
+
+  function automatic int other_metric(int index, int uplink);
+    return tie_stamp[index] + 1 + (uplink + index) % (7 - tie_stamp[index]);
+  endfunction
+
+  task automatic make_ties();
+    for (int i = 0; i < TIE_LEAVES; i++) begin
+      int order [UPLINKS];
+      int width;
+      tie_leaf[i] = 8'h90 + 8'(3 * i);
+      tie_stamp[i] = (3 * i + 5) % 7;
+      width = (i == 0) ? UPLINKS : (i == LONE) ? 1 : i;
+      foreach (order[u])
+        order[u] = u;
+      for (int u = UPLINKS - 1; u > 0; u--) begin
+        int k;
+        int swap;
+        k = rng.below(u + 1);
+        swap = order[u];
+        order[u] = order[k];
+        order[k] = swap;
+      end
+      tie_set[i] = '0;
+      for (int k = 0; k < width; k++)
+        tie_set[i][order[k]] = 1'b1;
+    end
+    // Wraps from uplink 15
+    tie_set[1] = 16'h8000;
+    tie_set[2] = 16'h8001;
+    // The lone uplink leaves a pointer of 2 to 14 ahead of the core reset.
+    tie_set[LONE] = 16'(1) << (1 + rng.below(13));
+    foreach (tie_pointer[p, l]) begin
+      tie_pointer[p][l] = 0;
+      tie_last[p][l] = -2;
+      tie_last_chosen[p][l] = 0;
+      tie_last_width[p][l] = 0;
+      widths_seen[p][l] = '0;
+      wraps_seen[p][l] = 0;
+      lone_seen[p][l] = 0;
+    end
+    back_to_back = 0;
+    ties_initial = 1;
+  endtask
+
+  // Two leaves, one of each half, are written side by side every 20 cycles, so that the held
+  // cycles never fill a queue.
+  task automatic preset_ties();
+    longint at;
+    at = model.now + 1;
+    for (int i = 0; i < TIE_LEAVES; i++)
+      for (int u = 0; u < UPLINKS; u++)
+        send_feedback(i % PIPES, tie_leaf[i], u, tie_set[i][u] ? tie_stamp[i] : other_metric(i, u),
+                      at + 20 * (i / 2) + u);
+    wait_absolute(at + 20 * ((TIE_LEAVES + 1) / 2) + 24);
+    ties_initial = 0;
+  endtask
+
+  task automatic tie_lookup(int pipe, int lane, int index, longint at);
+    logic [UPLINKS-1:0] ties;
+    int                 stamp;
+    int                 chosen;
+    int                 width;
+    ties = ties_initial ? '1 : tie_set[index];
+    stamp = ties_initial ? 0 : tie_stamp[index];
+    width = $countones(ties);
+    chosen = first_tie(ties, tie_pointer[pipe][lane]);
+    lookup_at(pipe, lane, tie_leaf[index], at, stamp, chosen,
+              $sformatf("lookup of %0d tied uplinks from pointer %0d", width, tie_pointer[pipe][lane]));
+
+    // Cases seen
+    if (tie_last[pipe][lane] == at - 1) begin
+      back_to_back++;
+      if (tie_last_chosen[pipe][lane] == UPLINKS - 1)
+        wraps_seen[pipe][lane]++;
+    end
+    if (tie_last_width[pipe][lane] == 1)
+      lone_seen[pipe][lane]++;
+    widths_seen[pipe][lane][width] = 1'b1;
+    tie_last[pipe][lane] = at;
+    tie_last_chosen[pipe][lane] = chosen;
+    tie_last_width[pipe][lane] = width;
+    tie_pointer[pipe][lane] = (chosen + 1) % UPLINKS;
+  endtask
+
+  // Each leaf in turn on every lane, each followed in the next cycle by the tie of all 16,
+  // whose pick is the pointer that the leaf left.
+  task automatic every_tie_width();
+    for (int step = 0; step < 2 * TIE_LEAVES; step++) begin
+      for (int p = 0; p < PIPES; p++)
+        for (int l = 0; l < LANES; l++)
+          tie_lookup(p, l, step[0] ? 0 : (step / 2 + p * LANES + l) % TIE_LEAVES, model.now + 1);
+      cycles(1);
+    end
+  endtask
+
+  task automatic test_pointer_rule();
+    longint reset_at;
+    longint lost_from;
+    int     lanes_checked;
+    bring_up();
+    make_ties();
+    wait_cycle(INIT_CYCLES);
+    preset_ties();
+    every_tie_width();
+
+    // Random leaves, mostly in consecutive cycles
+    for (int n = 0; n < 600; n++) begin
+      for (int p = 0; p < PIPES; p++)
+        for (int l = 0; l < LANES; l++)
+          if (rng.percent(80))
+            tie_lookup(p, l, rng.below(TIE_LEAVES), model.now + 1);
+      cycles(1);
+    end
+
+    // Lookups up to the core reset, the last ones lost in the pipeline
+    reset_at = model.now + 8;
+    while (model.now < reset_at + RESET_DELAY) begin
+      if (model.now + 1 < reset_at + RESET_DELAY)
+        for (int p = 0; p < PIPES; p++)
+          for (int l = 0; l < LANES; l++)
+            tie_lookup(p, l, (model.now + 1 < reset_at - 4) ? rng.below(TIE_LEAVES) : LONE, model.now + 1);
+      if (model.now == reset_at)
+        rst_drive = 0;
+      cycles(1);
+    end
+    cycles(8);
+    lost_from = reset_at + RESET_DELAY - DECISION_DELAY;
+    for (int i = expectations.size() - 1; i >= 0; i--)
+      if (expectations[i].accept >= lost_from)
+        expectations.delete(i);
+    rst_drive = 1;
+    foreach (tie_pointer[p, l]) begin
+      tie_pointer[p][l] = 0;
+      tie_last_width[p][l] = 0;
+    end
+    ties_initial = 1;
+
+    // Pointer 0 after the reset, then every width again
+    wait_cycle(INIT_CYCLES - 1);
+    for (int n = 0; n < 4; n++) begin
+      for (int p = 0; p < PIPES; p++)
+        for (int l = 0; l < LANES; l++)
+          tie_lookup(p, l, rng.below(TIE_LEAVES), model.now + 1);
+      cycles(1);
+    end
+    cycles(20);
+    preset_ties();
+    every_tie_width();
+    drain();
+
+    // Cases seen on every lane
+    lanes_checked = 0;
+    foreach (widths_seen[p, l]) begin
+      if (widths_seen[p][l] != '1 || wraps_seen[p][l] == 0 || lone_seen[p][l] == 0)
+        fail($sformatf("bench: pipeline %0d lane %0d saw tie widths 0x%04h, %0d wraps and %0d lookups after a lone uplink",
+                       p, l, widths_seen[p][l], wraps_seen[p][l], lone_seen[p][l]));
+      else
+        lanes_checked++;
+    end
+    if (model.words_dropped != 0)
+      fail("bench: feedback dropped while the leaves were written");
+    $display("pointer rule checked on %0d lanes: every tie width, %0d lookups in the cycle after another",
+             lanes_checked, back_to_back);
+  endtask
+
+  // RUN: DROP_FLAG
+  task automatic read_drop_count(logic [31:0] expected, string what);
+    logic [31:0] value;
+    ring_read(TOP_HOP, ADDR_DROP_COUNT, value);
+    if (value !== expected)
+      fail($sformatf("DROP_COUNT read 0x%08h %s, expected 0x%08h", value, what, expected));
+  endtask
+
+  // Every pipeline feeds one half. The half grants one word a cycle, so from the fifth cycle
+  // of the burst on some queue of four is full and every cycle drops.
+  task automatic feedback_burst(int length, int half);
+    longint at;
+    int     earlier;
+    int     drops;
+    at = model.now + 1;
+    earlier = model.drop_prefix[model.now];
+    for (int p = 0; p < PIPES; p++)
+      for (int i = 0; i < length; i++)
+        send_feedback(p, {7'(rng.next()), half[0]}, i, p, at + i);
+    wait_absolute(at + length + 80);
+    drops = model.drop_prefix[model.now] - earlier;
+    if (drops != ((length > 4) ? length - 4 : 0))
+      fail($sformatf("bench: a burst of %0d cycles dropped in %0d cycles", length, drops));
+  endtask
+
+  // Each write leaves its register as it was. The slices are written at address 0x00, which is
+  // DROP_COUNT's address at the top.
+  task automatic write_other_registers();
+    logic [7:0] unused_top [5];
+    unused_top = '{8'h04, 8'h0f, 8'h20, 8'h80, 8'hff};
+    ring_write(TOP_HOP, ADDR_DECAY_INTERVAL, 32'h5a5a_0000 | RESET_DECAY_INTERVAL);
+    ring_write(TOP_HOP, ADDR_DECAY_SHIFT, 32'hffff_ffe0 | RESET_DECAY_SHIFT);
+    ring_write(TOP_HOP, ADDR_METRIC_SHIFT, 32'h8000_0000 | RESET_METRIC_SHIFT);
+    ring_write(TOP_HOP, ADDR_UTIL_COUNT, 32'hffff_ffff);
+    ring_write(TOP_HOP, ADDR_UTIL_COUNT + UPLINKS - 1, 32'h8000_0001);
+    foreach (unused_top[i])
+      ring_write(TOP_HOP, unused_top[i], 32'hffff_ffff);
+    for (int hop = 1; hop <= LAST_HOP; hop++)
+      ring_write(hop, ADDR_SWEEP_PERIOD, 32'hfff0_0000 | RESET_SWEEP_PERIOD);
+    ring_write(1, ADDR_SLICE_STATUS, 32'hffff_ffff);
+  endtask
+
+  // The read goes in at the first ring edge after the core reset ends, and again while the
+  // node still answers with an error.
+  task automatic read_after_core_reset(int length);
+    int           id;
+    int           attempts;
+    ring_access_t access;
+    rst_drive = 0;
+    cycles(length);
+    rst_drive = 1;
+    while (!model.in_reset)
+      cycles(1);
+    wait_cycle(0);
+    while (ring_edge(ring_now) < core_edge(model.now))
+      @(ring_tick);
+    attempts = 0;
+    do begin
+      ring_post(TOP_HOP, 0, ADDR_DROP_COUNT, '0, EXPECT_DONE_OR_ERROR, ring_now, id);
+      ring_wait(id, access);
+      attempts++;
+    end while (access.response[RING_STATUS_HI:RING_STATUS_LO] != STATUS_DONE && attempts < 10);
+    $display("DROP_COUNT read 0x%08h after a %0d-cycle core reset, answered on attempt %0d",
+             access.response[31:0], length, attempts);
+    if (access.response[RING_STATUS_HI:RING_STATUS_LO] != STATUS_DONE)
+      fail("no DROP_COUNT read answered after a core reset");
+    else if (access.response[31:0] !== 0)
+      fail($sformatf("DROP_COUNT read 0x%08h in the first cycles after a %0d-cycle core reset, expected 0",
+                     access.response[31:0], length));
+  endtask
+
+  task automatic test_drop_flag();
+    int           id;
+    ring_access_t access;
+    longint       read_cycle;
+    longint       repeat_edges;
+    longint       clear_edge;
+    longint       clear_at;
+    bring_up();
+    wait_cycle(INIT_CYCLES);
+
+    // No flag without a drop
+    read_drop_count(0, "after initialization");
+    write_other_registers();
+    read_drop_count(0, "after writes to other registers");
+    feedback_burst(4, 0);
+    read_drop_count(0, "after a burst that filled the queues");
+
+    // One drop, held until a write to DROP_COUNT
+    feedback_burst(5, 1);
+    read_drop_count(32'h8000_0001, "after one drop");
+    cycles(500);
+    read_drop_count(32'h8000_0001, "500 cycles after one drop");
+    read_drop_count(32'h8000_0001, "on a second read");
+    write_other_registers();
+    read_drop_count(32'h8000_0001, "after writes to other registers");
+    ring_write(TOP_HOP, ADDR_DROP_COUNT, 32'h8000_0000);
+    read_drop_count(0, "after a write to DROP_COUNT");
+
+    // Ring reset alone
+    feedback_burst(7, 0);
+    read_drop_count(32'h8000_0003, "after three drops");
+    ring_rst_drive = 0;
+    ring_cycles(10);
+    ring_first_ready = -1;
+    ring_rst_drive = 1;
+    ring_post(TOP_HOP, 0, ADDR_DROP_COUNT, '0, EXPECT_DONE, -1, id);
+    ring_wait(id, access);
+    if (access.sent - 1 != ring_first_ready)
+      fail($sformatf("bench: the read after the ring reset went in ring cycle %0d, not %0d", access.sent - 1, ring_first_ready));
+    if (access.response[31:0] !== 32'h8000_0003)
+      fail($sformatf("DROP_COUNT read 0x%08h in the first ring cycle after a ring reset, expected 0x80000003",
+                     access.response[31:0]));
+
+    // Core resets alone, of one cycle and of twelve
+    read_after_core_reset(1);
+    wait_cycle(HOLD_CYCLES);
+    feedback_burst(5, 0);
+    read_drop_count(32'h8000_0001, "after one drop");
+    read_after_core_reset(12);
+
+    // Half 0 fed from every pipeline drops in every cycle, so a read's value tells its core cycle.
+    wait_cycle(HOLD_CYCLES);
+    fb_half = 0;
+    fb_percent = 100;
+    cycles(40);
+    ring_post(TOP_HOP, 0, ADDR_DROP_COUNT, '0, EXPECT_DONE, ring_now + 4, id);
+    ring_wait(id, access);
+    read_cycle = model.drop_read_cycle(access.response[31:0], access.core_first, access.core_last);
+
+    // A write at the same phase of the two clocks lands in a known cycle, the last with a drop.
+    repeat_edges = 0;
+    for (int m = 1; m < 1000 && repeat_edges == 0; m++) begin
+      real span;
+      span = m * RING_PERIOD_NS / period_ns;
+      if (span - $floor(span + 0.5) < 1.0e-6 && $floor(span + 0.5) - span < 1.0e-6)
+        repeat_edges = m;
+    end
+    if (read_cycle < 0 || repeat_edges == 0) begin
+      fail("bench: the write to DROP_COUNT could not be placed in one core cycle");
+      fb_percent = 0;
+      cycles(100);
+    end
+    else begin
+      clear_edge = access.sent - 1 + repeat_edges * ((ring_now - access.sent) / repeat_edges + 2);
+      clear_at = read_cycle + $rtoi((clear_edge - (access.sent - 1)) * RING_PERIOD_NS / period_ns + 0.5);
+      ring_post(TOP_HOP, 1, ADDR_DROP_COUNT, 32'h0000_ffff, EXPECT_DONE, clear_edge, id);
+      model.schedule_clear(clear_at);
+      wait_absolute(clear_at);
+      fb_percent = 0;
+      ring_wait(id, access);
+      cycles(20);
+      if (model.drop_prefix[clear_at + 1] != model.drop_prefix[clear_at] + 1 ||
+          model.drop_prefix[model.now] != model.drop_prefix[clear_at + 1])
+        fail($sformatf("bench: the write in cycle %0d was not the last cycle with a drop", clear_at));
+      read_drop_count(32'h8000_0001, "after a write in a cycle with a drop");
+    end
+    ring_write(TOP_HOP, ADDR_DROP_COUNT, 32'hffff_ffff);
+    read_drop_count(0, "after a write without a drop");
+    drain();
+  endtask
+
   // SEQUENCER
   initial begin : sequencer
     longint limit_ns;
@@ -1714,6 +2065,7 @@
       "merge_full":  limit_ns = 16_000;
       "ring_access": limit_ns = 40_000;
       "load":        limit_ns = 16_000;
+      "drop_flag":   limit_ns = 24_000;
       default:       limit_ns = 12_000;
     endcase
     fork
@@ -1737,6 +2089,8 @@
       "ring_access":  test_ring_access();
       "load":         test_load();
       "collide":      test_collide();
+      "pointer_rule": test_pointer_rule();
+      "drop_flag":    test_drop_flag();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         errors++;
--- a/tb/lb_ref_model.sv
+++ b/tb/lb_ref_model.sv
@@ -319,7 +319,7 @@
         if (effective[u] == stamp)
           choice = u;
       end
-      pointer[s][l] = (pointer[s][l] + 1) % UPLINKS;
+      pointer[s][l] = (choice + 1) % UPLINKS;
 
       tail = (queue_head[s][l] + queue_count[s][l]) % QUEUE_DEPTH;
       queue_accept[s][l][tail] = now;
@@ -575,6 +575,13 @@
       return (count > DROP_MAX) ? DROP_MAX : count;
     endfunction
 
+    // Bit 31 is the drop flag, set by a drop in any cycle from the clearing one on.
+    function logic [31:0] drop_value(longint clear, longint read);
+      int count;
+      count = drop_count(clear, read);
+      return {drop_prefix[read] != drop_prefix[clear], 15'd0, count[15:0]};
+    endfunction
+
     // A read is performed in one cycle of its window, and a write too.
     function void access_begin(int hop, bit write, logic [7:0] addr, logic [31:0] data);
       watching = !write;
@@ -600,7 +607,7 @@
       if (watch_hop == TOP_HOP && watch_addr == ADDR_DROP_COUNT) begin
         for (longint r = watch_first; r < now; r++)
           for (longint w = clear_first; w <= clear_last && w <= r; w++)
-            if (value == drop_count(w, r))
+            if (value == drop_value(w, r))
               return 1;
         return 0;
       end
@@ -613,8 +620,8 @@
     // Values that the watched register held in its window, for error messages
     function string read_range();
       if (watch_hop == TOP_HOP && watch_addr == ADDR_DROP_COUNT)
-        return $sformatf("DROP_COUNT cleared in cycles %0d to %0d, %0d to %0d in the read window",
-                         clear_first, clear_last, drop_count(clear_last, watch_first), drop_count(clear_first, now - 1));
+        return $sformatf("DROP_COUNT cleared in cycles %0d to %0d, 0x%08h to 0x%08h in the read window",
+                         clear_first, clear_last, drop_value(clear_last, watch_first), drop_value(clear_first, now - 1));
       if (watch_values.size() == 0)
         return "no cycle in the read window";
       return $sformatf("0x%08h to 0x%08h in the read window", watch_values[0], watch_values[watch_values.size() - 1]);
@@ -631,7 +638,7 @@
       if (clear_first != clear_last)
         return -1;
       for (longint r = first; r <= last; r++)
-        if (value == drop_count(clear_first, r)) begin
+        if (value == drop_value(clear_first, r)) begin
           if (found >= 0)
             return -1;
           found = r;
