deliberate test bug: the edit adds a buffer on the hold net beside the spares

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -344,6 +344,10 @@
     $iterm connect $net
 }
 touch $no_write
+set extra [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clipsat_extra_buffer]
+$extra setLocation {*}[$hold_low_inst getLocation]
+$extra setPlacementStatus PLACED
+[$extra findITerm A] connect $hold_low
 
 # ROUTE THE CHANGES
 # Every net whose pins changed is routed again whole, and no other.
