diff -ru a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -103,7 +103,8 @@
     end
   end
 
-  wire update_pending = request_h & held_write;
+  // A zero-wait write is pending from its data phase, in which its request is launched.
+  wire update_pending = (request_h & held_write) | start_write;
 
   // HCLK SIDE: BUS STATE
 
@@ -328,8 +329,9 @@
     endcase
   end
 
+  // The acknowledge can cross while the core enters reset, so the read data is never reloaded in reset.
   always @(posedge clk) begin
-    if ((core_state == CORE_TAKEN) & !taken_write)
+    if (core_rst_n & (core_state == CORE_TAKEN) & !taken_write)
       read_data <= read_select;
   end
 
diff -ru a/rtl/projector.v b/rtl/projector.v
--- a/rtl/projector.v
+++ b/rtl/projector.v
@@ -154,7 +154,10 @@
     .rst_n_out (core_rst_n)
   );
 
-  reset_sync u_hclk_core_reset (
+  // The AHB-Lite side is not cleared by the core reset but reads it, so its copy asserts at an hclk edge.
+  reset_sync #(
+    .CLOCKED_ASSERTION (1)
+  ) u_hclk_core_reset (
     .clk       (hclk),
     .rst_n     (rst_n),
     .scan_mode (scan_mode),
diff -ru a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -1,5 +1,7 @@
-// Reset synchronizer with asynchronous assertion and two-flop release.
-module reset_sync (
+// Reset synchronizer with a two-flop release and an asynchronous or clocked assertion.
+module reset_sync #(
+  parameter CLOCKED_ASSERTION = 0
+) (
   input  clk,
   input  rst_n,
   input  scan_mode,
@@ -11,15 +13,28 @@
 
   // These are the only asynchronously reset flops in the block.
   always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+    if (!rst_n)
       stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
+    else
       stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
   end
 
+  // With a clocked assertion the second stage takes the reset from the first at a clock edge, so
+  // logic that the reset does not clear sees its assertion at one edge everywhere.
+  generate
+    if (CLOCKED_ASSERTION) begin : g_clocked
+      always @(posedge clk)
+        stage2 <= stage1;
+    end else begin : g_cleared
+      always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+          stage2 <= 1'b0;
+        else
+          stage2 <= stage1;
+      end
+    end
+  endgenerate
+
   // Scan mode hands the raw reset through so that the tester controls it.
   assign rst_n_out = scan_mode ? rst_n : stage2;
 
