diff -ru a/rtl/arith_decoder.sv b/rtl/arith_decoder.sv
--- a/rtl/arith_decoder.sv
+++ b/rtl/arith_decoder.sv
@@ -27,6 +27,12 @@
   input  logic [7:0]  next_addr1,
   input  logic        next_read0,
   input  logic        next_read1,
+  input  logic [7:0]  next_port0,       // next_addr0 in the bank that holds the word
+  input  logic [7:0]  next_port1,
+  input  logic        bank_save,
+  input  logic        bank_restore,
+  input  logic        bank_clear,
+  output logic [77:0] bank_current,
   input  logic        init_write,
   input  logic [7:0]  init_waddr,
   input  logic [15:0] init_wdata,
@@ -524,9 +530,38 @@
   assign binary_op = (op == OpRegular) || (op == OpBypass) || (op == OpTerminate);
   assign take_one = binary_op && bin;
   assign a_read = fire && (take_one ? next_read1 : next_read0);
-  assign a_addr = take_one ? next_addr1 : next_addr0;
+  assign a_addr = take_one ? next_port1 : next_port0;
+
+  // BANK BITS
+  // A word's current value is in the active bank (bit clear) or in the save
+  // bank at 156 (bit set). A save copies the current bits, and every update
+  // goes to the bank that does not hold the saved value, so that a restore
+  // only copies the bits back. A clear, which comes with an initialization,
+  // saves the active bank, so that a restore gives initialized contexts until
+  // the next save. Addresses from the sequencer are in the active bank.
+  logic [77:0]  current_bits;
+  logic [77:0]  saved_bits;
+  logic [127:0] current_at;
+  logic [127:0] saved_at;
+  logic [6:0]   write_index;
+  logic         write_bank;
+  logic         write_moves;
+  logic [7:0]   write_port;
+
+  assign bank_current = current_bits;
+  assign current_at = {50'd0, current_bits};
+  assign saved_at = {50'd0, saved_bits};
+  assign write_index = 7'((read_addr_q >= 8'd78) ? read_addr_q - 8'd78 : read_addr_q);
+
+  // A save in this cycle already protects the current location.
+  assign write_bank = bank_save ? !current_at[write_index] : !saved_at[write_index];
+  assign write_moves = write_bank != current_at[write_index];
+  assign write_port = write_bank ? 8'd156 + {1'b0, write_index} : read_addr_q;
 
   // CONTEXT WRITE
+  // The first update after a save or restore moves the word, so it writes
+  // both halves. Later updates write their own half only, because a bin that
+  // issued no read works on a held word whose other half can be stale.
   logic        regular_fire;
   logic [15:0] word_next;
 
@@ -534,9 +569,32 @@
   assign word_next = ctx_half ? {1'b0, context_next, word[7:0]} : {word[15:8], 1'b0, context_next};
   assign init_accept = !regular_fire;
   assign b_write = regular_fire || init_write;
-  assign b_addr = regular_fire ? read_addr_q : init_waddr;
+  assign b_addr = regular_fire ? write_port : init_waddr;
   assign b_wdata = regular_fire ? word_next : init_wdata;
-  assign b_mask = regular_fire ? (ctx_half ? 16'h7f00 : 16'h007f) : 16'hffff;
+  assign b_mask = (!regular_fire || write_moves) ? 16'hffff : (ctx_half ? 16'h7f00 : 16'h007f);
+
+  // Restore and clear come in cycles without a bin. A save can meet the
+  // first write of the next CTU, which write_bank allows for.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      current_bits <= '0;
+      saved_bits <= '1;
+    end else begin
+      if (bank_clear) begin
+        current_bits <= '0;
+        saved_bits <= '0;
+      end else begin
+        if (bank_save) begin
+          saved_bits <= current_bits;
+        end
+        if (bank_restore) begin
+          current_bits <= saved_bits;
+        end else if (regular_fire) begin
+          current_bits[write_index] <= write_bank;
+        end
+      end
+    end
+  end
 
   // REGISTERS
   // The forward flag compares in parallel with the decode, so the word mux at
@@ -565,7 +623,7 @@
         kept_q <= word_next;
       end
       if (a_read) begin
-        read_addr_q <= a_addr;
+        read_addr_q <= take_one ? next_addr1 : next_addr0;
         forward_q <= regular_fire && (take_one ? same1 : same0);
       end
     end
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
@@ -151,6 +153,12 @@
   logic [7:0]  next_addr1;
   logic        next_read0;
   logic        next_read1;
+  logic [7:0]  next_port0;
+  logic [7:0]  next_port1;
+  logic        bank_save;
+  logic        bank_restore;
+  logic        bank_clear;
+  logic [77:0] bank_current;
   logic        init_write;
   logic [7:0]  init_waddr;
   logic [15:0] init_wdata;
@@ -198,6 +206,12 @@
     .next_addr1  (next_addr1),
     .next_read0  (next_read0),
     .next_read1  (next_read1),
+    .next_port0  (next_port0),
+    .next_port1  (next_port1),
+    .bank_save   (bank_save),
+    .bank_restore(bank_restore),
+    .bank_clear  (bank_clear),
+    .bank_current(bank_current),
     .init_write  (init_write),
     .init_waddr  (init_waddr),
     .init_wdata  (init_wdata),
@@ -250,6 +264,7 @@
     .sub_valid       (sub_valid),
     .sub_offset      (sub_offset),
     .sub_tile        (sub_tile),
+    .sub_start       (sub_start),
     .sub_take        (sub_take),
     .seg_skip        (seg_skip),
     .trail_check     (trail_check),
@@ -295,6 +310,12 @@
     .next_addr1      (next_addr1),
     .next_read0      (next_read0),
     .next_read1      (next_read1),
+    .next_port0      (next_port0),
+    .next_port1      (next_port1),
+    .bank_save       (bank_save),
+    .bank_restore    (bank_restore),
+    .bank_clear      (bank_clear),
+    .bank_current    (bank_current),
     .init_write      (init_write),
     .init_waddr      (init_waddr),
     .init_wdata      (init_wdata),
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
@@ -55,7 +55,7 @@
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
@@ -73,6 +74,12 @@
   output logic [7:0]   next_addr1,
   output logic         next_read0,
   output logic         next_read1,
+  output logic [7:0]   next_port0,
+  output logic [7:0]   next_port1,
+  output logic         bank_save,
+  output logic         bank_restore,
+  output logic         bank_clear,
+  input  logic [77:0]  bank_current,
   output logic         init_write,
   output logic [7:0]   init_waddr,
   output logic [15:0]  init_wdata,
@@ -195,6 +202,7 @@
   logic [6:0]  slice_qp;
   logic        mvd_l1_zero;
   logic [2:0]  merge_candidates;
+  logic        wavefront;
   logic        tiles_enabled;
   logic [3:0]  ref_l0_minus1;
   logic [3:0]  ref_l1_minus1;
@@ -234,6 +242,7 @@
   assign slice_qp = desc[89:83];
   assign mvd_l1_zero = desc[90];
   assign merge_candidates = desc[93:91];
+  assign wavefront = desc[94];
   assign tiles_enabled = desc[95];
   assign ref_l0_minus1 = desc[99:96];
   assign ref_l1_minus1 = desc[103:100];
@@ -460,6 +469,8 @@
   logic        tile_last;
   logic        column_last;
   logic        picture_last;
+  logic        subset_last;       // end_of_subset_one_bit follows the CTU
+  logic        row_next;          // a wavefront row of the same tile follows the substream
   logic [23:0] line_above;
   logic        line_ready;
 
@@ -579,6 +590,17 @@
     word_of = bank_base + {1'b0, ctx[7:1]};
   endfunction
 
+  // The address of a context's word in the bank that holds it: the save
+  // bank at 156 when the word's bank bit is set. The bit is selected by the
+  // context number beside the base add.
+  logic [127:0] bank_at;
+
+  assign bank_at = {50'd0, bank_current};
+
+  function automatic logic [7:0] port_at(input logic [7:0] ctx);
+    port_at = bank_at[ctx[7:1]] ? 8'd156 + {1'b0, ctx[7:1]} : word_of(ctx);
+  endfunction
+
   // scan position inside a 4x4 sub-block, {y, x}
   function automatic logic [3:0] scan4(input logic [1:0] scan, input logic [3:0] pos);
     case ({scan, pos})
@@ -2589,7 +2611,7 @@
             x.special = SpecSliceEnd;
           end else if (picture_last) begin
             x = violate(x, 4'd7, 34'd0);
-          end else if (tiles_enabled && tile_last) begin
+          end else if (subset_last) begin
             x = bin_start(x, EEndSubset, KindTerminate, 8'd0);
           end else begin
             x = go(x, GoCtuNext);
@@ -2673,7 +2695,8 @@
     MSubWait,
     MSubFetch,
     MViolation,
-    MSkip
+    MSkip,
+    MRowFetch
   } mode_t;
 
   mode_t       mode;
@@ -2694,6 +2717,10 @@
   logic [6:0]  sub_timer;
   logic [3:0]  pending_code;
   logic [33:0] pending_detail;
+  logic        row_sync;          // contexts saved after this row's second CTU
+  logic        save_due;
+  logic        init_saved;        // the saved bank bits hold the initialized contexts
+  logic        init_kept;         // they will still hold them when the substream ends
   logic [31:0] seg_position;      // bits consumed in the segment, less the last cycle's
   logic [5:0]  consumed;          // bits consumed in the last cycle
   logic [31:0] position_now;
@@ -2756,7 +2783,7 @@
   // switch waits only for room for the merge and the advance drops the fetch.
   assign above_wanted = follow_up_ok && !follow_same_column;
   assign hold = (record_pending && !rec_ready)
-                || (cur.elem == EEndSlice && (line_late || (!(tiles_enabled && tile_last) && !picture_last
+                || (cur.elem == EEndSlice && (line_late || (!subset_last && !picture_last
                                                             && (above_wanted ? !line_ready : !line_room))))
                 || (cur.elem == EEndSubset && line_late);
 
@@ -2766,7 +2793,7 @@
 
   // A CTU switch only follows end_of_slice_segment_flag equal to 0 inside a tile,
   // so it is decoded from the current element and not from the step.
-  assign ctu_switch = taken && cur.elem == EEndSlice && !bin_early && !picture_last && !(tiles_enabled && tile_last);
+  assign ctu_switch = taken && cur.elem == EEndSlice && !bin_early && !picture_last && !subset_last;
   assign exec = (mode == MRun) && !phase_a && fire;
   assign taken = exec && !overrun;
 
@@ -2786,21 +2813,57 @@
   // contexts depend on were already settled a cycle earlier. The next CTU's
   // first context is built live because the last CU's neighbour entries are
   // written by the bin just before end_of_slice_segment_flag.
+  // Each read carries its address in the bank that holds the word (port),
+  // so that no bank lookup follows a live address. The registered reads keep
+  // the word's number and look its bank bit up when they are used, because
+  // the bit can change while they wait.
   typedef struct packed {
     logic       read;
     logic [7:0] word;
+    logic [7:0] port;
   } read_t;
 
-  function automatic read_t read_of(input step_t x);
-    read_of.read = x.special == SpecNone && x.s.kind == KindRegular;
-    read_of.word = word_of(x.s.ctx);
-  endfunction
+  typedef struct packed {
+    logic       read;
+    logic [7:0] word;
+    logic [6:0] index;
+  } held_t;
 
   function automatic read_t read_at(input logic [7:0] ctx);
     read_at.read = 1'b1;
     read_at.word = word_of(ctx);
+    read_at.port = port_at(ctx);
   endfunction
 
+  function automatic held_t held_of(input step_t x);
+    held_of.read = x.special == SpecNone && x.s.kind == KindRegular;
+    held_of.word = word_of(x.s.ctx);
+    held_of.index = x.s.ctx[7:1];
+  endfunction
+
+  function automatic read_t fresh(input held_t x);
+    fresh.read = x.read;
+    fresh.word = x.word;
+    fresh.port = bank_at[x.index] ? 8'd156 + {1'b0, x.index} : x.word;
+  endfunction
+
+  // The first context of a CTU is one of 0 to 14 (SAO, split_cu_flag or the
+  // first elements of a CU), so the ports of words 0 to 7 are built from the
+  // flops and the context only selects one.
+  logic [7:0] start_ports [8];
+
+  always_comb begin
+    for (int w = 0; w < 8; w++) begin
+      start_ports[w] = bank_current[w] ? 8'd156 + 8'(w) : bank_base + 8'(w);
+    end
+  end
+
+  held_t held_ctu_tree;
+  held_t held_tree_root;
+  held_t held_skip_end;
+  held_t held_res_luma;
+  held_t held_res_after;
+  held_t held_sub_end;
   read_t read_ctu_tree;
   read_t read_tree_root;
   read_t read_skip_end;
@@ -2812,23 +2875,34 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_ctu_tree <= '0;
-      read_tree_root <= '0;
-      read_skip_end <= '0;
-      read_res_luma <= '0;
-      read_res_after <= '0;
-      read_sub_end <= '0;
-    end else begin
-      read_ctu_tree <= read_of(k_ctu_tree);
-      read_tree_root <= read_of(k_tree_root);
-      read_skip_end <= read_of(k_cu_end[1]);
-      read_res_luma <= read_of(k_res_luma);
-      read_res_after <= read_of(k_res_after);
-      read_sub_end <= read_of(k_sub_end);
+      held_ctu_tree <= '0;
+      held_tree_root <= '0;
+      held_skip_end <= '0;
+      held_res_luma <= '0;
+      held_res_after <= '0;
+      held_sub_end <= '0;
+    end else begin
+      held_ctu_tree <= held_of(k_ctu_tree);
+      held_tree_root <= held_of(k_tree_root);
+      held_skip_end <= held_of(k_cu_end[1]);
+      held_res_luma <= held_of(k_res_luma);
+      held_res_after <= held_of(k_res_after);
+      held_sub_end <= held_of(k_sub_end);
     end
   end
 
-  assign read_ctu_next = read_of(k_ctu_next);
+  assign read_ctu_tree = fresh(held_ctu_tree);
+  assign read_tree_root = fresh(held_tree_root);
+  assign read_skip_end = fresh(held_skip_end);
+  assign read_res_luma = fresh(held_res_luma);
+  assign read_res_after = fresh(held_res_after);
+  assign read_sub_end = fresh(held_sub_end);
+
+  always_comb begin
+    read_ctu_next.read = k_ctu_next.special == SpecNone && k_ctu_next.s.kind == KindRegular;
+    read_ctu_next.word = word_of(k_ctu_next.s.ctx);
+    read_ctu_next.port = start_ports[k_ctu_next.s.ctx[3:1]];
+  end
 
   function automatic read_t read_sao(input logic [1:0] comp);
     if ((comp == 2'd0 && sao_luma) || (comp <= 2'd1 && sao_chroma)) begin
@@ -2863,6 +2937,9 @@
   logic [7:0] body_word_first;     // 4x4 blocks and DC
   logic       body_odd_first;
   logic [7:0] body_word_greater1;  // coeff_abs_level_greater1_flag, first context set
+  logic [6:0] body_index_sig;      // the same words in a bank, for the bank bits
+  logic [6:0] body_index_first;
+  logic [6:0] body_index_greater1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -2871,23 +2948,58 @@
       body_word_first <= 8'd0;
       body_odd_first <= 1'b0;
       body_word_greater1 <= 8'd0;
+      body_index_sig <= 7'd0;
+      body_index_first <= 7'd0;
+      body_index_greater1 <= 7'd0;
     end else begin
       logic [7:0] first;
       logic [7:0] offset;
+      logic [7:0] sig;
+      logic [7:0] greater1;
       first = (cur.comp == 2'd0) ? 8'd82 : 8'd109;
       if (cur.comp == 2'd0) begin
         offset = (cur.res_level == 2'd1) ? ((cur.scan == 2'd0) ? 8'd9 : 8'd15) : 8'd21;
       end else begin
         offset = (cur.res_level == 2'd1) ? 8'd9 : 8'd12;
       end
-      body_word_sig <= word_of(first + offset);
+      sig = first + offset;
+      greater1 = (cur.comp == 2'd0) ? 8'd125 : 8'd141;
+      body_word_sig <= word_of(sig);
       body_odd_sig <= first[0] ^ offset[0];
       body_word_first <= word_of(first);
       body_odd_first <= first[0];
-      body_word_greater1 <= word_of((cur.comp == 2'd0) ? 8'd125 : 8'd141);
+      body_word_greater1 <= word_of(greater1);
+      body_index_sig <= sig[7:1];
+      body_index_first <= first[7:1];
+      body_index_greater1 <= greater1[7:1];
     end
   end
 
+  // Bank bits of the eight words from a registered word on. The words above
+  // are the only ones that the registers can hold.
+  function automatic logic [7:0] body_window(input logic [6:0] index);
+    case (index)
+      7'd41:   body_window = bank_current[48:41];
+      7'd45:   body_window = bank_current[52:45];
+      7'd48:   body_window = bank_current[55:48];
+      7'd51:   body_window = bank_current[58:51];
+      7'd54:   body_window = bank_current[61:54];
+      7'd59:   body_window = bank_current[66:59];
+      7'd60:   body_window = bank_current[67:60];
+      7'd62:   body_window = bank_current[69:62];
+      7'd70:   body_window = bank_current[77:70];
+      default: body_window = 8'd0;
+    endcase
+  endfunction
+
+  // port of a registered word and a small offset, with the bank bit selected
+  // beside the add
+  function automatic logic [7:0] body_port(input logic [7:0] word, input logic [6:0] index, input logic [2:0] distance);
+    logic [7:0] window;
+    window = body_window(index);
+    body_port = window[distance] ? 8'd156 + {1'b0, index} + {5'd0, distance} : word + {5'd0, distance};
+  endfunction
+
   function automatic read_t read_body(input logic [4:0] last_x, input logic [4:0] last_y);
     logic [4:0] column;
     logic [4:0] row;
@@ -2897,6 +3009,7 @@
     logic [1:0] yp;
     logic [3:0] term;
     logic [7:0] word;
+    logic [6:0] index;
     logic       odd;
     column = (cur.scan == 2'd2) ? last_y : last_x;
     row = (cur.scan == 2'd2) ? last_x : last_y;
@@ -2907,6 +3020,7 @@
     read_body.read = 1'b1;
     if ({row[1:0], column[1:0]} == 4'd0) begin
       read_body.word = body_word_greater1 + ((outer && cur.comp == 2'd0) ? 8'd4 : 8'd0);
+      read_body.port = body_port(body_word_greater1, body_index_greater1, (outer && cur.comp == 2'd0) ? 3'd4 : 3'd0);
     end else begin
       // sig_context() with no coded neighbour sub-block, split into a registered
       // word and a term of at most eight
@@ -2927,10 +3041,12 @@
           default: term = 4'd8;
         endcase
         word = body_word_first;
+        index = body_index_first;
         odd = body_odd_first;
       end else if (!outer && place == 4'd0) begin
         term = 4'd0;
         word = body_word_first;
+        index = body_index_first;
         odd = body_odd_first;
       end else begin
         case (place)
@@ -2942,9 +3058,11 @@
           term = term + 4'd3;
         end
         word = body_word_sig;
+        index = body_index_sig;
         odd = body_odd_sig;
       end
       read_body.word = word + {4'd0, 4'(({1'b0, term} + {4'd0, odd}) >> 1)};
+      read_body.port = body_port(word, index, 3'(({1'b0, term} + {4'd0, odd}) >> 1));
     end
   endfunction
 
@@ -3042,7 +3160,7 @@
           end
         end
         EEndSlice: begin
-          if (!b && !picture_last && !(tiles_enabled && tile_last)) begin
+          if (!b && !picture_last && !subset_last) begin
             fast_read[value] = read_ctu_next;
           end
         end
@@ -3064,6 +3182,8 @@
     raw_count = 6'd0;
     next_addr0 = word_of(cand_ctx[0]);
     next_addr1 = word_of(cand_ctx[1]);
+    next_port0 = port_at(cand_ctx[0]);
+    next_port1 = port_at(cand_ctx[1]);
     next_read0 = 1'b0;
     next_read1 = 1'b0;
     case (mode)
@@ -3077,11 +3197,15 @@
           if (cur.kind == KindRegular) begin
             next_addr0 = word_of(cand_ctx[0]);
             next_addr1 = word_of(cand_ctx[1]);
+            next_port0 = port_at(cand_ctx[0]);
+            next_port1 = port_at(cand_ctx[1]);
             next_read0 = cand_read[0];
             next_read1 = cand_read[1];
           end else begin
             next_addr0 = fast_read[0].word;
             next_addr1 = fast_read[1].word;
+            next_port0 = fast_read[0].port;
+            next_port1 = fast_read[1].port;
             next_read0 = fast_read[0].read;
             next_read1 = fast_read[1].read;
           end
@@ -3094,12 +3218,14 @@
         op = OpNone;
         op_enable = 1'b1;
         next_addr0 = word_of(start_step.s.ctx);
+        next_port0 = start_ports[start_step.s.ctx[3:1]];
         next_read0 = !first_engine && start_step.s.kind == KindRegular;
       end
       MEngine: begin
         op = OpEngine;
         op_enable = !hold;
         next_addr0 = word_of(cur.ctx);
+        next_port0 = port_at(cur.ctx);
         next_read0 = cur.kind == KindRegular && !primed;
       end
       MPcmAlign, MEndAlign, MSubAlign: begin
@@ -3117,6 +3243,7 @@
           raw_count = ({8'd0, bits_avail} > pcm_left) ? pcm_left[5:0] : bits_avail;
         end
         next_addr0 = word_of(cur.ctx);
+        next_port0 = port_at(cur.ctx);
         next_read0 = cur.kind == KindRegular && pcm_last;
       end
       default: begin
@@ -3170,6 +3297,8 @@
       tile_last <= 1'b0;
       column_last <= 1'b0;
       picture_last <= 1'b0;
+      subset_last <= 1'b0;
+      row_next <= 1'b0;
     end else begin
       logic [8:0]  fx;
       logic [8:0]  fy;
@@ -3240,6 +3369,8 @@
       split_after[1] <= next_node(cur.node, cur.level - 2'd1, cur.cols, cur.rows);
       tile_last <= last_column && last_row;
       column_last <= last_column;
+      subset_last <= (tiles_enabled && last_column && last_row) || (wavefront && last_column);
+      row_next <= wavefront && last_column && !last_row;
       picture_last <= {1'b0, cur.ctb_x} == width_ctbs - 10'd1 && {1'b0, cur.ctb_y} == height_ctbs - 10'd1;
     end
   end
@@ -3314,6 +3445,11 @@
       tile_h <= 10'd1;
       tile_addr <= 18'd0;
       bank_base <= 8'd0;
+      row_sync <= 1'b0;
+      init_saved <= 1'b0;
+      bank_save <= 1'b0;
+      bank_restore <= 1'b0;
+      bank_clear <= 1'b0;
       seg_take <= 1'b0;
       sub_take <= 1'b0;
       seg_skip <= 1'b0;
@@ -3335,6 +3471,9 @@
     end else begin
       seg_take <= 1'b0;
       sub_take <= 1'b0;
+      bank_save <= save_due;
+      bank_restore <= 1'b0;
+      bank_clear <= 1'b0;
       seg_skip <= 1'b0;
       trail_check <= 1'b0;
       seg_end <= 1'b0;
@@ -3381,6 +3520,7 @@
             if (verdict == 2'd0) begin
               mode <= MSetup;
               first_engine <= 1'b1;
+              init_saved <= 1'b0;
               count_step <= 5'd0;
               divide_rest <= 18'd0;
               divide_quotient <= 9'd0;
@@ -3434,9 +3574,24 @@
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
+              bank_clear <= 1'b1;
+              init_saved <= 1'b1;
+              row_sync <= 1'b0;
               if (!dependent) begin
                 bank_base <= 8'd0;
               end
@@ -3460,7 +3615,12 @@
           cur <= start_step.s;
           primed <= next_read0;
           mode <= MEngine;
-          if (tiles_enabled) begin
+          // A row that saves no contexts is followed by an initialized row,
+          // whose bank is prepared in the background like a tile's, unless the
+          // initialized contexts are still saved then and are restored.
+          if (!init_kept && ((tiles_enabled && !wavefront)
+                             || (wavefront && (tile_w == 10'd1 || ({1'b0, cur.ctb_x} >= tile_x + 10'd2 && !row_sync)
+                                               || (tiles_enabled && {1'b0, cur.ctb_y} == tile_y + tile_h - 10'd1))))) begin
             init_start <= 1'b1;
             init_bank <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
           end
@@ -3619,23 +3779,47 @@
         end
 
         MSubWait: begin
-          if (sub_valid && !init_busy) begin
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
-            bank_base <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
-            cur <= ctu_fields(cur, nx[8:0], ny[8:0], na, (cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1,
+            tile_addr <= row_next ? tile_addr : na;
+            // A substream that starts from initialized contexts restores them
+            // when they are saved, and else takes the bank initialized in the
+            // background, whose contexts the clear then saves.
+            if (!(row_next && row_sync) && !init_saved) begin
+              bank_base <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
+              init_saved <= 1'b1;
+            end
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
           end else if (bits_end && !sub_valid && !fifo_starved) begin
             // the data ended with no substream to follow
             sub_timer <= sub_timer + 7'd1;
@@ -3654,6 +3838,15 @@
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
@@ -3685,6 +3878,10 @@
           mode <= MIdle;
         end
       endcase
+      if (save_due) begin
+        row_sync <= 1'b1;
+        init_saved <= 1'b0;
+      end
     end
   end
 
@@ -3703,7 +3900,8 @@
                          || ((mode == MStart && !line_late || prefetch_due) && !tile_last)
                          || (ctu_advance && !(last_column && last_row));
   assign line_column = (mode == MInit) ? {1'b0, setup_x} : (mode == MSubFetch) ? {1'b0, cur.ctb_x} : following_column;
-  assign above_load = mode == MInit && count_step >= 5'd2 && !init_busy && line_ready;
+  assign above_load = (mode == MInit && count_step >= 5'd2 && !init_busy && line_ready)
+                      || (mode == MRowFetch && line_ready);
   assign line_advance = ctu_advance || above_load || (line_late && line_ready && !line_prefetch);
 
   always_comb begin
@@ -3740,7 +3938,9 @@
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
@@ -3792,6 +3992,16 @@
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
