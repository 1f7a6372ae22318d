deliberate test bug: the all-ones detect leaves out bit 27

--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -220,7 +220,7 @@
 
   // From release 2.1 CLIPS stops at 2^32 - 1: a clipped write that finds it
   // there leaves it there. The other counters still wrap.
-  assign clips_full = &clips;
+  assign clips_full = &{clips[31:28], clips[26:0]};
 
   always @(posedge clk) begin
     if (!core_rst_n) begin
