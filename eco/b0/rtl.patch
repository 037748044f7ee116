--- a/rtl/lb_lane.sv
+++ b/rtl/lb_lane.sv
@@ -178,9 +178,9 @@
   end
 
   // PICK STAGE
-  // The pointer and the chosen uplink stay in this one stage, and the path
-  // from the pointer to the choice is kept short, so that a later metal-only
-  // change can load the pointer from the choice.
+  // The pointer loads the uplink after the one chosen, which closes a loop
+  // through the rotating pick in one cycle. Keep the path from the pointer to
+  // the choice short.
   logic [3:0]         pointer;
   logic [UPLINKS-1:0] at_or_after;
   logic [UPLINKS-1:0] ties_after;
@@ -210,7 +210,7 @@
     if (!rst_n) begin
       pointer <= 4'd0;
     end else if (choice_valid) begin
-      pointer <= pointer + 4'd1;
+      pointer <= chosen + 4'd1;
     end
   end
 
--- a/rtl/lb_top_regs.sv
+++ b/rtl/lb_top_regs.sv
@@ -48,6 +48,20 @@
     end
   end
 
+  // DROP FLAG
+  // A drop in the cycle of a clear leaves the flag set, as for the count.
+  logic drop_flag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_flag <= 1'b0;
+    end else if (drop_count_enable) begin
+      drop_flag <= 1'b1;
+    end else if (drop_count_clear) begin
+      drop_flag <= 1'b0;
+    end
+  end
+
   // DECAY AND METRIC SETTINGS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -65,11 +79,14 @@
   end
 
   // READ MULTIPLEXER
-  // Bit 31 of DROP_COUNT is reserved and reads 0.
+  // Bit 31 of DROP_COUNT reads the drop flag.
   always_comb begin
     reg_rdata = '0;
     case (reg_addr)
-      ADDR_DROP_COUNT:     reg_rdata[15:0] = drop_count;
+      ADDR_DROP_COUNT: begin
+        reg_rdata[15:0] = drop_count;
+        reg_rdata[31] = drop_flag;
+      end
       ADDR_DECAY_INTERVAL: reg_rdata[15:0] = decay_interval;
       ADDR_DECAY_SHIFT:    reg_rdata[4:0] = decay_shift;
       ADDR_METRIC_SHIFT:   reg_rdata[4:0] = metric_shift;
