diff --git a/rtl/ahb_regs.v b/rtl/ahb_regs.v
index 6cd0c04..1e06569 100644
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -22,7 +22,8 @@ module ahb_regs (
   input          cfg_apply,
   input  [31:0]  count_rows,
   input  [31:0]  count_entries,
-  input  [31:0]  count_stalls
+  input  [31:0]  count_stalls,
+  input  [31:0]  count_clips
 );
 
   // Register word addresses (byte address / 4)
@@ -31,6 +32,7 @@ module ahb_regs (
   localparam [5:0] WORD_ROWS = 6'd2;
   localparam [5:0] WORD_ENTRIES = 6'd3;
   localparam [5:0] WORD_STALLS = 6'd4;
+  localparam [5:0] WORD_CLIPS = 6'd5;
 
   localparam [1:0] HTRANS_NONSEQ = 2'b10;
   localparam [1:0] HTRANS_SEQ = 2'b11;
@@ -56,7 +58,8 @@ module ahb_regs (
   wire word_is_status = bus_word == WORD_STATUS;
   wire word_is_map = bus_word[5:3] == 3'b001;
   wire word_is_core_rw = (bus_word == WORD_CTRL) | word_is_map;
-  wire word_is_core_ro = (bus_word == WORD_ROWS) | (bus_word == WORD_ENTRIES) | (bus_word == WORD_STALLS);
+  wire word_is_core_ro = (bus_word == WORD_ROWS) | (bus_word == WORD_ENTRIES) | (bus_word == WORD_STALLS) |
+                         (bus_word == WORD_CLIPS);
   wire word_is_core = word_is_core_rw | word_is_core_ro;
   wire access_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !(word_is_status | word_is_core);
 
@@ -312,6 +315,7 @@ module ahb_regs (
       WORD_ROWS:    read_select = count_rows;
       WORD_ENTRIES: read_select = count_entries;
       WORD_STALLS:  read_select = count_stalls;
+      WORD_CLIPS:   read_select = count_clips;
       6'd8:         read_select = diag_map_q[31:0];
       6'd9:         read_select = diag_map_q[63:32];
       6'd10:        read_select = diag_map_q[95:64];
diff --git a/rtl/pass_control.v b/rtl/pass_control.v
index 325f81c..31a0ef3 100644
--- a/rtl/pass_control.v
+++ b/rtl/pass_control.v
@@ -64,7 +64,9 @@ module pass_control #(
   output        scatter_clock_enable,
   output [31:0] count_rows,
   output [31:0] count_entries,
-  output [31:0] count_stalls
+  output [31:0] count_stalls,
+  input         s8_clipped,
+  output [31:0] count_clips
 );
 
   // Pipe registers by stage, index 1 to 9. Stage K's register feeds stage K+1.
@@ -86,6 +88,8 @@ module pass_control #(
   reg  [31:0] rows;
   reg  [31:0] entries;
   reg  [31:0] stalls;
+  reg  [31:0] clips;
+  wire        clip_write;
 
   wire        second_half;
   wire        start_clear;
@@ -200,22 +204,26 @@ module pass_control #(
   // COUNTERS
   assign forward_done = valid[6] & ~back[6] & last[6] & ((LANES == 16) | half[6]);
   assign back_done = valid[8] & back[8] & last[8] & ((LANES == 16) | half[8]);
+  assign clip_write = valid[8] & back[8] & ((LANES == 16) | half[8]) & s8_clipped;
 
   always @(posedge clk) begin
     if (!core_rst_n) begin
       rows <= 32'd0;
       entries <= 32'd0;
       stalls <= 32'd0;
+      clips <= 32'd0;
     end else begin
       rows <= rows + {31'd0, forward_done} + {31'd0, back_done};
       entries <= entries + {31'd0, issue_entry};
       stalls <= stalls + {31'd0, ent_valid & ~issue};
+      clips <= clips + {31'd0, clip_write};
     end
   end
 
   assign count_rows = rows;
   assign count_entries = entries;
   assign count_stalls = stalls;
+  assign count_clips = clips;
 
   // STAGE OUTPUTS
   assign s1_back = back[1];
diff --git a/rtl/projector.v b/rtl/projector.v
index 87f47fb..2aec229 100644
--- a/rtl/projector.v
+++ b/rtl/projector.v
@@ -62,6 +62,8 @@ module projector #(
   wire [31:0]    count_rows;
   wire [31:0]    count_entries;
   wire [31:0]    count_stalls;
+  wire [31:0]    count_clips;
+  wire           s8_clipped;
 
   // QUEUES AND TILE PORT
   wire           set_free;
@@ -183,7 +185,8 @@ module projector #(
     .cfg_apply         (cfg_apply),
     .count_rows        (count_rows),
     .count_entries     (count_entries),
-    .count_stalls      (count_stalls)
+    .count_stalls      (count_stalls),
+    .count_clips       (count_clips)
   );
 
   // ROW PORT
@@ -273,7 +276,9 @@ module projector #(
     .scatter_clock_enable (scatter_clock_enable),
     .count_rows           (count_rows),
     .count_entries        (count_entries),
-    .count_stalls         (count_stalls)
+    .count_stalls         (count_stalls),
+    .s8_clipped           (s8_clipped),
+    .count_clips          (count_clips)
   );
 
   // CLOCK GATES
@@ -454,7 +459,8 @@ module projector #(
     .correction_raddr (correction_raddr),
     .correction_wen   (correction_wen),
     .correction_waddr (correction_waddr),
-    .correction_wdata (correction_wdata)
+    .correction_wdata (correction_wdata),
+    .s8_clipped       (s8_clipped)
   );
 
   // TILE PORT
diff --git a/rtl/scatter_add.v b/rtl/scatter_add.v
index 08acc41..f41a037 100644
--- a/rtl/scatter_add.v
+++ b/rtl/scatter_add.v
@@ -28,7 +28,8 @@ module scatter_add #(
   output [6:0]           correction_raddr,
   output                 correction_wen,
   output [6:0]           correction_waddr,
-  output [511:0]         correction_wdata
+  output [511:0]         correction_wdata,
+  output                 s8_clipped
 );
 
   // A position updates the banks when it carries a whole back entry.
@@ -50,6 +51,7 @@ module scatter_add #(
   reg          s7_take_s10;
   reg          s7_take_read;
   reg  [511:0] s8_sum;
+  reg  [15:0]  s8_clip;
   reg  [511:0] s9_sum;
   reg  [511:0] s10_sum;
 
@@ -131,6 +133,8 @@ module scatter_add #(
   end
 
   // SATURATING ADD
+  // A slot clips when its sum passes 2^32 - 1; its flag is loaded with the
+  // sum and read with the write that stores it.
   generate
     for (slot = 0; slot < 16; slot = slot + 1) begin : g_add
       wire [31:0] operand;
@@ -144,6 +148,7 @@ module scatter_add #(
 
       always @(posedge clk) begin
         s8_sum[32*slot+31:32*slot] <= total[32] ? 32'hffffffff : total[31:0];
+        s8_clip[slot] <= total[32];
       end
     end
   endgenerate
@@ -160,5 +165,6 @@ module scatter_add #(
   assign correction_wen = s8_update;
   assign correction_waddr = s8_word;
   assign correction_wdata = s8_sum;
+  assign s8_clipped = |s8_clip;
 
 endmodule
