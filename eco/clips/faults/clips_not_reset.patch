deliberate test bug
The core reset no longer clears CLIPS, so the count survives rst_n and starts unknown at power-up.

--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -211,7 +211,6 @@
       rows <= 32'd0;
       entries <= 32'd0;
       stalls <= 32'd0;
-      clips <= 32'd0;
     end else begin
       rows <= rows + {31'd0, forward_done} + {31'd0, back_done};
       entries <= entries + {31'd0, issue_entry};
