deliberate test bug: the saturation gates the increment of the low half only, so the high half still wraps

--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -232,7 +232,8 @@
       rows <= rows + {31'd0, forward_done} + {31'd0, back_done};
       entries <= issue_entry ? entries_next : entries;
       stalls <= stalled ? stalls_next : stalls;
-      clips <= (clip_write & ~clips_full) ? clips_next : clips;
+      clips[15:0] <= (clip_write & ~clips_full) ? clips_next[15:0] : clips[15:0];
+      clips[31:16] <= clip_write ? clips_next[31:16] : clips[31:16];
     end
   end
 
