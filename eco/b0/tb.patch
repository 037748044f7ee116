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
