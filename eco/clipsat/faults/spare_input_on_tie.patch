deliberate test bug: the second hold NAND2 leaves its B input on the tie

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -302,7 +302,7 @@
 set low_carry_inst [driver $low_carry_n]
 lassign [use_spare hold_low OAI22x1 [list A1 $write B1 $low_carry_n B2 $lower_n] \
     [list $write_inst $low_carry_inst $lower_inst $hold_gate]] hold_low hold_low_inst
-lassign [use_spare hold_high NAND2x1 [list A $write B $upper_n] [list $write_inst $upper_inst $hold_gate]] \
+lassign [use_spare hold_high NAND2x1 [list A $write] [list $write_inst $upper_inst $hold_gate]] \
     hold_high hold_high_inst
 
 foreach {pin net} [list A2 $hold_low A3 $hold_high] {
