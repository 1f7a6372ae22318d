deliberate test bug
The read data's load loses its core_rst_n qualifier, so read_data can reload from cleared registers while the core enters reset.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -331,7 +331,7 @@
 
   // The acknowledge can cross while the core enters reset, so the read data is never reloaded in reset.
   always @(posedge clk) begin
-    if (core_rst_n & (core_state == CORE_TAKEN) & !taken_write)
+    if ((core_state == CORE_TAKEN) & !taken_write)
       read_data <= read_select;
   end
 
