`timescale 1ns / 1ps

package replay_wait_pkg;

  import mrg_model_pkg::*;
  import mrg_bench_pkg::*;
  import mrg_env_pkg::*;

  localparam int WAIT_TURNS = 15;
  localparam int TAIL_OTHER_LATE = 10;
  // a 1518-byte frame holds 145 messages of 8 bytes and 2 bytes of filler
  localparam int RATE_COUNT = 145;
  localparam int RATE_FILLER = 1472 - 20 - RATE_COUNT * 10;
  // at 853.333 ps more filler than this can bring the token past the bound
  localparam int TAIL_FILLER_LIMIT = 32;
  localparam int BOUND_FILLER = 64;
  localparam int RESET_FILLER = 120;
  localparam int WATCHED = 7;

  class replay_wait_bench extends mrg_bench;

    virtual replay_wait_probe_if probe;
    // the window's ports are watched only where the bench is built with REPLAY_WAIT_PROBE; without it the
    // runs check outcomes alone, as in the sign-off's mutation runs, whose netlist has no such nets
    bit probed;

    // grants at the window's ports
    bit lane_open[2];
    bit token_deciding[2];
    longint lane_grant[2][longint unsigned];
    longint tokens[2][$];
    longint reset_cycle[2];
    longint replay_present[longint unsigned];
    longint replay_grant[longint unsigned];
    int replay_held[longint unsigned];
    int replay_open_held[longint unsigned];

    // held turns while the lanes' frames stay open
    longint unsigned far_low;
    int stretch_held;
    int far_stretch_held;
    int far_stretch_most;
    int far_open_grants;
    int first_cycle_grants;

    int watched[WATCHED] = '{CNT_MSG_ACCEPTED, CNT_MSG_DUPLICATE, CNT_MSG_LATE, CNT_MSG_BEYOND, CNT_REPLAY_MESSAGES,
                             CNT_MSG_DELIVERED, CNT_GAP_RECORDS};
    longint seen[WATCHED];
    longint model_low[WATCHED];
    longint model_high[WATCHED];

    bit [31:0] tail_origin[2];
    octets_t tail_stream[2];
    int tail_waits;
    int token_meets;
    bit [31:0] rate_origin;
    octets_t rate_stream;

    function new(virtual mrg_bench_if vif, virtual replay_wait_probe_if probe, string test_name, real core_half);
      super.new(vif, test_name, core_half);
      this.probe = probe;
      far_low = 0;
      stretch_held = 0;
      far_stretch_held = 0;
      far_stretch_most = 0;
      far_open_grants = 0;
      first_cycle_grants = 0;
      tail_waits = 0;
      token_meets = 0;
      for (int line = 0; line < 2; line++) begin
        lane_open[line] = 0;
        token_deciding[line] = 0;
        reset_cycle[line] = -1;
      end
    endfunction

    // window ports

    task watch_window();
      forever begin
        @(negedge vif.core_clk);
        watch_cycle();
      end
    endtask

    function void watch_cycle();
      longint cycle = core_cycles;
      bit open = 0;
      bit turn;
      bit fresh;
      longint unsigned seq;

      if (!probed)
        return;

      // A lane's frame is open from a message's grant to its token's grant, and the cycle in which the
      // token is decided counts too. A port reset closes it, because the lane then sends no token.
      for (int line = 0; line < 2; line++) begin
        bit deciding = token_deciding[line];
        token_deciding[line] = 0;
        if (probe.lane_rst_n[line] !== 1'b1) begin
          if (lane_open[line] && reset_cycle[line] < 0)
            reset_cycle[line] = cycle;
          lane_open[line] = 0;
          continue;
        end
        if (probe.lane_valid[line] === 1'b1 && probe.lane_ready[line] === 1'b1) begin
          if (probe.lane_eof[line] === 1'b1) begin
            open |= lane_open[line];
            lane_open[line] = 0;
            token_deciding[line] = 1;
            tokens[line].push_back(cycle);
          end
          else begin
            lane_open[line] = 1;
            if (!lane_grant[line].exists(probe.lane_seq[line]))
              lane_grant[line][probe.lane_seq[line]] = cycle;
          end
        end
        open |= lane_open[line] | deciding;
      end
      if (!open) begin
        stretch_held = 0;
        far_stretch_held = 0;
      end

      // a turn is a cycle in which replay requests and neither lane does
      if (probe.replay_valid !== 1'b1)
        return;
      seq = probe.replay_seq;
      turn = probe.lane_valid[0] !== 1'b1 && probe.lane_valid[1] !== 1'b1;
      fresh = !replay_present.exists(seq);
      if (fresh) begin
        replay_present[seq] = cycle;
        replay_held[seq] = 0;
        replay_open_held[seq] = 0;
      end
      if (probe.replay_ready === 1'b1) begin
        if (!replay_grant.exists(seq)) begin
          replay_grant[seq] = cycle;
          if (far_low != 0 && seq >= far_low && open)
            far_open_grants++;
        end

        // a new message's class is not known in its first cycle, so it waits there while a frame is open
        if (fresh && turn && open && stretch_held < WAIT_TURNS) begin
          first_cycle_grants++;
          if (first_cycle_grants <= 4)
            bench_fail($sformatf("window: replay message %0d granted in cycle %0d, its first, while a lane's frame was open", seq, cycle));
        end
      end
      else if (turn) begin
        replay_held[seq]++;
        if (open) begin
          replay_open_held[seq]++;
          stretch_held++;
          if (far_low != 0 && seq >= far_low) begin
            far_stretch_held++;
            if (far_stretch_held > far_stretch_most)
              far_stretch_most = far_stretch_held;
          end
        end
      end
    endfunction

    function void watch_clear();
      for (int line = 0; line < 2; line++) begin
        lane_grant[line].delete();
        tokens[line].delete();
        reset_cycle[line] = -1;
      end
      replay_present.delete();
      replay_grant.delete();
      replay_held.delete();
      replay_open_held.delete();
    endfunction

    function longint token_after(int line, longint cycle);
      foreach (tokens[line][i])
        if (tokens[line][i] > cycle)
          return tokens[line][i];
      return -1;
    endfunction

    // counters

    task counters_mark();
      for (int i = 0; i < WATCHED; i++) begin
        read_counter(watched[i], seen[i]);
        model_low[i] = model.lo[watched[i]];
        model_high[i] = model.hi[watched[i]];
      end
    endtask

    // Changes since the mark must lie within the model's, delivered must equal the given count and no gap
    // record may be issued. The four outcomes must add up to the messages taken.
    task counters_check(string what, longint delivered, longint taken, output longint change[WATCHED]);
      longint value;
      longint low[WATCHED];
      longint high[WATCHED];
      string wrong = "";
      for (int i = 0; i < WATCHED; i++) begin
        read_counter(watched[i], value);
        change[i] = value - seen[i];
        seen[i] = value;
        low[i] = model.lo[watched[i]] - model_low[i];
        high[i] = model.hi[watched[i]] - model_high[i];
        model_low[i] = model.lo[watched[i]];
        model_high[i] = model.hi[watched[i]];
      end
      low[5] = delivered;
      high[5] = delivered;
      low[6] = 0;
      high[6] = 0;
      $display("%s: accepted +%0d, duplicate +%0d, late +%0d, beyond +%0d, replay +%0d, delivered +%0d, gap records +%0d",
               what, change[0], change[1], change[2], change[3], change[4], change[5], change[6]);
      for (int i = 0; i < WATCHED; i++)
        if (change[i] < low[i] || change[i] > high[i])
          wrong = {wrong, $sformatf(" %s +%0d (expected %0d to %0d)", counter_name(watched[i]), change[i], low[i], high[i])};
      if (wrong != "")
        bench_fail($sformatf("window: %s:%s", what, wrong));
      if (change[0] + change[1] + change[2] + change[3] != taken)
        bench_fail($sformatf("counters: %s: accepted + duplicate + late + beyond = %0d, %0d messages taken", what,
                             change[0] + change[1] + change[2] + change[3], taken));
    endtask

    // far end behind a late token

    // column of the last byte of one-byte message index of a datagram, counted from the Start column
    function int unit_column(int index);
      return (8 + 42 + 20 + 3 * (index + 1) - 1) / 4;
    endfunction

    function int stop_column(mrg_packet p);
      return (8 + p.bytes.size() - 1) / 4;
    endfunction

    // Slots head + 1 to head + ahead - 1 hold committed messages behind a free head slot. The lead line's frame
    // carries late messages and head's message as its last, followed by filler bytes that hold its token back.
    // The other line sends a short frame of late messages and then the replay segment, whose last byte comes
    // shift columns after that of head's message. Up to TAIL_FILLER_LIMIT the replay run must be written. With
    // more filler the token can come after the bound, and head + 256 may be dropped as beyond. With reset_delay
    // set, the lead port is reset that many cycles after head's message is granted, which cancels head's slot,
    // so head + 256 is dropped as beyond, and the other line then brings head and head + 256.
    task tail_trial(longint unsigned head, int lead, int late, int ahead, int count, int filler, int shift, int phase,
                    int reset_delay = -1);
      int other = 1 - lead;
      int fill_line = phase % 2;
      longint unsigned first = head + longint'(ahead);
      longint unsigned last = first + longint'(count - 1);
      longint unsigned far = head + 64'd256;
      realtime period = 2.0 * core_half;
      bit by_bound = (filler > TAIL_FILLER_LIMIT);
      bit by_reset = (reset_delay >= 0);
      longint start;
      longint change[WATCHED];
      longint head_grant;
      longint token;
      longint taken;
      longint delivered;
      int origin;
      int idle;
      string what;
      string seen;
      mrg_packet frame[2];
      mrg_packet segment;

      // committed slots behind a free head
      write(REG_HEAD, head);
      make_messages(head - longint'(late), late + ahead, 1, 1);
      make_messages(first, count, 1, 32);
      for (int i = 1; i < ahead; i++)
        model.decide(head + longint'(i), head, head);
      send(fill_line, mcast_frame(fill_line, head + 1, ahead - 1));
      wait_lines_idle();
      cycles(40);
      counters_mark();

      // head's message ahead of the filler, the replay run on the other line
      for (int i = late; i > 0; i--)
        model.decide(head - longint'(i), head, head);
      model.decide(head, head, head);
      for (int i = TAIL_OTHER_LATE; i > 0; i--)
        model.decide(head - longint'(i), head, head);
      if (by_reset)
        model.decide(far, head, head);
      else if (by_bound)
        model.decide(far, head, head + 1);
      else
        model.far_end_replay(head, first, count);
      origin = tail_stream[other].size();
      tail_stream[other] = {tail_stream[other], replay_stream(first, count)};
      segment = tcp_frame(other, tail_origin[other] + 32'(origin), slice(tail_stream[other], origin, tail_stream[other].size()));
      frame[lead] = mcast_frame(lead, head - longint'(late), late + 1, filler);
      frame[other] = mcast_frame(other, head - longint'(TAIL_OTHER_LATE), TAIL_OTHER_LATE);
      idle = unit_column(late) + shift - frame_columns(frame[other]) - stop_column(segment);
      if (idle < 0)
        bench_fail($sformatf("bench: the segment cannot end %0d columns after head's message", shift));
      watch_clear();
      start = core_cycles + 3;
      for (int line = 0; line < 2; line++) begin
        rx_align_cycle[line] = start + 4;
        rx_align_offset[line] = period * real'((phase + 3 * line) % 4) / 4.0;
        send(line, frame[line]);
      end
      idle_columns(other, idle);
      send(other, segment);

      if (by_reset) begin
        for (int n = 0; n < 1000 && !lane_grant[lead].exists(head); n++)
          @(negedge vif.core_clk);
        if (!lane_grant[lead].exists(head))
          bench_fail($sformatf("bench: head's message %0d not granted", head));
        else begin
          cycles(reset_delay);
          if (!lane_open[lead] || tokens[lead].size() > 0)
            bench_fail($sformatf("bench: the lead frame closed before its port reset, %0d cycles after head's message", reset_delay));
          cut_frame(lead, frame[lead]);
        end
      end
      else
        wait_end(frame[lead]);
      wait_end(segment);
      for (int n = 0; n < 600 && !replay_grant.exists(last); n++)
        @(negedge vif.core_clk);
      if (by_reset) begin
        cycles(20);
        model.decide(head, head, head);
        model.decide(far, far, far);
        send(other, mcast_frame(other, head, 1));
        wait_delivered(far - 1, 600);
        send(other, mcast_frame(other, far, 1));
      end
      wait_delivered(last, ahead + count + 300);
      cycles(10);

      // what the window's ports showed
      head_grant = lane_grant[lead].exists(head) ? lane_grant[lead][head] : -1;
      token = token_after(lead, head_grant);
      what = $sformatf("head %0d (%0d in its block), lead %s, filler %0d, shift %0d, replay head + %0d to %0d%s", head, head[7:0],
                       lead ? "B" : "A", filler, shift, ahead, ahead + count - 1,
                       by_reset ? $sformatf(", port reset %0d cycles after head's message", reset_delay) : "");
      if (token >= 0)
        seen = $sformatf("token %0d cycles after head's message", token - head_grant);
      else if (reset_cycle[lead] >= 0)
        seen = $sformatf("no token, port in reset %0d cycles after head's message", reset_cycle[lead] - head_grant);
      else
        seen = "no token";
      if (!probed)
        seen = "not watched";
      else if (head_grant < 0 || !replay_present.exists(far) || !replay_grant.exists(far))
        bench_fail($sformatf("bench: %s: head's message or head + 256 not seen at the window", what));
      else begin
        longint closed = (token >= 0) ? token + 1 : reset_cycle[lead];
        seen = {seen, $sformatf(", head + 256 presented %0d and granted %0d cycles after head's message, held %0d turns, %0d of them while a frame was open",
                                replay_present[far] - head_grant, replay_grant[far] - head_grant, replay_held[far], replay_open_held[far])};
        if (closed >= 0 && replay_present[far] <= closed && replay_open_held[far] > 0)
          tail_waits++;
        if (token >= 0 && replay_present[far] == token + 1) begin
          token_meets++;
          seen = {seen, ", presented while the token was decided"};
        end
        if ((by_bound || by_reset) && replay_open_held[far] > WAIT_TURNS)
          bench_fail($sformatf("window: %s: head + 256 held %0d turns while a frame was open", what, replay_open_held[far]));
      end
      $display("tail: %s: %s", what, seen);

      taken = longint'(late + 1 + TAIL_OTHER_LATE + count) + (by_reset ? 2 : 0);
      delivered = longint'(last - head + 1);
      if (by_bound && !board.delivered.exists(far))
        delivered--;
      counters_check({"tail: ", what}, delivered, taken, change);
      board.require(head, board.delivered.exists(far) ? last : far - 1);
    endtask

    // Tokens from 1 to about 12 cycles after head's message, and the replay run presented before head's message,
    // between it and the token or after the token. Single column steps then move head + 256 across the token's
    // decision, and the last trials bring the token past the bound.
    task run_far_tail();
      longint unsigned head = 64'h0000_0004_FFFF_F000;
      longint unsigned last = head;
      int fillers[5] = '{0, 8, 16, 24, 32};
      int shifts[3] = '{-16, -10, -4};
      int offsets[4] = '{255, 254, 0, 128};
      int ahead[4] = '{256, 256, 255, 255};
      int count[4] = '{1, 2, 2, 3};
      int trial = 0;
      int pair;
      configure(head, 100000);
      for (int s = 0; s < 2; s++) begin
        tail_origin[s] = 32'h0D00_0000 + 32'h0100_0000 * 32'(s);
        configure_session(s, s, tail_origin[s]);
      end

      foreach (fillers[i])
        foreach (shifts[j])
          for (int k = 0; k < 4; k++) begin
            pair = (k + i + j) % 4;
            head = ((last + 64'd512) & ~64'd255) | 64'(offsets[(trial / 4) % 4]);
            tail_trial(head, trial % 2, rng.range(100, 130), ahead[pair], count[pair], fillers[i], shifts[j], trial % 4);
            last = head + longint'(ahead[pair] + count[pair] - 1);
            trial++;
          end
      $display("tail: head + 256 waited behind an open frame in %0d of %0d trials", tail_waits, trial);
      if (probed && tail_waits < trial / 2)
        bench_fail($sformatf("bench: head + 256 waited behind an open frame in only %0d of %0d trials", tail_waits, trial));

      for (int shift = -9; shift <= 3; shift++) begin
        head = ((last + 64'd512) & ~64'd255) | 64'(offsets[(shift + 9) % 4]);
        tail_trial(head, (shift + 9) % 2, rng.range(100, 130), 256, 1, 16, shift, (shift + 9) % 4);
        last = head + 64'd256;
      end
      $display("tail: head + 256 presented in the cycle of the token's decision in %0d trials", token_meets);

      for (int k = 0; k < 4; k++) begin
        head = ((last + 64'd512) & ~64'd255) | 64'd128;
        tail_trial(head, k % 2, rng.range(100, 130), 256, 1, BOUND_FILLER, -12 + 4 * k, k);
        last = head + 64'd256;
      end
    endtask

    // the bound

    function mrg_packet rate_frame(int line, longint unsigned first);
      mrg_packet p = mcast_frame(line, first, RATE_COUNT, RATE_FILLER);
      if (p.bytes.size() != 1518)
        bench_fail($sformatf("bench: full rate frame is %0d bytes", p.bytes.size()));
      return p;
    endfunction

    function mrg_packet rate_segment(octets_t data);
      int origin = rate_stream.size();
      rate_stream = {rate_stream, data};
      return tcp_frame(0, rate_origin + 32'(origin), data);
    endfunction

    // Head waits at a free slot while both lines carry late 8-byte messages at full rate, line B half a frame behind.
    // A replay segment on line A between its frames holds messages of the next block and beyond it, and then head's
    // message with those behind it. Each far message waits at most the bound and is then dropped as beyond. The
    // rest must be written and leave while both lines are still busy.
    task bound_phase(longint unsigned head, int frames);
      longint unsigned late_first = head - longint'(frames * RATE_COUNT) - 64'd64;
      longint unsigned next_block = head + 64'd256;
      longint unsigned beyond = head + 64'd700;
      int next_count = 6;
      int beyond_count = 4;
      int fill_count = 24;
      longint change[WATCHED];
      longint busy_until;
      longint latest = -1;
      longint first_present;
      mrg_packet a[$];
      mrg_packet b[$];
      mrg_packet segment;
      string what;
      string held = "";

      write(REG_HEAD, head);
      make_messages(late_first, frames * RATE_COUNT, 8, 8);
      make_messages(next_block, next_count, 1, 16);
      make_messages(beyond, beyond_count, 1, 16);
      make_messages(head, fill_count, 1, 16);
      for (int f = 0; f < frames; f++) begin
        a.push_back(rate_frame(0, late_first + longint'(f * RATE_COUNT)));
        b.push_back(rate_frame(1, late_first + longint'(f * RATE_COUNT)));
      end
      segment = rate_segment({replay_stream(next_block, next_count), replay_stream(beyond, beyond_count),
                              replay_stream(head, fill_count)});
      counters_mark();
      for (int i = 0; i < 2 * frames * RATE_COUNT; i++)
        model.decide(late_first + longint'(i % (frames * RATE_COUNT)), head, head);
      for (int i = 0; i < next_count; i++)
        model.decide(next_block + longint'(i), head, head);
      for (int i = 0; i < beyond_count; i++)
        model.decide(beyond + longint'(i), head, head);
      for (int i = 0; i < fill_count; i++)
        model.decide(head + longint'(i), head, head);
      watch_clear();
      far_low = next_block;
      far_stretch_most = 0;
      far_open_grants = 0;

      foreach (a[f]) begin
        send(0, a[f]);
        if (f == 1)
          send(0, segment);
      end
      #(0.5 * real'(frame_columns(a[0])) * 1.28);
      foreach (b[f])
        send(1, b[f]);
      wait_end(a[frames - 1]);
      wait_end(b[frames - 1]);
      wait_quiet(40);
      far_low = 0;

      // far messages in the order presented
      what = $sformatf("bound: head %0d behind a gap, %0d late frames a line", head, frames);
      first_present = replay_present.exists(next_block) ? replay_present[next_block] : 0;
      for (int i = 0; i < next_count + beyond_count; i++) begin
        longint unsigned seq = (i < next_count) ? next_block + longint'(i) : beyond + longint'(i - next_count);
        if (!probed)
          continue;
        if (!replay_grant.exists(seq)) begin
          bench_fail($sformatf("window: %s: replay message %0d never granted", what, seq));
          continue;
        end
        held = {held, $sformatf(" %0d/%0d/%0d", replay_open_held[seq], replay_grant[seq] - replay_present[seq],
                                replay_present[seq] - first_present)};
        if (replay_grant[seq] > latest)
          latest = replay_grant[seq];
        if (replay_held[seq] > WAIT_TURNS)
          bench_fail($sformatf("window: %s: replay message %0d held %0d turns", what, seq, replay_held[seq]));
      end
      for (int i = 0; i < fill_count; i++)
        if (!delivered_cycle.exists(head + longint'(i)))
          bench_fail($sformatf("output: %s: replay message %0d not delivered", what, head + longint'(i)));
        else if (delivered_cycle[head + longint'(i)] > latest)
          latest = delivered_cycle[head + longint'(i)];
      busy_until = (a[frames - 1].end_cycle < b[frames - 1].end_cycle) ? a[frames - 1].end_cycle : b[frames - 1].end_cycle;
      $display("%s: far messages held (turns while a frame was open / cycles to grant / presented after the first):%s", what, held);
      $display("%s: %0d held turns of far messages in a row while frames stayed open, %0d far messages granted while a frame was open, replay done in cycle %0d, lanes busy until %0d",
               what, far_stretch_most, far_open_grants, latest, busy_until);

      // the first far message meets open frames throughout, so it waits the whole bound
      if (!probed)
        ;
      else if (!replay_grant.exists(next_block) || replay_held[next_block] != replay_open_held[next_block])
        bench_fail($sformatf("bench: %s: the frames did not stay open while %0d waited", what, next_block));
      else if (replay_open_held[next_block] != WAIT_TURNS)
        bench_fail($sformatf("window: %s: replay message %0d held %0d turns while frames stayed open, not %0d", what,
                             next_block, replay_open_held[next_block], WAIT_TURNS));
      if (probed && far_open_grants == 0)
        bench_fail($sformatf("window: %s: no far message granted while a frame was open", what));
      if (probed && (latest < 0 || latest >= busy_until))
        bench_fail($sformatf("window: %s: replay done in cycle %0d, lanes busy until %0d", what, latest, busy_until));
      counters_check(what, longint'(fill_count), longint'(2 * frames * RATE_COUNT + next_count + beyond_count + fill_count), change);
      board.require(head, head + longint'(fill_count - 1));
    endtask

    // Both lines carry the live feed at full rate, line B half a frame behind. The feed skips two sequences after
    // frames 1 and 3, and a replay segment on line A after the next frame fills each hole while head waits there.
    // Line A's copies come first, and line B's copies meet them pending, full or drained.
    task fill_phase(longint unsigned head, int frames);
      longint unsigned seq = head;
      longint unsigned hole[2];
      longint change[WATCHED];
      int most = 0;
      mrg_packet a[$];
      mrg_packet b[$];
      mrg_packet segment[2];
      string what;

      write(REG_HEAD, head);
      for (int f = 0; f < frames; f++) begin
        make_messages(seq, RATE_COUNT, 8, 8);
        a.push_back(rate_frame(0, seq));
        b.push_back(rate_frame(1, seq));
        seq += RATE_COUNT;
        if (f == 1 || f == 3) begin
          hole[f / 2] = seq;
          make_messages(seq, 2, 1, 24);
          seq += 2;
        end
      end
      counters_mark();
      foreach (hole[h]) begin
        segment[h] = rate_segment(replay_stream(hole[h], 2));
        model.decide(hole[h], hole[h], hole[h]);
        model.decide(hole[h] + 1, hole[h], hole[h]);
      end
      model.count(CNT_MSG_ACCEPTED, frames * RATE_COUNT);
      model.count_range(CNT_MSG_ACCEPTED, 0, frames * RATE_COUNT);
      model.count_range(CNT_MSG_DUPLICATE, 0, frames * RATE_COUNT);
      model.count_range(CNT_MSG_LATE, 0, frames * RATE_COUNT);
      watch_clear();

      foreach (a[f]) begin
        send(0, a[f]);
        if (f == 2)
          send(0, segment[0]);
        if (f == 4)
          send(0, segment[1]);
      end
      #(0.5 * real'(frame_columns(a[0])) * 1.28);
      foreach (b[f])
        send(1, b[f]);
      wait_end(a[frames - 1]);
      wait_end(b[frames - 1]);
      wait_delivered(seq - 1, 2000);
      wait_quiet(40);

      foreach (hole[h])
        for (int i = 0; i < 2; i++)
          if (replay_open_held.exists(hole[h] + longint'(i)) && replay_open_held[hole[h] + longint'(i)] > most)
            most = replay_open_held[hole[h] + longint'(i)];
      what = $sformatf("fill: head %0d, holes at %0d and %0d", head, hole[0], hole[1]);
      $display("%s: replay messages in the window held %0d turns at most while a frame was open", what, most);
      counters_check(what, longint'(seq - head), longint'(2 * frames * RATE_COUNT + 4), change);
      board.require(head, seq - 1);
    endtask

    task run_bound();
      longint unsigned head = 64'h0000_0006_0000_0010;
      rate_origin = 32'h0E00_0000;
      configure(head, 1000000);
      configure_session(0, 0, rate_origin);
      bound_phase(head, 6);
      bound_phase(head + 64'h1_0000 + 64'd77, 5);
      fill_phase(head + 64'h2_0000, 6);
    endtask

    // port reset in the tail

    task run_reset_tail();
      longint unsigned head = 64'h0000_0008_FFFF_F000;
      longint unsigned last = head;
      int delays[3] = '{2, 5, 8};
      int trial = 0;
      // the port reset is timed from the grant of head's message, which only the watched ports show
      if (!probed) begin
        bench_fail("bench: reset_tail needs the window's ports, which this build does not watch");
        return;
      end
      configure(head, 100000);
      for (int s = 0; s < 2; s++) begin
        tail_origin[s] = 32'h0F00_0000 + 32'h0100_0000 * 32'(s);
        configure_session(s, s, tail_origin[s]);
      end
      foreach (delays[i])
        for (int k = 0; k < 4; k++) begin
          head = ((last + 64'd512) & ~64'd255) | 64'((k % 2) ? 128 : 0);
          tail_trial(head, trial % 2, rng.range(90, 110), 256, 1, RESET_FILLER, -18 + 3 * k, trial % 4, delays[i]);
          last = head + 64'd256;
          trial++;
        end
      $display("reset: head + 256 waited behind an open frame in %0d of %0d trials", tail_waits, trial);
      if (tail_waits < trial / 2)
        bench_fail($sformatf("bench: head + 256 waited behind an open frame in only %0d of %0d trials", tail_waits, trial));
    endtask

    task run_wait();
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
        watch_window();
      join_none
      $display("run %s: rx phases %0.3f ns and %0.3f ns, core half period %0.5f ns", test_name, rx_phase[0], rx_phase[1], core_half);
      power_on();
      case (test_name)
        "far_tail": run_far_tail();
        "bound": run_bound();
        "reset_tail": run_reset_tail();
        default: bench_fail($sformatf("unknown run %s", test_name));
      endcase
      finish_test();
    endtask

  endclass

endpackage
