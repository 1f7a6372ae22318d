deliberate test bug: the lone bit of the detect takes bit 30 instead of bit 31

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -314,7 +314,7 @@
             lassign [use_spare ones_$bit [list NOR2x1 [list A $low_n B $high_n] \
                 AOI22x1 [list A1 $low_n A2 $low_n B1 $high_n B2 $high_n]] $flops] net inst
         } else {
-            lassign [use_spare one_$bit [list INVx2 [list A [lindex $count_n $bit]]] $flops] net inst
+            lassign [use_spare one_$bit [list INVx2 [list A [lindex $count_n [expr {min($bit, 30)}]]]] $flops] net inst
         }
         lappend parts $net
         lappend part_insts $inst
