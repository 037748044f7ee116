--- a/tb/freeland_lb_tb.sv
+++ b/tb/freeland_lb_tb.sv
@@ -1652,6 +1652,195 @@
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
   // SEQUENCER
   initial begin : sequencer
     longint limit_ns;
@@ -1737,6 +1926,7 @@
       "ring_access":  test_ring_access();
       "load":         test_load();
       "collide":      test_collide();
+      "pointer_rule": test_pointer_rule();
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
