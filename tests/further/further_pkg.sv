`timescale 1ns / 1ps

package further_pkg;

  import mrg_model_pkg::*;
  import mrg_bench_pkg::*;
  import mrg_env_pkg::*;

  localparam realtime RX_PERIOD = 4 * RX_QUARTER;
  localparam realtime SAME_INSTANT = 0.0005;
  localparam int DETAIL_LIMIT = 4;
  localparam int SEGMENT_SIZE = 1460;
  localparam int STREAM_BYTES = 8430;
  localparam int STREAM_MESSAGES = 200;
  localparam int STREAM_DATAGRAM = 10;
  localparam int WAY_FCS = 0;
  localparam int WAY_RUNT = 1;
  localparam int WAY_RESET = 2;
  localparam int WAY_GOOD = 3;
  localparam int WAY_NOTHING = 4;
  localparam int WAYS_COUNT = 5;
  localparam string WAYS[WAYS_COUNT] = '{"FCS fault", "runt", "rx reset", "good frame", "nothing"};

  class further_bench extends mrg_bench;

    virtual further_probe_if probe;
    // the design's reset nets are watched only where the bench is built with FURTHER_PROBE; the other
    // runs see the block's ports alone, as on a flattened netlist
    bit probed;

    // edges and reset changes of one pulse
    realtime core_edges[$];
    realtime rx_edges_seen[2][$];
    realtime change_time[4][$];
    logic change_value[4][$];
    bit watching;
    longint token_cycle[2];
    longint reset_cycle[2];

    // replay sessions of the reset runs, one on each line
    bit [31:0] pulse_origin[2];
    octets_t pulse_stream[2];
    int pulse_trials;
    int faults[string];
    string faults_first[string];
    int detail_limit;

    function new(virtual mrg_bench_if vif, virtual further_probe_if probe, string test_name, real core_half);
      super.new(vif, test_name, core_half);
      this.probe = probe;
      probed = 0;
      watching = 0;
      pulse_trials = 0;
      detail_limit = DETAIL_LIMIT;
      void'($value$plusargs("details=%d", detail_limit));
    endfunction

    // shared steps

    task write_head(longint unsigned head);
      write(REG_HEAD, head);
      feed_seq = head;
    endtask

    function int delivered_count(longint unsigned first, int count);
      int n = 0;
      for (int i = 0; i < count; i++)
        if (board.delivered.exists(first + longint'(i)))
          n++;
      return n;
    endfunction

    task decided_now(output longint value);
      longint part;
      value = 0;
      for (int c = CNT_MSG_ACCEPTED; c <= CNT_MSG_BEYOND; c++) begin
        read_counter(c, part);
        value += part;
      end
    endtask

    // a fault is printed for its first few trials and failed once, with its count, at the end of the run
    function void fault(string kind, string text);
      if (!faults.exists(kind)) begin
        faults[kind] = 0;
        faults_first[kind] = text;
      end
      faults[kind]++;
      if (faults[kind] <= detail_limit)
        $display("FAULT %s: %s", kind, text);
    endfunction

    function void faults_report(string what, int trials);
      foreach (faults[kind])
        bench_fail($sformatf("%s: %s in %0d of %0d trials, first: %s", what, kind, faults[kind], trials, faults_first[kind]));
      faults.delete();
      faults_first.delete();
    endfunction

    // gap event info

    // a message beyond the window is dropped and the timeout finds no slot occupied
    task far_resync(longint unsigned far);
      bit [63:0] status;
      mrg_packet p;
      void'(make_message(far, 8));
      p = mcast_frame(0, far, 1);
      send(0, p);
      wait_end(p);
      wait_quiet(int'(model.gap_timeout) + 100);
      read(REG_STATUS, status);
      if (status[0] != 1'b1)
        bench_fail($sformatf("host: STATUS %016x after a timeout with no slot held, expected resync", status));
    endtask

    task gap_info_trial(longint unsigned count);
      longint unsigned h = feed_seq;
      longint unsigned t = h + count;
      bit [31:0] info = board.gap_info(count);
      int gaps_before = board.gaps;
      string seen = "none";
      mrg_packet p;
      far_resync(h + 300);

      // a passing frame of line B sets the tentative head t
      make_messages(t, 2, 1, 64);
      p = mcast_frame(1, t, 2);
      send(1, p);
      wait_end(p);
      wait_delivered(t + 1, 400);
      wait_quiet(40);

      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != h || board.gap_count[gaps_before] != count) begin
        bench_fail($sformatf("output: %0d gap records after the tentative head %0d, expected one for %0d count %0d",
                             board.gaps - gaps_before, t, h, count));
        return;
      end
      if (board.gap_event_seen[gaps_before])
        seen = $sformatf("%08x", info);
      else
        foreach (board.unmatched_gap_events[i])
          if (board.unmatched_gap_events[i].seq == h)
            seen = $sformatf("%08x", board.unmatched_gap_events[i].info);
      $display("gap info: record %0d count %0d (%0x), event info %s, expected %08x", h, count, count, seen, info);
      if (!board.gap_event_seen[gaps_before])
        bench_fail($sformatf("host: gap event for %0d count %0d has info %s, expected %08x", h, count, seen, info));
      board.require(t, t + 1);
      feed_seq = t + 2;
    endtask

    task run_gap_info();
      longint unsigned counts[6] = '{64'h1_0000_0005, 64'd700, 64'hFFFF_FFFF, 64'h1_0000_0000, 64'h8000_0011,
                                     64'h100_0000_0003};
      configure(1000, 30);
      feed_seq = 1000;
      foreach (counts[i])
        gap_info_trial(counts[i]);
    endtask

    // second copies whose frame has passed

    function mrg_packet failing_follower(int line, longint unsigned next, bit runt);
      mrg_frame_spec spec = mcast_spec(line);
      octets_t none;
      mrg_packet p;
      spec.payload = datagram(FEED_NAME, next, 0, none);
      if (runt) begin
        // 60 bytes with a good FCS, ended by its Terminate
        spec.payload = slice(spec.payload, 0, 14);
        spec.pad_to = 0;
      end
      else
        spec.bad_fcs = 1;
      p = new(line, spec.build());
      return p;
    endfunction

    // The lead line's failing frame holds first to first + n - 1 and runs 400 bytes past them. The other
    // line's good copies follow 8 columns behind with 40 bytes after the last message, so they are decided
    // under a low pass flag and kept as second copies, and their token passes. Before the lead frame ends
    // the other line then sends a frame that fails (FCS fault or runt), has its reset pin low for 20
    // cycles, or, as controls, sends a good frame or nothing. With reset_shift >= 0 the reset falls
    // reset_shift half columns after the fourth column before the lead frame's last, so that a sweep of
    // trials crosses the cycle of the lead token's cancel.
    task second_copy_trial(int lead, int n, bit long_messages, int way, int reset_shift, output bit lost);
      int other = 1 - lead;
      longint unsigned first = feed_seq;
      int lengths[$];
      int gaps_before = board.gaps;
      int expected;
      longint promoted_before;
      longint promoted;
      int delivered;
      string what;
      mrg_packet one;
      mrg_packet two;
      mrg_packet three;

      for (int i = 0; i < n; i++) begin
        lengths.push_back(long_messages ? rng.range(32, 64) : rng.range(1, 31));
        void'(make_message(first + longint'(i), lengths[i]));
      end
      model.meet_pending(first, lengths, 1, lengths, 0, 0, 1);
      expected = model.outcomes[0].promoted;
      one = mcast_frame(lead, first, n, 400, 1);
      two = mcast_frame(other, first, n, 40);
      what = $sformatf("lead %s, %0d messages of %0d to %0d bytes from %0d, %s%s", lead ? "B" : "A", n,
                       long_messages ? 32 : 1, long_messages ? 64 : 31, first, WAYS[way],
                       (reset_shift >= 0) ? $sformatf(" %0.1f columns from the lead frame's last", 0.5 * real'(reset_shift) - 4.0) : "");
      read_counter(CNT_SHADOW_PROMOTED, promoted_before);

      send(lead, one);
      wait_columns(one, 8);
      send(other, two);
      if (way == WAY_FCS || way == WAY_RUNT)
        three = failing_follower(other, first + longint'(n), way == WAY_RUNT);
      else if (way == WAY_GOOD)
        three = mcast_frame(other, first + longint'(n), 0);
      if (three != null)
        send(other, three);
      wait_end(two);
      if (three != null)
        wait_end(three);
      else if (way == WAY_RESET) begin
        if (reset_shift < 0)
          cycles(40);
        else begin
          wait_until(one.start_time + RX_PERIOD * (real'((8 + one.bytes.size() - 1) / 4) + 0.5 * real'(reset_shift) - 4.0));
        end
        set_port_reset(other, 0);
        cycles(20);
        set_port_reset(other, 1);
        rx_release_time[other] = $realtime;
      end
      if (one.ended && reset_shift < 0)
        bench_fail($sformatf("bench: second copy, %s: the lead frame ended before the other line's frame or reset", what));
      wait_end(one);

      wait_delivered(first + longint'(n - 1), int'(model.gap_timeout) + 300);
      wait_quiet(40);
      read_counter(CNT_SHADOW_PROMOTED, promoted);
      promoted -= promoted_before;
      model.count(CNT_SHADOW_PROMOTED, int'(promoted));
      delivered = delivered_count(first, n);
      lost = delivered != n || board.gaps != gaps_before || promoted != expected;
      if (lost) begin
        string gap = "no gap record";
        if (board.gaps != gaps_before)
          gap = $sformatf("gap record (%0d, %0d)", board.gap_first[gaps_before], board.gap_count[gaps_before]);
        fault("passed second copies lost", $sformatf("%s: %0d of %0d delivered, %s, shadow_promoted +%0d, expected +%0d",
                                                     what, delivered, n, gap, promoted, expected));
        if (!board.have_next || board.next_seq != first + longint'(n))
          write_head(first + longint'(n));
      end
      else
        $display("second copy, %s: %0d delivered, shadow_promoted +%0d", what, delivered, promoted);
      if (probed && reset_shift >= 0)
        $display("second copy, %s: the reset reached the core %0d cycles after the grant of the lead token", what,
                 reset_cycle[other] - token_cycle[lead]);
      feed_seq = first + longint'(n);
    endtask

    task run_second_copy();
      int trials = 0;
      int lost_count;
      bit lost;
      configure(64'd200000, 400);
      feed_seq = 200000;
      for (int way = 0; way < WAYS_COUNT; way++) begin
        lost_count = 0;
        for (int lead = 0; lead < 2; lead++)
          for (int size = 0; size < 2; size++)
            for (int n = 3; n <= 6; n++) begin
              second_copy_trial(lead, n, size[0], way, -1, lost);
              trials++;
              lost_count += lost;
            end
        $display("second copy, %s: passed second copies lost in %0d of 16 trials", WAYS[way], lost_count);
      end

      // the other line's reset swept across the lead frame's token, half a column a step
      lost_count = 0;
      for (int lead = 0; lead < 2; lead++)
        for (int shift = 0; shift < 28; shift++) begin
          second_copy_trial(lead, 3, shift[0], WAY_RESET, shift, lost);
          trials++;
          lost_count += lost;
        end
      $display("second copy, rx reset swept across the lead token: passed second copies lost in %0d of 56 trials", lost_count);
      faults_report("second copy", trials);
    endtask

    // replay stream at line rate

    // 200 messages of 8 to 64 bytes in datagrams of 10, 8430 bytes in all
    function octets_t stream_of(longint unsigned first);
      int lengths[STREAM_MESSAGES];
      int total = 0;
      int target = STREAM_BYTES - 20 * (STREAM_MESSAGES / STREAM_DATAGRAM) - 2 * STREAM_MESSAGES;
      octets_t stream;
      foreach (lengths[i]) begin
        lengths[i] = rng.range(8, 64);
        total += lengths[i];
      end
      for (int i = 0; total != target; i = (i + 1) % STREAM_MESSAGES)
        if (total < target && lengths[i] < 64) begin
          lengths[i]++;
          total++;
        end
        else if (total > target && lengths[i] > 8) begin
          lengths[i]--;
          total--;
        end
      foreach (lengths[i])
        void'(make_message(first + longint'(i), lengths[i]));
      for (int d = 0; d < STREAM_MESSAGES; d += STREAM_DATAGRAM)
        stream = {stream, replay_stream(first + longint'(d), STREAM_DATAGRAM)};
      return stream;
    endfunction

    task tcp_stream_case(int line);
      longint unsigned first = feed_seq;
      bit [31:0] origin = 32'h3A00_0000 + 32'h0100_0000 * 32'(line);
      int s = 2 + line;
      octets_t stream = stream_of(first);
      longint dropped_before;
      longint dropped;
      int delivered;
      mrg_packet p;
      if (stream.size() != STREAM_BYTES)
        bench_fail($sformatf("bench: replay stream of %0d bytes", stream.size()));
      write_head(first);
      configure_session(s, line, origin);
      read_counter(CNT_REPLAY_DROPPED, dropped_before);

      // every segment queued at once, so the port sends them with the minimum gap
      for (int offset = 0; offset < stream.size(); offset += SEGMENT_SIZE) begin
        p = tcp_frame(s, origin + 32'(offset), slice(stream, offset, offset + SEGMENT_SIZE));
        send(line, p);
      end
      wait_end(p);
      wait_delivered(first + STREAM_MESSAGES - 1, 3000);
      wait_quiet(60);
      cycles(200);
      read_counter(CNT_REPLAY_DROPPED, dropped);
      dropped -= dropped_before;
      delivered = delivered_count(first, STREAM_MESSAGES);
      $display("tcp stream on port %s: %0d bytes in %0d segments, %0d of %0d messages delivered, replay_dropped +%0d",
               line ? "B" : "A", stream.size(), (stream.size() + SEGMENT_SIZE - 1) / SEGMENT_SIZE, delivered,
               STREAM_MESSAGES, dropped);
      if (dropped != 0 || delivered != STREAM_MESSAGES)
        bench_fail($sformatf("replay: in-order stream on port %s lost bytes: replay_dropped +%0d, %0d of %0d messages delivered",
                             line ? "B" : "A", dropped, delivered, STREAM_MESSAGES));
      board.require(first, first + STREAM_MESSAGES - 1);
      check_session(s);
      feed_seq = first + STREAM_MESSAGES;
    endtask

    task run_tcp_stream();
      configure(64'd300000, 100000);
      feed_seq = 300000;
      tcp_stream_case(0);
      tcp_stream_case(1);
    endtask

    // datagrams cut by the frame's end

    // A frame of length bytes whose IPv4 total length and UDP length run past it. Its payload holds whole
    // messages, then with cut set one message that lacks its last byte, and the datagram counts two more
    // messages than the frame holds whole. The copies are corrupt, so none may leave.
    function mrg_packet cut_frame_of(int line, longint unsigned first, int length, bit cut, output int whole);
      int rest = length - 4 - 42 - 20;
      int lengths[$];
      octets_t body;
      mrg_frame_spec spec = mcast_spec(line);
      mrg_packet p;
      if (cut)
        while (rest > 65 || (rest >= 8 && rng.range(0, 2) != 0)) begin
          lengths.push_back(rng.range(1, (rest - 4 < 64) ? rest - 4 : 64));
          rest -= 2 + lengths[lengths.size() - 1];
        end
      else
        while (rest > 0) begin
          if (rest <= 66 && (rest < 8 || rng.range(0, 2) == 0))
            lengths.push_back(rest - 2);
          else
            lengths.push_back(rng.range(1, (rest - 5 < 64) ? rest - 5 : 64));
          rest -= 2 + lengths[lengths.size() - 1];
        end
      whole = lengths.size();
      lengths.push_back(cut ? rest - 1 : rng.range(2, 64));
      lengths.push_back(rng.range(2, 64));
      foreach (lengths[i])
        void'(make_message(first + longint'(i), lengths[i]));
      foreach (lengths[i]) begin
        octets_t m = board.truth[first + longint'(i)];
        if (m.size() != lengths[i])
          bench_fail($sformatf("bench: message %0d has %0d bytes, %0d wanted", first + longint'(i), m.size(), lengths[i]));
        m[0] = ~m[0];
        body = {body, message_unit(m)};
      end
      spec.payload = datagram(FEED_NAME, first, lengths.size(), body);
      spec.truncate_to = length;
      p = new(line, spec.build());
      if (p.bytes.size() != length)
        bench_fail($sformatf("bench: cut frame of %0d bytes, %0d wanted", p.bytes.size(), length));
      return p;
    endfunction

    task short_udp_trial(int line, int length, bit cut);
      longint unsigned first = feed_seq;
      longint decided_before;
      longint decided_after;
      int whole;
      int count;
      mrg_packet p;
      mrg_packet good;
      p = cut_frame_of(line, first, length, cut, whole);
      count = whole + 2;
      model.decided_lo += whole;
      model.decided_hi += whole;
      model.count(CNT_MCAST_DATAGRAMS);
      model.count(CNT_MCAST_MALFORMED);
      decided_now(decided_before);
      send(line, p);
      wait_end(p);
      cycles(40);
      decided_now(decided_after);
      if (decided_after - decided_before != whole)
        fault("messages taken from a frame cut short",
              $sformatf("%0d-byte frame on line %s (last word %0d bytes), %0d whole, %s: window took %0d", length,
                        line ? "B" : "A", (length - 5) % 4 + 1, whole, cut ? "then one short by a byte" : "ending on a message",
                        decided_after - decided_before));
      for (int i = 0; i < count; i++)
        if (board.delivered.exists(first + longint'(i)))
          fault("withdrawn frame delivered", $sformatf("%0d-byte frame: message %0d delivered", length, first + longint'(i)));

      // the good copy moves head on
      good = mcast_frame(line, first, count);
      send(line, good);
      wait_end(good);
      wait_delivered(first + longint'(count - 1), 300);
      feed_seq = first + longint'(count);
    endtask

    // a segment whose IPv4 total length runs past the frame
    function mrg_packet short_segment(int s, bit [31:0] seq, octets_t data, int extra);
      mrg_frame_spec spec = new();
      mrg_packet p;
      spec.protocol = 8'd6;
      spec.dst_mac = 48'h0200_0000_00AA;
      spec.src_ip = server_ip(s);
      spec.dst_ip = CLIENT_IP;
      spec.src_port = 16'd5000 + 16'(s);
      spec.dst_port = CLIENT_PORT;
      spec.tcp_seq = seq;
      spec.payload = data;
      spec.total_length_extra = extra;
      p = new(int'(model.session[s].port_word[62]), spec.build());
      return p;
    endfunction

    // Each short segment fails at its end and must leave the session as it was, at expected and, every
    // other time, 100 bytes beyond it where a held range would be taken. Its good copy follows.
    task short_tcp_case(int line);
      int s = 4 + line;
      bit [31:0] origin = 32'h4B00_0000 + 32'h0100_0000 * 32'(line);
      longint unsigned first = feed_seq;
      int extras[6] = '{1, 2, 3, 4, 6, 9};
      int position = 0;
      octets_t stream;
      mrg_packet p;
      make_messages(first, 30, 30, 30);
      stream = replay_stream(first, 30);
      configure_session(s, line, origin);
      for (int k = 0; k < 32; k++) begin
        int size = 10 + k;
        int ahead = k[0] ? 100 : 0;
        p = short_segment(s, origin + 32'(position + ahead), corrupt_bytes(slice(stream, position + ahead, position + ahead + size)),
                          extras[k % 6]);
        send(line, p);
        wait_end(p);
        cycles(60);
        read_check(REG_SESSION + 16'(4 * s + 2));
        read_check(REG_SESSION + 16'(4 * s + 3));
        read_check(REG_COUNTER + 16'(CNT_RX_A_OTHER + 4 * line));
        read_check(REG_COUNTER + 16'(CNT_REPLAY_SEGMENTS));
        send_segment(s, origin, stream, position, position + size);
        position += size;
        cycles(100);
      end
      send_segment(s, origin, stream, position, stream.size());
      wait_delivered(first + 29, 1000);
      board.require(first, first + 29);
      check_session(s);
      feed_seq = first + 30;
    endtask

    task run_short_datagram();
      int trials = 0;
      configure(64'd400000, 100000);
      feed_seq = 400000;
      for (int length = 70; length < 118; length++)
        for (int cut = 0; cut < 2; cut++) begin
          short_udp_trial(length % 2, length, cut[0]);
          trials++;
        end
      faults_report("short datagram", trials);
      board.require(400000, feed_seq - 1);
      short_tcp_case(0);
      short_tcp_case(1);
    endtask

    // rx resets

    task record_edges(int clock);
      forever begin
        if (clock == 0)
          @(posedge vif.core_clk);
        else if (clock == 1)
          @(posedge vif.rxclk_a);
        else
          @(posedge vif.rxclk_b);
        if (watching) begin
          if (clock == 0)
            core_edges.push_back($realtime);
          else
            rx_edges_seen[clock - 1].push_back($realtime);
        end
      end
    endtask

    task record_changes(int net);
      forever begin
        case (net)
          0: @(probe.port_a_rst_n);
          1: @(probe.port_b_rst_n);
          2: @(probe.rxa_rst_rx_n);
          default: @(probe.rxb_rst_rx_n);
        endcase
        if (watching) begin
          change_time[net].push_back($realtime);
          case (net)
            0: change_value[net].push_back(probe.port_a_rst_n);
            1: change_value[net].push_back(probe.port_b_rst_n);
            2: change_value[net].push_back(probe.rxa_rst_rx_n);
            default: change_value[net].push_back(probe.rxb_rst_rx_n);
          endcase
        end
      end
    endtask

    // last token grant of each lane and first cycle of each port's core-domain reset
    task watch_tokens();
      logic was[2] = '{1'b1, 1'b1};
      forever begin
        logic now[2];
        @(negedge vif.core_clk);
        now[0] = probe.port_a_rst_n;
        now[1] = probe.port_b_rst_n;
        for (int line = 0; line < 2; line++)
          if (was[line] === 1'b1 && now[line] === 1'b0)
            reset_cycle[line] = core_cycles;
        was = now;
        if (probe.token_a === 1'b1)
          token_cycle[0] = core_cycles;
        if (probe.token_b === 1'b1)
          token_cycle[1] = core_cycles;
      end
    endtask

    function void watch_start();
      core_edges.delete();
      for (int i = 0; i < 2; i++)
        rx_edges_seen[i].delete();
      for (int i = 0; i < 4; i++) begin
        change_time[i].delete();
        change_value[i].delete();
      end
      watching = 1;
    endfunction

    // edges after the pin up to and including the change, and whether the change fell on an edge
    function void place(realtime edges[$], realtime pin, realtime moment, output int count, output bit on_edge,
                        output bit pin_on_edge, output realtime since);
      count = 0;
      on_edge = 0;
      pin_on_edge = 0;
      since = -1.0;
      foreach (edges[i]) begin
        if (edges[i] > pin + SAME_INSTANT && edges[i] <= moment + SAME_INSTANT)
          count++;
        if (edges[i] <= moment + SAME_INSTANT)
          since = moment - edges[i];
        if (edges[i] > moment - SAME_INSTANT && edges[i] < moment + SAME_INSTANT)
          on_edge = 1;
        if (edges[i] > pin - SAME_INSTANT && edges[i] < pin + SAME_INSTANT)
          pin_on_edge = 1;
      end
    endfunction

    function void check_net(string name, int net, realtime edges[$], realtime fall, realtime rise, string what);
      string moves[2] = '{"fell", "rose"};
      if (change_time[net].size() != 2 || change_value[net][0] !== 1'b0 || change_value[net][1] !== 1'b1) begin
        fault($sformatf("%s did not fall and rise once", name), $sformatf("%s: %0d changes", what, change_time[net].size()));
        return;
      end
      for (int k = 0; k < 2; k++) begin
        realtime pin = k ? rise : fall;
        int count;
        bit on_edge;
        bit pin_on_edge;
        realtime since;
        place(edges, pin, change_time[net][k], count, on_edge, pin_on_edge, since);
        if (!on_edge)
          fault($sformatf("%s %s between clock edges", name, moves[k]),
                $sformatf("%s: %s %0.3f ns after the pin, %s", what, moves[k], change_time[net][k] - pin,
                          (count == 0) ? "before the next clock edge" : $sformatf("%0.3f ns after clock edge %0d", since, count)));
        else if (count > 3 || count < (pin_on_edge ? 1 : 2))
          fault($sformatf("%s %s at the wrong edge", name, moves[k]),
                $sformatf("%s: %s at clock edge %0d after the pin, %0.3f ns after it", what, moves[k], count, change_time[net][k] - pin));
      end
    endfunction

    function void check_still(string name, int net, string what);
      if (change_time[net].size() != 0)
        fault($sformatf("%s changed during the other port's reset", name),
              $sformatf("%s: %0d changes, the first at %0t", what, change_time[net].size(), change_time[net][0]));
    endfunction

    // Traffic around one pulse of port's reset pin. The port sends frames of five messages, and the other
    // line one frame behind sends copies of them, two messages of its own and a replay segment with one
    // more. The pin falls inside the port's second frame, at offset ns after a rising edge of core_clk
    // (align 0) or of the port's rx clock (align 1). It rises after hold_cycles core cycles at rise_offset
    // ns after a core edge, or with hold_cycles 0 after hold ns. The cut frame runs on over the pins, and a
    // frame that only the port carries follows the release.
    task pulse_trial(int port, int align, realtime offset, int hold_cycles, realtime rise_offset, realtime hold, string what);
      int other = 1 - port;
      longint unsigned first = feed_seq;
      longint frames_before;
      longint frames_after;
      realtime fall;
      realtime rise;
      int origin;
      mrg_packet lead[3];
      mrg_packet copy[3];
      mrg_packet own[3];
      mrg_packet segment[3];
      mrg_packet last;

      for (int k = 0; k < 3; k++) begin
        longint unsigned q = first + longint'(8 * k);
        make_messages(q, 5, 40, 64);
        make_messages(q + 5, 3, 1, 16);
        lead[k] = mcast_frame(port, q, 5);
        copy[k] = mcast_frame(other, q, 5);
        own[k] = mcast_frame(other, q + 5, 2);
        origin = pulse_stream[other].size();
        pulse_stream[other] = {pulse_stream[other], replay_stream(q + 7, 1)};
        segment[k] = tcp_frame(other, pulse_origin[other] + 32'(origin), slice(pulse_stream[other], origin, pulse_stream[other].size()));
      end
      make_messages(first + 24, 3, 1, 64);
      last = mcast_frame(port, first + 24, 3);
      read_counter(CNT_RX_A_FRAMES + 4 * port, frames_before);

      send(port, lead[0]);
      wait_end(lead[0]);
      send(port, lead[1]);
      for (int k = 0; k < 3; k++) begin
        send(other, copy[k]);
        send(other, own[k]);
        send(other, segment[k]);
      end

      // the pulse, inside the port's second frame
      wait_columns(lead[1], 16);
      if (align == 0)
        @(posedge vif.core_clk);
      else
        rx_edges(port, 1);
      #(offset);
      if (probed)
        watch_start();
      set_port_reset(port, 0);
      fall = $realtime;
      if (lead[1].ended)
        bench_fail($sformatf("bench: %s: the port's frame ended before its reset", what));
      lead[1].cut = 1;
      model.decided_hi += lead[1].content.messages.size();
      model.count_range(CNT_MCAST_DATAGRAMS, 0, 1);
      model.count_range(CNT_MCAST_MALFORMED, 0, 1);
      if (hold_cycles > 0) begin
        cycles(hold_cycles);
        @(posedge vif.core_clk);
        #(rise_offset);
      end
      else
        #(hold);
      set_port_reset(port, 1);
      rise = $realtime;
      rx_release_time[port] = rise;
      if (lead[1].ended)
        bench_fail($sformatf("bench: %s: the cut frame ended inside the pulse", what));

      // the port's next frames start 20 cycles after the release
      cycles(20);
      wait_end(lead[1]);
      send(port, lead[2]);
      wait_end(lead[2]);
      send(port, last);
      wait_end(last);
      wait_end(segment[2]);
      if (copy[1].start_time < fall + 12.0)
        bench_fail($sformatf("bench: %s: the copy of the cut frame started %0.1f ns after the pin fell", what, copy[1].start_time - fall));
      for (int k = 0; k < 3; k++)
        if (copy[k].start_time < lead[k].end_time)
          bench_fail($sformatf("bench: %s: copy %0d started before the port's frame ended", what, k));
      wait_delivered(first + 26, 600);
      cycles(10);
      watching = 0;

      if (probed) begin
        string net_a = port ? "port_b_rst_n" : "port_a_rst_n";
        string net_b = port ? "port_a_rst_n" : "port_b_rst_n";
        string rx_a = port ? "rxb_rst_rx_n" : "rxa_rst_rx_n";
        string rx_b = port ? "rxa_rst_rx_n" : "rxb_rst_rx_n";
        check_net(net_a, port, core_edges, fall, rise, what);
        check_net(rx_a, 2 + port, rx_edges_seen[port], fall, rise, what);
        check_still(net_b, other, what);
        check_still(rx_b, 2 + other, what);
        if (change_time[port].size() == 2 && change_time[2 + port].size() == 2)
          $display("reset phase, %s: core reset %0.3f / %0.3f ns after the pin, rx reset %0.3f / %0.3f ns", what,
                   change_time[port][0] - fall, change_time[port][1] - rise, change_time[2 + port][0] - fall,
                   change_time[2 + port][1] - rise);
      end

      read_counter(CNT_RX_A_FRAMES + 4 * port, frames_after);
      if (frames_after - frames_before != 3)
        fault("frames of the reset port lost", $sformatf("%s: rx_%s_frames +%0d, expected 3 (the frames before and after the cut one)",
                                                          what, port ? "b" : "a", frames_after - frames_before));
      for (longint unsigned s = first; s < first + 27; s++)
        if (!board.delivered.exists(s)) begin
          fault("messages lost around a port reset", $sformatf("%s: message %0d not delivered%s", what, s,
                                                              (s >= first + 24) ? " (sent by the reset port after the release)" : ""));
          write_head(first + 27);
          break;
        end
      feed_seq = first + 27;
      pulse_trials++;
    endtask

    task pulse_setup();
      configure(64'd500000, 100000);
      feed_seq = 500000;
      for (int s = 0; s < 2; s++) begin
        pulse_origin[s] = 32'h5C00_0000 + 32'h0100_0000 * 32'(s);
        configure_session(s, s, pulse_origin[s]);
      end
    endtask

    task run_reset_phase();
      realtime period = 2.0 * core_half;
      int steps;
      if (!probed) begin
        bench_fail("bench: reset_phase needs the design's reset nets, which only the FURTHER_PROBE build watches");
        return;
      end
      pulse_setup();
      steps = int'((period - 0.05) / 0.05) + 1;
      for (int port = 0; port < 2; port++) begin
        string name = port ? "B" : "A";
        // 50 ps steps after a core edge, the release half a period on
        for (int i = 0; i < steps; i++) begin
          realtime offset = 0.025 + 0.05 * real'(i);
          realtime rise = offset + period / 2.0;
          if (rise >= period)
            rise -= period;
          pulse_trial(port, 0, offset, 20, rise, 0, $sformatf("port %s low %0.3f ns after a core edge, high %0.3f ns after one", name, offset, rise));
        end
        // 100 ps steps after an rx edge
        for (int i = 0; i < 13; i++) begin
          realtime offset = 0.04 + 0.1 * real'(i);
          pulse_trial(port, 1, offset, 20, 0.037 * real'(i), 0,
                      $sformatf("port %s low %0.3f ns after an rx edge, high %0.3f ns after a core edge", name, offset, 0.037 * real'(i)));
        end
        // just before an edge
        for (int i = 0; i < 2; i++) begin
          realtime early = i ? 0.010 : 0.003;
          pulse_trial(port, 0, period - early, 20, period - early, 0,
                      $sformatf("port %s low and high %0.3f ns before a core edge", name, early));
          pulse_trial(port, 1, RX_PERIOD - early, 20, period - 2.0 * early, 0,
                      $sformatf("port %s low %0.3f ns before an rx edge, high %0.3f ns before a core edge", name, early, 2.0 * early));
        end
      end
      faults_report("reset phase", pulse_trials);
    endtask

    // the core reset's copy in each rx domain rises at the second rising edge of its clock after
    // core_rst_n rises, which no port shows, because the core domain drains the columns for longer
    task release_edge(int port, output int seen);
      seen = 0;
      for (int e = 1; e <= 4 && seen == 0; e++) begin
        if (port == 0)
          @(posedge vif.rxclk_a);
        else
          @(posedge vif.rxclk_b);
        #0.001;
        if ((port == 0 && probe.rxa_core_rst_n) || (port == 1 && probe.rxb_core_rst_n))
          seen = e;
      end
    endtask

    task run_core_release();
      if (!probed) begin
        bench_fail("bench: core_release needs the design's reset nets, which only the FURTHER_PROBE build watches");
        return;
      end
      for (int trial = 0; trial < 8; trial++) begin
        int seen[2];
        vif.core_rst_n = 0;
        cycles(16);
        if (trial % 2 == 0)
          @(negedge vif.rxclk_a);
        else
          @(negedge vif.rxclk_b);
        #(0.1 * real'(trial / 2));
        vif.core_rst_n = 1;
        fork
          release_edge(0, seen[0]);
          release_edge(1, seen[1]);
        join
        for (int port = 0; port < 2; port++)
          if (seen[port] != 2)
            bench_fail($sformatf("core release, trial %0d: the core reset's copy in rx domain %s rose at rx edge %0d, expected 2",
                                 trial, port ? "B" : "A", seen[port]));
        cycles(40);
      end
      pulse_trials = 8;
    endtask

    task run_reset_pulse();
      int widths[4] = '{4, 5, 8, 20};
      pulse_setup();
      for (int port = 0; port < 2; port++)
        foreach (widths[w])
          for (int i = 0; i < 6; i++) begin
            realtime offset = 0.07 + 0.2 * real'(i);
            realtime hold = RX_PERIOD * real'(widths[w]) + 0.11 * real'(i);
            pulse_trial(port, i % 2, offset, 0, 0, hold, $sformatf("port %s low for %0.2f ns, %0.3f ns after a%s edge",
                                                                   port ? "B" : "A", hold, offset, (i % 2) ? "n rx" : " core"));
          end
      faults_report("reset pulse", pulse_trials);
    endtask

    task run_further();
      vif.core_rst_n = 0;
      vif.rxa_rst_n = 0;
      vif.rxb_rst_n = 0;
      vif.scan_clk = 0;
      vif.scan_mode = 0;
      vif.scan_en = 0;
      vif.scan_in = '0;
      fork
        count_cycles();
        lane_driver(0);
        lane_driver(1);
        drive_out_ready();
        drive_host_out_ready();
        host_agent();
        monitor();
      join_none
      if (probed)
        fork
          record_edges(0);
          record_edges(1);
          record_edges(2);
          record_changes(0);
          record_changes(1);
          record_changes(2);
          record_changes(3);
          watch_tokens();
        join_none
      $display("run %s: rx phases %0.3f ns and %0.3f ns, core half period %0.5f ns", test_name, rx_phase[0], rx_phase[1], core_half);
      power_on();
      case (test_name)
        "gap_info": run_gap_info();
        "second_copy": run_second_copy();
        "tcp_stream": run_tcp_stream();
        "short_datagram": run_short_datagram();
        "reset_phase": run_reset_phase();
        "reset_pulse": run_reset_pulse();
        "core_release": run_core_release();
        default: bench_fail($sformatf("unknown run %s", test_name));
      endcase
      finish_test();
    endtask

  endclass

endpackage
