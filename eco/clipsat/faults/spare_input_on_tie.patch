deliberate test bug: the second hold OAI22 leaves its B2 input on the tie

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -335,7 +335,7 @@
 set low_carry_inst [driver $low_carry_n]
 lassign [use_spare hold_low [list OAI22x1 [list A1 $low_carry_n A2 [lindex $groups_n 0] B1 $write]] \
     [list $write_inst $low_carry_inst [lindex $group_insts 0] $hold_gate]] hold_low hold_low_inst
-lassign [use_spare hold_high [list OAI22x1 [list A1 $write B1 [lindex $groups_n 1] B2 [lindex $groups_n 2]]] \
+lassign [use_spare hold_high [list OAI22x1 [list A1 $write B1 [lindex $groups_n 1]]] \
     [list $write_inst {*}[lrange $group_insts 1 2] $hold_gate]] hold_high hold_high_inst
 
 foreach {pin net} [list A2 $hold_low A3 $hold_high] {
