deliberate test bug: the edit no longer keeps its nets off M7

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -363,7 +363,7 @@
 # sign-off configuration holds as released. Such a net is routed again with
 # exactly the stretch that it took blocked, so that no neighbour is pushed,
 # and the blockages go once no changed net is left there.
-set held_layers {M7}
+set held_layers {}
 proc held_shapes {net} {
     global held_layers
     set boxes {}
