--- a/tb/mrg_env_pkg.sv
+++ b/tb/mrg_env_pkg.sv
@@ -4241,8 +4241,179 @@
       $display("FIGURE latency_overload_frames %0d", hits);
     endtask
 
+    // far end of the window
+
+    localparam int FAR_OTHER_LATE = 10;
+
+    bit [31:0] far_origin[2];
+    octets_t far_stream[2];
+    int far_watched[7] = '{CNT_MSG_ACCEPTED, CNT_MSG_DUPLICATE, CNT_MSG_LATE, CNT_MSG_BEYOND, CNT_REPLAY_MESSAGES,
+                           CNT_MSG_DELIVERED, CNT_GAP_RECORDS};
+    longint far_seen[7];
+    longint far_low[7];
+    longint far_high[7];
+
+    function int frame_columns(mrg_packet p);
+      return encode_frame(p.bytes, 0, p.error_pos, p.no_terminate).size();
+    endfunction
+
+    function void idle_columns(int port, int count);
+      lane_word_t word = '0;
+      word.column = IDLE_COLUMN;
+      repeat (count)
+        rx_queue[port].push_back(word);
+    endfunction
+
+    // Slots head + 1 to head + ahead - 1 hold committed messages behind a free head slot. The lead line sends late
+    // messages and then head's message as its frame's last, which is written full and starts the drains. The other
+    // line's short frame of late messages keeps both lanes busy meanwhile, and the replay segment behind it presents
+    // the messages from head + ahead on, which wait until both lanes are idle. A message at head + 256 that is
+    // granted one or two cycles after head's message is decided meets the index stage's copy of head at head, so it
+    // lies beyond the window against the copy and 255 or 254 ahead of head at its decision. A heartbeat frame on the
+    // other line, ending tail_shift columns after the lead frame, can hold replay back by a cycle or more.
+    task far_end_trial(longint unsigned head, int lead, int late, int ahead, int count, int phase, int tail_shift);
+      int other = 1 - lead;
+      int fill_line = phase % 2;
+      longint unsigned first = head + longint'(ahead);
+      longint unsigned last = first + longint'(count - 1);
+      longint taken = longint'(ahead + late + FAR_OTHER_LATE + count);
+      realtime period = 2.0 * core_half;
+      longint value;
+      longint change[7];
+      longint low[7];
+      longint high[7];
+      longint start;
+      int gaps = board.gaps;
+      int origin;
+      string what;
+      string wrong = "";
+      mrg_packet frame[2];
+      mrg_packet segment;
+      mrg_packet tail;
+
+      // committed slots behind a free head
+      write(REG_HEAD, head);
+      make_messages(head - longint'(late), late + ahead, 1, 1);
+      make_messages(first, count, 1, 32);
+      for (int i = 1; i < ahead; i++)
+        model.decide(head + longint'(i), head, head);
+      send(fill_line, mcast_frame(fill_line, head + 1, ahead - 1));
+      wait_lines_idle();
+      cycles(40);
+
+      // head's message, the replay run behind both lanes and the other line's heartbeat
+      for (int i = late; i > 0; i--)
+        model.decide(head - longint'(i), head, head);
+      model.decide(head, head, head);
+      for (int i = FAR_OTHER_LATE; i > 0; i--)
+        model.decide(head - longint'(i), head, head);
+      model.far_end_replay(head, first, count);
+      origin = far_stream[other].size();
+      far_stream[other] = {far_stream[other], replay_stream(first, count)};
+      segment = tcp_frame(other, far_origin[other] + 32'(origin), slice(far_stream[other], origin, far_stream[other].size()));
+      frame[lead] = mcast_frame(lead, head - longint'(late), late + 1);
+      frame[other] = mcast_frame(other, head - longint'(FAR_OTHER_LATE), FAR_OTHER_LATE);
+      start = core_cycles + 3;
+      for (int line = 0; line < 2; line++) begin
+        rx_align_cycle[line] = start + 4;
+        rx_align_offset[line] = period * real'((phase + 3 * line) % 4) / 4.0;
+        send(line, frame[line]);
+      end
+      send(other, segment);
+      if (tail_shift >= 0) begin
+        tail = mcast_frame(other, head, 0);
+        idle_columns(other, frame_columns(frame[lead]) + tail_shift - frame_columns(frame[other]) - frame_columns(segment) -
+                     frame_columns(tail));
+        send(other, tail);
+      end
+      wait_end(frame[lead]);
+      wait_end(segment);
+      wait_delivered(last, ahead + count + 300);
+      if (tail != null)
+        wait_end(tail);
+      cycles(10);
+
+      for (int i = 0; i < 7; i++) begin
+        read_counter(far_watched[i], value);
+        change[i] = value - far_seen[i];
+        far_seen[i] = value;
+        low[i] = model.lo[far_watched[i]] - far_low[i];
+        high[i] = model.hi[far_watched[i]] - far_high[i];
+        far_low[i] = model.lo[far_watched[i]];
+        far_high[i] = model.hi[far_watched[i]];
+      end
+      low[5] = longint'(last - head + 1);
+      high[5] = low[5];
+      low[6] = 0;
+      high[6] = 0;
+      what = $sformatf("head %0d (%0d in its block), lead line %s, %s, replay %0d to %0d (head + %0d to %0d)", head, head[7:0],
+                       lead ? "B" : "A", (tail_shift >= 0) ? $sformatf("heartbeat %0d columns after", tail_shift) : "no heartbeat",
+                       first, last, ahead, ahead + count - 1);
+      $display("far end: %s: accepted +%0d, duplicate +%0d, late +%0d, beyond +%0d, replay +%0d, delivered +%0d, gap records +%0d",
+               what, change[0], change[1], change[2], change[3], change[4], change[5], change[6]);
+      board.require(head, last);
+      for (int i = 0; i < 7; i++)
+        if (change[i] < low[i] || change[i] > high[i])
+          wrong = {wrong, $sformatf(" %s +%0d (expected %0d to %0d)", counter_name(far_watched[i]), change[i], low[i], high[i])};
+      if (wrong != "")
+        bench_fail($sformatf("window: far end, %s:%s", what, wrong));
+      if (change[0] + change[1] + change[2] + change[3] != taken)
+        bench_fail($sformatf("counters: far end, %s: accepted + duplicate + late + beyond = %0d, %0d messages taken", what,
+                             change[0] + change[1] + change[2] + change[3], taken));
+      if (board.gaps != gaps)
+        bench_fail($sformatf("output: far end, %s: %0d gap records", what, board.gaps - gaps));
+    endtask
+
+    // head's offset in its block sets where the drains cross a multiple of 256
+    task run_far_end();
+      longint unsigned head = 64'h0000_0002_FFFF_F000;
+      longint unsigned last = head;
+      int offsets[5] = '{255, 254, 253, 0, 128};
+      int ahead[4] = '{256, 256, 255, 255};
+      int count[4] = '{1, 2, 2, 3};
+      int trial = 0;
+      configure(head, 100000);
+      for (int s = 0; s < 2; s++) begin
+        far_origin[s] = 32'h0C00_0000 + 32'h0100_0000 * 32'(s);
+        configure_session(s, s, far_origin[s]);
+      end
+      for (int i = 0; i < 7; i++) begin
+        read_counter(far_watched[i], far_seen[i]);
+        far_low[i] = model.lo[far_watched[i]];
+        far_high[i] = model.hi[far_watched[i]];
+      end
+      foreach (offsets[i])
+        for (int j = 0; j < 4; j++)
+          for (int k = 0; k < 4; k++) begin
+            head = ((last + 64'd512) & ~64'd255) | 64'(offsets[i]);
+            far_end_trial(head, trial % 2, rng.range(110, 150), ahead[j], count[j], trial % 4, (k == 0) ? -1 : 10 + k);
+            last = head + longint'(ahead[j] + count[j] - 1);
+            trial++;
+          end
+    endtask
+
+    // the sign-off takes twelve runs at most, so a run can go on with a second case (+then=NAME)
+    task run_case(string name);
+      case (name)
+        "workload": run_workload();
+        "copies": run_copies();
+        "fcs_error": run_fcs_error();
+        "replay": run_replay();
+        "resets": run_resets();
+        "rx_stop": run_rx_stop();
+        "stalls": run_stalls();
+        "gap": run_gap();
+        "outage": run_outage();
+        "malformed": run_malformed();
+        "host": run_host();
+        "latency": run_latency();
+        "far_end": run_far_end();
+        default: bench_fail($sformatf("unknown run %s", name));
+      endcase
+    endtask
 
     task run();
+      string next_name;
       vif.core_rst_n = 0;
       vif.rxa_rst_n = 0;
       vif.rxb_rst_n = 0;
@@ -4261,21 +4432,11 @@
       join_none
       $display("run %s: rx phases %0.3f ns and %0.3f ns, core half period %0.5f ns", test_name, rx_phase[0], rx_phase[1], core_half);
       power_on();
-      case (test_name)
-        "workload": run_workload();
-        "copies": run_copies();
-        "fcs_error": run_fcs_error();
-        "replay": run_replay();
-        "resets": run_resets();
-        "rx_stop": run_rx_stop();
-        "stalls": run_stalls();
-        "gap": run_gap();
-        "outage": run_outage();
-        "malformed": run_malformed();
-        "host": run_host();
-        "latency": run_latency();
-        default: bench_fail($sformatf("unknown run %s", test_name));
-      endcase
+      run_case(test_name);
+      if ($value$plusargs("then=%s", next_name)) begin
+        wait_quiet(400);
+        run_case(next_name);
+      end
       finish_test();
     endtask
 
