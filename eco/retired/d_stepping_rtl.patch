diff --git a/rtl/bitmap_bank.sv b/rtl/bitmap_bank.sv
--- a/rtl/bitmap_bank.sv
+++ b/rtl/bitmap_bank.sv
@@ -98,6 +98,7 @@ module bitmap_bank
   logic                               free_many;
   logic                               mark_alloc;
   logic                               load_go;
+  logic [MAP_ROWS-1:0]                load_row;
   logic                               mark_to_load;
   logic                               mark_to_ram;
   logic [SLOTS-1:0]                   written;
@@ -267,6 +268,8 @@ module bitmap_bank
     mark_alloc = mark_current & ~mark_hit & ~summary_cur_at_mark & free_any;
     load_go = load_valid & scan_open & (free_many | (free_any & ~mark_current));
     mark_to_load = mark_current & load_go & (mk_row == summary_row);
+    load_row = '0;
+    load_row[summary_row] = load_go;
     mark_to_ram = mk_valid & ~(mk_half & (mark_hit | mark_alloc | mark_to_load));
     written = hit | ({SLOTS{mark_alloc}} & alloc_pick) | ({SLOTS{mark_to_load}} & load_pick);
   end
@@ -324,6 +327,7 @@ module bitmap_bank
 
   // jump candidates
   // once the range has closed, the first summary row from scan_lo on is also at or above scan_hi
+  // the row under load is masked, because its summary bit clears only at the end of the load cycle
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
       eligible[s] = slot_valid[s] & ~slot_loading[s] & slot_nonzero[s] & ({1'b0, slot_row[s]} >= bounds.hi_row);
@@ -336,7 +340,7 @@ module bitmap_bank
         end
       end
     end
-    {summary_found, summary_first} = lowest(summary_cur & from_lo);
+    {summary_found, summary_first} = lowest(summary_cur & from_lo & ~load_row);
     summary_in_range = summary_found & (({1'b0, summary_first} < bounds.hi_row)
                                         | (hi_partial & (summary_first == bounds.hi_row[MAP_ROW_W-1:0])));
   end
@@ -379,11 +383,9 @@ module bitmap_bank
       summary_next <= '0;
     end else begin
       automatic logic [MAP_ROWS-1:0] write_rows = '0;
-      automatic logic [MAP_ROWS-1:0] load_rows = '0;
       write_rows[ram_waddr[MAP_ROW_W-1:0]] = 1'b1;
-      load_rows[summary_row] = load_go;
       summary_cur <= (summary_cur | ({MAP_ROWS{evict_go | (mark_current & ~mark_hit & ~free_any)}} & write_rows))
-                     & ~load_rows;
+                     & ~load_row;
       summary_next <= summary_next | ({MAP_ROWS{mk_valid & ~mk_half}} & write_rows);
     end
   end
@@ -402,7 +404,7 @@ module bitmap_bank
       evict_pick <= first_of(evictable);
       arrive_valid <= load_go;
       arrive_slot <= index_of(load_pick);
-      load_valid <= scan_open & summary_in_range & ~(load_go & (summary_first == summary_row));
+      load_valid <= scan_open & summary_in_range;
       for (int s = 0; s < SLOTS; s++) begin
         if (leaving[s] | (evict_go & evict_pick[s])) begin
           slot_valid[s] <= 1'b0;
@@ -444,7 +446,8 @@ module bitmap_bank
       bounds <= bounds_new;
       window_valid <= eligible != '0;
       summary_valid <= summary_found;
-      range_busy <= (slot_in_range != '0) | arrive_valid | summary_in_range | mark_in_range;
+      // a row under load is out of the find-first, so the load itself keeps the range busy
+      range_busy <= (slot_in_range != '0) | load_go | arrive_valid | summary_in_range | mark_in_range;
       ex_valid <= {take_last, take_first};
       active <= activity;
     end
diff --git a/rtl/level_ctrl.sv b/rtl/level_ctrl.sv
--- a/rtl/level_ctrl.sv
+++ b/rtl/level_ctrl.sv
@@ -63,7 +63,6 @@ module level_ctrl
   localparam int COUNTERS = 4;
   localparam int BIT_W = $clog2(MAP_WORD_W);
   localparam int BANK_W = $clog2(MAP_BANKS);
-  localparam int SEARCH_W = $clog2(LEVEL_W);
   localparam int OUT_W = 8;
   localparam logic [BLOCK_W:0] TOP = (BLOCK_W + 1)'(BLOCKS);
 
@@ -72,7 +71,7 @@ module level_ctrl
     SETTLE,
     JUMP,
     SEARCH,
-    NEXT,
+    SELECT,
     OPEN,
     DRAIN,
     DONE
@@ -85,10 +84,7 @@ module level_ctrl
   logic                              level_used;
   logic                              issue_ok;
   logic [BLOCK_W-1:0]                lookup_block;
-  logic [SEARCH_W-1:0]               search_bit;
-  logic [LEVEL_W-1:0]                scan_level;
-  logic [BLOCK_W-1:0]                found_lo;
-  logic [BLOCK_W:0]                  found_hi;
+  logic [LEVELS-1:1]                 at_or_below;
   logic [OUT_W-1:0]                  outstanding;
   logic [2:0]                        busy_seen;
   logic                              beats_seen;
@@ -108,6 +104,7 @@ module level_ctrl
   logic                              close;
   logic                              used_now;
   logic                              drained;
+  logic                              advance;
   logic                              end_step;
   logic [CANDIDATES-1:0]             cand_valid;
   logic [CANDIDATES-1:0]             cand_exact;
@@ -116,9 +113,14 @@ module level_ctrl
   logic                              jump_found;
   logic                              jump_exact;
   logic [BLOCK_W-1:0]                jump_target;
-  logic [LEVEL_W:0]                  probe;
-  logic                              probe_used;
-  logic [BLOCK_W-1:0]                probe_entry;
+  logic [BLOCK_W-1:0]                probe_block;
+  logic [LEVELS-1:0]                 in_table;
+  logic [LEVELS-1:0]                 reached;
+  logic [LEVELS-1:0]                 start_pick;
+  logic [LEVELS-1:0]                 end_pick;
+  logic [BLOCK_W-1:0]                level_start;
+  logic [BLOCK_W-1:0]                level_next;
+  logic [BLOCK_W:0]                  level_end;
   logic [LEVELS-1:0]                 table_write;
   logic [BLOCK_W-1:0]                table_data;
   logic [3:0]                        lasts;
@@ -132,6 +134,7 @@ module level_ctrl
   assign close = (state == OPEN) & (range_age == 2'd2) & issue_ok & ~prev_busy & ~|range_busy;
   assign used_now = level_used | ~queues_empty | (issued_count != '0);
   assign drained = queues_empty & (issued_count == '0);
+  assign advance = ((state == DRAIN) | (close & used_now)) & drained;
   assign end_step = (state == DONE) & (outstanding == '0) & (busy_seen[1:0] == '0) & drained;
 
   assign issue_enable = issue_ok & step_active;
@@ -164,11 +167,34 @@ module level_ctrl
     end
   end
 
-  // table read port
+  // level lookup
+  // the probe is the jump target in SEARCH and the end of the open level otherwise, so the level
+  // above is known before the open one can close
+  // entry 0 is always 0, so level 0 needs no compare
   always_comb begin
-    probe = (state == SEARCH) ? {1'b0, scan_level | (LEVEL_W'(1) << search_bit)} : {1'b0, scan_level} + (LEVEL_W + 1)'(1);
-    probe_used = probe < level_count;
-    probe_entry = level_table[probe[LEVEL_W-1:0]];
+    probe_block = (state == SEARCH) ? lookup_block : scan_hi[BLOCK_W-1:0];
+    for (int l = 0; l < LEVELS; l++) begin
+      in_table[l] = (LEVEL_W + 1)'(l) < level_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int l = 1; l < LEVELS; l++) begin
+      at_or_below[l] <= in_table[l] & (level_table[l] <= probe_block);
+    end
+  end
+
+  always_comb begin
+    reached = {at_or_below, 1'b1};
+    start_pick = reached & ~{1'b0, reached[LEVELS-1:1]};
+    end_pick = {start_pick[LEVELS-2:0], 1'b0} & in_table;
+    level_start = '0;
+    level_next = '0;
+    for (int l = 0; l < LEVELS; l++) begin
+      level_start = level_start | ({BLOCK_W{start_pick[l]}} & level_table[l]);
+      level_next = level_next | ({BLOCK_W{end_pick[l]}} & level_table[l]);
+    end
+    level_end = (end_pick != '0) ? {1'b0, level_next} : TOP;
   end
 
   // reset writes zeros through the write port, so the table flops need no reset gating
@@ -248,7 +274,6 @@ module level_ctrl
       scan_parity <= 1'b0;
       scan_lo <= '0;
       scan_hi <= '0;
-      scan_level <= '0;
       outstanding <= '0;
       busy_seen <= '0;
       beats_seen <= 1'b0;
@@ -306,7 +331,7 @@ module level_ctrl
       level_used <= used_now;
       jump_valid <= 1'b0;
       jump_take <= '0;
-      if (~issue_ok & (outstanding == '0) & ((state == SEARCH) | (state == NEXT) | (state == OPEN) | (state == DRAIN))) begin
+      if (~issue_ok & (outstanding == '0) & (state == OPEN)) begin
         issue_ok <= 1'b1;
         issue_parity <= scan_parity;
       end
@@ -325,10 +350,6 @@ module level_ctrl
           end else begin
             state <= SEARCH;
             lookup_block <= jump_target;
-            search_bit <= SEARCH_W'(LEVEL_W - 1);
-            scan_level <= '0;
-            found_lo <= level_table[0];
-            found_hi <= TOP;
             scan_parity <= ~scan_parity;
             issue_parity <= ~scan_parity;
             issue_ok <= 1'b1;
@@ -341,30 +362,13 @@ module level_ctrl
           end
         end
         SEARCH: begin
-          automatic logic accept = probe_used & (probe_entry <= lookup_block);
-          automatic logic [BLOCK_W-1:0] lo = accept ? probe_entry : found_lo;
-          automatic logic [BLOCK_W:0] hi = accept ? found_hi : (probe_used ? {1'b0, probe_entry} : TOP);
-          if (accept) begin
-            scan_level <= probe[LEVEL_W-1:0];
-          end
-          found_lo <= lo;
-          found_hi <= hi;
-          search_bit <= search_bit - SEARCH_W'(1);
-          if (search_bit == '0) begin
-            state <= OPEN;
-            scan_lo <= lo;
-            scan_hi <= hi;
-            range_age <= '0;
-          end
+          state <= SELECT;
         end
-        NEXT: begin
-          if (probe_used & (probe_entry == scan_lo)) begin
-            scan_level <= probe[LEVEL_W-1:0];
-          end else begin
-            state <= OPEN;
-            scan_hi <= probe_used ? {1'b0, probe_entry} : TOP;
-            range_age <= '0;
-          end
+        SELECT: begin
+          state <= OPEN;
+          scan_lo <= level_start;
+          scan_hi <= level_end;
+          range_age <= '0;
         end
         OPEN: begin
           if (close) begin
@@ -376,18 +380,6 @@ module level_ctrl
           end
         end
         DRAIN: begin
-          if (drained) begin
-            level_used <= 1'b0;
-            if (scan_hi == TOP) begin
-              state <= DONE;
-            end else begin
-              state <= NEXT;
-              scan_level <= probe[LEVEL_W-1:0];
-              scan_lo <= scan_hi[BLOCK_W-1:0];
-              scan_parity <= ~scan_parity;
-              issue_ok <= 1'b0;
-            end
-          end
         end
         DONE: begin
           if (end_step) begin
@@ -400,6 +392,22 @@ module level_ctrl
         end
       endcase
 
+      // the level above opens once every block of this one has been issued, with its end looked up
+      // while this one was open
+      if (advance) begin
+        level_used <= 1'b0;
+        if (scan_hi == TOP) begin
+          state <= DONE;
+        end else begin
+          state <= OPEN;
+          scan_lo <= scan_hi[BLOCK_W-1:0];
+          scan_hi <= level_end;
+          scan_parity <= ~scan_parity;
+          issue_ok <= 1'b0;
+          range_age <= '0;
+        end
+      end
+
       if (begin_step) begin
         pending <= start_seen;
         step_active <= 1'b1;
diff --git a/rtl/regport.sv b/rtl/regport.sv
--- a/rtl/regport.sv
+++ b/rtl/regport.sv
@@ -143,8 +143,10 @@ module regport
       reg_rdata <= '0;
     end else begin
       case (front_state)
+        // a request waits for the acknowledge of the last access to fall, because the core side
+        // keeps it through a reset of this end until clk runs
         FRONT_IDLE: begin
-          if (req_in) begin
+          if (req_in & ~ack_sync) begin
             req_to_core <= 1'b1;
             front_state <= FRONT_REQUEST;
           end
