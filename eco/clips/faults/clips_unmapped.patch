deliberate test bug
The bus decode still treats 0x14 as unmapped, so every access to CLIPS ends with ERROR.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -58,8 +58,7 @@
   wire word_is_status = bus_word == WORD_STATUS;
   wire word_is_map = bus_word[5:3] == 3'b001;
   wire word_is_core_rw = (bus_word == WORD_CTRL) | word_is_map;
-  wire word_is_core_ro = (bus_word == WORD_ROWS) | (bus_word == WORD_ENTRIES) | (bus_word == WORD_STALLS) |
-                         (bus_word == WORD_CLIPS);
+  wire word_is_core_ro = (bus_word == WORD_ROWS) | (bus_word == WORD_ENTRIES) | (bus_word == WORD_STALLS);
   wire word_is_core = word_is_core_rw | word_is_core_ro;
   wire access_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !(word_is_status | word_is_core);
 
