deliberate test bug: the hold gate keeps its inputs, so the count wraps as in release 2.0

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -338,11 +338,6 @@
 lassign [use_spare hold_high [list OAI22x1 [list A1 $write B1 [lindex $groups_n 1] B2 [lindex $groups_n 2]]] \
     [list $write_inst {*}[lrange $group_insts 1 2] $hold_gate]] hold_high hold_high_inst
 
-foreach {pin net} [list A2 $hold_low A3 $hold_high] {
-    set iterm [$hold_gate findITerm $pin]
-    $iterm disconnect
-    $iterm connect $net
-}
 touch $no_write
 
 # ROUTE THE CHANGES
