deliberate test bug: the second hold NAND2 is swapped for the half-size NAND2

--- a/eco/clipsat/eco.tcl
+++ b/eco/clipsat/eco.tcl
@@ -304,6 +304,7 @@
     [list $write_inst $low_carry_inst $lower_inst $hold_gate]] hold_low hold_low_inst
 lassign [use_spare hold_high NAND2x1 [list A $write B $upper_n] [list $write_inst $upper_inst $hold_gate]] \
     hold_high hold_high_inst
+$hold_high_inst swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
 
 foreach {pin net} [list A2 $hold_low A3 $hold_high] {
     set iterm [$hold_gate findITerm $pin]
