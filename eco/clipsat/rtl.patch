--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -104,6 +104,7 @@
   wire [31:0] entries_next;
   wire [31:0] stalls_next;
   wire [31:0] clips_next;
+  wire        clips_full;
 
   // HALF SEQUENCING
   // With eight lanes an entry is issued twice, half 0 then half 1, and only
@@ -217,6 +218,10 @@
   assign back_done = valid[10] & back[10] & last[10] & ((LANES == 16) | half[10]);
   assign clip_write = valid[10] & back[10] & ((LANES == 16) | half[10]) & s10_clipped;
 
+  // From release 2.1 CLIPS stops at 2^32 - 1: a clipped write that finds it
+  // there leaves it there. The other counters still wrap.
+  assign clips_full = &clips;
+
   always @(posedge clk) begin
     if (!core_rst_n) begin
       rows <= 32'd0;
@@ -227,7 +232,7 @@
       rows <= rows + {31'd0, forward_done} + {31'd0, back_done};
       entries <= issue_entry ? entries_next : entries;
       stalls <= stalled ? stalls_next : stalls;
-      clips <= clip_write ? clips_next : clips;
+      clips <= (clip_write & ~clips_full) ? clips_next : clips;
     end
   end
 
