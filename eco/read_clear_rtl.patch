--- a/rtl/cabac_regs.v
+++ b/rtl/cabac_regs.v
@@ -122,7 +122,10 @@
         end
     end
 
-    // Count events, cleared by any write
+    // Count events, cleared by any access
+    // A read clears its counter in the cycle that samples the read data, and
+    // the counter starts again at that cycle's events, so no event is lost
+    // between a read and the next count.
     always @(posedge clk) begin
         if (!rst_n) begin
             beats <= 32'd0;
@@ -131,32 +134,32 @@
             dropped <= 32'd0;
             masked <= 32'd0;
         end else begin
-            if (write && access_addr == ADDR_BEATS) begin
-                beats <= 32'd0;
+            if (access_valid && access_addr == ADDR_BEATS) begin
+                beats <= {31'd0, beat_q};
             end else if (beat_q) begin
                 beats <= beats + 32'd1;
             end
 
-            if (write && access_addr == ADDR_RESULTS) begin
-                results <= 32'd0;
+            if (access_valid && access_addr == ADDR_RESULTS) begin
+                results <= {31'd0, result_q};
             end else if (result_q) begin
                 results <= results + 32'd1;
             end
 
-            if (write && access_addr == ADDR_COMMITS) begin
-                commits <= 32'd0;
+            if (access_valid && access_addr == ADDR_COMMITS) begin
+                commits <= {31'd0, commit_q};
             end else if (commit_q) begin
                 commits <= commits + 32'd1;
             end
 
-            if (write && access_addr == ADDR_DROPPED) begin
-                dropped <= 32'd0;
+            if (access_valid && access_addr == ADDR_DROPPED) begin
+                dropped <= {28'd0, drop_count};
             end else if (drop_count != 4'd0) begin
                 dropped <= dropped + {28'd0, drop_count};
             end
 
-            if (write && access_addr == ADDR_MASKED) begin
-                masked <= 32'd0;
+            if (access_valid && access_addr == ADDR_MASKED) begin
+                masked <= {31'd0, masked_q};
             end else if (masked_q) begin
                 masked <= masked + 32'd1;
             end
