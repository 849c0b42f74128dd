--- a/rtl/rms_pkg.sv
+++ b/rtl/rms_pkg.sv
@@ -44,7 +44,7 @@
   localparam int WINDOW_WORDS   = 8;
   localparam int SPINE_COPIES   = 4;
   localparam int SKID_DEPTH     = 4;
-  localparam int STAGE_DEPTH    = 48;
+  localparam int STAGE_DEPTH    = 52;
   localparam int OUTPUT_DEPTH   = 16;
   localparam int OUTPUT_STALL   = 8;
   localparam int TAG_DEPTH      = 8;
--- a/rtl/rms_line_store.sv
+++ b/rtl/rms_line_store.sv
@@ -55,15 +55,21 @@
   logic [5:0]  frame_pages;
   logic [10:0] last_word;
   logic        use_spares;
+  logic [5:0]  row_pad;
+  logic [5:0]  split_offset;
 
   // head page
   page_state_t page_state;
   logic [2:0]  map_slot;
   logic [7:0]  fresh_page;
   logic [7:0]  head_page;
+  logic [4:0]  head_entry;
+  logic        head_wrap;
+  logic        next_wrap;
   logic [MAP_ROWS-1:0]  source_map;
   logic [MAP_PAGES-1:0] source_entry;
   logic [4:0]  source_old;
+  logic [4:0]  source_back;
   logic        source_spare;
   logic        source_fresh;
   logic [5:0]  pair_index;
@@ -95,6 +101,7 @@
   logic        select_valid;
   logic [MAP_ROWS-1:0]  select_map;
   logic [MAP_PAGES-1:0] select_entry;
+  logic        read_wrap;
   logic [5:0]  select_offset;
   logic [7:0]  lookup_page;
 
@@ -152,14 +159,32 @@
     use_spares <= (frame_words <= 12'(31 * PAGE_WORDS));
   end
 
+  // Start a row of 32 pages as far into its first page as its last page falls short of a whole one, so that it ends
+  // on a page boundary. The window then reaches the old rows' last pages as early as at 6,144 pixels, and the tail of
+  // the second new row need not wait in the staging buffer for the quad row's last fetches. A word whose offset lies
+  // above the split offset falls into the page after its word page.
+  always_ff @(posedge clk) begin
+    if (frame_words <= 12'(31 * PAGE_WORDS) || frame_words[5:0] == 6'd0) begin
+      row_pad <= 6'd0;
+      split_offset <= 6'd63;
+    end else begin
+      row_pad <= 6'd0 - frame_words[5:0];
+      split_offset <= frame_words[5:0] - 6'd1;
+    end
+  end
+
+  assign head_wrap = (written_word[5:0] > split_offset);
+  assign next_wrap = (written_word[5:0] >= split_offset) && (written_word[5:0] != 6'd63);
+  assign read_wrap = (read_word[5:0] > split_offset);
+
   // Find the old page that the head's page takes. Page j of an odd row has index s = j in the order in which the
   // window frees the two oldest rows, page j of an even row index s = N + j, and even indices lie in the older row.
   // With spares, indices 0 and 1 take the last pages of the pair before, and index s the old page of s - 2.
   always_comb begin
     if (written_row[0]) begin
-      pair_index = {1'b0, written_word[10:6]};
+      pair_index = {1'b0, head_entry};
     end else begin
-      pair_index = frame_pages + {1'b0, written_word[10:6]};
+      pair_index = frame_pages + {1'b0, head_entry};
     end
     pair_spare = use_spares && (pair_index[5:1] == 5'd0);
     if (pair_spare) begin
@@ -184,6 +209,7 @@
       source_entry[e] <= (pair_entry == 5'(e));
     end
     source_old <= pair_entry;
+    source_back <= pair_entry - 5'd1;
     source_spare <= pair_spare;
     source_fresh <= fresh_row || (pair_spare && reuse_pass == 12'd1);
   end
@@ -203,9 +229,10 @@
       select_map[s] <= read_valid ? (read_map == 3'(s)) : source_map[s];
     end
     for (int e = 0; e < MAP_PAGES; e++) begin
-      select_entry[e] <= read_valid ? (read_word[10:6] == 5'(e)) : source_entry[e];
+      select_entry[e] <= read_valid ? (read_wrap ? (read_word[10:6] == 5'(e - 1)) : (read_word[10:6] == 5'(e)))
+                                    : source_entry[e];
     end
-    select_offset <= read_word[5:0];
+    select_offset <= read_word[5:0] + row_pad;
   end
 
   always_comb begin
@@ -219,7 +246,7 @@
 
   // Look up the head's page, take it from the read stage's register, write it into the row's map, and then let
   // the free check settle
-  assign page_end = (written_word[5:0] == 6'd63) || row_end;
+  assign page_end = (written_word[5:0] == split_offset) || row_end;
   assign page_ready = (page_state == PAGE_READY);
 
   always_ff @(posedge clk) begin
@@ -280,7 +307,7 @@
 
       rms_clock_gate u_gate (
         .clk(clk),
-        .enable(map_write && (map_slot == 3'(s)) && (written_word[10:6] == 5'(e))),
+        .enable(map_write && (map_slot == 3'(s)) && (head_entry == 5'(e))),
         .test_enable(scan_en),
         .gated_clk(entry_clk)
       );
@@ -296,8 +323,8 @@
   // Write a word once the window has fetched the old word in its place, or into a spare once the window has left
   // the quad row that freed it. The check is registered for the head word and for the word after it, which is the
   // head after a write, and a new page waits for it to settle.
-  assign old_word = {source_old, written_word[5:0]};
-  assign old_next = old_word + 11'd1;
+  assign old_word = {head_wrap ? source_back : source_old, written_word[5:0]};
+  assign old_next = {next_wrap ? source_back : source_old, 6'(written_word[5:0] + 6'd1)};
   assign conflict = read_page_valid && (read_page[7:5] == head_page[7:5]);
   assign head_free = source_fresh || (wrote ? free_next : free_head);
   assign pass_done = (fetch_toggle == frame_toggle) && (fetch_idle || fetch_pass >= reuse_pass);
@@ -331,6 +358,7 @@
       seen_toggle <= 1'b0;
       written_row <= 13'd0;
       written_word <= 11'd0;
+      head_entry <= 5'd0;
       row_end <= 1'b0;
       fresh_row <= 1'b1;
       map_slot <= 3'd0;
@@ -340,6 +368,7 @@
       seen_toggle <= frame_toggle;
       written_row <= 13'd0;
       written_word <= 11'd0;
+      head_entry <= 5'd0;
       row_end <= 1'b0;
       fresh_row <= 1'b1;
       map_slot <= 3'd0;
@@ -349,6 +378,7 @@
       row_end <= !row_end && (written_word + 11'd1 == last_word);
       if (row_end) begin
         written_word <= 11'd0;
+        head_entry <= 5'd0;
         written_row <= written_row + 13'd1;
         if (written_row == 13'(FRESH_ROWS - 1)) begin
           fresh_row <= 1'b0;
@@ -360,6 +390,9 @@
         end
       end else begin
         written_word <= written_word + 11'd1;
+        if (page_end) begin
+          head_entry <= head_entry + 5'd1;
+        end
       end
     end
   end
@@ -405,7 +438,7 @@
   always_ff @(posedge clk) begin
     macro_write_data <= head_data;
     for (int m = 0; m < LINE_MACROS; m++) begin
-      macro_address[m] <= read_hit[m] ? {read_page[4:0], read_page_offset} : {head_page[4:0], written_word[5:0]};
+      macro_address[m] <= read_hit[m] ? {read_page[4:0], read_page_offset} : {head_page[4:0], 6'(written_word[5:0] + row_pad)};
     end
   end
 
