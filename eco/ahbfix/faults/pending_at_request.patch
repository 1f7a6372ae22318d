deliberate test bug
A zero-wait write counts as pending only once its request is raised, so a STATUS read in its data phase shows update_pending clear.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -103,8 +103,7 @@
     end
   end
 
-  // A zero-wait write is pending from its data phase, in which its request is launched.
-  wire update_pending = (request_h & held_write) | start_write;
+  wire update_pending = request_h & held_write;
 
   // HCLK SIDE: BUS STATE
 
