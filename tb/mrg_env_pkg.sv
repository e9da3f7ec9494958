`timescale 1ns / 1ps

package mrg_env_pkg;

  import mrg_model_pkg::*;
  import mrg_bench_pkg::*;

  localparam realtime RX_QUARTER = 0.32;
  localparam int LATENCY_LIMIT = 20;
  localparam int TALLY_LIMIT = 250;
  localparam realtime OWNER_LEAD = 2.5;
  // a 1518-byte frame holds a 1472-byte UDP payload, a 20-byte datagram header and 1452 / 3 units
  localparam int LONGEST_RUN = 484;
  localparam int WINDOW_SLOTS = 256;
  localparam int QUEUED_RUN = 30;
  localparam bit [79:0] FEED_NAME = "MRGFEED001";
  localparam bit [31:0] GROUP_A = 32'hEF0A_0001;
  localparam bit [31:0] GROUP_B = 32'hEF0A_0002;
  localparam bit [15:0] PORT_A = 16'd30001;
  localparam bit [15:0] PORT_B = 16'd30002;
  localparam bit [31:0] CLIENT_IP = 32'h0A02_0001;
  localparam bit [15:0] CLIENT_PORT = 16'd40000;


  class mrg_bench;

    virtual mrg_bench_if vif;
    string test_name;
    mrg_model model;
    mrg_scoreboard board;
    mrg_random rng;
    int n_filter;

    mrg_packet packets[int];
    int next_packet_id;
    lane_words_t rx_queue[2];
    bit rx_stopped[2];
    realtime rx_stretch[2];
    realtime rx_phase[2];
    realtime rx_quarter[2];
    int speed_frame[2];
    int speed_column[2];
    int column_index[2];
    realtime speed_quarter[2];
    int current_frame[2];
    int recent_frames[2][$];
    int frames_ended;
    int frames_cut;

    realtime core_half;
    longint core_cycles;
    bit monitor_on;
    int core_reset_cycles;
    realtime core_release_time;
    realtime rx_release_time[2];

    bit [63:0] host_packet[$];
    bit [63:0] reply_packet[$];
    bit reply_ready;
    bit [63:0] agent_words[$];
    bit agent_go;
    bit host_busy;
    bit [7:0] host_tag;
    int host_gap_percent;
    int host_out_mode;
    int events_received;
    int cancel_loss_unpredicted;
    bit allow_cancel_loss;
    bit loss_capture;
    mrg_event loss_captured[$];
    longint outcome_base;

    int out_mode;
    int out_ready_percent;
    bit out_in_message;
    longint unsigned out_msg_seq;
    int out_msg_len;
    int out_msg_words;
    octets_t out_msg_data;
    logic prev_out_valid;
    logic prev_out_ready;
    logic [63:0] prev_out_data;
    logic [63:0] prev_out_seq;
    logic [6:0] prev_out_len;
    logic [3:0] prev_out_flags;
    logic prev_host_valid;
    logic prev_host_ready;
    logic [64:0] prev_host_word;
    longint output_words;
    longint out_msg_cycle;
    longint delivered_cycle[longint unsigned];
    bit out_pattern[$];
    int out_pattern_index;

    longint unsigned latency_seq[$];
    longint latency_start[$];
    int latency_frame[$];
    int latency_checked;
    int latency_max;
    int latency_dropped;

    bit latency_tally;
    int tally_frames;
    int tally_over;
    int tally_missed;
    int tally_short;
    int tally_low;
    int tally_high;
    longint tally_lag_low;
    longint tally_lag_high;

    longint rx_align_cycle[2];
    realtime rx_align_offset[2];
    longint cancel_loss_cycle;

    bit drain_armed;
    longint unsigned drain_first_seq;
    longint unsigned drain_last_seq;
    longint drain_first_cycle;
    longint drain_last_cycle;
    longint drain_words;

    int follow_id;
    int follow_port;
    mrg_packet follow_packet;
    longint late_seen;
    longint accepted_seen;


    function new(virtual mrg_bench_if vif, string test_name, real core_half);
      bit [63:0] seed;
      this.vif = vif;
      this.test_name = test_name;
      this.core_half = core_half;
      seed = 64'h4D52_4700;
      foreach (test_name[i])
        seed = seed * 31 + 64'(test_name[i]);
      rng = new(seed);
      model = new(32);
      board = new();
      rx_phase[0] = 0.011 * real'(seed % 64'd113);
      rx_phase[1] = 0.013 * real'((seed >> 8) % 64'd97);
      next_packet_id = 0;
      frames_ended = 0;
      frames_cut = 0;
      core_cycles = 0;
      for (int port = 0; port < 2; port++) begin
        current_frame[port] = -1;
        rx_stopped[port] = 0;
        rx_stretch[port] = 0;
        rx_quarter[port] = RX_QUARTER;
        speed_frame[port] = -1;
        speed_column[port] = -1;
        column_index[port] = 0;
        rx_release_time[port] = 0;
        rx_align_cycle[port] = -1;
        rx_align_offset[port] = 0;
      end
      latency_tally = 0;
      cancel_loss_cycle = -1;
      monitor_on = 0;
      core_reset_cycles = 0;
      core_release_time = 0;
      reply_ready = 0;
      agent_go = 0;
      host_busy = 0;
      host_tag = 0;
      host_gap_percent = 0;
      host_out_mode = 0;
      events_received = 0;
      cancel_loss_unpredicted = 0;
      allow_cancel_loss = 0;
      loss_capture = 0;
      out_mode = 0;
      out_ready_percent = 50;
      out_in_message = 0;
      output_words = 0;
      latency_checked = 0;
      latency_max = 0;
      latency_dropped = 0;
      drain_armed = 0;
      drain_first_cycle = -1;
      drain_last_cycle = -1;
      drain_words = 0;
      prev_out_valid = 0;
      prev_host_valid = 0;
      traffic_pause = 0;
      traffic_stop = 0;
      follow_id = -1;
      out_pattern_index = 0;
    endfunction

    task count_cycles();
      forever begin
        @(posedge vif.core_clk);
        core_cycles++;
      end
    endtask

    // receive lanes

    task set_rx(int port, logic clock, logic [17:0] lanes, bit set_clock, bit set_lanes);
      if (port == 0) begin
        if (set_clock)
          vif.rxclk_a = clock;
        if (set_lanes)
          vif.rxa_lane = lanes;
      end
      else begin
        if (set_clock)
          vif.rxclk_b = clock;
        if (set_lanes)
          vif.rxb_lane = lanes;
      end
    endtask

    task lane_driver(int port);
      lane_word_t word;
      set_rx(port, 0, 18'h0, 1, 1);
      while (rng == null)
        #(RX_QUARTER);
      #(rx_phase[port]);
      forever begin
        while (rx_stopped[port])
          #(RX_QUARTER);

        // the next column starts at a chosen core cycle and phase
        if (rx_align_cycle[port] >= 0) begin
          while (core_cycles < rx_align_cycle[port])
            @(posedge vif.core_clk);
          #(rx_align_offset[port]);
          rx_align_cycle[port] = -1;
        end

        if (rx_queue[port].size() > 0)
          word = rx_queue[port].pop_front();
        else begin
          word = '0;
          word.column = IDLE_COLUMN;
        end
        set_rx(port, 0, word.column[17:0], 0, 1);
        column_index[port] = word.start ? 0 : column_index[port] + 1;
        if (int'(word.frame) == speed_frame[port] && column_index[port] == speed_column[port])
          rx_quarter[port] = speed_quarter[port];
        if (word.start)
          frame_started(port, int'(word.frame));
        #(rx_quarter[port]);
        set_rx(port, 1, 18'h0, 1, 0);
        if (word.stop && word.end_byte < 2)
          frame_ended(port, int'(word.frame));
        #(rx_quarter[port]);
        set_rx(port, 0, word.column[35:18], 0, 1);
        #(rx_quarter[port]);
        set_rx(port, 0, 18'h0, 1, 0);
        if (word.stop && word.end_byte >= 2)
          frame_ended(port, int'(word.frame));
        #(rx_quarter[port] + rx_stretch[port]);
        rx_stretch[port] = 0;
      end
    endtask


    function bit port_reset(int port);
      return (port == 0) ? !vif.rxa_rst_n : !vif.rxb_rst_n;
    endfunction

    function void frame_started(int port, int id);
      mrg_packet p = packets[id];
      p.started = 1;
      p.start_time = $realtime;
      p.start_cycle = core_cycles;
      current_frame[port] = id;
      if (!vif.core_rst_n || port_reset(port))
        p.cut = 1;
      else if ($realtime - core_release_time < 25.0 || $realtime - rx_release_time[port] < 15.0)
        p.uncertain = 1;
      p.result = model.decode(port, p.bytes, p.error_pos >= 0 || p.no_terminate, 0);
      p.content = model.decode(port, p.bytes, 0, 1);
      if (id == follow_id) begin
        follow_id = -1;
        send(follow_port, follow_packet);
      end
    endfunction

    function void frame_ended(int port, int id);
      mrg_packet p = packets[id];
      p.ended = 1;
      p.end_time = $realtime;
      p.end_cycle = core_cycles;
      current_frame[port] = -1;
      if (id == speed_frame[port])
        rx_quarter[port] = speed_quarter[port];
      recent_frames[port].push_back(id);
      if (recent_frames[port].size() > 8)
        void'(recent_frames[port].pop_front());
      if (p.cut) begin
        frames_cut++;
        return;
      end
      frames_ended++;
      if (p.aborted) begin
        mrg_frame_result r = new();
        r.kind = FRAME_ERROR;
        r.line = port;
        p.result = r;
      end
      model.take_frame(p.result, p.bytes, !p.uncertain);
      while (model.replay_out.size() > 0) begin
        mrg_message m = model.replay_out.pop_front();
        if (!board.truth.exists(m.seq) || board.truth[m.seq] != m.data)
          bench_fail($sformatf("bench: replay stream carries message %0d that the test did not define", m.seq));
      end
      if (p.result.kind == FRAME_UDP)
        foreach (p.result.messages[i])
          if (!board.truth.exists(p.result.messages[i].seq) || board.truth[p.result.messages[i].seq] != p.result.messages[i].data)
            bench_fail($sformatf("bench: frame %0d carries message %0d that the test did not define", id, p.result.messages[i].seq));
      latency_arm(p);
    endfunction

    // the first message of a frame must reach the output within the bound when it is at head at commit
    function void latency_arm(mrg_packet p);
      longint unsigned seq;
      int other;
      if (!p.good() || p.uncertain || p.result.kind != FRAME_UDP || p.result.messages.size() == 0)
        return;
      seq = p.result.messages[0].seq;
      if (!board.have_next || board.next_seq != seq || out_in_message || board.delivered.exists(seq))
        return;
      if (out_mode != 0 || !vif.core_rst_n)
        return;
      foreach (latency_seq[i])
        if (latency_seq[i] == seq)
          return;

      // The other line's copy can hold the slot, so this frame's token need not commit it, unless
      // the other line's frame started clearly after this one.
      other = 1 - p.line;
      if (current_frame[other] >= 0 && packets[current_frame[other]].carries(seq) &&
          packets[current_frame[other]].start_time - p.start_time < OWNER_LEAD)
        return;
      foreach (recent_frames[other][i]) begin
        mrg_packet q = packets[recent_frames[other][i]];
        if (q.carries(seq) && q.end_time > p.start_time && !q.good())
          return;
      end
      latency_seq.push_back(seq);
      latency_start.push_back(p.end_cycle);
      latency_frame.push_back(p.id);
    endfunction

    function void latency_clear();
      if (latency_tally)
        tally_missed += latency_seq.size();
      else
        latency_dropped += latency_seq.size();
      latency_seq.delete();
      latency_start.delete();
      latency_frame.delete();
    endfunction

    // A group of frames is checked as a whole: each latency is recorded, and the group fails once with
    // the count of frames over the bound.
    function void tally_begin();
      latency_tally = 1;
      tally_frames = 0;
      tally_over = 0;
      tally_missed = 0;
      tally_short = 0;
      tally_low = 1000000;
      tally_high = 0;
      tally_lag_low = 1000000;
      tally_lag_high = -1000000;
    endfunction

    function void tally_latency(int latency);
      tally_frames++;
      if (latency < tally_low)
        tally_low = latency;
      if (latency > tally_high)
        tally_high = latency;
      if (latency > LATENCY_LIMIT)
        tally_over++;
    endfunction

    function void tally_end(string what, int trials);
      latency_clear();
      latency_tally = 0;
      if (tally_frames == 0)
        $display("latency, %s: no frame measured, %0d not out", what, tally_missed);
      else
        $display("latency, %s: %0d frames, %0d to %0d cycles, %0d over %0d, %0d not out", what, tally_frames,
                 tally_low, tally_high, tally_over, LATENCY_LIMIT, tally_missed);
      if (tally_over > 0)
        bench_fail($sformatf("latency: %s: %0d of %0d frames over %0d cycles, largest %0d", what, tally_over, trials,
                             LATENCY_LIMIT, tally_high));
      if (tally_missed > 0)
        bench_fail($sformatf("latency: %s: %0d of %0d frames not out within %0d cycles", what, tally_missed, trials,
                             TALLY_LIMIT));
      if (tally_frames + tally_missed != trials)
        bench_fail($sformatf("latency: %s: %0d frames measured of %0d", what, tally_frames + tally_missed, trials));
      if (tally_short > 0)
        bench_fail($sformatf("output: %s: %0d of %0d frames not delivered in full", what, tally_short, trials));
    endfunction

    function void send(int port, mrg_packet p);
      lane_words_t words;
      p.id = next_packet_id++;
      p.line = port;
      packets[p.id] = p;
      words = encode_frame(p.bytes, p.id, p.error_pos, p.no_terminate);
      foreach (words[i])
        rx_queue[port].push_back(words[i]);
    endfunction

    // p goes onto the port's lane at the first column after lead starts on its own
    function void send_with(mrg_packet lead, int port, mrg_packet p);
      follow_id = lead.id;
      follow_port = port;
      follow_packet = p;
    endfunction

    // output port

    task drive_out_ready();
      vif.out_ready = 0;
      forever begin
        @(negedge vif.core_clk);
        if (out_mode == 0)
          vif.out_ready = 1;
        else if (out_mode == 1)
          vif.out_ready = 0;
        else if (out_mode == 3) begin
          vif.out_ready = out_pattern[out_pattern_index % out_pattern.size()];
          out_pattern_index++;
        end
        else
          vif.out_ready = (rng.range(0, 99) < out_ready_percent);
      end
    endtask

    function void output_word();
      longint cycle = core_cycles + 1;
      output_words++;
      if (drain_armed && drain_first_cycle < 0 && vif.out_first && !vif.out_gap && vif.out_seq == drain_first_seq)
        drain_first_cycle = cycle;
      if (drain_armed && drain_first_cycle >= 0 && drain_last_cycle < 0)
        drain_words++;

      if (!out_in_message) begin
        if (!vif.out_first) begin
          bench_fail("output: word without out_first outside a message");
          return;
        end
        if (vif.out_gap) begin
          if (!vif.out_last || vif.out_len != 0)
            bench_fail($sformatf("output: gap record with out_last %0b out_len %0d", vif.out_last, vif.out_len));
          board.gap(vif.out_seq, vif.out_data);
          model.count(CNT_GAP_RECORDS);
          latency_clear();
          return;
        end
        if (vif.out_len == 0 || vif.out_len > 64) begin
          bench_fail($sformatf("output: message %0d with length %0d", vif.out_seq, vif.out_len));
          return;
        end
        out_msg_seq = vif.out_seq;
        out_msg_len = vif.out_len;
        out_msg_cycle = cycle;
        out_msg_words = 0;
        out_msg_data.delete();
        out_in_message = 1;
        for (int i = 0; i < latency_seq.size(); i++)
          if (latency_seq[i] == vif.out_seq) begin
            int latency = int'(cycle - latency_start[i]);
            latency_checked++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_tally)
              tally_latency(latency);
            else if (latency > LATENCY_LIMIT)
              bench_fail($sformatf("latency: message %0d of frame %0d out %0d cycles after the last byte", vif.out_seq, latency_frame[i], latency));
            latency_seq.delete(i);
            latency_start.delete(i);
            latency_frame.delete(i);
            break;
          end
      end
      else if (vif.out_first || vif.out_gap || vif.out_seq != 0 || vif.out_len != 0)
        bench_fail($sformatf("output: word %0d of message %0d with first %0b gap %0b seq %0d len %0d", out_msg_words, out_msg_seq, vif.out_first, vif.out_gap, vif.out_seq, vif.out_len));

      for (int k = 0; k < 8; k++) begin
        int index = 8 * out_msg_words + k;
        if (index < out_msg_len)
          out_msg_data.push_back(vif.out_data[8 * k +: 8]);
        else if (vif.out_data[8 * k +: 8] != 8'h00)
          bench_fail($sformatf("output: message %0d unused byte %0d is %02x", out_msg_seq, index, vif.out_data[8 * k +: 8]));
      end
      out_msg_words++;
      if (out_msg_words == (out_msg_len + 7) / 8) begin
        if (!vif.out_last)
          bench_fail($sformatf("output: message %0d of %0d bytes without out_last on word %0d", out_msg_seq, out_msg_len, out_msg_words - 1));
        board.message(out_msg_seq, out_msg_data);
        delivered_cycle[out_msg_seq] = out_msg_cycle;
        model.count(CNT_MSG_DELIVERED);
        if (drain_armed && out_msg_seq == drain_last_seq && drain_first_cycle >= 0)
          drain_last_cycle = cycle;
        out_in_message = 0;
      end
      else if (vif.out_last) begin
        bench_fail($sformatf("output: message %0d ends after %0d words", out_msg_seq, out_msg_words));
        out_in_message = 0;
      end
    endfunction

    task monitor();
      forever begin
      @(negedge vif.core_clk);
      if (monitor_on) begin
        if (!vif.core_rst_n) begin
          core_reset_cycles++;
          if (core_reset_cycles > 3 && vif.out_valid !== 1'b0)
            bench_fail("output: out_valid not low during core reset");
          if (core_reset_cycles > 3 && vif.host_in_ready !== 1'b0)
            bench_fail("host: host_in_ready not low during core reset");
          out_in_message = 0;
          host_packet.delete();
        end
        else begin
          core_reset_cycles = 0;
          if (prev_out_valid === 1'b1 && prev_out_ready === 1'b0 &&
              (vif.out_valid !== 1'b1 || vif.out_data !== prev_out_data || vif.out_seq !== prev_out_seq || vif.out_len !== prev_out_len ||
               {vif.out_first, vif.out_last, vif.out_gap} !== prev_out_flags[2:0]))
            bench_fail("output: a field changed while out_valid was high and out_ready low");
          if (prev_host_valid === 1'b1 && prev_host_ready === 1'b0 &&
              (vif.host_out_valid !== 1'b1 || {vif.host_out_last, vif.host_out_data} !== prev_host_word))
            bench_fail("host: host_out changed while host_out_valid was high and host_out_ready low");
          if (vif.out_valid === 1'b1 && vif.out_ready)
            output_word();
          else if (vif.out_valid !== 1'b0 && vif.out_valid !== 1'b1)
            bench_fail("output: out_valid unknown after reset");
          if (vif.host_out_valid === 1'b1 && vif.host_out_ready) begin
            host_packet.push_back(vif.host_out_data);
            if (vif.host_out_last) begin
              host_packet_done(host_packet);
              host_packet.delete();
            end
          end
          if (!vif.out_ready && latency_seq.size() > 0)
            latency_clear();
          for (int i = 0; i < latency_seq.size(); i++)
            if (core_cycles + 1 - latency_start[i] >= (latency_tally ? TALLY_LIMIT : LATENCY_LIMIT)) begin
              if (latency_tally)
                tally_missed++;
              else
                bench_fail($sformatf("latency: message %0d of frame %0d not out within %0d cycles of the last byte", latency_seq[i], latency_frame[i], LATENCY_LIMIT));
              latency_seq.delete(i);
              latency_start.delete(i);
              latency_frame.delete(i);
              break;
            end
        end
      end
      prev_out_valid = vif.out_valid;
      prev_out_ready = vif.out_ready;
      prev_out_data = vif.out_data;
      prev_out_seq = vif.out_seq;
      prev_out_len = vif.out_len;
      prev_out_flags = {1'b0, vif.out_first, vif.out_last, vif.out_gap};
      prev_host_valid = vif.host_out_valid;
      prev_host_ready = vif.host_out_ready;
      prev_host_word = {vif.host_out_last, vif.host_out_data};
      end
    endtask

    // host stream

    task drive_host_out_ready();
      vif.host_out_ready = 0;
      forever begin
        @(negedge vif.core_clk);
        if (host_out_mode == 0)
          vif.host_out_ready = 1;
        else if (host_out_mode == 1)
          vif.host_out_ready = 0;
        else
          vif.host_out_ready = rng.range(0, 2) != 0;
      end
    endtask

    function void take_event(bit [7:0] kind, bit [31:0] info, bit [63:0] seq);
      mrg_event e = new(kind, info, 32'hFFFF_FFFF, seq);
      bit matched = 0;
      events_received++;
      if (kind == EVT_CANCEL_LOSS)
        cancel_loss_cycle = core_cycles;
      if (kind == EVT_GAP) begin
        board.gap_event(e);
        return;
      end
      if (kind == EVT_CANCEL_LOSS && loss_capture) begin
        loss_captured.push_back(e);
        return;
      end
      foreach (model.events[i]) begin
        mrg_event x = model.events[i];
        if (!matched && !x.matched && x.kind == kind && x.seq == seq && (x.info & x.info_mask) == (info & x.info_mask)) begin
          x.matched = 1;
          matched = 1;
        end
      end
      if (!matched) begin
        if (kind == EVT_CANCEL_LOSS && allow_cancel_loss)
          cancel_loss_unpredicted++;
        else
          bench_fail($sformatf("host: unexpected event %s", e.image()));
      end
    endfunction

    function void host_packet_done(bit [63:0] words[$]);
      bit [7:0] opcode = words[0][63:56];
      if (opcode == 8'h80 || opcode == 8'h81 || opcode == 8'h82) begin
        if (reply_ready || !host_busy)
          bench_fail("host: reply with no request outstanding");
        reply_packet = words;
        reply_ready = 1;
      end
      else if (opcode >= EVT_GAP && opcode <= EVT_REPLAY_ERROR) begin
        if (words.size() != 2 || words[0][55:32] != 24'h0)
          bench_fail($sformatf("host: event packet of %0d words, word 0 %016x", words.size(), words[0]));
        else
          take_event(opcode, words[0][31:0], words[1]);
      end
      else
        bench_fail($sformatf("host: packet with opcode %02x", opcode));
    endfunction

    task host_agent();
      bit ready_now;
      vif.host_in_valid = 0;
      vif.host_in_last = 0;
      vif.host_in_data = 0;
      agent_go = 0;
      forever begin
        @(negedge vif.core_clk);
        if (agent_go) begin
          foreach (agent_words[i]) begin
            while (host_gap_percent > 0 && rng.range(0, 99) < host_gap_percent) begin
              vif.host_in_valid = 0;
              @(negedge vif.core_clk);
            end
            vif.host_in_valid = 1;
            vif.host_in_data = agent_words[i];
            vif.host_in_last = (i == agent_words.size() - 1);
            forever begin
              ready_now = (vif.host_in_ready === 1'b1);
              @(negedge vif.core_clk);
              if (ready_now)
                break;
            end
          end
          vif.host_in_valid = 0;
          vif.host_in_last = 0;
          vif.host_in_data = 0;
          while (!reply_ready)
            @(negedge vif.core_clk);
          agent_go = 0;
        end
      end
    endtask

    task host_request(input bit [63:0] words[$], output bit [63:0] reply[$]);
      while (host_busy)
        @(negedge vif.core_clk);
      host_busy = 1;
      agent_words = words;
      agent_go = 1;
      while (agent_go)
        @(negedge vif.core_clk);
      reply = reply_packet;
      reply_ready = 0;
      host_busy = 0;
    endtask

    function void read_reply(bit [15:0] addr, bit [7:0] tag, bit [63:0] reply[$], output bit [63:0] data, output bit [15:0] status);
      status = 16'hFFFF;
      data = 0;
      if (reply.size() != 2 || reply[0][63:56] != 8'h81 || reply[0][55:48] != tag || reply[0][31:16] != 16'h0 || reply[0][15:0] != addr)
        bench_fail($sformatf("host: read of %03x got a reply of %0d words, word 0 %016x", addr, reply.size(), reply[0]));
      else begin
        status = reply[0][47:32];
        data = reply[1];
      end
    endfunction

    function void write_reply(bit [15:0] addr, bit [7:0] tag, bit [63:0] data, bit [63:0] reply[$], output bit [15:0] status);
      status = 16'hFFFF;
      if (reply.size() != 1 || reply[0][63:56] != 8'h82 || reply[0][55:48] != tag || reply[0][31:16] != 16'h0 || reply[0][15:0] != addr)
        bench_fail($sformatf("host: write of %03x got a reply of %0d words, word 0 %016x", addr, reply.size(), reply[0]));
      else
        status = reply[0][47:32];
      if (status == 0) begin
        model.write_register(addr, data);
        if (addr == REG_HEAD) begin
          board.set_head(data);
          latency_clear();
        end
      end
    endfunction

    function void expect_status(string what, bit [15:0] addr, bit [15:0] status);
      if (status != 0)
        bench_fail($sformatf("host: %s of %03x returned status %0d", what, addr, status));
    endfunction

    task reg_read(input bit [15:0] addr, output bit [63:0] data, output bit [15:0] status);
      bit [63:0] words[$];
      bit [63:0] reply[$];
      bit [7:0] tag;
      tag = host_tag++;
      words.push_back({8'h01, tag, 32'h0, addr});
      host_request(words, reply);
      read_reply(addr, tag, reply, data, status);
    endtask

    task reg_write(input bit [15:0] addr, input bit [63:0] data, output bit [15:0] status);
      bit [63:0] words[$];
      bit [63:0] reply[$];
      bit [7:0] tag;
      tag = host_tag++;
      words.push_back({8'h02, tag, 32'h0, addr});
      words.push_back(data);
      host_request(words, reply);
      write_reply(addr, tag, data, reply, status);
    endtask

    task write(input bit [15:0] addr, input bit [63:0] data);
      bit [15:0] status;
      reg_write(addr, data, status);
      expect_status("write", addr, status);
    endtask

    task read(input bit [15:0] addr, output bit [63:0] data);
      bit [15:0] status;
      reg_read(addr, data, status);
      expect_status("read", addr, status);
    endtask

    // a read whose value the model knows
    function void compare_read(bit [15:0] addr, bit [63:0] data, bit [15:0] status);
      bit [63:0] expected;
      if (!model.predict_register(addr, expected))
        return;
      if (!model.address_known(addr)) begin
        if (status != 1 || data != 0)
          bench_fail($sformatf("host: read of unknown address %03x gave status %0d data %016x", addr, status, data));
      end
      else if (status != 0 || data != expected)
        bench_fail($sformatf("host: read of %03x gave status %0d data %016x, expected %016x", addr, status, data, expected));
    endfunction

    task read_check(input bit [15:0] addr);
      bit [63:0] data;
      bit [15:0] status;
      reg_read(addr, data, status);
      compare_read(addr, data, status);
    endtask

    function longint counter_value(int c, bit [63:0] data);
      if (data[63:32] != 0)
        bench_fail($sformatf("host: counter %s has upper bits %08x", counter_name(c), data[63:32]));
      return longint'(data[31:0]);
    endfunction

    task read_counter(input int c, output longint value);
      bit [63:0] data;
      read(REG_COUNTER + 16'(c), data);
      value = counter_value(c, data);
    endtask

    task check_counters();
      longint value[COUNTERS];
      for (int c = 0; c < COUNTERS; c++)
        read_counter(c, value[c]);
      compare_counters(value);
    endtask

    function void compare_counters(longint value[COUNTERS]);
      longint decided;
      for (int c = 0; c < COUNTERS; c++) begin
        if (c >= CNT_MSG_ACCEPTED && c <= CNT_MSG_BEYOND) begin
          if (model.decided_valid && value[c] > model.decided_hi)
            bench_fail($sformatf("counter %s is %0d, more than the %0d messages decided", counter_name(c), value[c], model.decided_hi));
        end
        else if (c != CNT_EVENT_LOST && (value[c] < model.lo[c] || value[c] > model.hi[c]))
          bench_fail($sformatf("counter %s is %0d, expected %0d to %0d", counter_name(c), value[c], model.lo[c], model.hi[c]));
      end
      decided = value[CNT_MSG_ACCEPTED] + value[CNT_MSG_DUPLICATE] + value[CNT_MSG_LATE] + value[CNT_MSG_BEYOND];
      if (model.decided_valid && (decided < model.decided_lo || decided > model.decided_hi))
        bench_fail($sformatf("counters: accepted %0d + duplicate %0d + late %0d + beyond %0d = %0d, expected %0d to %0d",
                             value[CNT_MSG_ACCEPTED], value[CNT_MSG_DUPLICATE], value[CNT_MSG_LATE], value[CNT_MSG_BEYOND],
                             decided, model.decided_lo, model.decided_hi));
      check_events(value[CNT_EVENT_LOST]);
      for (int c = 0; c < COUNTERS; c++)
        $display("counter %-16s %0d", counter_name(c), value[c]);
    endfunction

    function void check_events(longint lost);
      int missing;
      missing = board.gap_events_missing();
      foreach (board.unmatched_gap_events[i])
        bench_fail($sformatf("host: gap event %s without a gap record", board.unmatched_gap_events[i].image()));
      foreach (model.events[i])
        if (!model.events[i].matched) begin
          missing++;
          if (lost == 0)
            bench_fail($sformatf("host: expected event %s not received", model.events[i].image()));
        end
      if (lost != missing)
        bench_fail($sformatf("host: %0d events missing but event_lost is %0d", missing, lost));
    endfunction

    // A case whose result the model gives as a set of outcomes. Its drains from second copies are
    // counted and its cancel-loss events collected, and together they must match one outcome.
    task outcome_begin();
      read_counter(CNT_SHADOW_PROMOTED, outcome_base);
      loss_captured.delete();
      loss_capture = 1;
    endtask

    task outcome_end(string what);
      longint promoted;
      bit found = 0;
      string allowed = "";
      string seen;
      read_counter(CNT_SHADOW_PROMOTED, promoted);
      loss_capture = 0;
      promoted -= outcome_base;
      foreach (model.outcomes[i]) begin
        mrg_outcome o = model.outcomes[i];
        allowed = {allowed, (i > 0) ? "; " : "", o.image()};
        if (o.promoted == promoted && loss_captured.size() == int'(o.loss) &&
            (!o.loss || (loss_captured[0].seq == o.lowest && loss_captured[0].info == 32'(o.count))))
          found = 1;
      end
      if (!found) begin
        seen = $sformatf("%0d promoted", promoted);
        foreach (loss_captured[i])
          seen = {seen, $sformatf(", cancel loss at %0d count %0d", loss_captured[i].seq, loss_captured[i].info)};
        bench_fail($sformatf("window: %s gave %s, allowed: %s", what, seen, allowed));
      end
      model.count(CNT_SHADOW_PROMOTED, int'(promoted));
      model.count(CNT_CANCEL_LOSS, loss_captured.size());
    endtask

    // waits

    task cycles(int n);
      repeat (n) @(negedge vif.core_clk);
    endtask

    task wait_lines_idle();
      while (rx_queue[0].size() > 0 || rx_queue[1].size() > 0 || current_frame[0] >= 0 || current_frame[1] >= 0)
        @(negedge vif.core_clk);
    endtask

    task wait_end(mrg_packet p);
      while (!p.ended && !p.cut)
        @(negedge vif.core_clk);
    endtask

    task wait_delivered(longint unsigned seq, int limit);
      for (int n = 0; n < limit && !board.delivered.exists(seq); n++)
        @(negedge vif.core_clk);
    endtask

    task wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task wait_quiet(int n);
      int quiet = 0;
      wait_lines_idle();
      while (quiet < n) begin
        @(negedge vif.core_clk);
        if (vif.out_valid === 1'b1 || vif.host_out_valid === 1'b1)
          quiet = 0;
        else
          quiet++;
      end
    endtask

    task wait_columns(mrg_packet p, int n);
      while (!p.started)
        @(negedge vif.core_clk);
      repeat (n) begin
        if (p.line == 0)
          @(posedge vif.rxclk_a);
        else
          @(posedge vif.rxclk_b);
      end
    endtask

    // stimulus

    function octets_t make_message(longint unsigned seq, int length);
      octets_t data;
      if (board.truth.exists(seq))
        return board.truth[seq];
      data = rng.fill(length);
      board.set_truth(seq, data);
      return data;
    endfunction

    function void make_messages(longint unsigned first, int count, int low, int high);
      for (int i = 0; i < count; i++)
        void'(make_message(first + longint'(i), rng.range(low, high)));
    endfunction

    function octets_t units(longint unsigned first, int count, bit corrupt);
      octets_t body;
      for (int i = 0; i < count; i++) begin
        octets_t m;
        m = board.truth[first + longint'(i)];
        if (corrupt)
          m[0] = ~m[0];
        body = {body, message_unit(m)};
      end
      return body;
    endfunction

    function mrg_frame_spec mcast_spec(int line);
      mrg_frame_spec spec = new();
      spec.protocol = 8'd17;
      spec.dst_ip = line ? GROUP_B : GROUP_A;
      spec.dst_port = line ? PORT_B : PORT_A;
      spec.src_ip = line ? 32'h0A00_0102 : 32'h0A00_0101;
      spec.dst_mac = line ? 48'h0100_5E0A_0002 : 48'h0100_5E0A_0001;
      return spec;
    endfunction

    function mrg_packet mcast_frame(int line, longint unsigned first, int count, int filler = 0, bit bad = 0);
      mrg_frame_spec spec = mcast_spec(line);
      mrg_packet p;
      spec.payload = datagram(FEED_NAME, first, count, units(first, count, bad));
      for (int i = 0; i < filler; i++)
        spec.payload.push_back(8'(i));
      spec.bad_fcs = bad;
      p = new(line, spec.build());
      return p;
    endfunction

    // unsubscribed group, padded to the minimum frame
    function mrg_packet filler_frame(int line);
      mrg_frame_spec spec = mcast_spec(line);
      mrg_packet p;
      spec.dst_ip = 32'hEF63_0001;
      spec.payload = rng.fill(18);
      p = new(line, spec.build());
      return p;
    endfunction

    function bit [31:0] server_ip(int s);
      return 32'h0A01_0001 + 32'(s);
    endfunction

    function mrg_packet tcp_frame(int s, bit [31:0] seq, octets_t data, bit bad = 0);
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
      spec.bad_fcs = bad;
      p = new(int'(model.session[s].port_word[62]), spec.build());
      return p;
    endfunction

    function octets_t replay_stream(longint unsigned first, int count);
      return datagram(FEED_NAME, first, count, units(first, count, 0));
    endfunction

    function octets_t slice(octets_t data, int first, int stop);
      octets_t part;
      for (int i = first; i < stop && i < data.size(); i++)
        part.push_back(data[i]);
      return part;
    endfunction

    function octets_t corrupt_bytes(octets_t data);
      octets_t bad = data;
      foreach (bad[i])
        bad[i] = bad[i] ^ 8'h5A;
      return bad;
    endfunction

    task send_segment(int s, bit [31:0] origin, octets_t stream, int first, int stop, bit bad = 0);
      octets_t data = slice(stream, first, stop);
      mrg_packet p;
      if (bad)
        data = corrupt_bytes(data);
      p = tcp_frame(s, origin + 32'(first), data, bad);
      send(p.line, p);
      wait_end(p);
    endtask

    // reset and configuration

    task power_on();
      bit [63:0] id;
      vif.core_rst_n = 0;
      vif.rxa_rst_n = 0;
      vif.rxb_rst_n = 0;
      repeat (4) @(negedge vif.core_clk);
      monitor_on = 1;
      repeat (8) @(negedge vif.core_clk);
      vif.rxa_rst_n = 1;
      vif.rxb_rst_n = 1;
      rx_release_time[0] = $realtime;
      rx_release_time[1] = $realtime;
      repeat (3) @(negedge vif.core_clk);
      vif.core_rst_n = 1;
      core_release_time = $realtime;
      read(REG_ID, id);
      if (id[63:8] != 56'h4D52_4700_0000_00 || id[7:0] < 16 || id[7:0] > 48)
        bench_fail($sformatf("host: ID reads %016x", id));
      n_filter = int'(id[7:0]);
      model.n_filter = n_filter;
    endtask

    task configure(longint unsigned head, longint gap_timeout);
      write(REG_NAME_LO, FEED_NAME[79:16]);
      write(REG_NAME_HI, {FEED_NAME[15:0], 48'h0});
      write(REG_FILTER + 0, {1'b1, 1'b0, 14'h0, PORT_A, GROUP_A});
      write(REG_FILTER + 1, {1'b1, 1'b1, 14'h0, PORT_B, GROUP_B});
      write(REG_GAP_TIMEOUT, 64'(gap_timeout));
      write(REG_HEAD, head);
    endtask

    task configure_session(int s, int line, bit [31:0] expected);
      write(REG_SESSION + 16'(4 * s), {server_ip(s), CLIENT_IP});
      write(REG_SESSION + 16'(4 * s + 1), {1'b1, line[0], 30'h0, 16'd5000 + 16'(s), CLIENT_PORT});
      write(REG_SESSION + 16'(4 * s + 2), 64'(expected));
    endtask

    // the reparser reads the ring at about one word a cycle, so give it time before reading state
    task check_session(int s);
      wait_quiet(60);
      cycles(400);
      read_check(REG_SESSION + 16'(4 * s + 2));
      read_check(REG_SESSION + 16'(4 * s + 3));
    endtask

    task finish_test();
      wait_quiet(400);
      if (latency_seq.size() > 0)
        bench_fail($sformatf("latency: %0d checks still open at the end", latency_seq.size()));
      check_counters();
      $display("latency: %0d frames checked, largest %0d cycles, %0d checks dropped by stalls or resets", latency_checked, latency_max, latency_dropped);
      $display("frames: %0d taken, %0d cut; output: %0d messages, %0d gap records, %0d words", frames_ended, frames_cut, board.messages, board.gaps, output_words);
      $display("FIGURE cycles %0d", core_cycles);
      if (failures == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL: %0d failures", failures);
        $error("bench failures");
      end
      $finish;
    endtask

    // runs

    longint unsigned feed_seq;
    bit traffic_pause;
    bit traffic_stop;

    // replay fills through session 0
    bit [31:0] fill_origin;
    octets_t fill_stream;

    task replay_fill(longint unsigned first, int count);
      int start = fill_stream.size();
      fill_stream = {fill_stream, replay_stream(first, count)};
      send_segment(0, fill_origin, fill_stream, start, fill_stream.size());
    endtask

    function int datagram_span(longint unsigned first, int count);
      int size = 8 + 42 + 20;
      for (int i = 0; i < count; i++)
        size += 2 + board.truth[first + longint'(i)].size();
      return size;
    endfunction

    // number of messages from first that fit a frame of about the given size
    function int fill_count(longint unsigned first, longint unsigned last, int size);
      int total = 62;
      int count = 0;
      while (first + longint'(count) <= last && total + 2 + board.truth[first + longint'(count)].size() <= size) begin
        total += 2 + board.truth[first + longint'(count)].size();
        count++;
      end
      return count;
    endfunction

    task run_workload();
      longint unsigned head = 64'h0000_0001_FFFF_FF00;
      longint unsigned hole;
      longint unsigned next;
      longint value_a;
      longint value_b;
      longint errors_a;
      longint errors_b;
      bit [31:0] origin = 32'h1000_0000;
      octets_t stream;
      mrg_packet held;
      mrg_packet first;
      feed_seq = head;
      configure(head, 200000);
      configure_session(0, 1, origin);

      // both ports back to back with minimum gaps
      for (int k = 0; k < 96; k++) begin
        if (k % 4 == 3) begin
          send(0, filler_frame(0));
          send(1, filler_frame(1));
        end
        else begin
          void'(make_message(feed_seq, 1));
          send(0, mcast_frame(0, feed_seq, 1));
          send(1, mcast_frame(1, feed_seq, 1));
          feed_seq++;
        end
      end
      wait_lines_idle();
      cycles(40);

      // backlog of 240 messages held behind one missing sequence
      hole = feed_seq;
      make_messages(hole, 241, 1, 64);
      next = hole + 1;
      while (next <= hole + 240) begin
        int count = fill_count(next, hole + 240, 1400);
        send(0, mcast_frame(0, next, count));
        next += count;
      end
      for (int k = 0; k < 40; k++)
        send(1, filler_frame(1));
      wait_lines_idle();
      cycles(60);

      // the replay fills the hole while both ports run at full rate
      drain_armed = 1;
      drain_first_seq = hole;
      drain_last_seq = hole + 240;
      stream = {replay_stream(hole, 1), replay_stream(hole + 1, 2)};
      for (int k = 0; k < 60; k++)
        send(0, filler_frame(0));
      held = tcp_frame(0, origin + 32'd10, slice(stream, 10, stream.size()));
      first = tcp_frame(0, origin, slice(stream, 0, 10));
      send(1, held);
      send(1, first);
      for (int k = 0; k < 50; k++)
        send(1, filler_frame(1));
      feed_seq = hole + 241;
      wait_quiet(200);

      // both ports at full rate with the smallest messages that the specification sustains, lines close
      // (line B's copies meet slots pending for line A) and a frame apart
      line_rate_phase(8, 6, 12.0);
      line_rate_phase(9, 6, 12.0);
      line_rate_phase(8, 6, 520.0);
      board.require(head, feed_seq - 1);

      read_counter(CNT_RX_A_FRAMES, value_a);
      read_counter(CNT_RX_B_FRAMES, value_b);
      if (model.lo[CNT_RX_A_FRAMES] + model.lo[CNT_RX_B_FRAMES] != frames_ended)
        bench_fail($sformatf("bench: %0d frames offered but the model expects %0d taken", frames_ended, model.lo[CNT_RX_A_FRAMES] + model.lo[CNT_RX_B_FRAMES]));

      // every frame of this run is good, so one that failed its check was cut by an overflow
      read_counter(CNT_RX_A_ERRORS, errors_a);
      read_counter(CNT_RX_B_FRAMES + 2, errors_b);
      $display("FIGURE rx_lost_frames %0d", longint'(frames_ended) - value_a - value_b + errors_a + errors_b);
      if (longint'(frames_ended) - value_a - value_b + errors_a + errors_b != 0)
        bench_fail("workload: frames lost");
      if (drain_first_cycle < 0 || drain_last_cycle < 0)
        bench_fail("workload: the backlog was not seen draining");
      else
        $display("FIGURE drain_words_per_kcycle %0d", 1000 * drain_words / (drain_last_cycle - drain_first_cycle + 1));
    endtask

    // both lines at full rate with 1518-byte frames, line B's frames copies of line A's
    // A frame that fails its check is reported as lost here, although rx_X_frames still counts it.
    task line_rate_phase(int length, int frames, realtime lag);
      int count = (1472 - 20) / (length + 2);
      int filler = 1472 - 20 - count * (length + 2);
      longint unsigned first = feed_seq;
      int ended_before = frames_ended;
      longint taken_before[2];
      longint errors_before[2];
      longint taken;
      longint errors;
      longint value;
      mrg_packet a[$];
      mrg_packet b[$];

      // a loss in an earlier phase must not hold head here
      write(REG_HEAD, first);
      for (int port = 0; port < 2; port++) begin
        read_counter(CNT_RX_A_FRAMES + 4 * port, taken_before[port]);
        read_counter(CNT_RX_A_ERRORS + 4 * port, errors_before[port]);
      end

      for (int f = 0; f < frames; f++) begin
        make_messages(feed_seq, count, length, length);
        a.push_back(mcast_frame(0, feed_seq, count, filler));
        b.push_back(mcast_frame(1, feed_seq, count, filler));
        feed_seq += count;
      end
      if (a[0].bytes.size() != 1518)
        bench_fail($sformatf("bench: line rate frame is %0d bytes", a[0].bytes.size()));

      foreach (a[f])
        send(0, a[f]);
      #(lag);
      foreach (b[f])
        send(1, b[f]);
      wait_quiet(40);

      taken = 0;
      errors = 0;
      for (int port = 0; port < 2; port++) begin
        read_counter(CNT_RX_A_FRAMES + 4 * port, value);
        taken += value - taken_before[port];
        read_counter(CNT_RX_A_ERRORS + 4 * port, value);
        errors += value - errors_before[port];
      end
      $display("line rate, %0d-byte messages, %0d a frame, line B %0.2f ns behind: %0d frames offered, %0d taken, %0d failed their check",
               length, count, b[0].start_time - a[0].start_time, frames_ended - ended_before, taken, errors);
      if (taken != frames_ended - ended_before || errors != 0)
        bench_fail($sformatf("line rate: %0d of %0d frames of %0d-byte messages lost with line B %0.2f ns behind",
                             frames_ended - ended_before - taken + errors, frames_ended - ended_before, length, b[0].start_time - a[0].start_time));
      board.require(first, feed_seq - 1);
    endtask

    task run_copies();
      longint unsigned head = 64'd5000;
      feed_seq = head;
      configure(head, 100000);

      // copies near each other, line B from 40 ns early to 40 ns late
      for (int k = 0; k < 48; k++) begin
        int count = rng.range(1, 3);
        realtime offset = -40.0 + 1.7 * real'(k);
        mrg_packet a;
        mrg_packet b;
        make_messages(feed_seq, count, 1, 64);
        a = mcast_frame(0, feed_seq, count);
        b = mcast_frame(1, feed_seq, count);
        fork
          begin
            if (offset < 0)
              #(-offset);
            send(0, a);
          end
          begin
            if (offset > 0)
              #(offset);
            send(1, b);
          end
        join
        wait_end(a);
        wait_end(b);
        feed_seq += count;
      end
      wait_quiet(50);

      // copies far apart: line B about 100 and then about 256 messages behind
      for (int pass = 0; pass < 2; pass++) begin
        int frames = pass ? 72 : 40;
        int lag = pass ? 64 : 25;
        mrg_packet a[$];
        mrg_packet b[$];
        for (int f = 0; f < frames; f++) begin
          make_messages(feed_seq, 4, 1, 16);
          a.push_back(mcast_frame(0, feed_seq, 4));
          b.push_back(mcast_frame(1, feed_seq, 4));
          feed_seq += 4;
        end
        foreach (a[f])
          send(0, a[f]);
        wait_end(a[lag - 1]);
        foreach (b[f])
          send(1, b[f]);
        wait_quiet(50);
      end
      bypass_sweep();
      board.require(head, feed_seq - 1);

      // spares evicted while their owners are pending
      evict_sweep();
    endtask

    // Both copies of s arrive while a backlog of one-word messages up to s - 1 drains, so that the first
    // and second copy of s wait in the write registers. Each step moves the end of the backlog one cycle.
    task bypass_sweep();
      int closest = 1000;
      int farthest = 0;
      string text = "";
      for (int n = 16; n <= 52; n++) begin
        longint unsigned s = feed_seq + longint'(n);
        mrg_packet backlog;
        mrg_packet lead;
        mrg_packet other;
        make_messages(feed_seq, n, 8, 8);
        void'(make_message(s, 24));
        backlog = mcast_frame(0, feed_seq, n);
        lead = mcast_frame(0, s, 1);
        other = mcast_frame(1, s, 1);
        rx_stretch[1] = 0.16 * real'(n % 8);
        send(0, backlog);
        send(0, lead);
        send_with(lead, 1, other);
        wait_end(lead);
        wait_end(other);
        wait_delivered(s, 200);
        feed_seq = s + 1;
        if (delivered_cycle.exists(s) && delivered_cycle.exists(s - 1)) begin
          int d = int'(delivered_cycle[s] - delivered_cycle[s - 1]);
          text = {text, $sformatf(" %0d", d)};
          if (d < closest)
            closest = d;
          if (d > farthest)
            farthest = d;
        end
      end
      $display("bypass sweep: cycles from s - 1 to s for backlogs of 16 to 52:%s", text);
      if (closest != 1 || farthest < 4)
        bench_fail($sformatf("bypass sweep: s followed its backlog after %0d to %0d cycles, so the sweep missed the end of the backlog", closest, farthest));
    endtask

    // a bad frame on one line with the other line's copy arriving while it is pending
    task overlap_case(int first_line, int lengths[$], bit first_bad, bit second_bad, bit second_long, int filler = 1200);
      longint unsigned first = feed_seq;
      int n = lengths.size();
      mrg_packet one;
      mrg_packet two;
      foreach (lengths[i])
        void'(make_message(first + longint'(i), lengths[i]));
      model.meet_pending(first, lengths, first_bad, lengths, second_bad, !second_long, 1);
      one = mcast_frame(first_line, first, n, filler, first_bad);
      two = mcast_frame(1 - first_line, first, n, second_long ? filler + 100 : 0, second_bad);
      outcome_begin();
      send(first_line, one);
      wait_columns(one, datagram_span(first, n) / 4 + 24);
      send(1 - first_line, two);
      wait_end(one);
      wait_end(two);
      cycles(60);
      feed_seq += n;

      // the refill is late for every copy that arrived, and fills any that a fault lost
      if (first_bad)
        replay_fill(first, n);
      wait_quiet(40);
      outcome_end($sformatf("copies of %0d to %0d", first, feed_seq - 1));
      board.require(first, feed_seq - 1);
    endtask

    // Line B's copies meet line A's failing frame 150 sequences ahead of head, where no spare is taken.
    // The short copies go to the upper half and the long ones are dropped, which the cancel-loss event
    // names. Replay then fills the dropped ones and the sequences below.
    task far_overlap_case();
      longint unsigned below = feed_seq;
      longint unsigned first = feed_seq + 150;
      int lengths[$] = '{8, 40, 20, 64};
      mrg_packet one;
      mrg_packet two;
      make_messages(below, 150, 1, 1);
      foreach (lengths[i])
        void'(make_message(first + longint'(i), lengths[i]));
      model.meet_pending(first, lengths, 1, lengths, 0, 0, 0);
      one = mcast_frame(0, first, 4, 1200, 1);
      two = mcast_frame(1, first, 4, 1300);
      outcome_begin();
      send(0, one);
      wait_columns(one, datagram_span(first, 4) / 4 + 24);
      send(1, two);
      wait_end(one);
      wait_end(two);
      cycles(60);
      replay_fill(below, 150);
      replay_fill(first + 1, 1);
      replay_fill(first + 3, 1);
      feed_seq = first + 4;
      wait_quiet(40);
      outcome_end($sformatf("copies of %0d to %0d in the far half", first, feed_seq - 1));
      board.require(below, feed_seq - 1);
    endtask

    // a failed frame whose copy of seq has a length of its own
    function mrg_packet odd_frame(int line, longint unsigned seq, int length, int filler);
      mrg_frame_spec spec = mcast_spec(line);
      mrg_packet p;
      spec.payload = datagram(FEED_NAME, seq, 1, message_unit(rng.fill(length)));
      for (int i = 0; i < filler; i++)
        spec.payload.push_back(8'(i));
      spec.bad_fcs = 1;
      p = new(line, spec.build());
      return p;
    endfunction

    // B's copy fails under A's second copy, then another copy of B meets the slot
    task promoted_slot_case(bit only_copy_bad);
      longint unsigned s = feed_seq;
      mrg_packet first;
      mrg_packet kept;
      mrg_packet late;
      void'(make_message(s, 20));
      first = mcast_frame(1, s, 1, 600, 1);
      kept = mcast_frame(0, s, 1, 1400, only_copy_bad);
      late = mcast_frame(1, s, 1, 0, !only_copy_bad);

      // a good late copy ends its frame, so it sees its own pass flag and replaces the promoted copy
      model.outcomes.delete();
      model.allow_outcome(only_copy_bad ? 0 : 1);
      outcome_begin();
      send(1, first);
      wait_columns(first, datagram_span(s, 1) / 4 + 24);
      send(0, kept);
      send(1, late);
      wait_end(kept);
      wait_end(late);
      cycles(60);
      feed_seq++;
      if (only_copy_bad)
        replay_fill(s, 1);
      wait_quiet(40);
      outcome_end($sformatf("a third copy of %0d", s));
      board.require(s, s);
    endtask

    // a failed frame whose copies from first on all have one length of their own
    function mrg_packet odd_batch(int line, longint unsigned first, int count, int length);
      mrg_frame_spec spec = mcast_spec(line);
      mrg_packet p;
      octets_t body;
      for (int i = 0; i < count; i++)
        body = {body, message_unit(rng.fill(length))};
      spec.payload = datagram(FEED_NAME, first, count, body);
      spec.bad_fcs = 1;
      p = new(line, spec.build());
      return p;
    endfunction

    // 40-byte copies pending for line A meet 4-byte copies from a failed frame of line B, in batches
    // that together cover every slot
    task wide_sweep();
      for (int batch = 0; batch < 12; batch++) begin
        longint unsigned first = feed_seq;
        int pending[$];
        int second[$];
        mrg_packet one;
        mrg_packet two;
        for (int i = 0; i < 22; i++) begin
          void'(make_message(first + longint'(i), 40));
          pending.push_back(40);
          second.push_back(4);
        end
        model.meet_pending(first, pending, 0, second, 1, 1, 1);
        one = mcast_frame(0, first, 22, 500);
        two = odd_batch(1, first, 22, 4);
        outcome_begin();
        send(0, one);
        wait_columns(one, datagram_span(first, 22) / 4 + 24);
        send(1, two);
        wait_end(one);
        wait_end(two);
        feed_seq += 22;
        wait_quiet(20);
        outcome_end($sformatf("short copies behind wide ones at %0d", first));
        board.require(first, feed_seq - 1);
      end
    endtask

    // copies of one sequence with different lengths, one of them from a failed frame
    task length_pair_case(int pending_length, bit pending_bad, int length);
      longint unsigned s = feed_seq;
      int pending[$];
      int second[$];
      mrg_packet one;
      mrg_packet two;
      void'(make_message(s, pending_bad ? length : pending_length));
      one = pending_bad ? odd_frame(0, s, pending_length, 1200) : mcast_frame(0, s, 1, 1200);
      two = pending_bad ? mcast_frame(1, s, 1) : odd_frame(1, s, length, 0);
      pending.push_back(pending_length);
      second.push_back(length);
      model.meet_pending(s, pending, pending_bad, second, !pending_bad, 1, 1);
      outcome_begin();
      send(0, one);
      wait_columns(one, datagram_span(s, 1) / 4 + 24);
      send(1, two);
      wait_end(one);
      wait_end(two);
      cycles(60);
      feed_seq++;
      if (pending_bad)
        replay_fill(s, 1);
      wait_quiet(40);
      outcome_end($sformatf("copies of %0d of %0d and %0d bytes", s, pending_length, length));
      board.require(s, s);
    endtask

    task run_fcs_error();
      longint unsigned head = 64'd20000;
      int lengths[$];
      feed_seq = head;
      fill_origin = 32'h0020_0000;
      configure(head, 30000);
      configure_session(0, 0, fill_origin);
      make_messages(feed_seq, 2, 1, 64);
      send(0, mcast_frame(0, feed_seq, 2));
      feed_seq += 2;
      wait_quiet(20);

      lengths = '{8, 16, 24, 32};
      overlap_case(0, lengths, 1, 0, 0);
      lengths = '{40, 48, 56, 64};
      overlap_case(0, lengths, 1, 0, 0);
      lengths = '{10, 50, 20, 60, 33};
      overlap_case(1, lengths, 1, 0, 0);
      lengths = '{12, 30, 1};
      overlap_case(0, lengths, 1, 0, 1);
      lengths = '{5, 45, 25, 64};
      overlap_case(1, lengths, 0, 1, 0);
      lengths = '{3, 31, 17};
      overlap_case(0, lengths, 1, 1, 0);
      lengths = '{64, 2};
      overlap_case(1, lengths, 1, 0, 1);
      lengths = '{31, 32, 33};
      overlap_case(0, lengths, 1, 0, 0);
      lengths = '{40, 20, 50};
      overlap_case(0, lengths, 1, 0, 0);
      far_overlap_case();

      // second copies only behind a copy in the lower half
      promoted_slot_case(0);
      promoted_slot_case(1);
      length_pair_case(40, 0, 20);
      length_pair_case(32, 1, 31);
      length_pair_case(33, 1, 31);

      // both copies failing, and a wide copy meeting a short one, in all 256 slots
      for (int batch = 0; batch < 7; batch++) begin
        lengths.delete();
        repeat (40)
          lengths.push_back(8);
        overlap_case(0, lengths, 1, 1, 1, 900);
      end
      wide_sweep();
      board.require(head, feed_seq - 1);

      // long copies of both lines around a failing frame of line A, line B leading and then trailing
      write(REG_GAP_TIMEOUT, 300);
      lengths = '{32, 32, 32, 32, 32};
      long_copies_case(lengths, -50.0, 1);
      lengths = '{48, 48, 48, 48, 48};
      long_copies_case(lengths, -50.0, 1);
      lengths = '{64, 64, 64, 64, 64};
      long_copies_case(lengths, -50.0, 1);
      lengths = '{32, 32, 32, 32, 32};
      long_copies_case(lengths, 50.0, 0);
      lengths = '{48, 48, 48, 48, 48};
      long_copies_case(lengths, 50.0, 0);
      lengths = '{64, 64, 64, 64, 64};
      long_copies_case(lengths, 50.0, 0);
      lengths = '{64, 32, 48, 64, 32};
      long_copies_case(lengths, 50.0, 1);

      // second copies taking over on every slot index
      write(REG_GAP_TIMEOUT, 30000);
      takeover_sweep(100, 8, 0);
      takeover_sweep(32, 33, 0);
      takeover_sweep(100, 8, 1);
      wide_mix_sweep();

      // pass flag of a passed frame against the next, failing one
      flag_handover_case(0);
      flag_handover_case(1);
      spare_wide_case(0);
      queued_result_sweep();
    endtask

    // Line B sends a run of one-byte messages, and line A a good copy of it a few columns later, so that
    // B's lane is granted about every other cycle and falls behind its port. A short frame may follow on
    // B and then ends while the run's copies are still pending. A failing run must leave only through
    // line A's copies.
    task queued_run(bit bad, bit tail);
      longint unsigned first = feed_seq;
      mrg_packet run_b;
      mrg_packet copy_a;
      make_messages(first, QUEUED_RUN, 1, 1);
      run_b = mcast_frame(1, first, QUEUED_RUN, 0, bad);
      copy_a = mcast_frame(0, first, QUEUED_RUN);
      send(1, run_b);
      if (tail) begin
        void'(make_message(first + QUEUED_RUN, 1));
        send(1, mcast_frame(1, first + QUEUED_RUN, 1));
      end
      // a copy of A decided while A's own flag is high replaces B's copy instead of promoting it
      if (bad)
        model.count_range(CNT_SHADOW_PROMOTED, 0, QUEUED_RUN);
      wait_columns(run_b, 4);
      send(0, copy_a);
      wait_end(run_b);
      feed_seq = first + QUEUED_RUN + longint'(tail);
    endtask

    // Runs of B in the order failing run and short frame, good run and short frame, good run. Each run
    // falls far enough behind that every frame's last word is queued in B's lane buffer, so the results
    // step through the queue five at a time and sixteen rounds place a failing result at each of its
    // positions. Results four and twelve places behind a failing one are good, and so is the one written
    // right after it. The first three rounds pass, so that the results behind the first failing run are
    // known.
    task queued_result_sweep();
      longint unsigned first = feed_seq;
      for (int round = 0; round < 19; round++) begin
        queued_run(round >= 3, 1);
        queued_run(0, 1);
        queued_run(0, 0);
      end
      wait_quiet(60);
      board.require(first, feed_seq - 1);
    endtask

    // Line A's frame fails its FCS check, and line B carries good copies of the same messages, starting
    // lag ns after line A (before it when negative). Line A's frame is long enough that every copy of
    // the other line is decided while the slots are pending. Every message must leave from line B's
    // copy with no gap record and no cancel-loss event, and a message behind them ends the wait.
    task long_copies_case(int lengths[$], realtime lag, bit b_filler);
      longint unsigned first = feed_seq;
      int n = lengths.size();
      int gaps_before = board.gaps;
      int shortest = 64;
      string where;
      mrg_packet a;
      mrg_packet b;
      mrg_packet next;
      foreach (lengths[i]) begin
        void'(make_message(first + longint'(i), lengths[i]));
        if (lengths[i] < shortest)
          shortest = lengths[i];
      end
      void'(make_message(first + longint'(n), 8));
      a = mcast_frame(0, first, n, 600, 1);
      b = mcast_frame(1, first, n, b_filler ? 600 : 0);
      if (lag > 0)
        model.meet_pending(first, lengths, 1, lengths, 0, !b_filler, 1);
      else
        model.meet_pending(first, lengths, 0, lengths, 1, 0, 1);
      outcome_begin();

      if (lag > 0) begin
        send(0, a);
        while (!a.started)
          @(negedge vif.core_clk);
        wait_until(a.start_time + lag);
        send(1, b);
      end
      else begin
        send(1, b);
        while (!b.started)
          @(negedge vif.core_clk);
        wait_until(b.start_time - lag);
        send(0, a);
      end
      wait_end(a);
      wait_end(b);
      next = mcast_frame(0, first + longint'(n), 1);
      send(0, next);
      wait_end(next);
      wait_delivered(first + longint'(n), int'(model.gap_timeout) + 200);
      where = (lag > 0) ? "behind" : "ahead of";
      $display("long copies of %0d bytes and more, line B %0.1f ns %s line A: %0d gap records",
               shortest, (lag > 0) ? lag : -lag, where, board.gaps - gaps_before);
      board.require(first, first + longint'(n));
      if (board.gaps != gaps_before)
        bench_fail($sformatf("output: gap record at %0d for %0d messages that line B delivered intact", board.gap_first[gaps_before], board.gap_count[gaps_before]));
      outcome_end($sformatf("long copies at %0d", first));
      feed_seq = first + longint'(n) + 1;
    endtask

    // Line A's failing frame holds count messages of one length, and line B's copies follow 25 ns
    // behind in a frame of the same size, so that A's token is decided first and B's copies take over, from
    // the upper half or, from 32 bytes on, from the spare. When B's frame fails as well, a good frame
    // of line A follows before the refill, and its pass flag must find the slots free.
    task takeover_batch(int count, int length, bit second_bad);
      longint unsigned first = feed_seq;
      int lengths[$];
      mrg_packet one;
      mrg_packet two;
      mrg_packet next;
      make_messages(first, count, length, length);
      repeat (count)
        lengths.push_back(length);
      model.meet_pending(first, lengths, 1, lengths, second_bad, 0, 1);
      one = mcast_frame(0, first, count, 300, 1);
      two = mcast_frame(1, first, count, 300, second_bad);
      outcome_begin();
      send(0, one);
      while (!one.started)
        @(negedge vif.core_clk);
      wait_until(one.start_time + 25.0);
      send(1, two);
      wait_end(one);
      wait_end(two);
      if (two.end_time < one.end_time)
        bench_fail($sformatf("bench: frame %0d ended ahead of frame %0d", two.id, one.id));
      feed_seq += count;
      if (second_bad) begin
        void'(make_message(feed_seq, 8));
        next = mcast_frame(0, feed_seq, 1);
        send(0, next);
        wait_end(next);
        cycles(30);
        replay_fill(first, count);
        feed_seq++;
      end
      wait_quiet(30);
      outcome_end($sformatf("%0d-byte copies of %0d to %0d taking over from a failed frame", length, first, first + longint'(count - 1)));
      board.require(first, feed_seq - 1);
    endtask

    // batches until the failing frames have held every slot index
    task takeover_sweep(int count, int length, bit second_bad);
      bit held[WINDOW_SLOTS];
      int left = WINDOW_SLOTS;
      while (left > 0) begin
        for (int i = 0; i < count; i++) begin
          int slot = int'((feed_seq + longint'(i)) % WINDOW_SLOTS);
          if (!held[slot])
            left--;
          held[slot] = 1;
        end
        takeover_batch(count, length, second_bad);
      end
    endtask

    // Line A's good frame holds messages of 40 and 8 bytes by turns, and line B's failing frame carries
    // 4-byte copies of them. A copy behind a 40-byte pending copy must stay out of the upper half, also
    // right after a copy that took the upper half of a short slot. The second pass swaps the lengths,
    // so that each slot index holds a long copy once.
    task wide_mix_sweep();
      int count = 36;
      for (int pass = 0; pass < 2; pass++) begin
        longint unsigned start = feed_seq;
        while (feed_seq < start + WINDOW_SLOTS) begin
          longint unsigned first = feed_seq;
          int pending[$];
          int second[$];
          mrg_packet one;
          mrg_packet two;
          for (int i = 0; i < count; i++) begin
            longint unsigned seq = first + longint'(i);
            int length = (seq[0] == pass[0]) ? 40 : 8;
            void'(make_message(seq, length));
            pending.push_back(length);
            second.push_back(4);
          end
          model.meet_pending(first, pending, 0, second, 1, 1, 1);
          one = mcast_frame(0, first, count, 420);
          two = odd_batch(1, first, count, 4);
          outcome_begin();
          send(0, one);
          wait_columns(one, datagram_span(first, count) / 4 + 24);
          send(1, two);
          wait_end(two);
          if (one.ended)
            bench_fail($sformatf("bench: frame %0d ended before the short copies were decided", one.id));
          wait_end(one);
          feed_seq += count;
          wait_quiet(20);
          outcome_end($sformatf("short copies behind long and short ones at %0d", first));
          board.require(first, feed_seq - 1);
        end
      end
    endtask

    // A passing frame is followed at once on the same line by a failing frame that carries its last
    // sequence and two new ones. The pass flag of the first frame must not commit the second frame's
    // copies, which leave only from the refill.
    task flag_handover_case(int line);
      longint unsigned first = feed_seq;
      mrg_packet one;
      mrg_packet two;
      make_messages(first, 5, 8, 8);
      one = mcast_frame(line, first, 3);
      two = mcast_frame(line, first + 2, 3, 0, 1);
      send(line, one);
      send(line, two);
      wait_end(two);
      cycles(40);
      if (board.delivered.exists(first + 3))
        bench_fail($sformatf("output: %0d delivered from a frame that failed its check", first + 3));
      replay_fill(first + 3, 2);
      feed_seq = first + 5;
      wait_quiet(30);
      board.require(first, feed_seq - 1);
    endtask

    // Line A's 40-byte copy of s is pending while line B's 40-byte copy goes to the spare and is then
    // discarded, by B's failed check or by a reset of port B. A 4-byte copy of s from a failing frame
    // of B follows, and A's copy must leave intact.
    task spare_wide_case(bit by_reset);
      longint unsigned s = feed_seq;
      mrg_packet one;
      mrg_packet two;
      mrg_packet three;
      void'(make_message(s, 40));
      one = mcast_frame(0, s, 1, 1200);
      two = mcast_frame(1, s, 1, by_reset ? 600 : 100, 1);
      three = odd_frame(1, s, 4, 0);
      model.outcomes.delete();
      model.allow_outcome(0);
      outcome_begin();
      send(0, one);
      wait_columns(one, datagram_span(s, 1) / 4 + 24);
      send(1, two);
      if (by_reset) begin
        wait_columns(two, datagram_span(s, 1) / 4 + 24);
        cut_frame(1, two);
      end
      else
        wait_end(two);
      send(1, three);
      wait_end(three);
      cycles(20);
      if (one.ended)
        bench_fail($sformatf("bench: frame %0d ended before the copies of line B were decided", one.id));
      wait_end(one);
      feed_seq = s + 1;
      wait_quiet(30);
      outcome_end($sformatf("a short failed copy of %0d behind a discarded spare copy%s", s, by_reset ? " (port reset)" : ""));
      board.require(s, s);
    endtask

    // A reset of the port cuts its frame p, whose messages have been decided already. The pin is held
    // low for ten cycles and released at a falling rx edge, and the next frame may start 20 cycles on.
    task cut_frame(int port, mrg_packet p);
      set_port_reset(port, 0);
      p.cut = 1;
      rx_queue[port].delete();
      current_frame[port] = -1;
      model.decided_hi += p.content.messages.size();
      model.count_range(CNT_MCAST_DATAGRAMS, 0, 1);
      model.count_range(CNT_MCAST_MALFORMED, 0, 1);
      cycles(10);
      if (port == 0)
        @(negedge vif.rxclk_a);
      else
        @(negedge vif.rxclk_b);
      set_port_reset(port, 1);
      rx_release_time[port] = $realtime;
      cycles(20);
    endtask

    // Line A's failing 40-byte copy of s is pending and line B's failing copy waits in the spare. A
    // reset of port A hands the slot to B's copy. A's next frame carries s alone and passes, so that its
    // copy is decided under A's pass flag and replaces B's. B's frame fails afterwards, and s must
    // leave with the good bytes.
    task reset_handover_case();
      longint unsigned s = feed_seq;
      mrg_packet one;
      mrg_packet two;
      mrg_packet three;
      void'(make_message(s, 40));
      one = mcast_frame(0, s, 1, 1000, 1);
      two = mcast_frame(1, s, 1, 1300, 1);
      three = mcast_frame(0, s, 1);
      model.outcomes.delete();
      model.allow_outcome(0);
      outcome_begin();
      send(0, one);
      wait_columns(one, datagram_span(s, 1) / 4 + 24);
      send(1, two);
      wait_columns(two, datagram_span(s, 1) / 4 + 24);
      cut_frame(0, one);
      send(0, three);
      wait_end(three);
      cycles(20);
      if (two.ended)
        bench_fail($sformatf("bench: frame %0d ended before the good copy of %0d was decided", two.id, s));
      wait_end(two);
      feed_seq = s + 1;
      wait_quiet(30);
      outcome_end($sformatf("a good copy of %0d after a port reset handed the slot to the spare", s));
      board.require(s, s);
    endtask

    // Line A's frame holds 33-byte messages at owners first to first + count - 1, line B's good copies
    // go to the spares 128 ahead, and a second frame of line B writes those spare slots while A is still
    // pending. Each write evicts a spare. A failing owner frame is cancelled and its event must name the
    // owners, and a passing one must deliver its own copies and not the messages in the spare slots.
    task evict_batch(longint unsigned first, int count, bit owner_bad);
      int filler = 1472 - 20 - 35 * count;
      mrg_packet one;
      mrg_packet two;
      mrg_packet three;
      make_messages(first, count, 33, 33);
      make_messages(first + 128, count, 1, 8);
      model.evict_spares(first, first + longint'(count - 1), owner_bad);
      one = mcast_frame(0, first, count, filler, owner_bad);
      two = mcast_frame(1, first, count, 100);
      three = mcast_frame(1, first + 128, count);
      send(0, one);
      while (!one.started)
        @(negedge vif.core_clk);
      wait_until(one.start_time + 25.0);
      send(1, two);
      send(1, three);

      // nothing of this batch is drained before A's token
      outcome_begin();
      wait_end(three);
      cycles(30);
      if (one.ended)
        bench_fail($sformatf("bench: frame %0d ended before the spare slots were written", one.id));
      wait_end(one);
      cycles(40);
      outcome_end($sformatf("evicted spares of %0d to %0d, owner frame %s", first, first + longint'(count - 1), owner_bad ? "failing" : "passing"));
    endtask

    // HEAD is written to two positions for each kind of owner frame, so that the owners take every slot
    // index. Cancelled owners are skipped by the gap timer, and the messages in the spare slots must
    // then leave in order.
    task evict_sweep();
      int count = 16;
      for (int round = 0; round < 4; round++) begin
        bit owner_bad = round < 2;
        longint unsigned h = feed_seq + longint'(128 * (round % 2));
        int gaps_before;
        write(REG_GAP_TIMEOUT, 100000);
        write(REG_HEAD, h);
        gaps_before = board.gaps;
        for (int o = 0; o < 128; o += count)
          evict_batch(h + longint'(o), count, owner_bad);
        if (owner_bad)
          write(REG_GAP_TIMEOUT, 40);
        wait_delivered(h + 255, 1000);
        if (owner_bad && (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != h || board.gap_count[gaps_before] != 128))
          bench_fail($sformatf("output: %0d gap records after the cancelled owners from %0d, expected one for %0d count 128",
                               board.gaps - gaps_before, h, h));
        if (!owner_bad && board.gaps != gaps_before)
          bench_fail($sformatf("output: %0d gap records among the owners from %0d, expected none", board.gaps - gaps_before, h));
        board.require(owner_bad ? h + 128 : h, h + 255);
        feed_seq = h + 256;
      end
      write(REG_GAP_TIMEOUT, 100000);
    endtask

    // Session 4 is restarted in each of 40 cycles after a segment whose stream stops at the length field of
    // its second message. Only the second byte of that field has arrived, in a held range, so the parser
    // must stop there, and no restart may raise a replay error. The first message is an old sequence, late
    // at the window whether or not the restart comes before it is parsed.
    task restart_sweep();
      bit [31:0] origin = 32'h0500_0000;
      longint unsigned old = board.first_seen;
      octets_t stream = datagram(FEED_NAME, old, 2, message_unit(board.truth[old]));
      int stop = stream.size();
      octets_t held;
      held.push_back(8'hEE);
      for (int i = 1; i < 8; i++)
        held.push_back(8'(i));
      configure_session(4, 0, origin);
      for (int offset = 0; offset < 40; offset++) begin
        bit [31:0] start = origin + 32'(256 * offset);
        mrg_packet p;
        write(REG_SESSION + 16'(4 * 4 + 2), 64'(start));
        p = tcp_frame(4, start + 32'(stop + 1), held);
        send(p.line, p);
        wait_end(p);
        p = tcp_frame(4, start, stream);
        send(p.line, p);
        wait_end(p);
        model.count_range(CNT_REPLAY_MESSAGES, -1, 0);
        model.decided_lo--;
        cycles(offset);
        write(REG_SESSION + 16'(4 * 4 + 2), 64'(start + 32'd240));
      end
      cycles(100);
    endtask

    // A backlog of committed bytes is parsed while the next segment of the same session is written
    // into its ring from the given line.
    task ring_shared_case(int s, int line);
      bit [31:0] origin = 32'h0E00_0000 + 32'h0001_0000 * 32'(2 * s + line);
      octets_t stream;
      configure_session(s, line, origin);
      make_messages(feed_seq, 24, 64, 64);
      stream = replay_stream(feed_seq, 24);
      feed_seq += 24;
      send_segment(s, origin, stream, 700, 1300);
      send_segment(s, origin, stream, 0, 700);
      send_segment(s, origin, stream, 1300, stream.size());
      wait_quiet(40);
      check_session(s);
    endtask

    // The waiting session has its datagram header and the length field of a message committed, but
    // not the rest of the message. The other session's backlog must leave without yielding to it.
    task waiting_unit_case(int waiting, int busy);
      bit [31:0] waiting_origin = 32'h0F00_0000 + 32'h0001_0000 * 32'(waiting);
      bit [31:0] busy_origin = 32'h0F80_0000 + 32'h0001_0000 * 32'(busy);
      longint unsigned first = feed_seq;
      octets_t waiting_stream;
      octets_t busy_stream;
      int longest = 0;
      make_messages(first, 31, 64, 64);
      busy_stream = replay_stream(first, 30);
      waiting_stream = replay_stream(first + 30, 1);
      configure_session(waiting, waiting % 2, waiting_origin);
      configure_session(busy, busy % 2, busy_origin);
      send_segment(waiting, waiting_origin, waiting_stream, 0, 30);
      send_segment(busy, busy_origin, busy_stream, 1000, busy_stream.size());
      send_segment(busy, busy_origin, busy_stream, 0, 1000);
      wait_delivered(first + 29, 2000);
      for (longint unsigned seq = first; seq < first + 29; seq++)
        if (delivered_cycle.exists(seq) && delivered_cycle.exists(seq + 1) && delivered_cycle[seq + 1] - delivered_cycle[seq] > longest)
          longest = int'(delivered_cycle[seq + 1] - delivered_cycle[seq]);
      $display("replay beside a waiting session %0d: longest %0d cycles between messages of session %0d", waiting, longest, busy);
      // at 0.88 ring words a cycle a 66-byte unit takes 9.4 cycles, and a turn given away costs about 8 more
      if (longest > 12)
        bench_fail($sformatf("replay: session %0d paused %0d cycles between messages beside session %0d, which has no whole unit", busy, longest, waiting));
      send_segment(waiting, waiting_origin, waiting_stream, 30, waiting_stream.size());
      wait_quiet(40);
      board.require(first, first + 30);
      feed_seq = first + 31;
    endtask

    task run_replay();
      longint unsigned head = 64'd40000;
      octets_t stream;
      bit [31:0] origin;
      int cut[$];
      mrg_packet p;
      feed_seq = head;
      configure(head, 50000);

      // session 0: segments cut at every offset of a datagram with one 64-byte message
      origin = 32'h0100_0000;
      configure_session(0, 0, origin);
      make_messages(feed_seq, 86, 64, 64);
      stream.delete();
      for (int j = 0; j < 86; j++)
        stream = {stream, replay_stream(feed_seq + longint'(j), 1)};
      for (int j = 0; j < 86; j++)
        cut.push_back(86 * j + j);
      cut.push_back(stream.size());
      for (int j = 0; j < 86; j++) begin
        p = tcp_frame(0, origin + 32'(cut[j]), slice(stream, cut[j], cut[j + 1]));
        send(0, p);
      end
      wait_end(p);
      feed_seq += 86;
      wait_quiet(40);
      check_session(0);

      // session 1: holes, held ranges, overlap and retransmission
      origin = 32'h0200_0000;
      configure_session(1, 1, origin);
      make_messages(feed_seq, 40, 1, 64);
      stream = {replay_stream(feed_seq, 25), replay_stream(feed_seq + 25, 15)};
      feed_seq += 40;
      send_segment(1, origin, stream, 0, 100);
      send_segment(1, origin, stream, 300, 400);
      send_segment(1, origin, stream, 600, 700);
      send_segment(1, origin, stream, 900, 1000);
      cycles(60);
      check_session(1);
      send_segment(1, origin, stream, 250, 450, 1);
      cycles(60);
      check_session(1);
      send_segment(1, origin, stream, 100, 300);
      send_segment(1, origin, stream, 350, 650);
      cycles(60);
      check_session(1);
      send_segment(1, origin, stream, 700, 777, 1);
      send_segment(1, origin, stream, 700, 777);
      send_segment(1, origin, stream, 600, 900);
      send_segment(1, origin, stream, 777, 1200);
      send_segment(1, origin, stream, 1150, stream.size());
      wait_quiet(40);
      check_session(1);

      // sessions 2, 3 and 4 interleaved on both lines
      begin
        octets_t streams[3];
        bit [31:0] origins[3];
        int position[3];
        int busy;
        for (int i = 0; i < 3; i++) begin
          origins[i] = 32'h0300_0000 + 32'h0010_0000 * 32'(i);
          configure_session(2 + i, (i == 1) ? 1 : 0, origins[i]);
          make_messages(feed_seq, 10, 1, 64);
          streams[i] = {replay_stream(feed_seq, 4), replay_stream(feed_seq + 4, 6)};
          position[i] = 0;
          feed_seq += 10;
        end
        do begin
          busy = 0;
          for (int i = 0; i < 3; i++)
            if (position[i] < streams[i].size()) begin
              int size = rng.range(20, 60);
              p = tcp_frame(2 + i, origins[i] + 32'(position[i]), slice(streams[i], position[i], position[i] + size));
              send(p.line, p);
              position[i] += size;
              busy = 1;
            end
        end while (busy);
        wait_quiet(40);
        for (int i = 0; i < 3; i++)
          check_session(2 + i);
      end

      // session 5: bytes beyond the ring limit
      origin = 32'h0600_0000;
      configure_session(5, 1, origin);
      make_messages(feed_seq, 34, 64, 64);
      stream = replay_stream(feed_seq, 34);
      feed_seq += 34;
      send_segment(5, origin, stream, 2100, 2200);
      send_segment(5, origin, stream, 2000, 2100);
      cycles(60);
      check_session(5);
      send_segment(5, origin, stream, 0, 1400);
      send_segment(5, origin, stream, 1400, 2000);
      cycles(100);
      check_session(5);
      send_segment(5, origin, stream, 2048, stream.size());
      wait_quiet(40);
      check_session(5);

      // session 6: a wrong session name, then a zero length
      begin
        octets_t good_a;
        octets_t wrong;
        octets_t good_c;
        octets_t broken;
        octets_t good_e;
        longint unsigned first_c;
        origin = 32'h0700_0000;
        configure_session(6, 0, origin);
        make_messages(feed_seq, 3, 1, 64);
        good_a = replay_stream(feed_seq, 3);
        feed_seq += 3;
        first_c = feed_seq;
        make_messages(feed_seq, 3, 1, 64);
        wrong = datagram("MRGFEED999", first_c, 3, units(first_c, 3, 1));
        good_c = replay_stream(first_c, 3);
        feed_seq += 3;
        make_messages(feed_seq, 1, 5, 5);
        broken = datagram(FEED_NAME, feed_seq, 2, {units(feed_seq, 1, 0), 8'h00, 8'h00, 8'h11, 8'h22});
        feed_seq += 1;
        make_messages(feed_seq, 2, 1, 64);
        good_e = replay_stream(feed_seq, 2);
        feed_seq += 2;
        stream = {good_a, wrong};
        send_segment(6, origin, stream, 0, stream.size());
        cycles(80);
        check_session(6);
        write(REG_SESSION + 16'(4 * 6 + 2), 64'(origin + 32'(stream.size())));
        origin = origin + 32'(stream.size());
        stream = {good_c, broken};
        send_segment(6, origin, stream, 0, stream.size());
        cycles(80);
        check_session(6);
        write(REG_SESSION + 16'(4 * 6 + 2), 64'(origin + 32'(stream.size())));
        origin = origin + 32'(stream.size());
        send_segment(6, origin, good_e, 0, good_e.size());
        wait_quiet(40);
        check_session(6);
      end

      restart_sweep();

      // session 7: sequence numbers wrap, the later half arrives first
      origin = 32'hFFFF_FF80;
      configure_session(7, 1, origin);
      make_messages(feed_seq, 8, 20, 40);
      stream = replay_stream(feed_seq, 8);
      feed_seq += 8;
      send_segment(7, origin, stream, 150, stream.size());
      send_segment(7, origin, stream, 0, 150);
      wait_quiet(40);
      check_session(7);

      // ring reads and writes of one session, every session on both lines
      for (int s = 0; s < SESSIONS; s++) begin
        ring_shared_case(s, 0);
        ring_shared_case(s, 1);
      end

      // a session waiting for the rest of a message, every session in turn
      for (int s = 0; s < SESSIONS; s++)
        waiting_unit_case(s, (s + 3) % SESSIONS);
      board.require(head, feed_seq - 1);
    endtask

    // a port reset in mid-frame while the other line runs one frame behind
    task port_reset_case(int port);
      mrg_packet lead[$];
      mrg_packet lag[$];
      longint unsigned first = feed_seq;
      for (int f = 0; f < 7; f++) begin
        make_messages(feed_seq, 5, 20, 64);
        lead.push_back(mcast_frame(port, feed_seq, 5));
        lag.push_back(mcast_frame(1 - port, feed_seq, 5));
        feed_seq += 5;
      end
      fork
        begin
          for (int f = 0; f < 7; f++) begin
            if (f == 4)
              continue;
            send(port, lead[f]);
            if (f == 3) begin
              bit [63:0] status;
              wait_columns(lead[f], 40);
              if (port == 0)
                vif.rxa_rst_n = 0;
              else
                vif.rxb_rst_n = 0;
              lead[f].cut = 1;
              rx_queue[port].delete();
              current_frame[port] = -1;
              cycles(20);
              read(REG_STATUS, status);
              if (status[1 + port] != 1'b1)
                bench_fail($sformatf("host: STATUS %016x during the reset of port %0d", status, port));
              cycles(10);

              // the first rising edge after the release carries a Start
              if (port == 0)
                @(negedge vif.rxclk_a);
              else
                @(negedge vif.rxclk_b);
              if (port == 0)
                vif.rxa_rst_n = 1;
              else
                vif.rxb_rst_n = 1;
              rx_release_time[port] = $realtime;
              send(port, lead[4]);
            end
            wait_end(lead[f]);
          end
        end
        begin
          wait_end(lead[0]);
          foreach (lag[f])
            send(1 - port, lag[f]);
        end
      join
      wait_quiet(40);
      begin
        bit [63:0] status;
        read(REG_STATUS, status);
        if (status != 0)
          bench_fail($sformatf("host: STATUS %016x after the reset of port %0d", status, port));
      end
      board.require(first, feed_seq - 1);
    endtask

    task set_port_reset(int port, bit value);
      if (port == 0)
        vif.rxa_rst_n = value;
      else
        vif.rxb_rst_n = value;
    endtask

    // a pin reset pulse near the grant of the frame's first message, then the same messages on the other line
    task reset_grant_trial(int port, real delay, real width, output bit reached);
      longint unsigned first = feed_seq;
      longint accepted_before;
      longint accepted_after;
      mrg_packet cut;
      mrg_packet copy;
      make_messages(first, 3, 20, 40);
      read_counter(CNT_MSG_ACCEPTED, accepted_before);
      cut = mcast_frame(port, first, 3, 400);
      copy = mcast_frame(1 - port, first, 3);
      send(port, cut);
      while (!cut.started)
        @(negedge vif.core_clk);
      wait_until(cut.start_time + delay);
      set_port_reset(port, 0);
      cut.cut = 1;
      rx_queue[port].delete();
      current_frame[port] = -1;
      model.decided_hi += 3;
      #(width);
      set_port_reset(port, 1);
      rx_release_time[port] = $realtime;
      cycles(20);
      send(1 - port, copy);
      wait_end(copy);
      wait_delivered(first + 2, 200);
      read_counter(CNT_MSG_ACCEPTED, accepted_after);
      reached = accepted_after - accepted_before > 3;
      feed_seq += 3;
      board.require(first, first + 2);
    endtask

    task reset_grant_sweep(int port);
      bit reached;
      real flip = -1.0;
      int errors = failures;
      int cut_before = 0;
      int cut_after = 0;
      for (int k = 0; k <= 32 && flip < 0.0; k++) begin
        reset_grant_trial(port, 16.0 + 2.0 * real'(k), 0.4, reached);
        if (reached)
          flip = 16.0 + 2.0 * real'(k);
      end
      if (flip < 0.0) begin
        bench_fail($sformatf("reset sweep: no message of port %0d reached the window before the reset", port));
        return;
      end

      // pulses of 0.3, 1.3 and 2.3 ns in steps of 0.25 ns
      for (int k = 0; k < 33 && failures == errors; k++) begin
        reset_grant_trial(port, flip - 5.0 + 0.25 * real'(k), 0.3 + real'(k % 3), reached);
        if (reached)
          cut_after++;
        else
          cut_before++;
      end
      $display("reset sweep, port %0d: %0d resets before and %0d after the first decision, from %0.1f ns after the Start",
               port, cut_before, cut_after, flip - 5.0);
      if (failures == errors && (cut_before == 0 || cut_after == 0))
        bench_fail($sformatf("reset sweep: single steps on port %0d did not cross the first decision", port));
    endtask

    // The port leaves reset on the second rising edge of its rx clock after the pin is released. A Start
    // column that begins on the first edge is not seen, and one that begins on the second starts a frame.
    task release_edge_case(int port);
      for (int edge_count = 1; edge_count <= 2; edge_count++) begin
        longint unsigned first = feed_seq;
        longint frames_before;
        longint frames_after;
        mrg_packet p;
        mrg_packet copy;
        make_messages(first, 2, 1, 64);
        p = mcast_frame(port, first, 2);
        copy = mcast_frame(1 - port, first, 2);
        read_counter(CNT_RX_A_FRAMES + 4 * port, frames_before);
        set_port_reset(port, 0);
        cycles(10);
        if (port == 0)
          @(negedge vif.rxclk_a);
        else
          @(negedge vif.rxclk_b);
        set_port_reset(port, 1);
        rx_release_time[port] = $realtime;
        if (edge_count == 2)
          rx_edges(port, 1);
        send(port, p);
        if (edge_count == 1)
          p.cut = 1;
        while (!p.started)
          @(negedge vif.core_clk);
        p.uncertain = 0;
        wait_end(p);
        cycles(40);
        read_counter(CNT_RX_A_FRAMES + 4 * port, frames_after);
        if (frames_after - frames_before != longint'(edge_count - 1))
          bench_fail($sformatf("rx: Start on edge %0d after the release of port %0d counted %0d frames, expected %0d",
                               edge_count, port, frames_after - frames_before, edge_count - 1));
        send(1 - port, copy);
        wait_end(copy);
        cycles(40);
        feed_seq = first + 2;
        wait_delivered(first + 1, 200);
        board.require(first, first + 1);
      end
    endtask

    // after core reset, line B writes t + 1 against a tentative head t whose frame then fails
    task tentative_after_core_reset();
      longint unsigned t = feed_seq + 1000;
      int messages_before;
      int gaps_before;
      bit [63:0] value;
      mrg_packet one;
      mrg_packet two;
      mrg_packet good;
      wait_quiet(40);
      vif.core_rst_n = 0;
      model.core_reset();
      board.lose_order();
      latency_clear();
      cycles(10);
      vif.core_rst_n = 1;
      core_release_time = $realtime;
      write(REG_NAME_LO, FEED_NAME[79:16]);
      write(REG_NAME_HI, {FEED_NAME[15:0], 48'h0});
      write(REG_FILTER + 0, {1'b1, 1'b0, 14'h0, PORT_A, GROUP_A});
      write(REG_FILTER + 1, {1'b1, 1'b1, 14'h0, PORT_B, GROUP_B});
      write(REG_GAP_TIMEOUT, 200);
      messages_before = board.messages;
      gaps_before = board.gaps;

      make_messages(t, 2, 1, 31);
      one = mcast_frame(0, t, 1, 1200, 1);
      two = mcast_frame(1, t + 1, 1);
      send(0, one);
      wait_columns(one, datagram_span(t, 1) / 4 + 24);
      send(1, two);
      read(REG_HEAD, value);
      if (value != t)
        bench_fail($sformatf("host: HEAD %0d while the tentative head %0d stands after core reset", value, t));
      wait_end(one);
      wait_end(two);
      cycles(400);
      if (board.messages != messages_before || board.gaps != gaps_before)
        bench_fail("output: items delivered after a cancelled tentative head with no head set");
      read(REG_HEAD, value);
      if (value != 0)
        bench_fail($sformatf("host: HEAD %0d after the only tentative head was cancelled, expected 0", value));

      // the next good frame sets head with no gap record
      make_messages(t + 10, 3, 1, 64);
      good = mcast_frame(1, t + 10, 3);
      send(1, good);
      wait_end(good);
      wait_delivered(t + 12, 400);
      if (board.gaps != gaps_before)
        bench_fail("output: gap record before the first head after core reset");
      board.require(t + 10, t + 12);

      // once that head stands, a missing sequence is timed out
      make_messages(t + 13, 2, 1, 64);
      good = mcast_frame(1, t + 14, 1);
      send(1, good);
      wait_end(good);
      wait_delivered(t + 14, 400);
      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != t + 13 || board.gap_count[gaps_before] != 1)
        bench_fail($sformatf("output: expected a gap record for %0d after the first head following core reset", t + 13));
      board.require(t + 14, t + 14);
      feed_seq = t + 15;
    endtask

    task run_resets();
      longint unsigned head = 64'd30000;
      longint unsigned required_from;
      bit [63:0] reply[$];
      bit [63:0] request[$];
      feed_seq = head;
      allow_cancel_loss = 1;
      model.count_range(CNT_CANCEL_LOSS, 0, 1000);
      model.count_range(CNT_SHADOW_PROMOTED, 0, 1000);
      configure(head, 100000);
      port_reset_case(0);
      port_reset_case(1);
      release_edge_case(0);
      release_edge_case(1);
      reset_grant_sweep(0);
      reset_grant_sweep(1);

      // core reset in mid-traffic, with a request waiting for the release
      traffic_pause = 0;
      traffic_stop = 0;
      fork
        begin
          while (!traffic_stop) begin
            mrg_packet a;
            mrg_packet b;
            while (traffic_pause)
              @(negedge vif.core_clk);
            make_messages(feed_seq, 3, 1, 64);
            a = mcast_frame(0, feed_seq, 3);
            b = mcast_frame(1, feed_seq, 3);
            send(0, a);
            #(7.0);
            send(1, b);
            feed_seq += 3;
            wait_end(a);
            wait_end(b);
          end
        end
        begin
          cycles(700 + rng.range(0, 40));
          vif.core_rst_n = 0;
          model.core_reset();
          board.lose_order();
          latency_clear();
          for (int port = 0; port < 2; port++)
            if (current_frame[port] >= 0)
              packets[current_frame[port]].cut = 1;
          fork
            begin
              request.push_back({8'h01, 8'hA5, 32'h0, REG_ID});
              host_request(request, reply);
              if (reply.size() != 2 || reply[0] != {8'h81, 8'hA5, 32'h0, REG_ID} || reply[1][63:8] != 56'h4D52_4700_0000_00)
                bench_fail($sformatf("host: request across the core reset answered %016x %016x", reply[0], reply[1]));
            end
            begin
              cycles(30);
              vif.core_rst_n = 1;
              core_release_time = $realtime;
            end
          join
          read_check(REG_CONTROL);
          read_check(REG_GAP_TIMEOUT);
          read_check(REG_FILTER);
          read_check(REG_COUNTER + CNT_MSG_DELIVERED);
          traffic_pause = 1;
          wait_lines_idle();
          write(REG_NAME_LO, FEED_NAME[79:16]);
          write(REG_NAME_HI, {FEED_NAME[15:0], 48'h0});
          write(REG_FILTER + 0, {1'b1, 1'b0, 14'h0, PORT_A, GROUP_A});
          write(REG_FILTER + 1, {1'b1, 1'b1, 14'h0, PORT_B, GROUP_B});
          required_from = feed_seq;
          traffic_pause = 0;
          cycles(1500);
          traffic_stop = 1;
        end
      join
      wait_quiet(40);
      if (!board.have_next)
        bench_fail("output: nothing delivered after the core reset");
      board.require(required_from, feed_seq - 1);
      tentative_after_core_reset();
      reset_cancel_sweep();

      // second copies in the spare around a port reset
      reset_handover_case();
      spare_wide_case(1);
    endtask

    // A frame of the port fails its FCS check after the other line's copies of its three messages were
    // dropped against its pending slots. The slots lie in the far half of the window, where no spare is
    // taken, the copies are too long for the upper half, and the other line's frame runs on past them
    // so that its pass flag is still low when they are decided. With pulse set, the port's reset pin is
    // low for one rxclk period, from the first falling edge after delay ns past the frame's last byte,
    // so that the reset meets the token's cancel or comes just before or after it. Either cancel must
    // send the event once.
    task reset_cancel_trial(int port, realtime delay, bit pulse, output int arrival, output int pulse_cycle);
      longint unsigned first = feed_seq + 200;
      int unpredicted = cancel_loss_unpredicted;
      mrg_packet lead;
      mrg_packet copy;
      mrg_event expected;
      make_messages(first, 3, 33, 48);
      lead = mcast_frame(port, first, 3, 450, 1);
      copy = mcast_frame(1 - port, first, 3, 300);
      lead.uncertain = pulse;
      model.cancel_loss(first, first + 2);
      expected = model.events[model.events.size() - 1];
      send(port, lead);
      wait_columns(lead, datagram_span(first, 3) / 4 + 8);
      send(1 - port, copy);
      wait_columns(copy, datagram_span(first, 3) / 4 + 8);
      if (lead.ended)
        bench_fail($sformatf("bench: frame %0d ended before the other line's copies were decided", lead.id));
      wait_end(lead);
      if (pulse) begin
        wait_until(lead.end_time + delay);
        if (port == 0)
          @(negedge vif.rxclk_a);
        else
          @(negedge vif.rxclk_b);
        set_port_reset(port, 0);
        pulse_cycle = int'(core_cycles - lead.end_cycle);
        if (port == 0)
          @(negedge vif.rxclk_a);
        else
          @(negedge vif.rxclk_b);
        set_port_reset(port, 1);
        rx_release_time[port] = $realtime;
      end
      else
        pulse_cycle = -1;
      for (int n = 0; n < 200 && !expected.matched; n++)
        @(negedge vif.core_clk);
      cycles(20);
      arrival = expected.matched ? int'(cancel_loss_cycle - lead.end_cycle) : -1;
      if (cancel_loss_unpredicted != unpredicted)
        bench_fail($sformatf("host: %0d more cancel-loss events for frame %0d with a reset %0.1f ns after its last byte",
                             cancel_loss_unpredicted - unpredicted, lead.id, delay));
      // a missing event is reported by the sweep, not again at the end of the run
      expected.matched = 1;
      wait_end(copy);
      write(REG_HEAD, first + 3);
      feed_seq = first + 3;
    endtask

    task reset_cancel_sweep();
      realtime period = 2.0 * core_half;
      int reference;
      int arrival;
      int pulse_cycle;
      int earliest = 1000;
      int latest = 0;
      int trials = 0;
      int reset_first = 0;
      int token_first = 0;
      string missed = "";
      write(REG_GAP_TIMEOUT, 100000);
      write(REG_HEAD, feed_seq);

      // where the event reaches the host with no reset
      reset_cancel_trial(0, 0.0, 0, reference, pulse_cycle);
      if (reference < 0) begin
        bench_fail("host: no cancel-loss event for a failed frame with no reset");
        return;
      end
      for (int port = 0; port < 2; port++)
        for (realtime delay = period * real'(reference - 12); delay <= period * real'(reference + 1); delay += port ? 1.0 : 0.5) begin
          reset_cancel_trial(port, delay, 1, arrival, pulse_cycle);
          trials++;
          if (arrival < 0)
            missed = {missed, $sformatf(" %s %0.1f", port ? "B" : "A", delay)};
          else begin
            if (arrival < earliest)
              earliest = arrival;
            if (arrival > latest)
              latest = arrival;

            // An event that reaches the host well before the token's shows a cancel by the reset, and
            // one that was there before the pulse shows a cancel by the token. The token's event moves
            // by a cycle or two with the rx phase.
            if (arrival < reference - 3)
              reset_first++;
            if (arrival <= pulse_cycle)
              token_first++;
          end
        end
      $display("reset and cancel loss: event %0d cycles after the last byte without a reset, %0d to %0d with %0d pulses from %0.1f to %0.1f ns after it",
               reference, earliest, latest, trials, period * real'(reference - 12), period * real'(reference + 1));
      $display("reset and cancel loss: %0d events clearly from the reset, %0d from the token before the pulse", reset_first, token_first);
      if (reset_first == 0 || token_first == 0)
        bench_fail("reset sweep: the pulses did not cross the token's cancel");
      if (missed != "")
        bench_fail($sformatf("host: cancel-loss event lost with a reset pulse at (port, ns after the last byte):%s", missed));
    endtask

    task rx_edges(int port, int n);
      repeat (n) begin
        if (port == 0)
          @(posedge vif.rxclk_a);
        else
          @(posedge vif.rxclk_b);
      end
    endtask

    // The rx clock is run at a 0.2 ns period, far outside the specified clock, because nothing else fills
    // the receive FIFO on demand. This checks only the overflow flag. The fast clock starts at the last
    // column of one frame and lasts 24 columns, so the FIFO drops idle columns alone and both frames around
    // the overflow must pass.
    task overflow_between_frames(int port);
      longint unsigned first = feed_seq;
      longint errors_before;
      longint errors_after;
      mrg_packet leading;
      mrg_packet trailing;
      make_messages(first, 4, 8, 40);
      leading = mcast_frame(port, first, 2);
      trailing = mcast_frame(port, first + 2, 2);
      read_counter(CNT_RX_A_ERRORS + 4 * port, errors_before);
      send(port, leading);
      speed_frame[port] = leading.id;
      speed_quarter[port] = 0.05;
      wait_end(leading);
      rx_edges(port, 24);
      rx_quarter[port] = RX_QUARTER;
      speed_frame[port] = -1;
      rx_edges(port, 16);
      send(port, trailing);
      wait_end(trailing);
      cycles(40);
      read_counter(CNT_RX_A_ERRORS + 4 * port, errors_after);
      if (errors_after != errors_before)
        bench_fail($sformatf("rx: %0d frames of port %0d counted as errors after an overflow between frames", errors_after - errors_before, port));
      feed_seq = first + 4;
      board.require(first, first + 3);
    endtask

    // The fast clock starts a few columns before the end of a frame, so the last columns of the frame
    // are still in the FIFO when the idle columns behind them fill it. Only idle columns are dropped, so
    // every frame must pass. Each trial moves the frame by one column against the FIFO pointers.
    task overflow_behind_frame(int port, int lead);
      longint unsigned first = feed_seq;
      longint errors_before;
      longint errors_after;
      mrg_packet p;
      read_counter(CNT_RX_A_ERRORS + 4 * port, errors_before);
      for (int trial = 0; trial < 8; trial++) begin
        void'(make_message(feed_seq, 40));
        p = mcast_frame(port, feed_seq, 1);
        feed_seq++;
        rx_edges(port, 1 + trial);
        send(port, p);
        speed_frame[port] = p.id;
        speed_column[port] = (p.bytes.size() + 7) / 4 - lead;
        speed_quarter[port] = 0.05;
        wait_end(p);
        // the fast columns reach the pins ahead of the reader, so the latency bound does not apply
        latency_clear();
        rx_edges(port, 24);
        rx_quarter[port] = RX_QUARTER;
        speed_frame[port] = -1;
        speed_column[port] = -1;
        rx_edges(port, 16);
      end
      cycles(40);
      read_counter(CNT_RX_A_ERRORS + 4 * port, errors_after);
      if (errors_after != errors_before)
        bench_fail($sformatf("rx: %0d frames of port %0d counted as errors after overflows behind their last column", errors_after - errors_before, port));
      board.require(first, feed_seq - 1);
    endtask

    task run_rx_stop();
      longint unsigned head = 64'd50000;
      mrg_packet lead[$];
      mrg_packet lag[$];
      feed_seq = head;
      configure(head, 100000);
      for (int f = 0; f < 7; f++) begin
        make_messages(feed_seq, 5, 1, 64);
        lead.push_back(mcast_frame(0, feed_seq, 5, 500));
        lag.push_back(mcast_frame(1, feed_seq, 5, 500));
        feed_seq += 5;
      end
      fork
        begin
          foreach (lead[f]) begin
            send(0, lead[f]);
            if (f == 2) begin
              wait_columns(lead[f], 60);
              rx_stopped[0] = 1;
              lead[f].aborted = 1;
              #(300.0);
              rx_stopped[0] = 0;
            end
            wait_end(lead[f]);
            if (f == 2) begin
              cycles(40);
              read_check(REG_COUNTER + CNT_RX_A_ERRORS);
            end
            if (f == 4) begin
              // the column holding Terminate is written at the next rising edge, so the
              // clock must make that edge for the stop to fall between frames
              @(posedge vif.rxclk_a);
              rx_stopped[0] = 1;
              #(200.0);
              rx_stopped[0] = 0;
              cycles(40);
              read_check(REG_COUNTER + CNT_RX_A_ERRORS);
            end
          end
        end
        begin
          wait_end(lead[0]);
          foreach (lag[f])
            send(1, lag[f]);
        end
      join
      wait_quiet(40);

      // both lines in step again
      for (int f = 0; f < 6; f++) begin
        mrg_packet a;
        mrg_packet b;
        make_messages(feed_seq, 2, 1, 64);
        a = mcast_frame(0, feed_seq, 2);
        b = mcast_frame(1, feed_seq, 2);
        send(0, a);
        send(1, b);
        feed_seq += 2;
      end
      wait_quiet(40);
      overflow_between_frames(0);
      overflow_between_frames(1);
      for (int lead = 1; lead <= 3; lead++) begin
        overflow_behind_frame(0, lead);
        overflow_behind_frame(1, lead);
      end
      board.require(head, feed_seq - 1);
    endtask

    // out_ready follows a fixed pattern while a backlog of short and long messages leaves
    task pattern_case(string pattern);
      int lengths[$] = '{5, 20, 3, 8, 64, 1, 9, 2, 2, 17, 40, 7, 8, 8, 33, 1};
      longint unsigned first = feed_seq;
      out_mode = 1;
      for (int i = 0; i < 48; i++)
        void'(make_message(first + longint'(i), lengths[i % lengths.size()]));
      for (int f = 0; f < 3; f++)
        send(f % 2, mcast_frame(f % 2, first + longint'(16 * f), 16));
      wait_lines_idle();
      cycles(40);
      out_pattern.delete();
      foreach (pattern[i])
        out_pattern.push_back(pattern[i] == "1");
      out_pattern_index = 0;
      out_mode = 3;
      wait_delivered(first + 47, 3000);
      out_mode = 0;
      feed_seq = first + 48;
      board.require(first, first + 47);
    endtask

    // Replay fills head and then writes 160 one-byte messages back to back while the backlog behind head
    // drains. A drain read that waits for the write queue to empty shows as a long pause in the output.
    task drain_behind_writes();
      bit [31:0] origin = 32'h0C00_0000;
      longint unsigned h = feed_seq;
      int longest = 0;
      mrg_packet p;
      configure_session(0, 0, origin);
      write(REG_GAP_TIMEOUT, 100000);
      void'(make_message(h, 8));
      make_messages(h + 1, 40, 8, 8);
      make_messages(h + 41, 160, 1, 1);
      send(1, mcast_frame(1, h + 1, 20));
      p = mcast_frame(1, h + 21, 20);
      send(1, p);
      wait_end(p);
      cycles(40);
      p = tcp_frame(0, origin, {replay_stream(h, 1), replay_stream(h + 41, 160)});
      send(0, p);
      wait_end(p);
      wait_delivered(h + 200, 2000);
      for (longint unsigned s = h; s < h + 40; s++)
        if (delivered_cycle.exists(s) && delivered_cycle.exists(s + 1) && delivered_cycle[s + 1] - delivered_cycle[s] - 1 > longest)
          longest = int'(delivered_cycle[s + 1] - delivered_cycle[s] - 1);
      $display("drain behind replay writes: longest pause %0d cycles between backlog words", longest);
      if (longest > 3)
        bench_fail($sformatf("output: backlog word waited %0d cycles behind replay writes, at most 3 allowed", longest));
      board.require(h, h + 200);
      feed_seq = h + 201;
    endtask

    // a backlog of one-word messages leaves one a cycle once its head arrives
    task one_word_backlog();
      longint unsigned h = feed_seq;
      int pauses = 0;
      mrg_packet p;
      make_messages(h, 61, 8, 8);
      p = mcast_frame(0, h + 1, 60);
      send(0, p);
      wait_end(p);
      cycles(40);
      p = mcast_frame(1, h, 1);
      send(1, p);
      wait_end(p);
      wait_delivered(h + 60, 400);
      for (longint unsigned s = h; s < h + 60; s++)
        if (delivered_cycle.exists(s) && delivered_cycle.exists(s + 1) && delivered_cycle[s + 1] - delivered_cycle[s] != 1)
          pauses++;
      if (pauses != 0)
        bench_fail($sformatf("output: backlog of one-word messages paused %0d times", pauses));
      board.require(h, h + 60);
      feed_seq = h + 61;
    endtask

    // A gap record reaches out_stage behind count messages while out_ready is low. Counts of 1 and 2 place
    // it in each of the two slot buffers.
    task gap_behind_stall(int count);
      longint unsigned h = feed_seq;
      longint unsigned g = h + longint'(count);
      int gaps_before = board.gaps;
      mrg_packet p;
      make_messages(h, count + 2, 1, 8);
      out_mode = 1;
      p = mcast_frame(0, h, count);
      send(0, p);
      p = mcast_frame(0, g + 1, 1);
      send(0, p);
      wait_end(p);
      cycles(int'(model.gap_timeout) + 40);
      out_mode = 0;
      wait_delivered(g + 1, 100);
      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != g || board.gap_count[gaps_before] != 1)
        bench_fail($sformatf("output: expected a gap record for %0d behind a stalled output", g));
      board.require(h, g - 1);
      board.require(g + 1, g + 1);
      feed_seq = g + 2;
    endtask

    task run_stalls();
      longint unsigned head = 64'd60000;
      longint value;
      mrg_packet p;
      feed_seq = head;
      configure(head, 100000);

      // the window fills behind a stalled output
      out_mode = 1;
      make_messages(feed_seq, 300, 1, 64);
      for (int f = 0; f < 50; f++) begin
        send(0, mcast_frame(0, feed_seq, 6));
        send(1, mcast_frame(1, feed_seq, 6));
        feed_seq += 6;
      end
      wait_lines_idle();
      cycles(200);
      if (vif.out_valid !== 1'b1 || vif.out_seq !== head)
        bench_fail("output: message at head not offered while the output is stalled");
      // out_stage may hold a few messages, so head can be slightly past the first one
      read_counter(CNT_MSG_BEYOND, value);
      if (value < 72 || value > 88)
        bench_fail($sformatf("counter msg_beyond is %0d with the window full, expected 72 to 88", value));
      out_mode = 2;
      out_ready_percent = 30;
      cycles(2000);
      out_mode = 0;
      wait_quiet(40);
      board.require(head, head + 255);

      // the next messages start the gap timer for the range dropped beyond the window
      write(REG_GAP_TIMEOUT, 300);
      make_messages(feed_seq, 10, 1, 64);
      p = mcast_frame(0, feed_seq, 10);
      send(0, p);
      feed_seq += 10;
      wait_quiet(400);
      if (board.gap_first.size() != 1 || board.gap_first[0] < head + 256 || board.gap_first[0] + board.gap_count[0] != head + 300)
        bench_fail($sformatf("output: expected one gap record from %0d or a little later up to %0d", head + 256, head + 300));
      else
        board.require(head, board.gap_first[0] - 1);
      board.require(head + 300, feed_seq - 1);

      // random backpressure on multi-word messages
      out_mode = 2;
      out_ready_percent = 50;
      for (int f = 0; f < 24; f++) begin
        make_messages(feed_seq, 4, 17, 64);
        send(0, mcast_frame(0, feed_seq, 4));
        send(1, mcast_frame(1, feed_seq, 4));
        feed_seq += 4;
      end
      wait_lines_idle();
      cycles(300);
      out_mode = 0;
      wait_quiet(40);
      board.require(head + 300, feed_seq - 1);

      one_word_backlog();
      write(REG_GAP_TIMEOUT, 100);
      gap_behind_stall(1);
      gap_behind_stall(2);
      gap_behind_stall(1);

      // one-word messages with out_ready toggling every cycle or two
      pattern_case("10");
      pattern_case("01");
      pattern_case("1100");
      pattern_case("110");
      pattern_case("100");
      pattern_case("11010");
      drain_behind_writes();
    endtask

    // Head g is free and g + 1 is made full by line B or by replay. A's copy of g is sent delay ns after
    // the fill ends. Every trial also delays lane A by 0.32 ns, so that each step of 0.32 ns moves the
    // decision of A's copy of g by a third of a cycle.
    task skip_race_trial(bit by_replay, realtime delay, output bit delivered, output int offset);
      longint unsigned g = feed_seq;
      int gaps_before = board.gaps;
      longint late;
      longint accepted;
      bit gapped;
      mrg_packet fill;
      mrg_packet copy;
      make_messages(g, 2, 16, 16);
      rx_stretch[0] = 0.32;
      cycles(4);
      if (by_replay) begin
        int start = fill_stream.size();
        fill_stream = {fill_stream, replay_stream(g + 1, 1)};
        fill = tcp_frame(0, fill_origin + 32'(start), slice(fill_stream, start, fill_stream.size()));
      end
      else
        fill = mcast_frame(1, g + 1, 1);
      send(fill.line, fill);
      wait_end(fill);
      wait_until(fill.end_time + delay);
      copy = mcast_frame(0, g, 1);
      send(0, copy);
      wait_end(copy);
      offset = int'(copy.end_cycle - fill.end_cycle);
      wait_delivered(g + 1, int'(model.gap_timeout) + 200);
      cycles(20);
      read_counter(CNT_MSG_LATE, late);
      read_counter(CNT_MSG_ACCEPTED, accepted);
      delivered = board.delivered.exists(g);
      gapped = board.gaps == gaps_before + 1 && board.gap_first[gaps_before] == g && board.gap_count[gaps_before] == 1;
      if (delivered == gapped)
        bench_fail($sformatf("output: sequence %0d %s", g, delivered ? "both delivered and reported missing" : "neither delivered nor reported"));
      else if (gapped && (late - late_seen != 1 || accepted - accepted_seen != 1))
        bench_fail($sformatf("window: gap record for %0d while its copy from line A was accepted (late %0d, accepted %0d for 2 copies)", g, late - late_seen, accepted - accepted_seen));
      else if (delivered && (late != late_seen || accepted - accepted_seen != 2))
        bench_fail($sformatf("window: %0d delivered with late %0d and accepted %0d for 2 copies", g, late - late_seen, accepted - accepted_seen));
      late_seen = late;
      accepted_seen = accepted;
      board.require(g + 1, g + 1);
      feed_seq += 2;
    endtask

    // coarse steps find where the copy starts to lose the race, then single steps cover it
    task skip_race_sweep(bit by_replay);
      bit delivered;
      int offset;
      int flip = -1;
      int kept = 0;
      int skipped = 0;
      int lowest = 1000;
      int highest = -1000;
      int extra = 0;
      bit seen[int];
      realtime delay_of[int];
      for (int step = 0; step <= 360 && flip < 0; step += 12) begin
        skip_race_trial(by_replay, 0.32 * real'(step), delivered, offset);
        if (!delivered)
          flip = step;
      end
      if (flip < 0) begin
        bench_fail($sformatf("gap sweep: the copy of head was never late, %s fill", by_replay ? "replay" : "line B"));
        return;
      end
      for (int step = flip - 24; step <= flip + 4; step++) begin
        if (step < 0)
          continue;
        skip_race_trial(by_replay, 0.32 * real'(step), delivered, offset);
        if (delivered)
          kept++;
        else
          skipped++;
        seen[offset] = 1;
        delay_of[offset] = 0.32 * real'(step);
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end

      // The copy ends on an rx column edge, 1.32 cycles apart, so a step can pass over an offset. A
      // missing offset is sought again in steps of 0.04 ns from the delay that gave the one below it.
      for (int d = lowest + 1; d < highest; d++)
        for (int k = 1; k <= 8 && !seen.exists(d) && delay_of.exists(d - 1); k++) begin
          skip_race_trial(by_replay, delay_of[d - 1] + 0.04 * real'(k), delivered, offset);
          extra++;
          if (delivered)
            kept++;
          else
            skipped++;
          if (offset >= lowest && offset <= highest && !seen.exists(offset)) begin
            seen[offset] = 1;
            delay_of[offset] = delay_of[d - 1] + 0.04 * real'(k);
          end
        end
      $display("gap sweep, %s fill: copy ended %0d to %0d cycles after the fill, %0d delivered and %0d reported missing, %0d trials in fine steps",
               by_replay ? "replay" : "line B", lowest, highest, kept, skipped, extra);
      if (kept == 0 || skipped == 0)
        bench_fail("gap sweep: single steps did not cross the end of the timeout");
      for (int d = lowest; d <= highest; d++)
        if (!seen.exists(d))
          bench_fail($sformatf("gap sweep: no copy ended %0d cycles after the fill", d));
    endtask

    task run_gap();
      longint unsigned head = 64'd70000;
      longint unsigned g;
      bit [63:0] value;
      int delivered_count = 0;
      int gapped_count = 0;
      mrg_packet p;
      mrg_packet q;
      feed_seq = head;
      fill_origin = 32'h0800_0000;
      configure(head, 300);
      configure_session(0, 1, fill_origin);
      make_messages(feed_seq, 2, 1, 64);
      send(0, mcast_frame(0, feed_seq, 2));
      feed_seq += 2;
      wait_quiet(20);

      // one missing sequence, reported after the timeout
      g = feed_seq;
      make_messages(g, 5, 1, 64);
      send(0, mcast_frame(0, g + 1, 4));
      feed_seq += 5;
      wait_quiet(500);
      if (board.gaps != 1 || board.gap_first[0] != g || board.gap_count[0] != 1)
        bench_fail($sformatf("output: expected a gap record for %0d", g));
      board.require(g + 1, g + 4);

      // the missing message arrives late, around the end of the timeout
      for (int i = 0; i < 16; i++) begin
        int gaps_before = board.gaps;
        int offset = -240 + 16 * i;
        g = feed_seq;
        make_messages(g, 3, 1, 64);
        p = mcast_frame(0, g + 1, 2);
        send(0, p);
        wait_end(p);
        cycles(300 + offset);
        if (i % 2 == 0) begin
          q = mcast_frame(1, g, 3);
          send(1, q);
          wait_end(q);
        end
        else
          replay_fill(g, 1);
        feed_seq += 3;
        wait_quiet(400);
        if (board.delivered.exists(g))
          delivered_count++;
        else if (board.gaps == gaps_before + 1 && board.gap_first[gaps_before] == g && board.gap_count[gaps_before] == 1)
          gapped_count++;
        else
          bench_fail($sformatf("output: sequence %0d neither delivered nor reported", g));
        board.require(g + 1, g + 2);
      end
      $display("gap race: %0d delivered, %0d reported missing", delivered_count, gapped_count);

      // the copy of head reaches the decision as the timeout ends
      write(REG_GAP_TIMEOUT, 60);
      read_counter(CNT_MSG_LATE, late_seen);
      read_counter(CNT_MSG_ACCEPTED, accepted_seen);
      skip_race_sweep(0);
      skip_race_sweep(1);

      // head pending in a long frame outlasts a short timeout
      write(REG_GAP_TIMEOUT, 50);
      g = feed_seq;
      make_messages(g, 4, 1, 64);
      begin
        int gaps_before = board.gaps;
        send(0, mcast_frame(0, g, 4, 1150));
        feed_seq += 4;
        wait_quiet(100);
        if (board.gaps != gaps_before)
          bench_fail("output: gap record while the head slot was pending");
        board.require(g, g + 3);
      end

      // resync: a beyond-window drop times out with nothing held
      write(REG_GAP_TIMEOUT, 300);
      g = feed_seq;
      make_messages(g + 400, 1, 1, 64);
      send(0, mcast_frame(0, g + 400, 1));
      wait_quiet(600);
      read(REG_STATUS, value);
      if (value[0] != 1'b1)
        bench_fail($sformatf("host: STATUS %016x after a timeout with no slot held, expected resync", value));

      // a tentative head from a frame that fails its check
      make_messages(g + 1000, 2, 1, 64);
      send(1, mcast_frame(1, g + 1000, 2, 0, 1));
      wait_quiet(100);
      read(REG_HEAD, value);
      if (value != g)
        bench_fail($sformatf("host: HEAD %0d after a cancelled tentative head, expected %0d", value, g));
      make_messages(g - 3, 1, 1, 64);
      send(0, mcast_frame(0, g - 3, 1));
      wait_quiet(100);

      // then one that passes
      begin
        int gaps_before = board.gaps;
        make_messages(g + 2000, 4, 1, 64);
        send(0, mcast_frame(0, g + 2000, 4));
        feed_seq = g + 2004;
        wait_quiet(100);
        if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != g || board.gap_count[gaps_before] != 2000)
          bench_fail($sformatf("output: expected a gap record for %0d count 2000", g));
        board.require(g + 2000, g + 2003);
        read(REG_STATUS, value);
        if (value[0] != 1'b0)
          bench_fail($sformatf("host: STATUS %016x after the tentative head committed", value));
      end

      // a gap skip and a head jump while both lines run at full rate
      line_rate_jump(8, 1);
      line_rate_jump(9, 0);
    endtask

    // Both lines at full rate with 1518-byte frames, line B 12 ns behind. Ten sequences are missing from
    // both lines after the first frame, and the short timeout skips them while the next frame arrives.
    // After the third frame the feed jumps a million sequences ahead. With head_write the host then
    // ends the short timeout and writes HEAD to the sixth frame while the fourth arrives. Otherwise the
    // timeout finds no slot occupied, and a message of the fourth frame sets a tentative head.
    task line_rate_jump(int length, bit head_write);
      int count = (1472 - 20) / (length + 2);
      int filler = 1472 - 20 - count * (length + 2);
      int ended_before = frames_ended;
      int gaps_before = board.gaps;
      longint unsigned start[6];
      longint unsigned resumed;
      longint taken_before[2];
      longint errors_before[2];
      longint taken = 0;
      longint errors = 0;
      longint value;
      bit [63:0] status;
      string jump;
      mrg_packet a[$];
      mrg_packet b[$];

      start[0] = feed_seq;
      start[1] = start[0] + longint'(count + 10);
      start[2] = start[1] + longint'(count);
      start[3] = start[0] + 64'd1000000;
      start[4] = start[3] + longint'(count);
      start[5] = start[4] + longint'(count);
      resumed = start[5];
      write(REG_GAP_TIMEOUT, 30);
      write(REG_HEAD, start[0]);
      for (int port = 0; port < 2; port++) begin
        read_counter(CNT_RX_A_FRAMES + 4 * port, taken_before[port]);
        read_counter(CNT_RX_A_ERRORS + 4 * port, errors_before[port]);
      end
      for (int f = 0; f < 6; f++) begin
        make_messages(start[f], count, length, length);
        a.push_back(mcast_frame(0, start[f], count, filler));
        b.push_back(mcast_frame(1, start[f], count, filler));
      end
      if (a[0].bytes.size() != 1518)
        bench_fail($sformatf("bench: line rate frame is %0d bytes", a[0].bytes.size()));

      foreach (a[f])
        send(0, a[f]);
      #(12.0);
      foreach (b[f])
        send(1, b[f]);
      if (head_write) begin
        for (int n = 0; n < 3000 && board.gaps == gaps_before; n++)
          @(negedge vif.core_clk);
        write(REG_GAP_TIMEOUT, 100000);
        wait_delivered(start[2] + longint'(count - 1), 3000);
        write(REG_HEAD, start[5]);
        if (a[5].started || !a[3].started)
          bench_fail("bench: HEAD written outside the fourth frame");
      end
      wait_quiet(40);

      for (int port = 0; port < 2; port++) begin
        read_counter(CNT_RX_A_FRAMES + 4 * port, value);
        taken += value - taken_before[port];
        read_counter(CNT_RX_A_ERRORS + 4 * port, value);
        errors += value - errors_before[port];
      end
      jump = head_write ? "HEAD write" : "tentative head";
      $display("line rate, %0d-byte messages, gap skip and %s: %0d frames offered, %0d taken, %0d failed their check, %0d gap records",
               length, jump, frames_ended - ended_before, taken, errors, board.gaps - gaps_before);
      if (taken != frames_ended - ended_before || errors != 0)
        bench_fail($sformatf("line rate: %0d of %0d frames of %0d-byte messages lost around a gap skip and a %s",
                             frames_ended - ended_before - taken + errors, frames_ended - ended_before, length, jump));

      if (board.gaps - gaps_before != (head_write ? 1 : 2) || board.gap_first[gaps_before] != start[0] + longint'(count) ||
          board.gap_count[gaps_before] != 10)
        bench_fail($sformatf("output: %0d gap records, the first for %0d count %0d, expected %0d for %0d count 10", board.gaps - gaps_before,
                             board.gap_first[gaps_before], board.gap_count[gaps_before], head_write ? 1 : 2, start[0] + longint'(count)));
      else if (!head_write) begin
        longint unsigned missing_from = board.gap_first[gaps_before + 1];
        resumed = missing_from + board.gap_count[gaps_before + 1];
        if (missing_from != start[2] + longint'(count) || resumed < start[3] || resumed >= start[4])
          bench_fail($sformatf("output: gap record for %0d count %0d, expected one from %0d to a message of the frame at %0d",
                               missing_from, board.gap_count[gaps_before + 1], start[2] + longint'(count), start[3]));
        read(REG_STATUS, status);
        if (status[0] != 1'b0)
          bench_fail($sformatf("host: STATUS %016x after the tentative head committed", status));
      end
      board.require(start[0], start[0] + longint'(count - 1));
      board.require(start[1], start[2] + longint'(count - 1));
      board.require(resumed, start[5] + longint'(count - 1));
      feed_seq = start[5] + longint'(count);
    endtask

    // a drop beyond the window and a timeout with no slot occupied
    task enter_resync();
      bit [63:0] status;
      longint unsigned far = feed_seq + 400;
      void'(make_message(far, 8));
      send(0, mcast_frame(0, far, 1));
      wait_quiet(int'(model.gap_timeout) + 100);
      read(REG_STATUS, status);
      if (status[0] != 1'b1)
        bench_fail($sformatf("host: STATUS %016x after a timeout with no slot held, expected resync", status));
    endtask

    // in resync, h + 5 is held when a frame beyond the window arrives
    task tentative_behind_occupied(bit by_replay);
      longint unsigned h = feed_seq;
      longint beyond_before;
      longint beyond_after;
      bit [63:0] value;
      int gaps_before;
      mrg_packet p;
      enter_resync();
      void'(make_message(h + 5, 16));
      void'(make_message(h + 261, 16));
      if (by_replay)
        replay_fill(h + 5, 1);
      else begin
        p = mcast_frame(1, h + 5, 1);
        send(1, p);
        wait_end(p);
      end
      cycles(40);
      read_counter(CNT_MSG_BEYOND, beyond_before);
      p = mcast_frame(0, h + 261, 1);
      send(0, p);
      wait_end(p);
      cycles(30);
      read_counter(CNT_MSG_BEYOND, beyond_after);
      if (beyond_after != beyond_before + 1)
        bench_fail($sformatf("window: %0d with %0d held counted %0d times beyond, expected once", h + 261, h + 5, beyond_after - beyond_before));
      read(REG_HEAD, value);
      if (value != h)
        bench_fail($sformatf("host: HEAD %0d with %0d held in resync, expected %0d", value, h + 5, h));
      gaps_before = board.gaps;
      wait_delivered(h + 5, int'(model.gap_timeout) + 200);
      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != h || board.gap_count[gaps_before] != 5)
        bench_fail($sformatf("output: expected a gap record for %0d count 5", h));
      board.require(h + 5, h + 5);
      feed_seq = h + 6;
    endtask

    // line B writes t + 1 against a tentative head t whose frame then fails
    task tentative_cancelled(bit pending_at_cancel);
      longint unsigned h = feed_seq;
      longint unsigned t = h + 256;
      int messages_before = board.messages;
      int gaps_before = board.gaps;
      bit [63:0] value;
      mrg_packet one;
      mrg_packet two;
      void'(make_message(t, 16));
      void'(make_message(t + 1, 16));
      one = mcast_frame(0, t, 1, pending_at_cancel ? 500 : 1200, 1);
      two = mcast_frame(1, t + 1, 1, pending_at_cancel ? 1200 : 0);
      send(0, one);
      wait_columns(one, datagram_span(t, 1) / 4 + 24);
      send(1, two);
      read(REG_HEAD, value);
      if (value != t)
        bench_fail($sformatf("host: HEAD %0d while the tentative head %0d stands", value, t));
      wait_end(one);
      wait_end(two);
      cycles(int'(model.gap_timeout) + 100);
      if (board.messages != messages_before || board.gaps != gaps_before)
        bench_fail($sformatf("output: %0d messages and %0d gap records after the tentative head %0d was cancelled, expected none",
                             board.messages - messages_before, board.gaps - gaps_before, t));
      read(REG_HEAD, value);
      if (value != h)
        bench_fail($sformatf("host: HEAD %0d after the tentative head was cancelled, expected %0d", value, h));
      read(REG_STATUS, value);
      if (value[0] != 1'b1)
        bench_fail($sformatf("host: STATUS %016x after the tentative head was cancelled, expected resync", value));
    endtask

    // in resync after a gap, a frame or a replay segment of one-byte messages beyond the window
    task tentative_burst(bit by_replay);
      longint unsigned h = feed_seq;
      longint unsigned t = h + 300;
      int gaps_before;
      mrg_packet p;
      enter_resync();
      gaps_before = board.gaps;
      make_messages(t, 6, 1, 1);
      if (by_replay)
        replay_fill(t, 6);
      else begin
        p = mcast_frame(0, t, 6);
        send(0, p);
        wait_end(p);
      end
      wait_delivered(t + 5, 200);
      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != h || board.gap_count[gaps_before] != 300)
        bench_fail($sformatf("output: expected a gap record for %0d count 300 before a %s tentative head", h, by_replay ? "replay" : "multicast"));
      board.require(t, t + 5);
      feed_seq = t + 6;
    endtask

    // In resync after a gap, line A's failing frame sets a tentative head t, and replay brings t while
    // that frame is pending. The replay copy must not replace the slot, and nothing may leave before
    // A's frame is decided. Once it fails, head returns, and replay sets t again and t leaves once.
    task tentative_replay_case();
      longint unsigned h = feed_seq;
      longint unsigned t = h + 256;
      int messages_before;
      int gaps_before;
      bit [63:0] value;
      mrg_packet one;
      enter_resync();
      messages_before = board.messages;
      gaps_before = board.gaps;
      void'(make_message(t, 16));
      one = mcast_frame(0, t, 1, 1400, 1);
      send(0, one);
      wait_columns(one, datagram_span(t, 1) / 4 + 24);
      replay_fill(t, 1);
      cycles(60);
      if (one.ended)
        bench_fail($sformatf("bench: frame %0d ended before the replay copy of %0d was decided", one.id, t));
      wait_end(one);
      model.cancel_loss(t, t);
      cycles(100);
      if (board.messages != messages_before || board.gaps != gaps_before)
        bench_fail($sformatf("output: %0d messages and %0d gap records around the tentative head %0d, expected none",
                             board.messages - messages_before, board.gaps - gaps_before, t));
      read(REG_HEAD, value);
      if (value != h)
        bench_fail($sformatf("host: HEAD %0d after the tentative head was cancelled, expected %0d", value, h));
      replay_fill(t, 1);
      wait_delivered(t, 300);
      if (board.gaps != gaps_before + 1 || board.gap_first[gaps_before] != h || board.gap_count[gaps_before] != 256)
        bench_fail($sformatf("output: expected a gap record for %0d count 256 before the replay tentative head", h));
      board.require(t, t);
      feed_seq = t + 1;
      wait_quiet(30);
    endtask

    task run_outage();
      longint unsigned head = 64'd80000;
      longint unsigned resumed;
      longint unsigned h;
      mrg_packet p;
      feed_seq = head;
      fill_origin = 32'h0B00_0000;
      configure(head, 400);
      configure_session(0, 1, fill_origin);
      make_messages(feed_seq, 80, 1, 16);
      for (int i = 0; i < 80; i++) begin
        send(0, mcast_frame(0, feed_seq, 1));
        send(1, mcast_frame(1, feed_seq, 1));
        feed_seq++;
      end

      // 300 messages lost on both lines, then full rate again
      feed_seq += 300;
      resumed = feed_seq;
      make_messages(feed_seq, 140, 1, 16);
      for (int i = 0; i < 140; i++) begin
        send(0, mcast_frame(0, feed_seq, 1));
        send(1, mcast_frame(1, feed_seq, 1));
        feed_seq++;
      end
      wait_quiet(100);
      board.require(head, head + 79);
      if (board.gaps != 1 || board.gap_first[0] != head + 80 || board.gap_count[0] < 300 || board.gap_count[0] > 380)
        bench_fail($sformatf("output: expected one gap record from %0d ending between %0d and %0d", head + 80, resumed, resumed + 80));
      else
        board.require(head + 80 + board.gap_count[0], feed_seq - 1);

      // a tentative head only while no slot is occupied
      tentative_behind_occupied(0);
      tentative_behind_occupied(1);

      // a cancelled tentative head frees every slot
      h = feed_seq;
      enter_resync();
      tentative_cancelled(0);
      tentative_cancelled(1);
      make_messages(h + 1, 3, 1, 64);
      p = mcast_frame(0, h + 1, 3);
      send(0, p);
      wait_end(p);
      wait_delivered(h + 3, int'(model.gap_timeout) + 200);
      if (board.gap_first[board.gaps - 1] != h || board.gap_count[board.gaps - 1] != 1)
        bench_fail($sformatf("output: expected a gap record for %0d count 1 after resync", h));
      board.require(h + 1, h + 3);
      feed_seq = h + 4;

      // messages right behind a tentative head
      tentative_burst(0);
      tentative_burst(1);

      // replay meets a tentative head whose frame then fails
      tentative_replay_case();
    endtask

    // a frame that must be dropped, carrying a wrong copy of the next message
    task drop_case(int line, mrg_frame_spec spec, int error_pos = -1, bit no_terminate = 0, bit empty = 0);
      mrg_packet p;
      if (spec.payload.size() == 0 && !empty)
        spec.payload = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 1));
      p = new(line, spec.build());
      p.error_pos = error_pos;
      p.no_terminate = no_terminate;
      send(line, p);
      if (!no_terminate)
        wait_end(p);
    endtask

    task good_case(int line, int count);
      mrg_packet p;
      p = mcast_frame(line, feed_seq, count);
      send(line, p);
      wait_end(p);
      feed_seq += count;
    endtask

    // frame check failures on one line, then a good frame
    task check_faults(int line);
      mrg_frame_spec spec;
      spec = mcast_spec(line);
      spec.payload = rng.fill(4);
      spec.pad_to = 0;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.payload = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 1));
      for (int i = spec.payload.size(); i < 1488; i++)
        spec.payload.push_back(8'h00);
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.bad_fcs = 1;
      drop_case(line, spec);
      spec = mcast_spec(line);
      drop_case(line, spec, 40);
      spec = mcast_spec(line);
      drop_case(line, spec, 10);
      spec = mcast_spec(line);
      drop_case(line, spec, -1, 1);
      good_case(line, 1);
    endtask

    // frames that decode to nothing, then a good frame
    task header_faults(int line);
      mrg_frame_spec spec;
      spec = mcast_spec(line);
      spec.version_ihl = 8'h46;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.more_fragments = 1;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.fragment_offset = 13'd1;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.ethertype = 16'h0806;
      spec.payload = rng.fill(28);
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.ethertype = 16'h86DD;
      spec.payload = rng.fill(60);
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.protocol = 8'd1;
      spec.payload = rng.fill(40);
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.version_ihl = 8'h65;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.bad_ip_checksum = 1;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.vlan_tags = 2;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.total_length_extra = 200;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.dst_port = (line == 1) ? PORT_B + 1 : PORT_A + 1;
      drop_case(line, spec);
      spec = mcast_spec(line);
      spec.dst_ip = (line == 1) ? GROUP_B + 1 : GROUP_A + 1;
      drop_case(line, spec);
      good_case(line, 1);
    endtask

    task run_malformed();
      longint unsigned head = 64'd90000;
      mrg_frame_spec spec;
      octets_t body;
      feed_seq = head;
      configure(head, 100000);
      configure_session(0, 0, 32'h0900_0000);
      make_messages(feed_seq, 80, 1, 64);
      good_case(0, 2);

      check_faults(0);
      check_faults(1);

      // largest frames that pass, with and without a tag
      spec = mcast_spec(0);
      spec.payload = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 0));
      for (int i = spec.payload.size(); i < 1472; i++)
        spec.payload.push_back(8'h00);
      spec.vlan_tags = 1;
      begin
        mrg_packet p = new(0, spec.build());
        if (p.bytes.size() != 1522)
          bench_fail($sformatf("bench: largest frame is %0d bytes", p.bytes.size()));
        send(0, p);
        wait_end(p);
        feed_seq++;
      end
      spec = mcast_spec(1);
      spec.payload = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 0));
      spec.vlan_tags = 1;
      begin
        mrg_packet p = new(1, spec.build());
        send(1, p);
        wait_end(p);
        feed_seq++;
      end

      header_faults(0);
      header_faults(1);
      spec = mcast_spec(1);
      spec.dst_ip = GROUP_A;
      spec.dst_port = PORT_A;
      drop_case(1, spec);
      begin
        octets_t data = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 1));
        spec = new();
        spec.protocol = 8'd6;
        spec.src_ip = server_ip(0);
        spec.dst_ip = CLIENT_IP;
        spec.src_port = 16'd5000;
        spec.dst_port = CLIENT_PORT;
        spec.tcp_seq = 32'h0900_0000;
        spec.payload = data;
        spec.tcp_flags = 8'h02;
        drop_case(0, spec);
        spec.tcp_flags = 8'h14;
        drop_case(0, spec);
        spec.tcp_flags = 8'h18;
        spec.data_offset = 4;
        drop_case(0, spec);
        spec.data_offset = 5;
        spec.dst_port = CLIENT_PORT + 1;
        drop_case(0, spec);
        spec.dst_port = CLIENT_PORT;
        drop_case(1, spec);
        spec.payload.delete();
        drop_case(0, spec, -1, 0, 1);
      end
      spec = mcast_spec(0);
      drop_case(0, spec, -1, 0, 1);
      good_case(1, 2);

      // datagrams that break part way
      spec = mcast_spec(0);
      spec.payload = datagram("MRGFEED002", feed_seq, 1, units(feed_seq, 1, 1));
      drop_case(0, spec);
      spec = mcast_spec(0);
      spec.payload = datagram(FEED_NAME, feed_seq, 3, {units(feed_seq, 1, 0), 8'h00, 8'h00, 8'h55});
      drop_case(0, spec);
      feed_seq++;
      spec = mcast_spec(0);
      spec.payload = datagram(FEED_NAME, feed_seq, 2, {8'h00, 8'd65, rng.fill(65)});
      drop_case(0, spec);
      spec = mcast_spec(0);
      body = units(feed_seq, 2, 0);
      for (int i = 0; i < 3; i++)
        void'(body.pop_back());
      spec.payload = datagram(FEED_NAME, feed_seq, 2, body);
      drop_case(0, spec);
      feed_seq++;
      spec = mcast_spec(0);
      spec.payload = datagram(FEED_NAME, feed_seq, 3, units(feed_seq, 2, 0));
      drop_case(0, spec);
      feed_seq += 2;
      spec = mcast_spec(0);
      spec.payload = slice(datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 1)), 0, 12);
      drop_case(0, spec);
      spec = mcast_spec(0);
      spec.payload = datagram(FEED_NAME, feed_seq, 0, body);
      spec.payload = slice(spec.payload, 0, 20);
      drop_case(0, spec);
      spec = mcast_spec(1);
      spec.payload = datagram(FEED_NAME, feed_seq, 16'hFFFF, body);
      spec.payload = slice(spec.payload, 0, 20);
      drop_case(1, spec);
      spec = mcast_spec(1);
      spec.payload = {datagram(FEED_NAME, feed_seq, 2, units(feed_seq, 2, 0)), rng.fill(30)};
      drop_case(1, spec);
      feed_seq += 2;
      good_case(0, 3);
      wait_quiet(40);
      board.require(head, feed_seq - 1);
    endtask

    task run_host();
      longint unsigned head = 64'd100000;
      bit [63:0] value;
      bit [63:0] request[$];
      bit [63:0] reply[$];
      bit [15:0] status;
      longint count;
      feed_seq = head;
      host_gap_percent = 30;
      host_out_mode = 2;
      configure(head, 100000);

      // every register written and read back
      write(REG_CONTROL, 64'h5);
      read_check(REG_CONTROL);
      write(REG_CONTROL, 64'h7);
      read_check(REG_ID);
      read_check(REG_GAP_TIMEOUT);
      read_check(REG_NAME_LO);
      read_check(REG_NAME_HI);
      write(REG_LATENCY_MAX, 64'h0);
      read(REG_LATENCY_MAX, value);
      if (value != 0)
        bench_fail($sformatf("host: LATENCY_MAX %0d after a clear", value));
      read(REG_HEAD, value);
      if (value != head)
        bench_fail($sformatf("host: HEAD %0d, expected %0d", value, head));
      read(REG_STATUS, value);
      if (value != 0)
        bench_fail($sformatf("host: STATUS %016x in normal operation", value));
      for (int i = 2; i < n_filter; i += 7) begin
        write(REG_FILTER + 16'(i), {1'b0, i[0], 14'h0, 16'(1000 + i), 32'hE000_0000 + 32'(i)});
        read_check(REG_FILTER + 16'(i));
      end
      write(REG_FILTER + 16'(n_filter - 1), {1'b1, 1'b1, 14'h0, 16'hFFFF, 32'hFFFF_FFFF});
      read_check(REG_FILTER + 16'(n_filter - 1));
      // every session field with each bit both set and clear
      for (int pass = 0; pass < 2; pass++) begin
        bit [63:0] invert = (pass == 1) ? 64'h0 : ~64'h0;
        for (int s = 0; s < SESSIONS; s++) begin
          write(REG_SESSION + 16'(4 * s), {32'h0A0B_0000 + 32'(s), 32'h0A0C_0000 + 32'(s)} ^ invert);
          write(REG_SESSION + 16'(4 * s + 1), {1'b0, s[0], 30'h0, 16'(s), 16'(s + 100)} ^ invert);
          write(REG_SESSION + 16'(4 * s + 2), 64'(32'h1234_0000 + 32'(s)) ^ invert);
          read_check(REG_SESSION + 16'(4 * s));
          read_check(REG_SESSION + 16'(4 * s + 1));
          read_check(REG_SESSION + 16'(4 * s + 2));
          read_check(REG_SESSION + 16'(4 * s + 3));
        end
      end
      write(REG_COUNTER + CNT_GAP_RECORDS, 0);
      read_check(REG_COUNTER + CNT_GAP_RECORDS);

      // unknown addresses
      read_check(16'h008);
      read_check(16'h0FF);
      read_check(REG_FILTER + 16'(n_filter));
      read_check(16'h220);
      read_check(REG_COUNTER + COUNTERS);
      read_check(16'h400);
      read_check(16'hFFFF);
      reg_write(16'h009, 64'h1, status);
      if (status != 1)
        bench_fail($sformatf("host: write of an unknown address returned status %0d", status));
      reg_write(REG_FILTER + 16'(n_filter), 64'h1, status);
      if (status != 1)
        bench_fail($sformatf("host: write beyond the filter table returned status %0d", status));

      // bad opcode and bad lengths
      request = '{{8'h05, 8'h31, 32'h0, 16'h0001}};
      host_request(request, reply);
      if (reply.size() != 1 || reply[0] != {8'h80, 8'h31, 16'h2, 16'h0, 16'h0001})
        bench_fail($sformatf("host: unknown opcode answered %016x (%0d words)", reply[0], reply.size()));
      request = '{{8'h01, 8'h32, 32'h0, 16'h0001}, 64'h0};
      host_request(request, reply);
      if (reply.size() != 1 || reply[0] != {8'h80, 8'h32, 16'h3, 16'h0, 16'h0001})
        bench_fail($sformatf("host: read of two words answered %016x (%0d words)", reply[0], reply.size()));
      request = '{{8'h02, 8'h33, 32'h0, 16'h0002}};
      host_request(request, reply);
      if (reply.size() != 1 || reply[0] != {8'h80, 8'h33, 16'h3, 16'h0, 16'h0002})
        bench_fail($sformatf("host: write of one word answered %016x (%0d words)", reply[0], reply.size()));
      request = '{{8'h02, 8'h34, 32'h0, 16'h0002}, 64'd777, 64'd888};
      host_request(request, reply);
      if (reply.size() != 1 || reply[0] != {8'h80, 8'h34, 16'h3, 16'h0, 16'h0002})
        bench_fail($sformatf("host: write of three words answered %016x (%0d words)", reply[0], reply.size()));
      read_check(REG_GAP_TIMEOUT);

      // configuration and counter reads during traffic
      configure_session(0, 0, 32'h0A00_0000);
      make_messages(feed_seq, 200, 1, 64);
      fork
        begin
          for (int f = 0; f < 16; f++) begin
            mrg_packet a;
            mrg_packet b;
            a = mcast_frame(0, feed_seq, 3, 200);
            b = mcast_frame(1, feed_seq, 3, 200);
            send(0, a);
            send(1, b);
            feed_seq += 3;
            wait_end(a);
            wait_end(b);
          end
        end
        begin
          longint last = 0;
          repeat (12) begin
            int ended_before = frames_ended;
            read_counter(CNT_RX_A_FRAMES, count);
            if (count < last)
              bench_fail($sformatf("counter rx_a_frames went from %0d to %0d", last, count));
            if (count > frames_ended)
              bench_fail($sformatf("counter rx_a_frames %0d ahead of %0d frames sent", count, frames_ended));
            last = count;
            cycles(rng.range(20, 90));
          end
        end
      join
      wait_quiet(40);

      // every filter entry matches a frame of its own
      begin
        longint unsigned first = feed_seq;
        for (int i = 2; i < n_filter; i++) begin
          mrg_frame_spec spec = mcast_spec(i % 2);
          mrg_packet p;
          write(REG_FILTER + 16'(i), {1'b1, i[0], 14'h0, 16'(31000 + i), 32'hEF0B_0000 + 32'(i)});
          read_check(REG_FILTER + 16'(i));
          spec.dst_ip = 32'hEF0B_0000 + 32'(i);
          spec.dst_port = 16'(31000 + i);
          spec.payload = datagram(FEED_NAME, feed_seq, 1, units(feed_seq, 1, 0));
          p = new(i % 2, spec.build());
          send(i % 2, p);
          wait_end(p);
          feed_seq++;
        end
        for (int i = 2; i < n_filter; i++)
          write(REG_FILTER + 16'(i), 64'h0);
        wait_quiet(40);
        board.require(first, feed_seq - 1);
      end

      // a filter entry rewritten while a frame that uses it is on the line
      begin
        mrg_packet a;
        mrg_packet b;
        a = mcast_frame(0, feed_seq, 2, 1200);
        send(0, a);
        wait_columns(a, 150);
        write(REG_FILTER + 0, {1'b0, 1'b0, 14'h0, PORT_A, GROUP_A});
        wait_end(a);
        feed_seq += 2;
        b = mcast_frame(0, feed_seq, 1);
        send(0, b);
        wait_end(b);
        b = mcast_frame(1, feed_seq, 1);
        send(1, b);
        wait_end(b);
        feed_seq += 1;
        write(REG_FILTER + 0, {1'b1, 1'b0, 14'h0, PORT_A, GROUP_A});
        good_case(0, 2);
      end

      // a session rewritten while one of its segments is on the line
      begin
        octets_t stream;
        bit [31:0] origin = 32'h0A00_0000;
        mrg_packet p;
        make_messages(feed_seq, 30, 20, 40);
        stream = replay_stream(feed_seq, 30);
        p = tcp_frame(0, origin, slice(stream, 0, 600));
        send(0, p);
        wait_columns(p, 120);
        write(REG_SESSION + 1, {1'b0, 1'b0, 30'h0, 16'd5000, CLIENT_PORT});
        wait_end(p);
        p = tcp_frame(0, origin + 32'd600, slice(stream, 600, stream.size()));
        send(0, p);
        wait_end(p);
        write(REG_SESSION + 1, {1'b1, 1'b0, 30'h0, 16'd5000, CLIENT_PORT});
        p = tcp_frame(0, origin + 32'd600, slice(stream, 600, stream.size()));
        send(0, p);
        wait_end(p);
        feed_seq += 30;
        check_session(0);
      end

      // a write then a read of one register while frames arrive
      fork
        begin
          for (int f = 0; f < 6; f++)
            good_case(f % 2, 2);
        end
        begin
          write(REG_SESSION + 16'(4 * 3 + 2), 64'h00C0_FFEE);
          read_check(REG_SESSION + 16'(4 * 3 + 2));
          write(REG_COUNTER + CNT_RX_B_FRAMES, 0);
          read(REG_COUNTER + CNT_RX_B_FRAMES, value);
          if (value > 2)
            bench_fail($sformatf("host: rx_b_frames %0d just after a clear", value));
          model.count_range(CNT_RX_B_FRAMES, -1, 1);
          write(REG_SESSION + 16'(4 * 3 + 1), {1'b0, 1'b1, 30'h0, 16'd1, 16'd2});
          read_check(REG_SESSION + 16'(4 * 3 + 1));
        end
      join
      wait_quiet(40);
      read(REG_LATENCY_MAX, value);
      if (value == 0 || value > 2000)
        bench_fail($sformatf("host: LATENCY_MAX %0d after traffic", value));

      // events beyond the queue while host_out is held
      write(REG_GAP_TIMEOUT, 100);
      host_out_mode = 1;
      for (int i = 0; i < 6; i++) begin
        void'(make_message(feed_seq, 8));
        void'(make_message(feed_seq + 1, 8));
        send(0, mcast_frame(0, feed_seq + 1, 1));
        feed_seq += 2;
        wait_lines_idle();
        cycles(200);
      end
      cycles(100);
      host_out_mode = 0;
      cycles(100);
      if (board.gaps != 6)
        bench_fail($sformatf("output: %0d gap records, expected 6", board.gaps));
      host_out_mode = 2;
      host_gap_percent = 0;
    endtask

    task run_latency();
      int frames = 0;
      bit [63:0] value;
      longint unsigned head = 64'd110000;
      feed_seq = head;
      fill_origin = 32'h0B00_0000;
      configure(head, 100000);
      configure_session(0, 1, fill_origin);
      write(REG_LATENCY_MAX, 0);
      for (int f = 0; f < 100; f++) begin
        int line = f % 2;
        int count = rng.range(1, 3);
        mrg_frame_spec spec;
        mrg_packet p;
        make_messages(feed_seq, count, 1, 64);
        spec = mcast_spec(line);
        spec.vlan_tags = (f % 5 == 4) ? 1 : 0;
        spec.payload = datagram(FEED_NAME, feed_seq, count, units(feed_seq, count, 0));
        for (int i = rng.range(0, 3) * 60; i > 0; i--)
          spec.payload.push_back(8'hEE);
        p = new(line, spec.build());
        rx_stretch[line] = 0.001 * real'(rng.range(0, 1279));
        repeat (rng.range(0, 12))
          @(posedge vif.core_clk);
        send(line, p);
        wait_end(p);
        while (!board.delivered.exists(feed_seq + longint'(count - 1)))
          @(negedge vif.core_clk);
        feed_seq += count;
        frames++;
      end
      wait_quiet(40);
      if (latency_checked < frames)
        bench_fail($sformatf("latency: only %0d of %0d frames checked", latency_checked, frames));
      read(REG_LATENCY_MAX, value);
      if (value == 0 || value > 300)
        bench_fail($sformatf("host: LATENCY_MAX %0d", value));
      write(REG_LATENCY_MAX, 0);
      read(REG_LATENCY_MAX, value);
      if (value != 0)
        bench_fail($sformatf("host: LATENCY_MAX %0d after a clear", value));
      board.require(head, feed_seq - 1);

      // frames whose last words complete many short messages
      for (int line = 0; line < 2; line++) begin
        short_run_group(line, 10, 1, 8);
        short_run_group(line, 20, 1, 8);
        short_run_group(line, 10, 3, 8);
      end
      short_run_group(2, 10, 1, 8);
      short_run_group(2, 20, 1, 8);
      short_run_group(2, 10, 3, 8);
      for (int line = 0; line < 2; line++)
        short_run_group(line, LONGEST_RUN, 1, 4);
      $display("FIGURE latency_max_cycles %0d", latency_max);

      segment_sweep();
      overload_case(4);
    endtask

    // Both lines carry a frame of count one-byte messages (none for count 0), and port B sends a TCP
    // segment right behind its frame that completes one replay message. Latency is counted from the
    // segment's last byte to that message's first word.
    task segment_trial(int count, int phase, output int latency, output longint errors);
      longint unsigned first = feed_seq;
      longint unsigned replayed = first + longint'(count);
      realtime period = 2.0 * core_half;
      longint errors_before;
      longint start;
      int origin;
      mrg_packet frame[2];
      mrg_packet segment;
      make_messages(first, count, 1, 1);
      void'(make_message(replayed, 48));
      origin = fill_stream.size();
      fill_stream = {fill_stream, replay_stream(replayed, 1)};
      segment = tcp_frame(0, fill_origin + 32'(origin), slice(fill_stream, origin, fill_stream.size()));
      read_counter(CNT_RX_B_FRAMES + 2, errors_before);
      start = core_cycles + 3;
      for (int line = 0; line < 2; line++) begin
        rx_align_cycle[line] = start + 4;
        rx_align_offset[line] = period * real'((line == 1) ? phase : (phase + 1) % 4) / 4.0;
        if (count > 0) begin
          frame[line] = mcast_frame(line, first, count);
          send(line, frame[line]);
        end
      end
      send(1, segment);
      wait_end(segment);
      wait_delivered(replayed, 600);
      latency = board.delivered.exists(replayed) ? int'(delivered_cycle[replayed] - segment.end_cycle) : -1;
      cycles(20);
      read_counter(CNT_RX_B_FRAMES + 2, errors);
      errors -= errors_before;
      feed_seq = replayed + 1;
    endtask

    // hdr_decode takes a word whenever its output register is empty, so a TCP segment is not held by a
    // full lane buffer once the multicast frame ahead of it has left the register. The frames of 44
    // one-byte messages leave lane B's buffer about half full behind them. The segment must then be
    // taken whole, and its message must leave within two cycles of the time that it takes behind an
    // idle lane, counted from the same rx phase.
    task segment_sweep();
      int idle;
      int loaded;
      longint errors;
      string text = "";
      for (int phase = 0; phase < 4; phase++) begin
        segment_trial(0, phase, idle, errors);
        if (errors != 0 || idle < 0)
          bench_fail($sformatf("tcp: segment on an idle port B not taken (%0d errors)", errors));
        segment_trial(44, phase, loaded, errors);
        text = {text, $sformatf(" %0d/%0d", idle, loaded)};
        if (errors != 0 || loaded < 0)
          bench_fail($sformatf("tcp: segment behind a frame of one-byte messages on port B not taken (%0d errors)", errors));
        else if (loaded > idle + 2)
          bench_fail($sformatf("tcp: segment behind a frame of one-byte messages on port B out after %0d cycles, %0d behind an idle lane",
                               loaded, idle));
      end
      $display("segment on port B, cycles from its last byte to its message, idle and behind 44 one-byte messages:%s", text);
    endtask

    // One frame of count messages on line A (0), line B (1) or both (2), the lines carrying copies of
    // the same messages. Each line's columns restart at a given core cycle and phase. With both lines,
    // line B starts from 4 cycles before to 3 cycles after line A.
    task short_run_trial(int lines, int count, int length, int step, int phases);
      longint unsigned first = feed_seq;
      longint unsigned last = first + longint'(count - 1);
      realtime period = 2.0 * core_half;
      longint start;
      longint decided_before[4];
      mrg_packet frame[2];
      make_messages(first, count, length, length);
      if (count > WINDOW_SLOTS)
        for (int c = 0; c < 4; c++)
          read_counter(CNT_MSG_ACCEPTED + c, decided_before[c]);
      start = core_cycles + 3;
      for (int line = 0; line < 2; line++)
        if (lines == 2 || lines == line) begin
          int phase = (lines == 2 && line == 1) ? (3 * step + 1) % phases : step;
          frame[line] = mcast_frame(line, first, count);
          if (count == LONGEST_RUN && frame[line].bytes.size() != 1518)
            bench_fail($sformatf("bench: frame of %0d one-byte messages is %0d bytes", count, frame[line].bytes.size()));
          rx_align_cycle[line] = start + 4 + ((lines == 2 && line == 1) ? step - 4 : 0);
          rx_align_offset[line] = period * real'(phase) / real'(phases);
          send(line, frame[line]);
        end
      for (int line = 0; line < 2; line++)
        if (frame[line] != null)
          wait_end(frame[line]);
      if (lines == 2) begin
        longint lag = frame[1].end_cycle - frame[0].end_cycle;
        if (lag < tally_lag_low)
          tally_lag_low = lag;
        if (lag > tally_lag_high)
          tally_lag_high = lag;
      end
      if (count > WINDOW_SLOTS) begin
        beyond_run_check(lines, first, count, decided_before);
        return;
      end
      wait_delivered(first, 300);
      if (board.delivered.exists(first))
        wait_delivered(last, 3 * count + 300);
      for (longint unsigned s = first; s <= last; s++)
        if (!board.delivered.exists(s)) begin
          tally_short++;
          break;
        end
      if (!board.delivered.exists(last))
        write(REG_HEAD, last + 1);
      cycles(4);
      feed_seq = last + 1;
    endtask

    // A frame of more than 256 messages from head on keeps its first 256 pending and has the rest
    // dropped as beyond the window. Line A's missing messages are then recovered by replay, and line
    // B's are reported by gap records once a later message starts the gap timer.
    task beyond_run_check(int line, longint unsigned first, int count, longint decided_before[4]);
      longint unsigned kept_last = first + longint'(WINDOW_SLOTS - 1);
      longint unsigned last = first + longint'(count - 1);
      longint decided[4];
      int missing = 0;
      int reported = 0;
      string where = line ? "line B" : "line A";
      wait_delivered(first, 300);
      wait_delivered(kept_last, 3 * WINDOW_SLOTS + 300);
      cycles(40);
      for (int c = 0; c < 4; c++) begin
        read_counter(CNT_MSG_ACCEPTED + c, decided[c]);
        decided[c] -= decided_before[c];
      end
      for (longint unsigned s = first; s <= kept_last; s++)
        if (!board.delivered.exists(s)) begin
          bench_fail($sformatf("output: %0d of %0d one-byte messages on %s, message %0d of the first %0d not delivered",
                               s - first, count, where, s, WINDOW_SLOTS));
          break;
        end
      for (longint unsigned s = kept_last + 1; s <= last; s++)
        if (!board.delivered.exists(s))
          missing++;
      $display("%0d one-byte messages on %s: %0d accepted, %0d beyond the window, %0d duplicate, %0d late, %0d of the last %0d not delivered",
               count, where, decided[0], decided[3], decided[1], decided[2], missing, count - WINDOW_SLOTS);
      if (decided[0] != WINDOW_SLOTS || decided[1] != 0 || decided[2] != 0 || decided[3] != count - WINDOW_SLOTS)
        bench_fail($sformatf("window: %0d messages of one frame on %s decided as %0d accepted, %0d duplicate, %0d late, %0d beyond",
                             count, where, decided[0], decided[1], decided[2], decided[3]));
      if (missing != count - WINDOW_SLOTS)
        bench_fail($sformatf("output: %0d messages of %s missing after %0d were dropped as beyond the window", missing, where, decided[3]));

      if (line == 0) begin
        replay_fill(kept_last + 1, count - WINDOW_SLOTS);
        wait_delivered(last, 3 * count + 300);
        board.require(first, last);
        feed_seq = last + 1;
      end
      else begin
        void'(make_message(last + 1, 1));
        write(REG_GAP_TIMEOUT, 40);
        send(line, mcast_frame(line, last + 1, 1));
        wait_delivered(last + 1, 3 * count + 400);
        write(REG_GAP_TIMEOUT, 100000);
        for (longint unsigned s = kept_last + 1; s <= last; s++)
          if (board.in_gap(s))
            reported++;
          else if (!board.delivered.exists(s)) begin
            bench_fail($sformatf("output: message %0d of a frame of %0d on %s neither delivered nor reported", s, count, where));
            break;
          end
        if (longint'(reported) != decided[3])
          bench_fail($sformatf("output: %0d messages of %s reported in gap records, %0d were dropped as beyond the window",
                               reported, where, decided[3]));
        board.require(last + 1, last + 1);
        feed_seq = last + 2;
      end
      cycles(4);
    endtask

    task short_run_group(int lines, int count, int length, int phases);
      string what;
      tally_begin();
      for (int step = 0; step < phases; step++)
        short_run_trial(lines, count, length, step, phases);
      if (lines == 2)
        what = $sformatf("%0d %0d-byte messages, both lines, B ending %0d to %0d cycles after A", count, length,
                         tally_lag_low, tally_lag_high);
      else
        what = $sformatf("%0d %0d-byte messages, line %s alone", count, length, lines ? "B" : "A");
      tally_end(what, phases);
    endtask

    // Both lines carry the longest run of one-byte messages at once, two messages a cycle against one
    // window decision a cycle. Frames may be lost to full receive FIFOs. Each pair must leave the output
    // whole or not at all, as the port counters say, and latency is reported without a bound.
    task overload_case(int pairs);
      realtime period = 2.0 * core_half;
      longint opening[2][4];
      int hits = 0;
      int lost = 0;
      for (int line = 0; line < 2; line++)
        for (int c = 0; c < 4; c++)
          read_counter(4 * line + c, opening[line][c]);
      for (int k = 0; k < pairs; k++) begin
        longint unsigned first = feed_seq;
        longint unsigned last = first + longint'(LONGEST_RUN - 1);
        longint start;
        longint closing[2][4];
        int good[2];
        int delivered = 0;
        string text = "";
        mrg_packet frame[2];
        make_messages(first, LONGEST_RUN, 1, 1);
        write(REG_HEAD, first);
        model.count_range(CNT_SHADOW_PROMOTED, 0, LONGEST_RUN);
        start = core_cycles + 3;
        for (int line = 0; line < 2; line++) begin
          frame[line] = mcast_frame(line, first, LONGEST_RUN);
          frame[line].uncertain = 1;
          model.may_overflow(line);
          rx_align_cycle[line] = start + 4 + ((line == 1) ? k % 3 - 1 : 0);
          rx_align_offset[line] = period * real'((line == 1) ? (k + 2) % 4 : k) / 4.0;
          send(line, frame[line]);
        end
        wait_end(frame[0]);
        wait_end(frame[1]);
        wait_quiet(60);

        for (int line = 0; line < 2; line++) begin
          for (int c = 0; c < 4; c++)
            read_counter(4 * line + c, closing[line][c]);
          good[line] = int'((closing[line][0] - opening[line][0]) - (closing[line][1] - opening[line][1]) -
                            (closing[line][2] - opening[line][2]) - (closing[line][3] - opening[line][3]));
          if (closing[line][0] - opening[line][0] > 1 || closing[line][1] != opening[line][1] ||
              closing[line][3] != opening[line][3] || good[line] < 0)
            bench_fail($sformatf("overload: line %s counted %0d frames, %0d bad FCS, %0d errors, %0d other for one frame",
                                 line ? "B" : "A", closing[line][0] - opening[line][0], closing[line][1] - opening[line][1],
                                 closing[line][2] - opening[line][2], closing[line][3] - opening[line][3]));
          opening[line] = closing[line];
        end
        for (longint unsigned s = first; s <= last; s++)
          if (board.delivered.exists(s))
            delivered++;
        if (delivered != ((good[0] + good[1] > 0) ? LONGEST_RUN : 0))
          bench_fail($sformatf("overload: %0d of %0d messages out with %0d frames counted good", delivered, LONGEST_RUN, good[0] + good[1]));
        lost += 2 - good[0] - good[1];
        for (int line = 0; line < 2; line++) begin
          if (good[line] == 0)
            text = {text, $sformatf(", line %s lost", line ? "B" : "A")};
          else if (!board.delivered.exists(first))
            text = {text, $sformatf(", line %s not out", line ? "B" : "A")};
          else begin
            int latency = int'(delivered_cycle[first] - frame[line].end_cycle);
            text = {text, $sformatf(", line %s %0d cycles", line ? "B" : "A", latency)};
            if (latency >= 0 && latency <= LATENCY_LIMIT)
              hits++;
          end
        end
        $display("overload pair %0d: B ended %0d cycles after A%s", k, frame[1].end_cycle - frame[0].end_cycle, text);
        feed_seq = last + 1;
      end
      $display("overload: %0d of %0d frames lost by the port counters", lost, 2 * pairs);
      $display("FIGURE latency_overload_frames %0d", hits);
    endtask

    // far end of the window

    localparam int FAR_OTHER_LATE = 10;

    bit [31:0] far_origin[2];
    octets_t far_stream[2];
    int far_watched[7] = '{CNT_MSG_ACCEPTED, CNT_MSG_DUPLICATE, CNT_MSG_LATE, CNT_MSG_BEYOND, CNT_REPLAY_MESSAGES,
                           CNT_MSG_DELIVERED, CNT_GAP_RECORDS};
    longint far_seen[7];
    longint far_low[7];
    longint far_high[7];

    function int frame_columns(mrg_packet p);
      return encode_frame(p.bytes, 0, p.error_pos, p.no_terminate).size();
    endfunction

    function void idle_columns(int port, int count);
      lane_word_t word = '0;
      word.column = IDLE_COLUMN;
      repeat (count)
        rx_queue[port].push_back(word);
    endfunction

    // Slots head + 1 to head + ahead - 1 hold committed messages behind a free head slot. The lead line sends late
    // messages and then head's message as its frame's last, which is written full and starts the drains. The other
    // line's short frame of late messages keeps both lanes busy meanwhile, and the replay segment behind it presents
    // the messages from head + ahead on, which wait until both lanes are idle. A message at head + 256 that is
    // granted one or two cycles after head's message is decided meets the index stage's copy of head at head, so it
    // lies beyond the window against the copy and 255 or 254 ahead of head at its decision. A heartbeat frame on the
    // other line, ending tail_shift columns after the lead frame, can hold replay back by a cycle or more.
    task far_end_trial(longint unsigned head, int lead, int late, int ahead, int count, int phase, int tail_shift);
      int other = 1 - lead;
      int fill_line = phase % 2;
      longint unsigned first = head + longint'(ahead);
      longint unsigned last = first + longint'(count - 1);
      longint taken = longint'(ahead + late + FAR_OTHER_LATE + count);
      realtime period = 2.0 * core_half;
      longint value;
      longint change[7];
      longint low[7];
      longint high[7];
      longint start;
      int gaps = board.gaps;
      int origin;
      string what;
      string wrong = "";
      mrg_packet frame[2];
      mrg_packet segment;
      mrg_packet tail;

      // committed slots behind a free head
      write(REG_HEAD, head);
      make_messages(head - longint'(late), late + ahead, 1, 1);
      make_messages(first, count, 1, 32);
      for (int i = 1; i < ahead; i++)
        model.decide(head + longint'(i), head, head);
      send(fill_line, mcast_frame(fill_line, head + 1, ahead - 1));
      wait_lines_idle();
      cycles(40);

      // head's message, the replay run behind both lanes and the other line's heartbeat
      for (int i = late; i > 0; i--)
        model.decide(head - longint'(i), head, head);
      model.decide(head, head, head);
      for (int i = FAR_OTHER_LATE; i > 0; i--)
        model.decide(head - longint'(i), head, head);
      model.far_end_replay(head, first, count);
      origin = far_stream[other].size();
      far_stream[other] = {far_stream[other], replay_stream(first, count)};
      segment = tcp_frame(other, far_origin[other] + 32'(origin), slice(far_stream[other], origin, far_stream[other].size()));
      frame[lead] = mcast_frame(lead, head - longint'(late), late + 1);
      frame[other] = mcast_frame(other, head - longint'(FAR_OTHER_LATE), FAR_OTHER_LATE);
      start = core_cycles + 3;
      for (int line = 0; line < 2; line++) begin
        rx_align_cycle[line] = start + 4;
        rx_align_offset[line] = period * real'((phase + 3 * line) % 4) / 4.0;
        send(line, frame[line]);
      end
      send(other, segment);
      if (tail_shift >= 0) begin
        tail = mcast_frame(other, head, 0);
        idle_columns(other, frame_columns(frame[lead]) + tail_shift - frame_columns(frame[other]) - frame_columns(segment) -
                     frame_columns(tail));
        send(other, tail);
      end
      wait_end(frame[lead]);
      wait_end(segment);
      wait_delivered(last, ahead + count + 300);
      if (tail != null)
        wait_end(tail);
      cycles(10);

      for (int i = 0; i < 7; i++) begin
        read_counter(far_watched[i], value);
        change[i] = value - far_seen[i];
        far_seen[i] = value;
        low[i] = model.lo[far_watched[i]] - far_low[i];
        high[i] = model.hi[far_watched[i]] - far_high[i];
        far_low[i] = model.lo[far_watched[i]];
        far_high[i] = model.hi[far_watched[i]];
      end
      low[5] = longint'(last - head + 1);
      high[5] = low[5];
      low[6] = 0;
      high[6] = 0;
      what = $sformatf("head %0d (%0d in its block), lead line %s, %s, replay %0d to %0d (head + %0d to %0d)", head, head[7:0],
                       lead ? "B" : "A", (tail_shift >= 0) ? $sformatf("heartbeat %0d columns after", tail_shift) : "no heartbeat",
                       first, last, ahead, ahead + count - 1);
      $display("far end: %s: accepted +%0d, duplicate +%0d, late +%0d, beyond +%0d, replay +%0d, delivered +%0d, gap records +%0d",
               what, change[0], change[1], change[2], change[3], change[4], change[5], change[6]);
      board.require(head, last);
      for (int i = 0; i < 7; i++)
        if (change[i] < low[i] || change[i] > high[i])
          wrong = {wrong, $sformatf(" %s +%0d (expected %0d to %0d)", counter_name(far_watched[i]), change[i], low[i], high[i])};
      if (wrong != "")
        bench_fail($sformatf("window: far end, %s:%s", what, wrong));
      if (change[0] + change[1] + change[2] + change[3] != taken)
        bench_fail($sformatf("counters: far end, %s: accepted + duplicate + late + beyond = %0d, %0d messages taken", what,
                             change[0] + change[1] + change[2] + change[3], taken));
      if (board.gaps != gaps)
        bench_fail($sformatf("output: far end, %s: %0d gap records", what, board.gaps - gaps));
    endtask

    // head's offset in its block sets where the drains cross a multiple of 256
    task run_far_end();
      longint unsigned head = 64'h0000_0002_FFFF_F000;
      longint unsigned last = head;
      int offsets[5] = '{255, 254, 253, 0, 128};
      int ahead[4] = '{256, 256, 255, 255};
      int count[4] = '{1, 2, 2, 3};
      int trial = 0;
      configure(head, 100000);
      for (int s = 0; s < 2; s++) begin
        far_origin[s] = 32'h0C00_0000 + 32'h0100_0000 * 32'(s);
        configure_session(s, s, far_origin[s]);
      end
      for (int i = 0; i < 7; i++) begin
        read_counter(far_watched[i], far_seen[i]);
        far_low[i] = model.lo[far_watched[i]];
        far_high[i] = model.hi[far_watched[i]];
      end
      foreach (offsets[i])
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 4; k++) begin
            head = ((last + 64'd512) & ~64'd255) | 64'(offsets[i]);
            far_end_trial(head, trial % 2, rng.range(110, 150), ahead[j], count[j], trial % 4, (k == 0) ? -1 : 10 + k);
            last = head + longint'(ahead[j] + count[j] - 1);
            trial++;
          end
    endtask

    // the sign-off takes twelve runs at most, so a run can go on with a second case (+then=NAME)
    task run_case(string name);
      case (name)
        "workload": run_workload();
        "copies": run_copies();
        "fcs_error": run_fcs_error();
        "replay": run_replay();
        "resets": run_resets();
        "rx_stop": run_rx_stop();
        "stalls": run_stalls();
        "gap": run_gap();
        "outage": run_outage();
        "malformed": run_malformed();
        "host": run_host();
        "latency": run_latency();
        "far_end": run_far_end();
        default: bench_fail($sformatf("unknown run %s", name));
      endcase
    endtask

    task run();
      string next_name;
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
      $display("run %s: rx phases %0.3f ns and %0.3f ns, core half period %0.5f ns", test_name, rx_phase[0], rx_phase[1], core_half);
      power_on();
      run_case(test_name);
      if ($value$plusargs("then=%s", next_name)) begin
        wait_quiet(400);
        run_case(next_name);
      end
      finish_test();
    endtask

  endclass

endpackage
