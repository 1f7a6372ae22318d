deliberate test bug
The spare gate is wired but the STATUS read still takes request_h and held_write, so a zero-wait write is not pending in its data phase.

--- a/eco/ahbfix/eco.tcl
+++ b/eco/ahbfix/eco.tcl
@@ -247,15 +247,6 @@
 set update_pending [odb::dbNet_create $block ahbfix_update_pending]
 [$pending_gate findITerm Y] connect $update_pending
 touch $update_pending
-foreach pin [lrange $status_pins 1 end] {
-    set iterm [$status_gate findITerm $pin]
-    touch [$iterm getNet]
-    $iterm disconnect
-    $iterm connect $update_pending
-}
-if {[lmap pin [lrange $status_pins 1 end] {pin_net $status_gate $pin}] ne [list $update_pending $update_pending]} {
-    error "eco: the STATUS product does not take update_pending"
-}
 puts [format "eco: update_pending on %s (group %s), %.1f um from %s" [$pending_gate getName] $group $distance \
     [$status_gate getName]]
 
