`timescale 1ns / 1ps

package mrg_bench_pkg;

  import mrg_model_pkg::*;

  typedef struct packed {
    bit [35:0] column;
    bit start;
    bit stop;
    bit [1:0] end_byte;
    bit [31:0] frame;
  } lane_word_t;

  typedef lane_word_t lane_words_t[$];

  localparam bit [35:0] IDLE_COLUMN = {4'hF, 32'h0707_0707};

  class mrg_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function octets_t fill(int count);
      octets_t data;
      for (int i = 0; i < count; i++)
        data.push_back(8'(next()));
      return data;
    endfunction
  endclass

  function automatic void put_be(ref octets_t data, input bit [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(value[8 * i +: 8]);
  endfunction

  class mrg_frame_spec;
    bit [47:0] dst_mac;
    bit [47:0] src_mac;
    int vlan_tags;
    bit [15:0] ethertype;
    bit [7:0] version_ihl;
    bit [7:0] protocol;
    bit [31:0] src_ip;
    bit [31:0] dst_ip;
    bit [15:0] ip_id;
    bit more_fragments;
    bit [12:0] fragment_offset;
    bit bad_ip_checksum;
    int total_length_extra;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    bit [31:0] tcp_seq;
    bit [3:0] data_offset;
    bit [7:0] tcp_flags;
    octets_t payload;
    int pad_to;
    bit bad_fcs;
    int truncate_to;

    function new();
      dst_mac = 48'h0100_5E0A_0001;
      src_mac = 48'h0200_0000_0001;
      vlan_tags = 0;
      ethertype = 16'h0800;
      version_ihl = 8'h45;
      protocol = 8'd17;
      src_ip = 32'h0A00_0001;
      dst_ip = 32'hEF0A_0001;
      ip_id = 0;
      more_fragments = 0;
      fragment_offset = 0;
      bad_ip_checksum = 0;
      total_length_extra = 0;
      src_port = 16'd20000;
      dst_port = 16'd30001;
      tcp_seq = 0;
      data_offset = 5;
      tcp_flags = 8'h18;
      pad_to = 64;
      bad_fcs = 0;
      truncate_to = 0;
    endfunction

    // frame from the destination MAC through the FCS
    function octets_t build();
      octets_t frame;
      octets_t ip;
      int l3;
      int header_words;
      int l4_length;
      bit [15:0] checksum;
      bit [31:0] fcs;

      put_be(frame, dst_mac, 6);
      put_be(frame, src_mac, 6);
      for (int v = 0; v < vlan_tags; v++) begin
        put_be(frame, 16'h8100, 2);
        put_be(frame, 16'h0064 + 16'(v), 2);
      end
      put_be(frame, ethertype, 2);
      l3 = frame.size();

      if (ethertype == 16'h0800 && version_ihl[7:4] == 4) begin
        header_words = version_ihl[3:0];
        if (protocol == 8'd6)
          l4_length = 4 * data_offset;
        else if (protocol == 8'd17)
          l4_length = 8;
        else
          l4_length = 0;
        put_be(frame, version_ihl, 1);
        put_be(frame, 8'h00, 1);
        put_be(frame, 16'(4 * header_words + l4_length + payload.size() + total_length_extra), 2);
        put_be(frame, ip_id, 2);
        put_be(frame, {1'b0, 1'b1, more_fragments, fragment_offset}, 2);
        put_be(frame, 8'd64, 1);
        put_be(frame, protocol, 1);
        put_be(frame, 16'h0, 2);
        put_be(frame, src_ip, 4);
        put_be(frame, dst_ip, 4);
        for (int i = 5; i < header_words; i++)
          put_be(frame, 32'h0101_0101, 4);
        checksum = ip_checksum(frame, l3, 4 * header_words);
        if (bad_ip_checksum)
          checksum ^= 16'h0101;
        frame[l3 + 10] = checksum[15:8];
        frame[l3 + 11] = checksum[7:0];
        if (protocol == 8'd17) begin
          put_be(frame, src_port, 2);
          put_be(frame, dst_port, 2);
          put_be(frame, 16'(8 + payload.size()), 2);
          put_be(frame, 16'h0, 2);
        end
        else if (protocol == 8'd6) begin
          put_be(frame, src_port, 2);
          put_be(frame, dst_port, 2);
          put_be(frame, tcp_seq, 4);
          put_be(frame, 32'h0000_1000, 4);
          put_be(frame, {data_offset, 4'h0}, 1);
          put_be(frame, tcp_flags, 1);
          put_be(frame, 16'hFFFF, 2);
          put_be(frame, 16'h0, 2);
          put_be(frame, 16'h0, 2);
          for (int i = 5; i < data_offset; i++)
            put_be(frame, 32'h0101_0101, 4);
        end
      end
      else if (ethertype == 16'h0800) begin
        put_be(frame, version_ihl, 1);
        for (int i = 1; i < 20; i++)
          put_be(frame, 8'h00, 1);
      end
      foreach (payload[i])
        frame.push_back(payload[i]);

      while (frame.size() < pad_to - 4)
        frame.push_back(8'h00);
      if (truncate_to > 0)
        while (frame.size() > truncate_to - 4)
          void'(frame.pop_back());
      fcs = crc32(frame);
      if (bad_fcs)
        fcs ^= 32'h0000_0100;
      put_be(frame, {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}, 4);
      return frame;
    endfunction
  endclass

  function automatic octets_t datagram(bit [79:0] name, longint unsigned first, int count, octets_t body);
    octets_t data;
    put_be(data, name[79:16], 8);
    put_be(data, {48'h0, name[15:0]}, 2);
    put_be(data, first, 8);
    put_be(data, 16'(count), 2);
    foreach (body[i])
      data.push_back(body[i]);
    return data;
  endfunction

  function automatic octets_t message_unit(octets_t message);
    octets_t data;
    put_be(data, 16'(message.size()), 2);
    foreach (message[i])
      data.push_back(message[i]);
    return data;
  endfunction

  // preamble, Start, frame, Terminate and the inter-frame gap as 36-bit columns
  function automatic lane_words_t encode_frame(octets_t frame, bit [31:0] id, int error_pos, bit no_terminate);
    lane_words_t words;
    bit [7:0] value[$];
    bit control[$];
    int last_index;
    int gap;

    value.push_back(8'hFB);
    control.push_back(1);
    for (int i = 0; i < 6; i++) begin
      value.push_back(8'h55);
      control.push_back(0);
    end
    value.push_back(8'hD5);
    control.push_back(0);
    foreach (frame[i]) begin
      if (i == error_pos) begin
        value.push_back(8'hFE);
        control.push_back(1);
      end
      else begin
        value.push_back(frame[i]);
        control.push_back(0);
      end
    end
    last_index = value.size() - 1;

    if (no_terminate) begin
      while (value.size() % 4 != 0) begin
        value.push_back(8'h00);
        control.push_back(0);
      end
    end
    else begin
      value.push_back(8'hFD);
      control.push_back(1);
      gap = 1;
      while (gap < 12 || value.size() % 4 != 0) begin
        value.push_back(8'h07);
        control.push_back(1);
        gap++;
      end
    end

    for (int c = 0; c < value.size() / 4; c++) begin
      lane_word_t w;
      w.column = {control[4 * c + 3], control[4 * c + 2], control[4 * c + 1], control[4 * c],
                  value[4 * c + 3], value[4 * c + 2], value[4 * c + 1], value[4 * c]};
      w.start = (c == 0);
      w.stop = (c == last_index / 4);
      w.end_byte = 2'(last_index % 4);
      w.frame = id;
      words.push_back(w);
    end
    return words;
  endfunction

  class mrg_packet;
    int id;
    int line;
    octets_t bytes;
    int error_pos;
    bit no_terminate;
    bit aborted;
    bit cut;
    bit uncertain;
    bit started;
    bit ended;
    realtime start_time;
    realtime end_time;
    longint start_cycle;
    longint end_cycle;
    mrg_frame_result result;
    mrg_frame_result content;

    function new(int line, octets_t bytes);
      this.line = line;
      this.bytes = bytes;
      error_pos = -1;
      no_terminate = 0;
      aborted = 0;
      cut = 0;
      uncertain = 0;
      started = 0;
      ended = 0;
    endfunction

    function bit carries(longint unsigned seq);
      if (content == null)
        return 0;
      foreach (content.messages[i])
        if (content.messages[i].seq == seq)
          return 1;
      return 0;
    endfunction

    function bit good();
      return result != null && (result.kind == FRAME_UDP || result.kind == FRAME_TCP) && !aborted && !cut;
    endfunction
  endclass

endpackage
