deliberate test bug: the last pair of the detect takes bit 30 twice and never bit 31

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -283,7 +283,7 @@
 foreach bit {24 26 28 30} {
     set low [lindex $count_flops $bit]
     set high [lindex $count_flops [expr {$bit + 1}]]
-    lassign [use_spare ones_$bit NOR2x1 [list A [lindex $count_n $bit] B [lindex $count_n [expr {$bit + 1}]]] \
+    lassign [use_spare ones_$bit NOR2x1 [list A [lindex $count_n $bit] B [lindex $count_n [expr {min($bit + 1, 30)}]]] \
         [list $low $high]] net inst
     lappend pairs $net
     lappend pair_insts $inst
