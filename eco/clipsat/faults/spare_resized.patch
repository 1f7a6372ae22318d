deliberate test bug: the second hold OAI22 is swapped for the half-size OAI22

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -337,6 +337,7 @@
     [list $write_inst $low_carry_inst [lindex $group_insts 0] $hold_gate]] hold_low hold_low_inst
 lassign [use_spare hold_high [list OAI22x1 [list A1 $write B1 [lindex $groups_n 1] B2 [lindex $groups_n 2]]] \
     [list $write_inst {*}[lrange $group_insts 1 2] $hold_gate]] hold_high hold_high_inst
+$hold_high_inst swapMaster [[ord::get_db] findMaster OAI22xp5_ASAP7_75t_R]
 
 foreach {pin net} [list A2 $hold_low A3 $hold_high] {
     set iterm [$hold_gate findITerm $pin]
