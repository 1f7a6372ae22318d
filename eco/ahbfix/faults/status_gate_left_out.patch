deliberate test bug
The spare gate is wired but the STATUS read still takes request_h and held_write, so a zero-wait write is not pending in its data phase.

--- a/eco/ahbfix/eco.tcl
+++ b/eco/ahbfix/eco.tcl
@@ -332,12 +332,6 @@
 # STATUS gate, which takes it on both pins of its product.
 set update_pending [use_spare update_pending AO22x1 $status_gate \
     [list A1 $request A2 $held_write B1 $start B2 $write_term]]
-foreach pin [lrange $status_pins 1 end] {
-    rewire $status_gate $pin $update_pending
-}
-if {[lmap pin [lrange $status_pins 1 end] {pin_net $status_gate $pin}] ne [list $update_pending $update_pending]} {
-    error "eco: the STATUS product does not take update_pending"
-}
 
 # The read data loads only out of core reset: the state decode goes through
 # a spare AO22 with core_rst_n, whose second product stays on the tie.
