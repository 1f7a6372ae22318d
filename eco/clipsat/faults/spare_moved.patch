deliberate test bug: the OAI22 of the hold moves two sites to the right

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -302,6 +302,8 @@
 set low_carry_inst [driver $low_carry_n]
 lassign [use_spare hold_low OAI22x1 [list A1 $write B1 $low_carry_n B2 $lower_n] \
     [list $write_inst $low_carry_inst $lower_inst $hold_gate]] hold_low hold_low_inst
+lassign [$hold_low_inst getLocation] x y
+$hold_low_inst setLocation [expr {$x + 108}] $y
 lassign [use_spare hold_high NAND2x1 [list A $write B $upper_n] [list $write_inst $upper_inst $hold_gate]] \
     hold_high hold_high_inst
 
