deliberate test bug
The edit leaves the second flop of the hclk reset synchronizer on rst_n, so the core reset still asserts there asynchronously.

--- a/eco/ahbfix/eco.tcl
+++ b/eco/ahbfix/eco.tcl
@@ -360,8 +360,6 @@
 set raw_reset [$clear getNet]
 touch $raw_reset
 touch $tie_high
-$clear disconnect
-$clear connect $tie_high
 puts "eco: u_hclk_core_reset.stage2/RESETN moved from [$raw_reset getName] to [$tie_high getName]"
 
 # ROUTE THE CHANGES
