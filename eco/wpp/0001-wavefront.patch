diff -ru a/rtl/bit_fetch.sv b/rtl/bit_fetch.sv
--- a/rtl/bit_fetch.sv
+++ b/rtl/bit_fetch.sv
@@ -30,6 +30,7 @@
   output logic         sub_valid,
   output logic [31:0]  sub_offset,
   output logic [63:0]  sub_tile,
+  output logic [27:0]  sub_start,       // segment bytes ahead of the substream
   input  logic         sub_take,
   input  logic         sub_ended,       // record of a substream's last CTU written
   input  logic         seg_skip,
@@ -442,6 +443,7 @@
       zero_run <= '0;
       sub_valid <= 1'b0;
       seg_bytes <= '0;
+      sub_start <= '0;
     end else begin
       if (skip_segment || discard) begin
         packet_keep <= 1'b0;
@@ -477,6 +479,7 @@
               state <= ParseSubstream;
               if (open_now) begin
                 seg_bytes <= seg_bytes + 28'(word_bytes);
+                sub_start <= seg_bytes;
                 packet_keep <= 1'b1;
               end
             end else if (word_kind == KindPayload && open_now) begin
diff -ru a/rtl/cabac_lane.sv b/rtl/cabac_lane.sv
--- a/rtl/cabac_lane.sv
+++ b/rtl/cabac_lane.sv
@@ -52,6 +52,7 @@
   logic         sub_valid;
   logic [31:0]  sub_offset;
   logic [63:0]  sub_tile;
+  logic [27:0]  sub_start;
   logic         sub_take;
   logic         sub_ended;
   logic         seg_skip;
@@ -121,6 +122,7 @@
     .sub_valid      (sub_valid),
     .sub_offset     (sub_offset),
     .sub_tile       (sub_tile),
+    .sub_start      (sub_start),
     .sub_take       (sub_take),
     .sub_ended      (sub_ended),
     .seg_skip       (seg_skip),
@@ -153,6 +155,7 @@
   logic        next_read1;
   logic [7:0]  next_port0;
   logic [7:0]  next_port1;
+  logic        bank_save;
   logic        bank_restore;
   logic        bank_clear;
   logic [77:0] bank_current;
@@ -205,7 +208,7 @@
     .next_read1  (next_read1),
     .next_port0  (next_port0),
     .next_port1  (next_port1),
-    .bank_save   (1'b0),
+    .bank_save   (bank_save),
     .bank_restore(bank_restore),
     .bank_clear  (bank_clear),
     .bank_current(bank_current),
@@ -262,6 +265,7 @@
     .sub_valid       (sub_valid),
     .sub_offset      (sub_offset),
     .sub_tile        (sub_tile),
+    .sub_start       (sub_start),
     .sub_take        (sub_take),
     .seg_skip        (seg_skip),
     .trail_check     (trail_check),
@@ -310,6 +314,7 @@
     .next_read1      (next_read1),
     .next_port0      (next_port0),
     .next_port1      (next_port1),
+    .bank_save       (bank_save),
     .bank_restore    (bank_restore),
     .bank_clear      (bank_clear),
     .bank_current    (bank_current),
diff -ru a/rtl/rule_checker.sv b/rtl/rule_checker.sv
--- a/rtl/rule_checker.sv
+++ b/rtl/rule_checker.sv
@@ -76,7 +76,6 @@
   logic        cabac_init;
   logic [6:0]  slice_qp;
   logic [2:0]  merge_candidates;
-  logic        wavefront;
   logic [3:0]  refs_l0;
   logic [3:0]  refs_l1;
   logic        dependent;
@@ -108,7 +107,6 @@
   assign cabac_init = desc[82];
   assign slice_qp = desc[89:83];
   assign merge_candidates = desc[93:91];
-  assign wavefront = desc[94];
   assign refs_l0 = desc[99:96];
   assign refs_l1 = desc[103:100];
   assign dependent = desc[104];
@@ -188,7 +186,7 @@
   assign bad_tile = tile_width == 10'd0 || tile_height == 10'd0
                     || right_samples >= {1'b0, width} || bottom_samples >= {1'b0, height};
   assign unsupported = bad_size || bad_range || bad_multiple || bad_blocks || bad_depth
-                       || bad_bit_depth || bad_pcm || bad_slice || bad_tile || wavefront;
+                       || bad_bit_depth || bad_pcm || bad_slice || bad_tile;
 
   // CONTEXT-INITIALIZATION RULES
   logic        resync;            // skipping dependent segments after a violation
diff -ru a/rtl/stream_intake.sv b/rtl/stream_intake.sv
--- a/rtl/stream_intake.sv
+++ b/rtl/stream_intake.sv
@@ -56,7 +56,7 @@
   localparam logic [9:0] StartUsed = 10'd375;  // 512 - 137 free words
   localparam logic [15:0] MaxBytes = 16'd512;
   localparam logic [7:0] TableBeats = 8'd128;
-  localparam logic [31:0] Revision = 32'd0;
+  localparam logic [31:0] Revision = 32'd1;
 
   // INPUT CAPTURE
   // The beat is registered straight from the pins. Its data flops are clocked
diff -ru a/rtl/syntax_sequencer.sv b/rtl/syntax_sequencer.sv
--- a/rtl/syntax_sequencer.sv
+++ b/rtl/syntax_sequencer.sv
@@ -18,6 +18,7 @@
   input  logic         sub_valid,
   input  logic [31:0]  sub_offset,
   input  logic [63:0]  sub_tile,
+  input  logic [27:0]  sub_start,
   output logic         sub_take,
   output logic         seg_skip,
   output logic         trail_check,
@@ -76,6 +77,7 @@
   output logic         next_read1,
   output logic [7:0]   next_port0,
   output logic [7:0]   next_port1,
+  output logic         bank_save,
   output logic         bank_restore,
   output logic         bank_clear,
   input  logic [77:0]  bank_current,
@@ -201,6 +203,7 @@
   logic [6:0]  slice_qp;
   logic        mvd_l1_zero;
   logic [2:0]  merge_candidates;
+  logic        wavefront;
   logic        tiles_enabled;
   logic [3:0]  ref_l0_minus1;
   logic [3:0]  ref_l1_minus1;
@@ -240,6 +243,7 @@
   assign slice_qp = desc[89:83];
   assign mvd_l1_zero = desc[90];
   assign merge_candidates = desc[93:91];
+  assign wavefront = desc[94];
   assign tiles_enabled = desc[95];
   assign ref_l0_minus1 = desc[99:96];
   assign ref_l1_minus1 = desc[103:100];
@@ -466,6 +470,8 @@
   logic        tile_last;
   logic        column_last;
   logic        picture_last;
+  logic        subset_last;       // end_of_subset_one_bit follows the CTU
+  logic        row_next;          // a wavefront row of the same tile follows the substream
   logic [23:0] line_above;
   logic        line_ready;
 
@@ -2605,7 +2611,7 @@
             x.special = SpecSliceEnd;
           end else if (picture_last) begin
             x = violate(x, 4'd7, 34'd0);
-          end else if (tiles_enabled && tile_last) begin
+          end else if (subset_last) begin
             x = bin_start(x, EEndSubset, KindTerminate, 8'd0);
           end else begin
             x = go(x, GoCtuNext);
@@ -2689,7 +2695,8 @@
     MSubWait,
     MSubFetch,
     MViolation,
-    MSkip
+    MSkip,
+    MRowFetch
   } mode_t;
 
   mode_t       mode;
@@ -2710,7 +2717,10 @@
   logic [6:0]  sub_timer;
   logic [3:0]  pending_code;
   logic [33:0] pending_detail;
+  logic        row_sync;          // contexts saved after this row's second CTU
+  logic        save_due;
   logic        init_saved;        // the saved bank bits hold the initialized contexts
+  logic        init_kept;         // they will still hold them when the substream ends
   logic [31:0] seg_position;      // bits consumed in the segment, less the last cycle's
   logic [5:0]  consumed;          // bits consumed in the last cycle
   logic [31:0] position_now;
@@ -2773,7 +2783,7 @@
   // switch waits only for room for the merge and the advance drops the fetch.
   assign above_wanted = follow_up_ok && !follow_same_column;
   assign hold = (record_pending && !rec_ready)
-                || (cur.elem == EEndSlice && (line_late || (!(tiles_enabled && tile_last) && !picture_last
+                || (cur.elem == EEndSlice && (line_late || (!subset_last && !picture_last
                                                             && (above_wanted ? !line_ready : !line_room))))
                 || (cur.elem == EEndSubset && line_late);
 
@@ -2783,7 +2793,7 @@
 
   // A CTU switch only follows end_of_slice_segment_flag equal to 0 inside a tile,
   // so it is decoded from the current element and not from the step.
-  assign ctu_switch = taken && cur.elem == EEndSlice && !bin_early && !picture_last && !(tiles_enabled && tile_last);
+  assign ctu_switch = taken && cur.elem == EEndSlice && !bin_early && !picture_last && !subset_last;
   assign exec = (mode == MRun) && !phase_a && fire;
   assign taken = exec && !overrun;
 
@@ -3150,7 +3160,7 @@
           end
         end
         EEndSlice: begin
-          if (!b && !picture_last && !(tiles_enabled && tile_last)) begin
+          if (!b && !picture_last && !subset_last) begin
             fast_read[value] = read_ctu_next;
           end
         end
@@ -3287,6 +3297,8 @@
       tile_last <= 1'b0;
       column_last <= 1'b0;
       picture_last <= 1'b0;
+      subset_last <= 1'b0;
+      row_next <= 1'b0;
     end else begin
       logic [8:0]  fx;
       logic [8:0]  fy;
@@ -3357,6 +3369,8 @@
       split_after[1] <= next_node(cur.node, cur.level - 2'd1, cur.cols, cur.rows);
       tile_last <= last_column && last_row;
       column_last <= last_column;
+      subset_last <= (tiles_enabled && last_column && last_row) || (wavefront && last_column);
+      row_next <= wavefront && last_column && !last_row;
       picture_last <= {1'b0, cur.ctb_x} == width_ctbs - 10'd1 && {1'b0, cur.ctb_y} == height_ctbs - 10'd1;
     end
   end
@@ -3431,7 +3445,9 @@
       tile_h <= 10'd1;
       tile_addr <= 18'd0;
       bank_base <= 8'd0;
+      row_sync <= 1'b0;
       init_saved <= 1'b0;
+      bank_save <= 1'b0;
       bank_restore <= 1'b0;
       bank_clear <= 1'b0;
       seg_take <= 1'b0;
@@ -3455,6 +3471,7 @@
     end else begin
       seg_take <= 1'b0;
       sub_take <= 1'b0;
+      bank_save <= save_due;
       bank_restore <= 1'b0;
       bank_clear <= 1'b0;
       seg_skip <= 1'b0;
@@ -3557,11 +3574,24 @@
             tile_addr <= first_addr;
             setup_x <= divide_rest[8:0];
             setup_y <= divide_quotient;
-            if (!dependent || segment_address == first_addr) begin
+            if (wavefront && dependent && segment_address != first_addr && {1'b0, divide_rest[8:0]} == tile_x) begin
+              // a row start: the contexts saved after the row above's second CTU, if
+              // this slice decoded it, else initialization
+              if (row_sync) begin
+                bank_restore <= 1'b1;
+              end else begin
+                init_start <= 1'b1;
+                init_bank <= bank_base;
+                bank_clear <= 1'b1;
+                init_saved <= 1'b1;
+              end
+              row_sync <= 1'b0;
+            end else if (!dependent || segment_address == first_addr) begin
               init_start <= 1'b1;
               init_bank <= dependent ? bank_base : 8'd0;
               bank_clear <= 1'b1;
               init_saved <= 1'b1;
+              row_sync <= 1'b0;
               if (!dependent) begin
                 bank_base <= 8'd0;
               end
@@ -3585,9 +3615,12 @@
           cur <= start_step.s;
           primed <= next_read0;
           mode <= MEngine;
-          // The next tile's bank is prepared in the background, unless the
+          // A row that saves no contexts is followed by an initialized row,
+          // whose bank is prepared in the background like a tile's, unless the
           // initialized contexts are still saved then and are restored.
-          if (tiles_enabled && !init_saved) begin
+          if (!init_kept && ((tiles_enabled && !wavefront)
+                             || (wavefront && (tile_w == 10'd1 || ({1'b0, cur.ctb_x} >= tile_x + 10'd2 && !row_sync)
+                                               || (tiles_enabled && {1'b0, cur.ctb_y} == tile_y + tile_h - 10'd1))))) begin
             init_start <= 1'b1;
             init_bank <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
           end
@@ -3747,31 +3780,47 @@
         end
 
         MSubWait: begin
-          if (sub_valid && (!init_busy || init_saved)) begin
+          if (sub_valid && (!init_busy || (init_saved && !(row_next && row_sync)))) begin
             logic [9:0]  nx;
             logic [9:0]  ny;
             logic [17:0] na;
+            logic [8:0]  start_x;
+            logic [8:0]  start_y;
+            logic [17:0] start_addr;
             nx = sub_tile[9:0];
             ny = sub_tile[41:32];
             na = (nx == 10'd0) ? cur.addr + 18'd1 : tile_addr + {8'd0, tile_w};
+            // a wavefront row inside the tile continues from the row above
+            start_x = row_next ? follow_x : nx[8:0];
+            start_y = row_next ? follow_y : ny[8:0];
+            start_addr = row_next ? follow_addr : na;
             sub_take <= 1'b1;
             tile_x <= nx;
             tile_w <= sub_tile[25:16];
             tile_y <= ny;
             tile_h <= sub_tile[57:48];
-            tile_addr <= na;
+            tile_addr <= row_next ? tile_addr : na;
             // A substream that starts from initialized contexts restores them
             // when they are saved, and else takes the bank initialized in the
             // background, whose contexts the clear then saves.
-            if (!init_saved) begin
+            if (!(row_next && row_sync) && !init_saved) begin
               bank_base <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
               init_saved <= 1'b1;
             end
-            bank_restore <= init_saved;
-            bank_clear <= !init_saved;
-            cur <= ctu_fields(cur, nx[8:0], ny[8:0], na, (cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1,
+            bank_restore <= (row_next && row_sync) || init_saved;
+            bank_clear <= !(row_next && row_sync) && !init_saved;
+            row_sync <= 1'b0;
+            cur <= ctu_fields(cur, start_x, start_y, start_addr, (cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1,
                               nx, ny, sub_tile[25:16]);
-            mode <= MSubFetch;
+            // The entry point is checked as the substream is taken, so that the
+            // violation names the substream's first CTU.
+            if ({4'd0, sub_start} != sub_offset) begin
+              mode <= MViolation;
+              pending_code <= 4'd9;
+              pending_detail <= {6'd0, sub_start} - {2'd0, sub_offset};
+            end else begin
+              mode <= row_next ? MRowFetch : MSubFetch;
+            end
           end else if (bits_end && !sub_valid) begin
             // The segment's data ended with no substream to follow. Whole packets
             // are committed to the FIFO, so a substream-start word that has been
@@ -3793,6 +3842,15 @@
           mode <= MStart;
         end
 
+        // A wavefront row start has an above neighbour, whose entries were
+        // prefetched during the last CTU of the row above, as at a row change
+        // inside a substream.
+        MRowFetch: begin
+          if (line_ready) begin
+            mode <= MStart;
+          end
+        end
+
         MViolation: begin
           syntax_violation <= 1'b1;
           violation_code <= pending_code;
@@ -3824,6 +3882,10 @@
           mode <= MIdle;
         end
       endcase
+      if (save_due) begin
+        row_sync <= 1'b1;
+        init_saved <= 1'b0;
+      end
     end
   end
 
@@ -3845,7 +3907,8 @@
   assign line_column = (mode == MInit) ? {1'b0, setup_x} : (mode == MSubFetch) ? {1'b0, cur.ctb_x} : following_column;
   assign line_column_above = mode == MInit || mode == MSubFetch || ((ctu_advance) ? last_column : column_last)
                              || {1'b0, cur.ctb_y} != tile_y;
-  assign above_load = mode == MInit && count_step >= 5'd2 && !init_busy && line_ready;
+  assign above_load = (mode == MInit && count_step >= 5'd2 && !init_busy && line_ready)
+                      || (mode == MRowFetch && line_ready);
   assign line_advance = ctu_advance || above_load || (line_late && line_ready && !line_prefetch);
 
   always_comb begin
@@ -3882,7 +3945,9 @@
         above_depth[j] <= above_now[j][1:0];
         above_skip[j] <= above_now[j][2];
       end
-      if ((ctu_switch) || above_load) begin
+      // In a one-column tile the row start keeps the CTU's own bottom entries,
+      // because the words prefetched during that CTU predate its merge.
+      if ((ctu_switch) || (above_load && !(mode == MRowFetch && tile_w == 10'd1))) begin
         for (int j = 0; j < 8; j++) begin
           logic [2:0] entry;
           entry = (ctu_switch) ? above_source(3'(j)) : line_above[3*j +: 3];
@@ -3934,6 +3999,16 @@
     record_flags[2] = cur.has_pcm;
   end
 
+  // WAVEFRONT SAVE
+  // The contexts are saved when the record of a row's second CTU is made. The
+  // save reaches the bank bits a cycle later, at the latest with the next
+  // CTU's first write.
+  assign save_due = wavefront && record_now && {1'b0, cur.ctb_x} == tile_x + 10'd1;
+
+  // A substream that starts after its row's second CTU, or in a tile one CTB
+  // wide, makes no save.
+  assign init_kept = init_saved && !(wavefront && tile_w != 10'd1 && {1'b0, cur.ctb_x} <= tile_x + 10'd1);
+
   assign ctu_done = record_pending && rec_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
