deliberate test bug
CLIPS counts from the clip flags without the write stage's valid and back bits, so stale flags left by an idle or forward cycle are counted as clipped writes.

--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -204,7 +204,7 @@
   // COUNTERS
   assign forward_done = valid[6] & ~back[6] & last[6] & ((LANES == 16) | half[6]);
   assign back_done = valid[8] & back[8] & last[8] & ((LANES == 16) | half[8]);
-  assign clip_write = valid[8] & back[8] & ((LANES == 16) | half[8]) & s8_clipped;
+  assign clip_write = ((LANES == 16) | half[8]) & s8_clipped;
 
   always @(posedge clk) begin
     if (!core_rst_n) begin
