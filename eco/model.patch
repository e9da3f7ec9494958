--- a/model/mrg_model_pkg.sv
+++ b/model/mrg_model_pkg.sv
@@ -616,6 +616,42 @@
       count_range(CNT_MCAST_MALFORMED, 0, 1);
     endfunction
 
+    // window classes against head at the decision (release 1.2)
+
+    function int window_class(longint unsigned seq, longint unsigned head);
+      if (seq < head)
+        return CNT_MSG_LATE;
+      if (seq - head >= 64'd256)
+        return CNT_MSG_BEYOND;
+      return CNT_MSG_ACCEPTED;
+    endfunction
+
+    // A message for a slot that is free while the message lies in the window, decided while head is somewhere
+    // from head_low to head_high. Head only moves forward, so the class goes from beyond to accepted to late,
+    // and each class that a head of the range gives may count.
+    function void decide(longint unsigned seq, longint unsigned head_low, longint unsigned head_high);
+      int low = window_class(seq, head_low);
+      int high = window_class(seq, head_high);
+      if (low == high) begin
+        count(low);
+        return;
+      end
+      count_range(low, 0, 1);
+      count_range(high, 0, 1);
+      if (low == CNT_MSG_BEYOND && high == CNT_MSG_LATE)
+        count_range(CNT_MSG_ACCEPTED, 0, 1);
+    endfunction
+
+    // Replay messages first to first + count - 1 wait behind both lanes while one lane's last message fills the
+    // free slot at head and is written full, and the slot after head is full. Head's slot is drained in the cycle
+    // after that decision and the next slot in the cycle after that, and replay is granted only after the lane's
+    // end-of-frame token. The first replay message is therefore decided against head + 1 or more and every later
+    // one against head + 2 or more, and head cannot pass a replay message's slot before that message is written.
+    function void far_end_replay(longint unsigned head, longint unsigned first, int count);
+      for (int i = 0; i < count; i++)
+        decide(first + longint'(i), head + ((i == 0) ? 64'd1 : 64'd2), first + longint'(i));
+    endfunction
+
     // window rules for copies that meet a slot pending for the other line
 
     function bit second_copy_fits(int pending_length, int length);
