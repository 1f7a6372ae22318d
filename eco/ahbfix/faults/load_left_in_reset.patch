deliberate test bug
The spare gate is wired but the read data's load still takes the bare state decode, so read_data can reload while the core enters reset.

--- a/eco/ahbfix/eco.tcl
+++ b/eco/ahbfix/eco.tcl
@@ -342,7 +342,6 @@
 # The read data loads only out of core reset: the state decode goes through
 # a spare AO22 with core_rst_n, whose second product stays on the tie.
 set decode_in_run [use_spare load_out_of_reset AO22x1 $load_gate [list A1 $decode A2 $core_reset]]
-rewire $load_gate $decode_pin $decode_in_run
 
 # CORE RESET ON HCLK
 # The second flop of the hclk reset synchronizer loses its asynchronous
