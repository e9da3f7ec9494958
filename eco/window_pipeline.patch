--- a/model/murphi/window_pipeline.m
+++ b/model/murphi/window_pipeline.m
@@ -24,6 +24,11 @@
   PASS_FLAG_FALLS_AT_TOKEN: true;
   BYPASS_AT_READ_SLOT: true;
 
+  -- release 1.2 decides a far-end message against head at its decision, and false gives release 1.1
+  FAR_END_AT_DECISION: true;
+  PAUSE_AFTER_CROSSING: true;
+  NEXT_BLOCK_NO_SPARE: true;
+
 type
   seq_t: 0..NSEQ - 1;
   head_t: 0..NSEQ + SLOTS;
@@ -32,7 +37,7 @@
   line_t: scalarset(2);
   state_t: enum { FREE, PENDING, FULL };
   shadow_t: enum { NO_SHADOW, SHADOW_PENDING, SHADOW_COMMITTED };
-  class_t: enum { LATE, INSIDE, BEYOND };
+  class_t: enum { LATE, INSIDE, NEXT_BLOCK, BEYOND };
   skip_t: enum { SKIP_IDLE, SKIP_WAIT, SKIP_PICK, SKIP_APPLY };
   write_kind_t: enum { NO_WRITE, FIRST_COPY, UPPER_COPY, SPARE_COPY };
 
@@ -65,6 +70,7 @@
     value: value_t;
     class: class_t;
     near: boolean;
+    after_drain: boolean;
   end;
 
   write_r: record
@@ -112,6 +118,7 @@
   bank_wait: 0..HEAD_READ_LIMIT;
   head_committed: boolean;
   head_full_before: boolean;
+  head_skipped: boolean;
 
 function lap_of(s: head_t): 0..1;
 begin
@@ -155,6 +162,7 @@
   undefine item.value;
   undefine item.class;
   undefine item.near;
+  undefine item.after_drain;
 end;
 
 procedure clear_shadow(i: slot_t);
@@ -264,11 +272,24 @@
   return skip_state = SKIP_IDLE & slot[index_of(head)].state = FREE & (occupied() | beyond);
 end;
 
+-- the block is SLOTS sequences, and the lap bit stands for sequence bit 8
 function classify(s: seq_t): class_t;
 begin
   if s < index_head then return LATE; end;
-  if s >= index_head + SLOTS then return BEYOND; end;
-  return INSIDE;
+  if s < index_head + SLOTS then return INSIDE; end;
+  if FAR_END_AT_DECISION & s / SLOTS = index_head / SLOTS + 1 & s % SLOTS >= index_head % SLOTS then
+    return NEXT_BLOCK;
+  end;
+  return BEYOND;
+end;
+
+-- the RTL takes the offset from bits 7:0 only, which differs from the window's offset in the next block
+function near_half(s: seq_t): boolean;
+begin
+  if classify(s) = NEXT_BLOCK then
+    return (s + SLOTS - index_of(index_head)) % SLOTS + SPARE_DISTANCE < SLOTS;
+  end;
+  return s + SPARE_DISTANCE < index_head + SLOTS;
 end;
 
 procedure grant_line(l: line_t);
@@ -284,7 +305,7 @@
     decision_stage.short := lane[l].short;
     if lane[l].good then decision_stage.value := lane[l].seq; else decision_stage.value := CORRUPT; end;
     decision_stage.class := classify(lane[l].seq);
-    decision_stage.near := lane[l].seq + SPARE_DISTANCE < index_head + SLOTS;
+    decision_stage.near := near_half(lane[l].seq);
   end;
   lane[l].request := false;
   undefine lane[l].token;
@@ -320,6 +341,7 @@
   bank_wait := 0;
   head_committed := false;
   head_full_before := false;
+  head_skipped := false;
   for l: line_t do
     lane[l].pos := 0;
     lane[l].active := false;
@@ -441,7 +463,7 @@
       kind: write_kind_t; target: slot_t; evict: boolean; owner: slot_t; takeover: boolean;
       head_full: boolean; head_fresh: boolean; next_full: boolean; read_slot: slot_t; consumed: boolean;
       drain_first: boolean; drained: boolean; skipped: boolean; head_start: head_t; skip_start: skip_t;
-      granted: boolean; v: value_t; i: slot_t; stage_busy: boolean;
+      granted: boolean; v: value_t; i: slot_t; stage_busy: boolean; class: class_t; lapped: boolean;
   begin
     d := decision_stage;
     stage_busy := d.valid & !d.token;
@@ -479,9 +501,19 @@
     evict := false;
     undefine target;
     if message then
-      if d.class = BEYOND then
+      class := d.class;
+      if class = NEXT_BLOCK then
+        if old[index_of(d.seq)].lap = lap_of(d.seq) then
+          class := INSIDE;
+        else
+          class := BEYOND;
+          cover "next-block message dropped as beyond" true;
+        end;
+      end;
+      if class = BEYOND then
+        assert d.seq < head | d.seq >= head + SLOTS "far end dropped as beyond";
         beyond := true;
-      elsif d.class = INSIDE then
+      elsif class = INSIDE then
         target := index_of(d.seq);
         owner := owner_of(target);
         alias e: old[target] do
@@ -508,7 +540,7 @@
               if d.short & !e.long then
                 kind := UPPER_COPY;
                 cover "second copy written to the upper half" true;
-              elsif d.near & old[spare_of(target)].state = FREE then
+              elsif d.near & !(NEXT_BLOCK_NO_SPARE & d.class = NEXT_BLOCK) & old[spare_of(target)].state = FREE then
                 kind := SPARE_COPY;
                 cover "second copy written to the spare" true;
               end;
@@ -675,6 +707,7 @@
         clear_shadow(target);
         e.seq := d.seq;
         enqueue(target, false, !d.short, d.value, d.seq);
+        cover "far end written into a slot drained one or two cycles before" d.class = NEXT_BLOCK & d.after_drain;
       else
         takeover := cancel[old[target].tag];
         e := old[target];
@@ -763,10 +796,14 @@
       head_full_before := head_full | skipped;
     end;
 
+    -- no grant in the cycle after head crossed a block, so that the copy of head lies in head's block
+    lapped := FAR_END_AT_DECISION & PAUSE_AFTER_CROSSING & lap_of(head_start) != lap_of(index_head);
+    cover "grant held after head crossed a block" lapped & (replay_request | exists l: line_t do lane[l].request end);
+
     -- arbitration, on the registers at the start of the cycle, with tokens granted during a gap skip
     clear_item(decision_stage);
     granted := false;
-    if !full then
+    if !full & !lapped then
       for l: line_t do
         if !granted & lane[l].request & !(RESET_CLEARS_PIPELINE & lane[l].reset)
            & (skip_start = SKIP_IDLE | lane[l].token) then
@@ -787,12 +824,21 @@
         decision_stage.short := false;
         decision_stage.value := replay_seq;
         decision_stage.class := classify(replay_seq);
-        decision_stage.near := replay_seq + SPARE_DISTANCE < index_head + SLOTS;
+        decision_stage.near := near_half(replay_seq);
         replay_request := false;
         undefine replay_seq;
       end;
     end;
+
+    -- for the cover point, whether the slot was drained in this cycle or the one before, since a gap skip also moves head
+    if decision_stage.valid & !decision_stage.token then
+      if decision_stage.class = NEXT_BLOCK then
+        decision_stage.after_drain := (drained & index_of(decision_stage.seq) = index_of(head_start))
+          | (head_start != index_head & !head_skipped & index_of(decision_stage.seq) = index_of(index_head));
+      end;
+    end;
     index_head := head_start;
+    head_skipped := FAR_END_AT_DECISION & skipped;
 
     -- pass flags fall once the token is in the output register, and lanes in reset are flushed
     for l: line_t do
@@ -837,3 +883,8 @@
   forall i: slot_t do
     slot[i].alt -> (slot[i].state != FREE & slot[spare_of(i)].state = FREE & !slot[spare_of(i)].alt)
   end;
+
+invariant "spare outside the window"
+  forall i: slot_t do
+    slot[i].alt -> slot[i].seq + SPARE_DISTANCE < head + SLOTS
+  end;
