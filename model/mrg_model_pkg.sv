`timescale 1ns / 1ps

package mrg_model_pkg;

  typedef bit [7:0] octets_t[$];

  localparam int COUNTERS = 22;
  localparam int SESSIONS = 8;
  localparam int FILTERS_MAX = 48;

  localparam int CNT_RX_A_FRAMES = 0;
  localparam int CNT_RX_A_BAD_FCS = 1;
  localparam int CNT_RX_A_ERRORS = 2;
  localparam int CNT_RX_A_OTHER = 3;
  localparam int CNT_RX_B_FRAMES = 4;
  localparam int CNT_MCAST_DATAGRAMS = 8;
  localparam int CNT_MCAST_MALFORMED = 9;
  localparam int CNT_MSG_ACCEPTED = 10;
  localparam int CNT_MSG_DUPLICATE = 11;
  localparam int CNT_MSG_LATE = 12;
  localparam int CNT_MSG_BEYOND = 13;
  localparam int CNT_MSG_DELIVERED = 14;
  localparam int CNT_GAP_RECORDS = 15;
  localparam int CNT_REPLAY_SEGMENTS = 16;
  localparam int CNT_REPLAY_DROPPED = 17;
  localparam int CNT_REPLAY_MESSAGES = 18;
  localparam int CNT_CANCEL_LOSS = 19;
  localparam int CNT_EVENT_LOST = 20;
  localparam int CNT_SHADOW_PROMOTED = 21;

  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CONTROL = 16'h001;
  localparam bit [15:0] REG_GAP_TIMEOUT = 16'h002;
  localparam bit [15:0] REG_HEAD = 16'h003;
  localparam bit [15:0] REG_NAME_LO = 16'h004;
  localparam bit [15:0] REG_NAME_HI = 16'h005;
  localparam bit [15:0] REG_STATUS = 16'h006;
  localparam bit [15:0] REG_LATENCY_MAX = 16'h007;
  localparam bit [15:0] REG_FILTER = 16'h100;
  localparam bit [15:0] REG_SESSION = 16'h200;
  localparam bit [15:0] REG_COUNTER = 16'h300;

  localparam bit [7:0] EVT_GAP = 8'hE1;
  localparam bit [7:0] EVT_CANCEL_LOSS = 8'hE2;
  localparam bit [7:0] EVT_REPLAY_DROP = 8'hE3;
  localparam bit [7:0] EVT_REPLAY_ERROR = 8'hE4;

  localparam int FRAME_ERROR = 0;
  localparam int FRAME_BAD_FCS = 1;
  localparam int FRAME_OTHER = 2;
  localparam int FRAME_UDP = 3;
  localparam int FRAME_TCP = 4;

  localparam int DG_NONE = 0;
  localparam int DG_GOOD = 1;
  localparam int DG_EMPTY = 2;
  localparam int DG_MALFORMED = 3;
  localparam int DG_NAME = 4;

  localparam int FAILURE_LIMIT = 60;

  int failures = 0;

  // A failure does not stop the run, so that every later case still reports. A run that keeps
  // failing stops once the limit is reached.
  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: run stopped after %0d failures", failures);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic string counter_name(int c);
    case (c)
      0: return "rx_a_frames";
      1: return "rx_a_bad_fcs";
      2: return "rx_a_errors";
      3: return "rx_a_other";
      4: return "rx_b_frames";
      5: return "rx_b_bad_fcs";
      6: return "rx_b_errors";
      7: return "rx_b_other";
      8: return "mcast_datagrams";
      9: return "mcast_malformed";
      10: return "msg_accepted";
      11: return "msg_duplicate";
      12: return "msg_late";
      13: return "msg_beyond";
      14: return "msg_delivered";
      15: return "gap_records";
      16: return "replay_segments";
      17: return "replay_dropped";
      18: return "replay_messages";
      19: return "cancel_loss";
      20: return "event_lost";
      21: return "shadow_promoted";
      default: return "unknown";
    endcase
  endfunction

  function automatic bit [31:0] crc32(octets_t data);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // ones' complement sum, returned inverted
  function automatic bit [15:0] ip_checksum(octets_t data, int first, int count);
    bit [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic bit fcs_ok(octets_t frame);
    octets_t body;
    bit [31:0] crc;
    int size = frame.size();
    if (size < 5)
      return 0;
    body = frame[0:size - 5];
    crc = crc32(body);
    return {frame[size - 1], frame[size - 2], frame[size - 3], frame[size - 4]} == crc;
  endfunction

  function automatic bit [63:0] get_be(octets_t data, int first, int count);
    bit [63:0] value;
    value = 0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], data[first + i]};
    return value;
  endfunction

  function automatic string hex_bytes(octets_t data);
    string text;
    text = "";
    foreach (data[i])
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  class mrg_message;
    longint unsigned seq;
    octets_t data;

    function new(longint unsigned seq, octets_t data);
      this.seq = seq;
      this.data = data;
    endfunction
  endclass

  class mrg_event;
    bit [7:0] kind;
    bit [31:0] info;
    bit [31:0] info_mask;
    longint unsigned seq;
    bit matched;

    function new(bit [7:0] kind, bit [31:0] info, bit [31:0] info_mask, longint unsigned seq);
      this.kind = kind;
      this.info = info;
      this.info_mask = info_mask;
      this.seq = seq;
      this.matched = 0;
    endfunction

    function string image();
      return $sformatf("type %02x info %08x seq %0d", kind, info, seq);
    endfunction
  endclass

  // drains from second copies and the cancel-loss event that one case may give
  class mrg_outcome;
    int promoted;
    bit loss;
    longint unsigned lowest;
    longint unsigned count;

    function new(int promoted, bit loss, longint unsigned lowest, longint unsigned count);
      this.promoted = promoted;
      this.loss = loss;
      this.lowest = loss ? lowest : 0;
      this.count = loss ? count : 0;
    endfunction

    function bit same(mrg_outcome o);
      return o.promoted == promoted && o.loss == loss && o.lowest == lowest && o.count == count;
    endfunction

    function string image();
      if (loss)
        return $sformatf("%0d promoted, cancel loss at %0d count %0d", promoted, lowest, count);
      return $sformatf("%0d promoted, no cancel loss", promoted);
    endfunction
  endclass

  class mrg_frame_result;
    int kind;
    int line;
    int filter_index;
    int session;
    bit [31:0] tcp_seq;
    octets_t payload;
    int datagram;
    mrg_message messages[$];

    function new();
      kind = FRAME_OTHER;
      line = 0;
      filter_index = -1;
      session = -1;
      tcp_seq = 0;
      datagram = DG_NONE;
    endfunction
  endclass

  class mrg_session;
    bit [63:0] ip_word;
    bit [63:0] port_word;
    bit [31:0] expected;
    bit [31:0] parse_pos;
    bit [31:0] held_start[$];
    bit [31:0] held_end[$];
    bit error;
    bit in_datagram;
    longint unsigned msg_seq;
    int msgs_left;
    bit [7:0] ring[bit [31:0]];

    function new();
      ip_word = 0;
      port_word = 0;
      restart(0);
    endfunction

    function void restart(bit [31:0] value);
      expected = value;
      parse_pos = value;
      held_start.delete();
      held_end.delete();
      error = 0;
      in_datagram = 0;
      msg_seq = 0;
      msgs_left = 0;
      ring.delete();
    endfunction
  endclass

  class mrg_model;
    int n_filter;
    bit [63:0] filter[FILTERS_MAX];
    mrg_session session[SESSIONS];
    bit [79:0] name;
    bit [63:0] control;
    bit [63:0] gap_timeout;
    longint lo[COUNTERS];
    longint hi[COUNTERS];
    mrg_event events[$];
    mrg_message replay_out[$];
    bit replay_drop_seen;
    longint decided_lo;
    longint decided_hi;
    bit decided_valid;
    mrg_outcome outcomes[$];

    function new(int n_filter);
      this.n_filter = n_filter;
      for (int s = 0; s < SESSIONS; s++)
        session[s] = new();
      core_reset();
    endfunction

    function void core_reset();
      for (int i = 0; i < FILTERS_MAX; i++)
        filter[i] = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        session[s].ip_word = 0;
        session[s].port_word = 0;
        session[s].restart(0);
      end
      name = 0;
      control = 64'h7;
      gap_timeout = 64'd4096;
      for (int c = 0; c < COUNTERS; c++) begin
        lo[c] = 0;
        hi[c] = 0;
      end
      decided_lo = 0;
      decided_hi = 0;
      decided_valid = 1;
      replay_out.delete();
    endfunction

    function void count(int c, int n = 1);
      lo[c] += n;
      hi[c] += n;
    endfunction

    function void count_range(int c, int n_lo, int n_hi);
      lo[c] += n_lo;
      hi[c] += n_hi;
    endfunction

    function bit [63:0] register_mask(bit [15:0] addr);
      if (addr == REG_CONTROL)
        return 64'h7;
      if (addr == REG_GAP_TIMEOUT)
        return 64'hFFFF_FFFF;
      if (addr == REG_NAME_HI)
        return 64'hFFFF_0000_0000_0000;
      if (addr >= REG_FILTER && addr < REG_FILTER + n_filter)
        return 64'hC000_FFFF_FFFF_FFFF;
      if (addr >= REG_SESSION && addr < REG_SESSION + 4 * SESSIONS) begin
        case (addr[1:0])
          2'd1: return 64'hC000_0000_FFFF_FFFF;
          2'd2: return 64'hFFFF_FFFF;
          default: return 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
      end
      return 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function bit address_known(bit [15:0] addr);
      if (addr <= REG_LATENCY_MAX)
        return 1;
      if (addr >= REG_FILTER && addr < REG_FILTER + n_filter)
        return 1;
      if (addr >= REG_SESSION && addr < REG_SESSION + 4 * SESSIONS)
        return 1;
      if (addr >= REG_COUNTER && addr < REG_COUNTER + COUNTERS)
        return 1;
      return 0;
    endfunction

    function void write_register(bit [15:0] addr, bit [63:0] data);
      bit [63:0] value;
      value = data & register_mask(addr);
      if (addr == REG_CONTROL)
        control = value;
      else if (addr == REG_GAP_TIMEOUT)
        gap_timeout = value;
      else if (addr == REG_NAME_LO)
        name[79:16] = value;
      else if (addr == REG_NAME_HI)
        name[15:0] = value[63:48];
      else if (addr >= REG_FILTER && addr < REG_FILTER + n_filter)
        filter[addr - REG_FILTER] = value;
      else if (addr >= REG_SESSION && addr < REG_SESSION + 4 * SESSIONS) begin
        int s = (addr - REG_SESSION) / 4;
        case (addr[1:0])
          2'd0: session[s].ip_word = value;
          2'd1: session[s].port_word = value;
          2'd2: session[s].restart(value[31:0]);
          default: ;
        endcase
      end
      else if (addr >= REG_COUNTER && addr < REG_COUNTER + COUNTERS) begin
        lo[addr - REG_COUNTER] = 0;
        hi[addr - REG_COUNTER] = 0;
        if (addr - REG_COUNTER >= CNT_MSG_ACCEPTED && addr - REG_COUNTER <= CNT_MSG_BEYOND)
          decided_valid = 0;
      end
    endfunction

    // value a read must return when it does not depend on traffic timing
    function bit predict_register(bit [15:0] addr, output bit [63:0] value);
      value = 0;
      if (addr == REG_ID) begin
        value = 64'h4D52_4700_0000_0000 | 64'(n_filter);
        return 1;
      end
      if (addr == REG_CONTROL) begin
        value = control;
        return 1;
      end
      if (addr == REG_GAP_TIMEOUT) begin
        value = gap_timeout;
        return 1;
      end
      if (addr == REG_NAME_LO) begin
        value = name[79:16];
        return 1;
      end
      if (addr == REG_NAME_HI) begin
        value = {name[15:0], 48'h0};
        return 1;
      end
      if (addr >= REG_FILTER && addr < REG_FILTER + n_filter) begin
        value = filter[addr - REG_FILTER];
        return 1;
      end
      if (addr >= REG_SESSION && addr < REG_SESSION + 4 * SESSIONS) begin
        mrg_session ss = session[(addr - REG_SESSION) / 4];
        case (addr[1:0])
          2'd0: value = ss.ip_word;
          2'd1: value = ss.port_word;
          2'd2: value = {32'h0, ss.expected};
          default: value = {ss.parse_pos, 29'h0, 2'(ss.held_start.size()), ss.error};
        endcase
        return 1;
      end
      if (addr >= REG_COUNTER && addr < REG_COUNTER + COUNTERS && lo[addr - REG_COUNTER] == hi[addr - REG_COUNTER] &&
          (addr - REG_COUNTER < CNT_MSG_ACCEPTED || addr - REG_COUNTER > CNT_MSG_BEYOND)) begin
        value = 64'(lo[addr - REG_COUNTER]);
        return 1;
      end
      if (!address_known(addr))
        return 1;
      return 0;
    endfunction

    function bit name_matches(octets_t payload);
      for (int i = 0; i < 10; i++)
        if (payload[i] != name[79 - 8 * i -: 8])
          return 0;
      return 1;
    endfunction

    function void parse_datagram(mrg_frame_result r, octets_t payload);
      longint unsigned first;
      int count;
      int pos;
      r.datagram = DG_MALFORMED;
      if (payload.size() < 20)
        return;
      if (!name_matches(payload)) begin
        r.datagram = DG_NAME;
        return;
      end
      first = get_be(payload, 10, 8);
      count = int'(get_be(payload, 18, 2));
      if (count == 0 || count == 16'hFFFF) begin
        r.datagram = DG_EMPTY;
        return;
      end
      pos = 20;
      for (int i = 0; i < count; i++) begin
        int length;
        mrg_message m;
        if (pos + 2 > payload.size())
          return;
        length = int'(get_be(payload, pos, 2));
        if (length == 0 || length > 64)
          return;
        if (pos + 2 + length > payload.size())
          return;
        m = new(first + longint'(i), payload[pos + 2:pos + 1 + length]);
        r.messages.push_back(m);
        pos += 2 + length;
      end
      r.datagram = DG_GOOD;
    endfunction

    // header decode and table lookup, as the front end does it
    function mrg_frame_result decode(int line, octets_t bytes, bit line_error, bit ignore_check);
      mrg_frame_result r;
      int size;
      int l3;
      int l4;
      int total;
      bit [15:0] ethertype;
      bit [31:0] src_ip;
      bit [31:0] dst_ip;
      bit [7:0] protocol;
      r = new();
      r.line = line;
      size = bytes.size();
      if (!ignore_check) begin
        if (line_error || size < 64 || size > 1522) begin
          r.kind = FRAME_ERROR;
          return r;
        end
        if (!fcs_ok(bytes)) begin
          r.kind = FRAME_BAD_FCS;
          return r;
        end
      end
      r.kind = FRAME_OTHER;
      if (size < 18)
        return r;
      ethertype = 16'(get_be(bytes, 12, 2));
      l3 = 14;
      if (ethertype == 16'h8100) begin
        ethertype = 16'(get_be(bytes, 16, 2));
        l3 = 18;
      end
      if (ethertype != 16'h0800 || l3 + 20 > size - 4)
        return r;
      if (bytes[l3] != 8'h45)
        return r;
      if (ip_checksum(bytes, l3, 20) != 16'h0)
        return r;
      total = int'(get_be(bytes, l3 + 2, 2));
      if (total < 20 || l3 + total > size - 4)
        return r;
      if (bytes[l3 + 6][5] || {bytes[l3 + 6][4:0], bytes[l3 + 7]} != 13'h0)
        return r;
      protocol = bytes[l3 + 9];
      src_ip = 32'(get_be(bytes, l3 + 12, 4));
      dst_ip = 32'(get_be(bytes, l3 + 16, 4));
      l4 = l3 + 20;
      if (protocol == 8'd17) begin
        int udp_length;
        bit [15:0] dst_port;
        if (total < 28)
          return r;
        dst_port = 16'(get_be(bytes, l4 + 2, 2));
        udp_length = int'(get_be(bytes, l4 + 4, 2));
        if (udp_length <= 8 || udp_length > total - 20)
          return r;
        for (int i = 0; i < n_filter; i++) begin
          bit [63:0] f = filter[i];
          if (f[63] && f[62] == line[0] && f[47:32] == dst_port && f[31:0] == dst_ip) begin
            r.filter_index = i;
            break;
          end
        end
        if (r.filter_index < 0)
          return r;
        r.kind = FRAME_UDP;
        if (udp_length > 8)
          r.payload = bytes[l4 + 8:l4 + udp_length - 1];
        parse_datagram(r, r.payload);
      end
      else if (protocol == 8'd6) begin
        int offset;
        bit [7:0] flags;
        bit [15:0] src_port;
        bit [15:0] dst_port;
        if (total < 40)
          return r;
        offset = int'(bytes[l4 + 12][7:4]);
        flags = bytes[l4 + 13];
        if (offset < 5 || 20 + 4 * offset >= total)
          return r;
        if (flags[1] || flags[2])
          return r;
        src_port = 16'(get_be(bytes, l4, 2));
        dst_port = 16'(get_be(bytes, l4 + 2, 2));
        for (int s = 0; s < SESSIONS; s++) begin
          mrg_session ss = session[s];
          if (ss.port_word[63] && ss.port_word[62] == line[0] && ss.ip_word[63:32] == src_ip &&
              ss.ip_word[31:0] == dst_ip && ss.port_word[31:16] == src_port && ss.port_word[15:0] == dst_port) begin
            r.session = s;
            break;
          end
        end
        if (r.session < 0)
          return r;
        r.kind = FRAME_TCP;
        r.tcp_seq = 32'(get_be(bytes, l4 + 4, 4));
        if (total > 20 + 4 * offset)
          r.payload = bytes[l4 + 4 * offset:l3 + total - 1];
      end
      return r;
    endfunction

    // counters and replay state for a frame taken through its frame check
    function void take_frame(mrg_frame_result r, octets_t bytes, bit sure);
      int base;
      int n_lo;
      mrg_frame_result content;
      base = (r.line != 0) ? CNT_RX_B_FRAMES : CNT_RX_A_FRAMES;
      n_lo = sure ? 1 : 0;
      count_range(base, n_lo, 1);
      case (r.kind)
        FRAME_BAD_FCS: count_range(base + 1, n_lo, 1);
        FRAME_ERROR: count_range(base + 2, n_lo, 1);
        FRAME_OTHER: count_range(base + 3, n_lo, 1);
        default: ;
      endcase

      // a bad frame reaches the reparser before its result, so its datagram may count
      if (r.kind == FRAME_BAD_FCS || r.kind == FRAME_ERROR) begin
        content = decode(r.line, bytes, 0, 1);
        if (content.kind == FRAME_UDP) begin
          count_range(CNT_MCAST_DATAGRAMS, 0, 1);
          count_range(CNT_MCAST_MALFORMED, 0, 1);
          decided_hi += content.messages.size();
        end
        if (content.kind == FRAME_TCP)
          count_range(CNT_REPLAY_SEGMENTS, 0, 1);
        return;
      end

      if (r.kind == FRAME_UDP) begin
        count_range(CNT_MCAST_DATAGRAMS, r.datagram == DG_GOOD ? n_lo : 0, 1);
        if (r.datagram == DG_MALFORMED || r.datagram == DG_NAME)
          count_range(CNT_MCAST_MALFORMED, n_lo, 1);
        decided_lo += sure ? r.messages.size() : 0;
        decided_hi += r.messages.size();
      end

      if (r.kind == FRAME_TCP) begin
        count_range(CNT_REPLAY_SEGMENTS, (r.payload.size() > 0) ? n_lo : 0, 1);
        if (r.payload.size() > 0 && sure)
          take_segment(r.session, r.tcp_seq, r.payload);
      end
    endfunction

    // a frame that can lose a column to a full receive FIFO, and then fails as an error with its
    // datagram cut short
    function void may_overflow(int line);
      count_range(((line != 0) ? CNT_RX_B_FRAMES : CNT_RX_A_FRAMES) + 2, 0, 1);
      count_range(CNT_MCAST_MALFORMED, 0, 1);
    endfunction

    // window classes against head at the decision (release 1.2)

    function int window_class(longint unsigned seq, longint unsigned head);
      if (seq < head)
        return CNT_MSG_LATE;
      if (seq - head >= 64'd256)
        return CNT_MSG_BEYOND;
      return CNT_MSG_ACCEPTED;
    endfunction

    // A message for a slot that is free while the message lies in the window, decided while head is somewhere
    // from head_low to head_high. Head only moves forward, so the class goes from beyond to accepted to late,
    // and each class that a head of the range gives may count.
    function void decide(longint unsigned seq, longint unsigned head_low, longint unsigned head_high);
      int low = window_class(seq, head_low);
      int high = window_class(seq, head_high);
      if (low == high) begin
        count(low);
        return;
      end
      count_range(low, 0, 1);
      count_range(high, 0, 1);
      if (low == CNT_MSG_BEYOND && high == CNT_MSG_LATE)
        count_range(CNT_MSG_ACCEPTED, 0, 1);
    endfunction

    // Replay messages first to first + count - 1 wait behind both lanes while one lane's last message fills the
    // free slot at head and is written full, and the slot after head is full. Head's slot is drained in the cycle
    // after that decision and the next slot in the cycle after that, and replay is granted only after the lane's
    // end-of-frame token. The first replay message is therefore decided against head + 1 or more and every later
    // one against head + 2 or more, and head cannot pass a replay message's slot before that message is written.
    function void far_end_replay(longint unsigned head, longint unsigned first, int count);
      for (int i = 0; i < count; i++)
        decide(first + longint'(i), head + ((i == 0) ? 64'd1 : 64'd2), first + longint'(i));
    endfunction

    // window rules for copies that meet a slot pending for the other line

    function bit second_copy_fits(int pending_length, int length);
      return pending_length <= 32 && length <= 31;
    endfunction

    // the event covers lowest to highest, including sequences that were not lost
    function void cancel_loss(longint unsigned lowest, longint unsigned highest);
      mrg_event e = new(EVT_CANCEL_LOSS, 32'(highest - lowest + 1), 32'hFFFF_FFFF, lowest);
      events.push_back(e);
      count(CNT_CANCEL_LOSS);
    endfunction

    function void allow_outcome(int promoted, bit loss = 0, longint unsigned lowest = 0, longint unsigned highest = 0);
      mrg_outcome o = new(promoted, loss, lowest, loss ? highest - lowest + 1 : 0);
      foreach (outcomes[i])
        if (outcomes[i].same(o))
          return;
      outcomes.push_back(o);
    endfunction

    // Copies of one frame of line L that each meet a slot pending for the other line's frame, whose pass
    // flag stays low meanwhile. A copy decided while L's own pass flag is high replaces the pending copy.
    // Any other copy is kept in the upper half or the spare, or else dropped and recorded by the pending
    // line. When L's frame runs on well past its messages, the flag is low for all of them. When its
    // last message ends the frame, that message sees the flag high, and the bench does not know which
    // earlier ones are decided after the flag rose, only that it stays high from then on. Every such
    // split of the copies is allowed, and each gives one outcome.
    function void meet_pending(longint unsigned first, int pending_lengths[$], bit pending_bad, int lengths[$], bit bad,
                               bit ends_frame, bit spare_free);
      int n = lengths.size();
      int split_low = (bad || !ends_frame) ? n : 0;
      int split_high = (bad || !ends_frame) ? n : n - 1;
      outcomes.delete();
      for (int split = split_low; split <= split_high; split++) begin
        int promoted = 0;
        bit dropped = 0;
        longint unsigned lowest;
        longint unsigned highest;
        for (int i = 0; i < split; i++) begin
          longint unsigned seq = first + longint'(i);
          if (second_copy_fits(pending_lengths[i], lengths[i]) || spare_free) begin
            if (pending_bad && !bad)
              promoted++;
          end
          else begin
            if (!dropped)
              lowest = seq;
            highest = seq;
            dropped = 1;
          end
        end
        allow_outcome(promoted, dropped && pending_bad, lowest, highest);
      end
    endfunction

    // Owners first to last hold pending first copies of one frame, each with a second copy in its spare,
    // and a message 128 ahead is written to every spare. The owners keep their first copies and lose
    // the second ones, which their line records as dropped, so a cancel names first to last.
    function void evict_spares(longint unsigned first, longint unsigned last, bit owner_bad);
      outcomes.delete();
      allow_outcome(0, owner_bad, first, last);
    endfunction

    function void replay_event(bit [7:0] kind, int s, longint unsigned seq);
      mrg_event e;
      if (kind == EVT_REPLAY_DROP)
        e = new(kind, {3'(s), 29'h0}, 32'hE000_0000, seq);
      else
        e = new(kind, 32'(s), 32'hFFFF_FFFF, seq);
      events.push_back(e);
    endfunction

    function void take_segment(int s, bit [31:0] seq, octets_t data);
      mrg_session ss;
      int first;
      int stop;
      int limit;
      int start_rel;
      int n;
      ss = session[s];
      n = data.size();
      start_rel = int'($signed(seq - ss.expected));
      stop = start_rel + n;
      if (stop <= 0)
        return;
      first = (start_rel > 0) ? start_rel : 0;
      limit = int'(ss.parse_pos + 32'd2048 - ss.expected);

      if (stop > limit) begin
        replay_event(EVT_REPLAY_DROP, s, 64'(ss.expected + 32'((first > limit) ? first : limit)));
        count_range(CNT_REPLAY_DROPPED, 1, stop - ((first > limit) ? first : limit));
        replay_drop_seen = 1;
        stop = limit;
      end
      if (first >= stop)
        return;

      for (int i = first; i < stop; i++) begin
        bit [31:0] position = ss.expected + 32'(i);
        if (!ss.ring.exists(position))
          ss.ring[position] = data[i - start_rel];
      end

      if (first == 0) begin
        bit changed;
        ss.expected += 32'(stop);
        do begin
          changed = 0;
          for (int h = 0; h < ss.held_start.size(); h++) begin
            int held_first = int'($signed(ss.held_start[h] - ss.expected));
            int held_stop = int'($signed(ss.held_end[h] - ss.expected));
            if (held_first <= 0) begin
              if (held_stop > 0)
                ss.expected += 32'(held_stop);
              ss.held_start.delete(h);
              ss.held_end.delete(h);
              changed = 1;
              break;
            end
          end
        end while (changed);
      end
      else begin
        int merged_first = first;
        int merged_stop = stop;
        int keep_start[$];
        int keep_stop[$];
        for (int h = 0; h < ss.held_start.size(); h++) begin
          int held_first = int'(ss.held_start[h] - ss.expected);
          int held_stop = int'(ss.held_end[h] - ss.expected);
          if (held_first <= merged_stop && merged_first <= held_stop) begin
            if (held_first < merged_first)
              merged_first = held_first;
            if (held_stop > merged_stop)
              merged_stop = held_stop;
          end
          else begin
            keep_start.push_back(held_first);
            keep_stop.push_back(held_stop);
          end
        end
        if (keep_start.size() >= 2) begin
          replay_event(EVT_REPLAY_DROP, s, 64'(ss.expected + 32'(first)));
          count_range(CNT_REPLAY_DROPPED, 1, stop - first);
          replay_drop_seen = 1;
          for (int i = first; i < stop; i++) begin
            bit [31:0] position = ss.expected + 32'(i);
            bit covered = 0;
            for (int h = 0; h < ss.held_start.size(); h++)
              if (int'(ss.held_start[h] - ss.expected) <= i && i < int'(ss.held_end[h] - ss.expected))
                covered = 1;
            if (!covered)
              ss.ring.delete(position);
          end
          return;
        end
        ss.held_start.delete();
        ss.held_end.delete();
        foreach (keep_start[h]) begin
          ss.held_start.push_back(ss.expected + 32'(keep_start[h]));
          ss.held_end.push_back(ss.expected + 32'(keep_stop[h]));
        end
        ss.held_start.push_back(ss.expected + 32'(merged_first));
        ss.held_end.push_back(ss.expected + 32'(merged_stop));
      end
      replay_parse(s);
    endfunction

    function bit [7:0] ring_byte(mrg_session ss, bit [31:0] position);
      if (!ss.ring.exists(position)) begin
        bench_fail($sformatf("model: replay byte %0d read before it was received", position));
        return 0;
      end
      return ss.ring[position];
    endfunction

    function void replay_parse(int s);
      mrg_session ss;
      ss = session[s];
      while (!ss.error) begin
        int available = int'(ss.expected - ss.parse_pos);
        if (!ss.in_datagram) begin
          octets_t header;
          int count;
          if (available < 20)
            return;
          for (int i = 0; i < 20; i++)
            header.push_back(ring_byte(ss, ss.parse_pos + 32'(i)));
          if (!name_matches(header)) begin
            ss.error = 1;
            replay_event(EVT_REPLAY_ERROR, s, 64'(ss.parse_pos));
            return;
          end
          count = int'(get_be(header, 18, 2));
          ss.parse_pos += 20;
          if (count != 0 && count != 16'hFFFF) begin
            ss.in_datagram = 1;
            ss.msg_seq = get_be(header, 10, 8);
            ss.msgs_left = count;
          end
        end
        else begin
          int length;
          octets_t data;
          mrg_message m;
          if (available < 2)
            return;
          length = {ring_byte(ss, ss.parse_pos), ring_byte(ss, ss.parse_pos + 1)};
          if (length == 0 || length > 64) begin
            ss.error = 1;
            replay_event(EVT_REPLAY_ERROR, s, 64'(ss.parse_pos));
            return;
          end
          if (available < 2 + length)
            return;
          for (int i = 0; i < length; i++)
            data.push_back(ring_byte(ss, ss.parse_pos + 32'(2 + i)));
          m = new(ss.msg_seq, data);
          replay_out.push_back(m);
          count(CNT_REPLAY_MESSAGES);
          decided_lo++;
          decided_hi++;
          ss.parse_pos += 32'(2 + length);
          ss.msg_seq++;
          ss.msgs_left--;
          if (ss.msgs_left == 0)
            ss.in_datagram = 0;
        end
      end
    endfunction
  endclass

  class mrg_scoreboard;
    octets_t truth[longint unsigned];
    bit delivered[longint unsigned];
    longint unsigned gap_first[$];
    longint unsigned gap_count[$];
    bit gap_event_seen[$];
    bit have_next;
    longint unsigned next_seq;
    longint unsigned first_seen;
    bit any_seen;
    int messages;
    int gaps;
    int words;
    mrg_event unmatched_gap_events[$];

    function new();
      have_next = 0;
      next_seq = 0;
      any_seen = 0;
      messages = 0;
      gaps = 0;
      words = 0;
    endfunction

    function void set_truth(longint unsigned seq, octets_t data);
      if (truth.exists(seq) && truth[seq] != data)
        bench_fail($sformatf("bench: sequence %0d given two contents", seq));
      truth[seq] = data;
    endfunction

    function void set_head(longint unsigned seq);
      have_next = 1;
      next_seq = seq;
    endfunction

    function void lose_order();
      have_next = 0;
    endfunction

    function void message(longint unsigned seq, octets_t data);
      messages++;
      if (!truth.exists(seq)) begin
        bench_fail($sformatf("output: message %0d was never offered", seq));
        return;
      end
      if (truth[seq] != data)
        bench_fail($sformatf("output: message %0d bytes %s, expected %s", seq, hex_bytes(data), hex_bytes(truth[seq])));
      if (delivered.exists(seq))
        bench_fail($sformatf("output: message %0d delivered twice", seq));
      if (have_next && seq != next_seq)
        bench_fail($sformatf("output: message %0d where %0d was next", seq, next_seq));
      delivered[seq] = 1;
      if (!any_seen)
        first_seen = seq;
      any_seen = 1;
      have_next = 1;
      next_seq = seq + 1;
    endfunction

    // a gap event's info is the record's count, saturated at 0xFFFF_FFFF
    function bit [31:0] gap_info(longint unsigned count);
      return (count > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(count);
    endfunction

    function void gap(longint unsigned first, longint unsigned count);
      gaps++;
      if (count == 0)
        bench_fail($sformatf("output: gap record at %0d with count 0", first));
      if (have_next && first != next_seq)
        bench_fail($sformatf("output: gap record at %0d where %0d was next", first, next_seq));
      gap_first.push_back(first);
      gap_count.push_back(count);
      gap_event_seen.push_back(0);
      for (int i = 0; i < unmatched_gap_events.size(); i++)
        if (unmatched_gap_events[i].seq == first && unmatched_gap_events[i].info == gap_info(count)) begin
          gap_event_seen[gap_event_seen.size() - 1] = 1;
          unmatched_gap_events.delete(i);
          break;
        end
      have_next = 1;
      next_seq = first + count;
    endfunction

    function void gap_event(mrg_event e);
      for (int i = 0; i < gap_first.size(); i++)
        if (!gap_event_seen[i] && gap_first[i] == e.seq && gap_info(gap_count[i]) == e.info) begin
          gap_event_seen[i] = 1;
          return;
        end
      unmatched_gap_events.push_back(e);
    endfunction

    function bit in_gap(longint unsigned seq);
      foreach (gap_first[i])
        if (seq >= gap_first[i] && seq - gap_first[i] < gap_count[i])
          return 1;
      return 0;
    endfunction

    // every sequence in [first, last] must have been delivered as a message
    function void require(longint unsigned first, longint unsigned last);
      for (longint unsigned s = first; s <= last; s++)
        if (!delivered.exists(s)) begin
          bench_fail($sformatf("output: message %0d not delivered%s", s, in_gap(s) ? " (reported in a gap record)" : ""));
          return;
        end
    endfunction

    function int gap_events_missing();
      int missing = 0;
      foreach (gap_event_seen[i])
        if (!gap_event_seen[i])
          missing++;
      return missing;
    endfunction
  endclass

endpackage
