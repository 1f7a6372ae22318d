deliberate test bug: the hold gate keeps its inputs, so the count wraps as in release 2.0

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -305,11 +305,6 @@
 lassign [use_spare hold_high NAND2x1 [list A $write B $upper_n] [list $write_inst $upper_inst $hold_gate]] \
     hold_high hold_high_inst
 
-foreach {pin net} [list A2 $hold_low A3 $hold_high] {
-    set iterm [$hold_gate findITerm $pin]
-    $iterm disconnect
-    $iterm connect $net
-}
 touch $no_write
 
 # ROUTE THE CHANGES
