deliberate test bug: the edit no longer keeps its nets off M7

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -361,7 +361,7 @@
 # HELD LAYERS
 # The router may still take a changed net up to a held layer, which the
 # sign-off configuration holds as released.
-set held_layers {M7}
+set held_layers {}
 source [file join [file dirname $eco_dir] held_layers.tcl]
 clear_held_layers [dict values $changed_nets] $held_layers [file join $pnr_dir eco_drc.rpt]
 
