diff --git a/model/projector_model.sv b/model/projector_model.sv
index 46be4c9..164fe9b 100644
--- a/model/projector_model.sv
+++ b/model/projector_model.sv
@@ -174,6 +174,7 @@ package projector_model_pkg;
     bit          correction_known [8][128];
     bit [127:0]  diag_map;
     bit [127:0]  mid_map;
+    int          clips;             // correction writes that saturated a slot
     int          unknown_reads;
 
     function new();
@@ -183,8 +184,14 @@ package projector_model_pkg;
     function void power_up();
       foreach (image_known[b, w]) image_known[b][w] = 0;
       foreach (correction_known[c, w]) correction_known[c][w] = 0;
+      core_reset();
+    endfunction
+
+    // rst_n clears the maps and the clip count and leaves the banks
+    function void core_reset();
       diag_map = '0;
       mid_map = '0;
+      clips = 0;
     endfunction
 
     function void geometric_maps();
@@ -262,6 +269,7 @@ package projector_model_pkg;
     function void back(row_t row, logic [15:0] ratios [16]);
       foreach (row.index[i]) begin
         int word = row.index[i] >> 4;
+        bit clipped = 0;
         logic [31:0] product [16];
         foreach (product[t]) product[t] = '0;
         for (int g = 0; g < 16; g++)
@@ -275,7 +283,9 @@ package projector_model_pkg;
             if (aliased(t, s, diag_map[word], mid_map[word])) add += product[s];
           total = {1'b0, correction[bank][word][32 * (t & 1) +: 32]} + {1'b0, add};
           correction[bank][word][32 * (t & 1) +: 32] = total[32] ? ACC_MAX : total[31:0];
+          clipped |= total[32];
         end
+        clips += int'(clipped);
       end
     endfunction
 
diff --git a/tb/projector_tb.sv b/tb/projector_tb.sv
index 4ad5133..0f2103a 100644
--- a/tb/projector_tb.sv
+++ b/tb/projector_tb.sv
@@ -9,6 +9,7 @@ module projector_tb;
   localparam logic [7:0] ROWS = 8'h08;
   localparam logic [7:0] ENTRIES = 8'h0C;
   localparam logic [7:0] STALLS = 8'h10;
+  localparam logic [7:0] CLIPS = 8'h14;
   localparam logic [7:0] DIAG_MAP0 = 8'h20;
   localparam logic [7:0] MID_MAP0 = 8'h30;
 
@@ -307,6 +308,7 @@ module projector_tb;
     logic [31:0] rdata;
     logic error;
     logic aborted;
+    logic [15:0] waits;         // data-phase cycles with hreadyout low
   } ahb_result_t;
 
   ahb_op_t ahb_ops[$];
@@ -315,13 +317,14 @@ module projector_tb;
   int ahb_data = -1;
   bit ahb_error_first = 0;
   bit ahb_started = 0;
+  int ahb_waits = 0;
 
   always @(negedge hclk) begin : ahb_master
     bit ready;
     if (!ahb_hresetn) begin
       if (ahb_reset_edges >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
         fail($sformatf("hreadyout %b hresp %b during AHB-Lite reset", ahb_hreadyout, ahb_hresp));
-      while (ahb_results.size() < ahb_ops.size()) ahb_results.push_back('{rdata: '0, error: 0, aborted: 1});
+      while (ahb_results.size() < ahb_ops.size()) ahb_results.push_back('{rdata: '0, error: 0, aborted: 1, waits: 0});
       ahb_data = -1;
       ahb_error_first = 0;
       ahb_hsel = 0;
@@ -345,9 +348,9 @@ module projector_tb;
       if (ahb_data >= 0) begin
         ahb_hwdata = ahb_ops[ahb_data].wdata;
         if (ready) begin
-          ahb_results.push_back('{rdata: ahb_hrdata, error: ahb_hresp, aborted: 0});
+          ahb_results.push_back('{rdata: ahb_hrdata, error: ahb_hresp, aborted: 0, waits: 16'(ahb_waits)});
           ahb_data = -1;
-        end
+        end else ahb_waits++;
       end
 
       // address phase
@@ -358,8 +361,10 @@ module projector_tb;
         ahb_hwrite = ahb_ops[ahb_next].write;
         ahb_hsize = ahb_ops[ahb_next].size;
         if (ready) begin
-          if (ahb_ops[ahb_next].sel) ahb_data = ahb_next;
-          else ahb_results.push_back('{rdata: '0, error: 0, aborted: 0});
+          if (ahb_ops[ahb_next].sel) begin
+            ahb_data = ahb_next;
+            ahb_waits = 0;
+          end else ahb_results.push_back('{rdata: '0, error: 0, aborted: 0, waits: 0});
           ahb_next++;
         end
       end else begin
@@ -407,6 +412,7 @@ module projector_tb;
       CTRL: return {31'h0, ctrl_enable};
       ROWS: return rows_expected;
       ENTRIES: return entries_expected;
+      CLIPS: return model.clips;
       default:
         if (addr >= DIAG_MAP0 && addr < DIAG_MAP0 + 16) return model.diag_map[32 * addr[3:2] +: 32];
         else if (addr >= MID_MAP0 && addr < MID_MAP0 + 16) return model.mid_map[32 * addr[3:2] +: 32];
@@ -480,17 +486,40 @@ module projector_tb;
     wait_status_clear(1);
   endtask
 
-  // The host rule for the tile: back rows give no response, so ROWS is polled.
-  // ROWS moves while it is read, but every read must lie between the last one and the rows sent.
+  // CLIPS moves while it is read, as ROWS does. A read must lie between the last one since the
+  // core reset and the clipped writes of the rows sent, and equal the latter once every row
+  // has counted.
+  int clips_seen = 0;
+
+  function automatic void judge_clips(logic [31:0] clips, bit settled);
+    if ($isunknown(clips) || clips < clips_seen || clips > model.clips || (settled && clips != model.clips))
+      fail($sformatf("CLIPS read %0d after %0d with %0d clipped writes sent%s", clips, clips_seen, model.clips,
+                     settled ? ", all rows counted" : ""));
+    else clips_seen = clips;
+  endfunction
+
+  task automatic check_clips(bit settled = 1);
+    logic [31:0] clips;
+    reg_read(CLIPS, clips);
+    judge_clips(clips, settled);
+  endtask
+
+  // The host rule for the tile: back rows give no response, so ROWS is polled, and CLIPS is
+  // read with it. ROWS moves while it is read, but every read must lie between the last one
+  // and the rows sent.
   task automatic wait_rows();
     logic [31:0] rows;
     logic [31:0] previous = 0;
     for (int tries = 0; tries < 400; tries++) begin
       reg_read(ROWS, rows);
-      if (rows === rows_expected) return;
+      if (rows === rows_expected) begin
+        check_clips();
+        return;
+      end
       if (rows < previous || rows > rows_expected)
         fail($sformatf("ROWS read %0d after %0d with %0d rows sent", rows, previous, rows_expected));
       previous = rows;
+      check_clips(0);
     end
     fail($sformatf("ROWS never reached %0d (seen %0d)", rows_expected, rows));
   endtask
@@ -641,8 +670,8 @@ module projector_tb;
     if (release_after_hclk) @(posedge hclk) #0.1;
     rst_n = 1;
     ctrl_enable = 0;
-    model.diag_map = '0;
-    model.mid_map = '0;
+    model.core_reset();
+    clips_seen = 0;
     rows_expected = 0;
     entries_expected = 0;
   endtask
@@ -667,6 +696,7 @@ module projector_tb;
     reg_check(ROWS);
     reg_check(ENTRIES);
     check_zero(STALLS);
+    reg_check(CLIPS);
   endtask
 
   // Geometric maps, enable, and a random image and corrections.
@@ -793,6 +823,7 @@ module projector_tb;
     wait_ports();
     reg_check(ROWS);
     reg_check(ENTRIES);
+    reg_check(CLIPS);
   endtask
 
   // RESETS
@@ -827,6 +858,7 @@ module projector_tb;
         reg_read(CTRL, data, 1);
         reg_write(DIAG_MAP0, 32'hFFFF_FFFF, 1);
         reg_read(ROWS, data, 1);
+        reg_read(CLIPS, data, 1);
         reg_read(DIAG_MAP0 + 8'h4, data, 1);
       end
     join
@@ -843,6 +875,7 @@ module projector_tb;
     reg_check(CTRL);
     reg_check(ROWS);
     reg_check(ENTRIES);
+    reg_check(CLIPS);
     check_maps_and_control();
 
     // the held back row runs once the host restores the maps and enable
@@ -936,7 +969,7 @@ module projector_tb;
 
   // A forward row is left open by holding its later beats, so a map write waits for the
   // row to end, and the core reset then lands while the access under test waits.
-  task automatic reset_during_access(int kind);
+  task automatic reset_during_access(int kind, logic [7:0] counter = ROWS);
     logic [31:0] status;
     logic [31:0] value = 32'h00A5_0000 | 32'(kind);
     ahb_result_t results[$];
@@ -952,8 +985,8 @@ module projector_tb;
 
     case (kind)
       0: ops = '{ahb_op(1, DIAG_MAP0, value), ahb_op(1, MID_MAP0, value)};
-      1: ops = '{ahb_op(1, DIAG_MAP0, value), ahb_op(0, ROWS)};
-      default: ops = '{ahb_op(0, ROWS)};
+      1: ops = '{ahb_op(1, DIAG_MAP0, value), ahb_op(0, counter)};
+      default: ops = '{ahb_op(0, counter)};
     endcase
     ahb_start(ops);
     if (kind < 2) begin
@@ -981,6 +1014,7 @@ module projector_tb;
     if (status !== 32'h0) fail($sformatf("access case %0d: STATUS %h after the core reset", kind, status));
     check_maps_and_control();
     reg_check(ROWS);
+    reg_check(CLIPS);
     restore_after_reset();
   endtask
 
@@ -1148,8 +1182,8 @@ module projector_tb;
 
   task automatic test_limits();
     int saturated_words[4] = '{0, 2, 28, 29};
-    logic [7:0] unmapped[7] = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h44, 8'h80, 8'hFC};
-    logic [7:0] read_only[4] = '{STATUS, ROWS, ENTRIES, STALLS};
+    logic [7:0] unmapped[6] = '{8'h18, 8'h1C, 8'h40, 8'h44, 8'h80, 8'hFC};
+    logic [7:0] read_only[5] = '{STATUS, ROWS, ENTRIES, STALLS, CLIPS};
     logic [15:0] ratios [16];
     logic [31:0] data;
     ahb_result_t results[$];
@@ -1353,6 +1387,7 @@ module projector_tb;
     if (results[1].rdata !== 32'h1) fail("a write without hsel changed CTRL");
     reg_check(ROWS);
     reg_check(ENTRIES);
+    reg_check(CLIPS);
     check_maps_and_control();
     reg_write(CTRL, 0);
     random_ratios(ratios);
@@ -1550,6 +1585,7 @@ module projector_tb;
     reg_check(ROWS);
     reg_check(ENTRIES);
     check_zero(STALLS);
+    check_zero(CLIPS);
     reg_write(CTRL, 1);
     wait_applied();
     for (int pass = 0; pass < 2; pass++) begin
@@ -1597,6 +1633,334 @@ module projector_tb;
     check_maps_and_control();
   endtask
 
+  // CLIPPED WRITES
+
+  function automatic void flat_ratios(ref logic [15:0] ratios [16], input logic [15:0] value);
+    foreach (ratios[g]) ratios[g] = value;
+  endfunction
+
+  function automatic void fill_word(int word, logic [31:0] value);
+    for (int r = 0; r < 4; r++) tile_write(10'h200 | 10'(r << 7 | word), {4{value}});
+  endfunction
+
+  // a back row of the given weights on one word, each entry on its own slot
+  function automatic row_t word_row(int word, int weights[$], bit [15:0] mask = 0);
+    row_t row = new();
+    row.back = 1;
+    row.mask = mask;
+    foreach (weights[i]) row.add(word * 16 + (5 * i + 3) % 16, weights[i]);
+    return row;
+  endfunction
+
+  // directed count against the model, then the design at the drain
+  task automatic settle_clips(int start, int added, string name);
+    if (model.clips - start != added)
+      fail($sformatf("%s: the model counts %0d clipped writes, expected %0d", name, model.clips - start, added));
+    wait_quiet();
+  endtask
+
+  task automatic test_clips();
+    localparam logic [15:0] RATIO = 16'd1000;
+    localparam logic [31:0] HEADROOM = 32'd150 * RATIO;
+    int saturated[4] = '{44, 45, 0, 2};
+    logic [7:0] refused[5] = '{8'h15, 8'h16, 8'h17, 8'h18, 8'h1C};
+    int reset_delays[6] = '{6, 10, 12, 14, 16, 40};
+    logic [15:0] ratios [16];
+    logic [15:0] zeros [16];
+    logic [31:0] data;
+    ahb_result_t results[$];
+    int start;
+    int header;
+
+    bring_up();
+    flat_ratios(ratios, RATIO);
+    flat_ratios(zeros, 0);
+
+    // bus answers outside core reset
+    ahb_run('{ahb_op(0, CLIPS), ahb_op(1, CLIPS, 32'hFFFF_FFFF), ahb_op(0, STATUS), ahb_op(0, CLIPS)}, results);
+    if (results[0].error !== 1'b0 || results[0].rdata !== 32'h0 || results[0].waits == 0)
+      fail($sformatf("CLIPS read: response %b, data %h, %0d wait states", results[0].error, results[0].rdata, results[0].waits));
+    if (results[1].error !== 1'b0 || results[1].waits != 0)
+      fail($sformatf("CLIPS write: response %b, %0d wait states", results[1].error, results[1].waits));
+    if (results[2].rdata !== 32'h0) fail($sformatf("STATUS %h after a CLIPS write", results[2].rdata));
+    if (results[3].rdata !== 32'h0) fail($sformatf("CLIPS %h after a write to it", results[3].rdata));
+    foreach (results[i]) if (results[i].aborted) fail("CLIPS access abandoned");
+    foreach (refused[i]) begin
+      reg_read(refused[i], data, 1);
+      reg_write(refused[i], 32'h0000_0001, 1);
+    end
+    ahb_run('{ahb_op(0, CLIPS, 0, 3'b001), ahb_op(1, CLIPS, 0, 3'b011)}, results);
+    foreach (results[i]) if (results[i].error !== 1'b1) fail($sformatf("CLIPS transfer %0d of the wrong size not answered with ERROR", i));
+    check_maps_and_control();
+    reg_check(ROWS);
+
+    // tile writes, drains and forward rows
+    start = model.clips;
+    foreach (saturated[w]) fill_word(saturated[w], 32'hFFFF_FFFF);
+    wait_ports();
+    for (int i = 0; i < 8; i++) void'(send_row(random_row(0, 12, '{44, 45, 0, 2}), no_ratios));
+    wait_quiet();
+    drain_words('{44, 0});
+    foreach (saturated[w]) fill_word(saturated[w], 32'hFFFF_FFFF);
+    wait_ports();
+    settle_clips(start, 0, "tile writes, drains and forward rows");
+
+    // zero addends on saturated words
+    start = model.clips;
+    void'(send_row(word_row(44, '{0, 0, 0, 0}), ratios));
+    void'(send_row(word_row(45, '{200, 17, 255}, 16'hFFFF), ratios));
+    void'(send_row(word_row(0, '{255, 255}), zeros));
+    void'(send_row(word_row(2, '{1, 0, 0}, 16'hFFFF), ratios));
+    settle_clips(start, 0, "zero addends");
+
+    // one count per write, however many slots clip
+    start = model.clips;
+    void'(send_row(word_row(44, '{1}, 16'hFFFE), ratios));
+    void'(send_row(word_row(45, '{255}), ratios));
+    void'(send_row(word_row(0, '{9}), ratios));
+    void'(send_row(word_row(2, '{3}, 16'h7FFF), ratios));
+    settle_clips(start, 4, "single writes");
+
+    // Forward rows pass stage 9 with the flags of the last clipped write still set.
+    start = model.clips;
+    void'(send_row(word_row(45, '{4}), ratios));
+    for (int i = 0; i < 4; i++) void'(send_row(random_row(0, 12, '{44, 45, 0, 2}), no_ratios));
+    settle_clips(start, 1, "forward rows after a clipped write");
+
+    // sum ending at exactly 2^32 - 1
+    fill_word(46, 32'hFFFF_FFFF - 32'd77 * RATIO);
+    wait_ports();
+    start = model.clips;
+    void'(send_row(single_row(1, 46 * 16 + 6, 77, 16'hFFFE), ratios));
+    settle_clips(start, 0, "sum at 2^32 - 1");
+    void'(send_row(single_row(1, 46 * 16 + 6, 1, 16'hFFFE), ratios));
+    settle_clips(start, 1, "add to 2^32 - 1");
+
+    // Two entries of one word clip only together, so the second clips on the forwarded sum
+    // at distances 1 to 3 and on the bank's value beyond.
+    for (int distance = 1; distance <= 5; distance++) begin
+      row_t row = new();
+      fill_word(40, 32'hFFFF_FFFF - HEADROOM);
+      wait_ports();
+      row.back = 1;
+      row.mask = 0;
+      row.add(40 * 16 + 1, 100);
+      for (int i = 1; i < distance; i++) row.add(43 * 16 + i, 3);
+      row.add(40 * 16 + 12, 100);
+      start = model.clips;
+      void'(send_row(row, ratios));
+      settle_clips(start, 1, $sformatf("forward at distance %0d", distance));
+    end
+
+    // back to back on one word, with a zero addend to the forwarded 2^32 - 1
+    fill_word(40, 32'hFFFF_FFFF - HEADROOM);
+    wait_ports();
+    start = model.clips;
+    void'(send_row(word_row(40, '{100, 100, 0, 1}), ratios));
+    settle_clips(start, 2, "back-to-back entries");
+
+    // Across a row boundary, the first entry of a row on the last one's word. The rows are
+    // held until their ratio sets are in, so that the second row issues without a gap.
+    fill_word(40, 32'hFFFF_FFFF - HEADROOM);
+    wait_ports();
+    start = model.clips;
+    row_hold = 1;
+    begin
+      row_t first = word_row(43, '{5, 5, 100});
+      row_t second = word_row(40, '{100, 2});
+      first.index[2] = 40 * 16 + 7;
+      void'(send_row(first, ratios));
+      void'(send_row(second, ratios));
+    end
+    while (ratio_queue.size()) @(negedge clk);
+    row_hold = 0;
+    settle_clips(start, 2, "forward across rows");
+
+    // random rows near saturation, geometric then odd maps
+    for (int pass = 0; pass < 2; pass++) begin
+      int near[5] = '{40, 41, 46, 9, 30};
+      start = model.clips;
+      foreach (near[w])
+        for (int r = 0; r < 4; r++)
+          tile_write(10'h200 | 10'(r << 7 | near[w]), {$urandom, $urandom, $urandom, $urandom} | {4{32'hFF00_0000}});
+      wait_ports();
+      for (int i = 0; i < 24; i++) begin
+        random_ratios(ratios);
+        void'(send_row(random_row(1, $urandom_range(1, 12), '{40, 41, 46, 9, 30}, $urandom_range(1) ? 16'($urandom) : 16'h0), ratios));
+      end
+      wait_quiet();
+      if (model.clips == start) fail("no random row clipped");
+      drain_words('{40, 41, 46, 9, 30});
+      wait_ports();
+      reg_write(DIAG_MAP0, model.diag_map[31:0] ^ 32'h4000_0200);
+      reg_write(MID_MAP0 + 8'h4, model.mid_map[63:32] | 32'h0000_0200);
+      wait_applied();
+    end
+    model.geometric_maps();
+    write_maps();
+    wait_applied();
+    flat_ratios(ratios, RATIO);
+
+    // A read answered in the cycle of a clipped write holds the count without that write. The
+    // bench cannot see that cycle, so a one-entry clipping row is moved past a read at a fixed
+    // hclk edge one clk cycle at a time. Every read must hold the count before or after the
+    // write, and moving the row later can only move the outcome to the earlier count.
+    begin
+      int after_last = -1;
+      int before_first = -1;
+      for (int offset = 0; offset < 40; offset++) begin
+        logic [31:0] count = model.clips;
+        @(negedge hclk);
+        fork
+          begin
+            wait_cycles(offset);
+            void'(send_row(word_row(44, '{50}), ratios));
+          end
+          begin
+            repeat (8) @(negedge hclk);
+            ahb_run('{ahb_op(0, CLIPS)}, results);
+          end
+        join
+        if (results[0].error !== 1'b0 || (results[0].rdata !== count && results[0].rdata !== count + 1))
+          fail($sformatf("CLIPS read at row offset %0d: %h with %0d clipped writes before the row", offset, results[0].rdata, count));
+        else if (results[0].rdata === count) begin
+          if (before_first < 0) before_first = offset;
+        end else begin
+          after_last = offset;
+          if (before_first >= 0) fail($sformatf("CLIPS read at row offset %0d holds a write that offset %0d did not", offset, before_first));
+        end
+        clips_seen = results[0].rdata;
+        wait_quiet();
+      end
+      if (after_last < 0 || before_first < 0) fail("the CLIPS read never met the clipped write");
+      else $display("clips: the read holds the write up to row offset %0d and not from %0d", after_last, before_first);
+    end
+
+    // a clipped write in every cycle, read back to back
+    begin
+      row_t row = random_row(1, 200, '{44, 45, 0, 2});
+      int midway = 0;
+      start = model.clips;
+      foreach (row.weight[i]) if (row.weight[i] == 0) row.weight[i] = 1;
+      header = send_row(row, ratios);
+      while (!row_accept_cycle.exists(header)) @(negedge clk);
+      repeat (12) begin
+        check_clips(0);
+        if (clips_seen > start && clips_seen < model.clips) midway++;
+      end
+      if (midway == 0) fail("no CLIPS read fell inside a stream of clipped writes");
+      settle_clips(start, 200, "stream of clipped writes");
+    end
+
+    // CLIPS write and read behind a map write held by an open row
+    begin
+      row_t open_row = random_row(0, 60, '{7, 47, 67});
+      header = send_row(open_row, no_ratios);
+      while (row_serial < header + 3) @(negedge clk);
+      row_hold = 1;
+      wait_cycles(30);
+      reg_write(DIAG_MAP0 + 8'h4, model.diag_map[63:32]);
+      fork
+        ahb_run('{ahb_op(1, CLIPS, 32'h0), ahb_op(0, STATUS), ahb_op(0, CLIPS)}, results);
+        begin
+          wait_cycles(60);
+          row_hold = 0;
+        end
+      join
+      if (results[0].error !== 1'b0 || results[0].waits != 0) fail("CLIPS write behind a held map write did not answer at once");
+      if (results[1].rdata !== 32'h2) fail($sformatf("STATUS %h while a map write waits for an open row", results[1].rdata));
+      if (results[2].error !== 1'b0 || results[2].waits < 10) fail("CLIPS read did not wait for the held map write");
+      judge_clips(results[2].rdata, 1);
+      wait_quiet();
+    end
+
+    // AHB-Lite reset while a CLIPS read waits
+    for (int delay = 0; delay < 6; delay++) begin
+      ahb_start('{ahb_op(0, CLIPS)});
+      while (ahb_next == 0) @(negedge hclk);
+      repeat (delay + 1) @(posedge hclk);
+      #0.1 ahb_hresetn = 0;
+      repeat (3) @(posedge hclk);
+      ahb_finish(results);
+      #0.1 ahb_hresetn = 1;
+      if (!results[0].aborted) judge_clips(results[0].rdata, 1);
+      ahb_run('{ahb_op(0, CLIPS), ahb_op(0, MID_MAP0)}, results);
+      if (results[0].aborted || results[0].error !== 1'b0) fail("CLIPS read in the first cycle after an AHB-Lite reset failed");
+      else judge_clips(results[0].rdata, 1);
+      if (results[1].rdata !== register_value(MID_MAP0))
+        fail($sformatf("MID_MAP0 read behind CLIPS after an AHB-Lite reset: %h", results[1].rdata));
+    end
+
+    // AHB-Lite reset during clipped writes
+    begin
+      row_t row = random_row(1, 120, '{44, 45});
+      foreach (row.weight[i]) if (row.weight[i] == 0) row.weight[i] = 1;
+      start = model.clips;
+      header = send_row(row, ratios);
+      while (!row_accept_cycle.exists(header)) @(negedge clk);
+      ahb_start('{ahb_op(0, CLIPS)});
+      repeat (2) @(posedge hclk);
+      #0.1 ahb_hresetn = 0;
+      repeat (4) @(posedge hclk);
+      ahb_finish(results);
+      #0.1 ahb_hresetn = 1;
+      ahb_run('{ahb_op(0, CLIPS)}, results);
+      if (results[0].aborted || results[0].error !== 1'b0) fail("CLIPS read after an AHB-Lite reset in traffic failed");
+      else judge_clips(results[0].rdata, 0);
+      settle_clips(start, 120, "clipped writes through an AHB-Lite reset");
+    end
+
+    // rst_n while a CLIPS read waits
+    reset_during_access(1, CLIPS);
+    reset_during_access(2, CLIPS);
+
+    // rst_n with clipped writes in the scatter-add stages
+    foreach (reset_delays[k]) begin
+      row_t row = random_row(1, 64, '{44, 45});
+      foreach (row.weight[i]) if (row.weight[i] == 0) row.weight[i] = 1;
+      fill_word(44, 32'hFFFF_FFFF);
+      fill_word(45, 32'hFFFF_FFFF);
+      wait_ports();
+      start = model.clips;
+      void'(send_row(word_row(45, '{1}), ratios));
+      settle_clips(start, 1, "clipped write before a core reset");
+      header = send_row(row, ratios, 0);
+      model.forget_words(row);
+      while (!row_accept_cycle.exists(header)) @(negedge clk);
+      wait_cycles(reset_delays[k]);
+      fork
+        core_reset(20);
+        begin
+          wait_cycles(8);
+          reg_read(CLIPS, data, 1);
+          reg_write(CLIPS, 32'h0000_0001, 1);
+          reg_read(8'h18, data, 1);
+        end
+      join
+      wait_core_running();
+      check_zero(CLIPS);
+      reg_check(ROWS);
+      restore_after_reset();
+    end
+
+    // A CLIPS read in the first hclk cycle after rst_n ends with ERROR, because STATUS still
+    // shows the core in reset in that cycle.
+    for (int kind = 0; kind < 2; kind++) begin
+      core_reset(16, 1);
+      reg_read(kind ? CLIPS : STATUS, data, kind);
+      if (kind == 0 && data[0] !== 1'b1) fail("STATUS.core_in_reset clear in the first hclk cycle after rst_n");
+      wait_core_running();
+      check_clips();
+    end
+    restore_after_reset();
+    fill_word(44, 32'hFFFF_FFFF);
+    wait_ports();
+    void'(send_row(word_row(44, '{7, 7}), ratios));
+    settle_clips(0, 2, "clipped writes after the last core reset");
+    drain_all();
+    wait_ports();
+  endtask
+
   // RUN
 
   initial begin
@@ -1610,6 +1974,7 @@ module projector_tb;
       "limits": test_limits();
       "review": test_review();
       "random": test_random();
+      "clips": test_clips();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_ports();
