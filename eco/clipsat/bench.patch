--- a/model/projector_model.sv
+++ b/model/projector_model.sv
@@ -5,6 +5,7 @@
   localparam int WORDS = 112;          // words 112 to 127 hold no voxel
   localparam int SLOTS = 2048;
   localparam logic [31:0] ACC_MAX = 32'hFFFF_FFFF;
+  localparam logic [31:0] CLIPS_MAX = 32'hFFFF_FFFF;
 
   // GEOMETRY
   // In-plane coordinates are doubled (x2 = 2x), so every voxel centre is an odd integer.
@@ -165,6 +166,12 @@
     end
   endfunction
 
+  // From release 2.1 the count of clipped writes stops at 2^32 - 1 instead of wrapping.
+  function automatic logic [31:0] clips_after(logic [31:0] count, int unsigned writes);
+    logic [32:0] total = {1'b0, count} + 33'(writes);
+    return total > {1'b0, CLIPS_MAX} ? CLIPS_MAX : total[31:0];
+  endfunction
+
   // BLOCK STATE
 
   class projector_model;
@@ -174,7 +181,7 @@
     bit          correction_known [8][128];
     bit [127:0]  diag_map;
     bit [127:0]  mid_map;
-    int          clips;             // correction writes that saturated a slot
+    bit [31:0]   clips;             // correction writes that saturated a slot
     int          unknown_reads;
 
     function new();
@@ -285,7 +292,7 @@
           correction[bank][word][32 * (t & 1) +: 32] = total[32] ? ACC_MAX : total[31:0];
           clipped |= total[32];
         end
-        clips += int'(clipped);
+        if (clipped) clips = clips_after(clips, 1);
       end
     endfunction
 
--- a/tb/projector_tb.sv
+++ b/tb/projector_tb.sv
@@ -489,7 +489,7 @@
   // CLIPS moves while it is read, as ROWS does. A read must lie between the last one since the
   // core reset and the clipped writes of the rows sent, and equal the latter once every row
   // has counted.
-  int clips_seen = 0;
+  bit [31:0] clips_seen = 0;
 
   function automatic void judge_clips(logic [31:0] clips, bit settled);
     if ($isunknown(clips) || clips < clips_seen || clips > model.clips || (settled && clips != model.clips))
@@ -1653,9 +1653,10 @@
   endfunction
 
   // directed count against the model, then the design at the drain
-  task automatic settle_clips(int start, int added, string name);
-    if (model.clips - start != added)
-      fail($sformatf("%s: the model counts %0d clipped writes, expected %0d", name, model.clips - start, added));
+  task automatic settle_clips(logic [31:0] start, int added, string name);
+    if (model.clips !== clips_after(start, added))
+      fail($sformatf("%s: the model counts from %0d to %0d, expected %0d", name, start, model.clips,
+                     clips_after(start, added)));
     wait_quiet();
   endtask
 
@@ -1669,7 +1670,7 @@
     logic [15:0] zeros [16];
     logic [31:0] data;
     ahb_result_t results[$];
-    int start;
+    logic [31:0] start;
     int header;
 
     bring_up();
@@ -1821,7 +1822,7 @@
             ahb_run('{ahb_op(0, CLIPS)}, results);
           end
         join
-        if (results[0].error !== 1'b0 || (results[0].rdata !== count && results[0].rdata !== count + 1))
+        if (results[0].error !== 1'b0 || (results[0].rdata !== count && results[0].rdata !== clips_after(count, 1)))
           fail($sformatf("CLIPS read at row offset %0d: %h with %0d clipped writes before the row", offset, results[0].rdata, count));
         else if (results[0].rdata === count) begin
           if (before_first < 0) before_first = offset;
