deliberate test bug: the edit adds a buffer in place of a decap cell

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -345,6 +345,20 @@
     $iterm connect $net
 }
 touch $no_write
+set extra_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
+foreach inst [$block getInsts] {
+    if {[string match DECAP* [[$inst getMaster] getName]] && [[$inst getMaster] getWidth] >= [$extra_master getWidth]} {
+        set room $inst
+        break
+    }
+}
+set location [$room getLocation]
+set orient [$room getOrient]
+odb::dbInst_destroy $room
+set extra [odb::dbInst_create $block $extra_master clipsat_extra_buffer]
+$extra setOrient $orient
+$extra setLocation {*}$location
+$extra setPlacementStatus PLACED
 
 # ROUTE THE CHANGES
 # Every net whose pins changed is routed again whole, and no other.
