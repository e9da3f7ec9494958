--- a/rtl/merge_window.sv
+++ b/rtl/merge_window.sv
@@ -90,6 +90,16 @@
     end
   endfunction
 
+  // the block after the window, from the base's offset on: a sequence there is beyond the window at the index
+  // stage but can lie in it against head at the decision
+  function automatic logic next_block(
+    input logic [63:0] seq,
+    input logic [63:0] base,
+    input logic [55:0] base_block_next
+  );
+    next_block = seq[7:0] >= base[7:0] && seq[63:8] == base_block_next;
+  endfunction
+
   function automatic logic [3:0] lowest_set(input logic [15:0] bits);
     lowest_set = 4'd0;
     for (int i = 15; i >= 0; i--) begin
@@ -145,6 +155,9 @@
   logic         a_below;
   logic         b_below;
   logic         r_below;
+  logic         a_next_block;
+  logic         b_next_block;
+  logic         r_next_block;
   logic [63:0]  next_seq;
   logic [511:0] next_data;
   logic         index_clk;
@@ -160,6 +173,10 @@
   logic         dec_below;
   logic         dec_beyond;
   logic         dec_near;
+  logic         dec_next_a;
+  logic         dec_next_b;
+  logic         dec_next_r;
+  logic         dec_next_block;
   logic [63:0]  dec_seq_back;
   logic [511:0] dec_data;
 
@@ -297,6 +314,8 @@
   logic [7:0]   skip_offset;
   logic         skip_move;
   logic [63:0]  head_step;
+  logic [8:0]   head_low_step;
+  logic         head_lapped;
 
   logic [1:0]   loss_here;
   logic [1:0]   loss_held;
@@ -327,13 +346,18 @@
   assign a_below = ra_seq < index_head;
   assign b_below = rb_seq < index_head;
   assign r_below = rr_seq < index_head;
+  assign a_next_block = next_block(ra_seq, index_head, index_block_next);
+  assign b_next_block = next_block(rb_seq, index_head, index_block_next);
+  assign r_next_block = next_block(rr_seq, index_head, index_block_next);
 
   // arbitration
   // a gap skip holds back messages but not tokens, which write no slot and may commit the head
   assign skip_idle = skip_state == SKIP_IDLE;
   assign a_request = ra_valid && lane_a_rst_n && (skip_idle || ra_eof);
   assign b_request = rb_valid && lane_b_rst_n && (skip_idle || rb_eof);
-  // no grant in a cycle that may set head to any value, nor in the next one while the copy catches up
+  // no grant in a cycle that may set head to any value, nor in the next one while the copy catches up, nor in the
+  // cycle after a drain or a gap skip took head across a multiple of 256, since the next block's compare would
+  // then lag a block
   // with both write registers in use and a write in the decision stage, a grant would keep them in use for
   // another cycle and hold off the waiting drain read
   assign grant_open = rst_n && !(wq_count == 2'd2 && dec_message) && !clear_all && !tentative_candidate && !head_jumped;
@@ -367,7 +391,7 @@
       head_jumped <= 1'b1;
     end else begin
       dec_valid <= grant_any;
-      head_jumped <= head_jump;
+      head_jumped <= head_jump || head_lapped;
       if (grant_a) begin
         last_was_b <= 1'b0;
       end else if (grant_b) begin
@@ -381,6 +405,9 @@
     dec_seq <= next_seq;
     dec_seq_back <= next_seq - 64'd128;
     dec_near <= next_seq[7:0] - index_head[7:0] < 8'd128;
+    dec_next_a <= a_next_block;
+    dec_next_b <= b_next_block;
+    dec_next_r <= r_next_block;
     dec_slot <= 256'd1 << next_seq[7:0];
     if (grant_a) begin
       dec_token <= ra_eof;
@@ -456,9 +483,13 @@
   assign tentative_candidate = dec_valid && !dec_token && resync && !tentative && (resync_start || dec_beyond);
   assign tentative_start = dec_message && resync && !tentative && !any_occupied && (resync_start || dec_beyond) && !head_write;
   assign drop_late = dec_message && !tentative_start && (dec_below || (dec_in_window && !lap_match));
+  // a sequence of the next block that head's moves since the index stage brought into the window is decided as in
+  // it, so a sequence beyond the window at the index stage is dropped as beyond unless it fits
+  assign dec_next_block = dec_src == SRC_A ? dec_next_a : dec_src == SRC_B ? dec_next_b : dec_next_r;
   // a spare whose owner lives on it is kept, and a message for its own slot is dropped as beyond the window
-  assign drop_beyond = dec_message && !tentative_start && (dec_beyond || (dec_fits && !sel_occupied && spare_blocked));
-  assign dec_fits = dec_message && !tentative_start && dec_in_window && lap_match;
+  assign drop_beyond = dec_message && !tentative_start && ((dec_beyond && !dec_fits) ||
+      (dec_fits && !sel_occupied && spare_blocked));
+  assign dec_fits = dec_message && !tentative_start && (dec_in_window || dec_next_block) && lap_match;
   // a copy known to be good replaces a pending one, except at a tentative head, which only its own frame commits
   assign dec_passed = dec_src == SRC_REPLAY || pass_commit[dec_src[0]];
   assign at_tentative = tentative && dec_seq[7:0] == head[7:0];
@@ -467,7 +498,9 @@
   assign shadow_room = sel_occupied && !sel_done && !sel_shadow && !sel_upper && !sel_alt;
   assign shadow_copy = dec_src != SRC_REPLAY && dec_src[0] != sel_tag;
   assign write_shadow = dec_fits && shadow_room && shadow_copy && !good_replace && !sel_wide && dec_len <= 7'd31;
-  assign spare_copy = shadow_room && shadow_copy && dec_near && !partner_occupied;
+  // a sequence that fits only through the next block takes no spare, since its offset against the index
+  // stage's head says nothing of its place against head at the decision
+  assign spare_copy = shadow_room && shadow_copy && dec_near && dec_in_window && !partner_occupied;
   assign write_spare = dec_fits && spare_copy && !good_replace && !write_shadow;
   assign write_slot = write_primary || write_shadow || write_spare;
   assign evict = write_primary && sel_spare;
@@ -931,6 +964,8 @@
 
   // head and resync
   assign head_step = head + (skip_state == SKIP_APPLY ? {56'd0, skip_offset} : 64'd1);
+  assign head_low_step = {1'b0, head[7:0]} + {1'b0, skip_state == SKIP_APPLY ? skip_offset : 8'd1};
+  assign head_lapped = (skip_move || drain) && head_low_step[8];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
