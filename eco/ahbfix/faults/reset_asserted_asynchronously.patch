deliberate test bug
The hclk copy of the core reset is cleared asynchronously again, so its assertion reaches the AHB-Lite state machine unsynchronized.

--- a/rtl/projector.v
+++ b/rtl/projector.v
@@ -156,7 +156,7 @@
 
   // The AHB-Lite side is not cleared by the core reset but reads it, so its copy asserts at an hclk edge.
   reset_sync #(
-    .CLOCKED_ASSERTION (1)
+    .CLOCKED_ASSERTION (0)
   ) u_hclk_core_reset (
     .clk       (hclk),
     .rst_n     (rst_n),
