// verilator lint_off UNUSEDPARAM
module hdr_decode #(
  parameter bit LINE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frm_valid,
  input  logic [31:0] frm_data,
  input  logic [3:0]  frm_keep,
  input  logic        frm_sop,
  input  logic        frm_eop,
  input  logic        frm_good,
  output logic        frm_ready,
  output logic        flt_req,
  output logic [31:0] flt_group,
  output logic [15:0] flt_port,
  input  logic        flt_hit,
  output logic        ses_req,
  output logic [31:0] ses_server_ip,
  output logic [31:0] ses_client_ip,
  output logic [15:0] ses_server_port,
  output logic [15:0] ses_client_port,
  input  logic        ses_hit,
  input  logic [2:0]  ses_id,
  output logic        mc_valid,
  output logic [31:0] mc_data,
  output logic [3:0]  mc_keep,
  output logic        mc_sop,
  output logic        mc_eop,
  output logic        mc_good,
  input  logic        mc_ready,
  output logic        tc_valid,
  output logic [31:0] tc_data,
  output logic [3:0]  tc_keep,
  output logic        tc_sop,
  output logic        tc_eop,
  output logic        tc_good,
  output logic [2:0]  tc_session,
  output logic [31:0] tc_seq,
  input  logic        tc_ready,
  output logic        stat_other
);
  // verilator lint_on UNUSEDPARAM

  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [7:0] PROTO_UDP = 8'd17;

  function automatic logic [3:0] keep_of(input logic [2:0] count);
    case (count)
      3'd0: return 4'b0000;
      3'd1: return 4'b0001;
      3'd2: return 4'b0011;
      3'd3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [2:0] count_of(input logic [3:0] keep);
    case (keep)
      4'b0001: return 3'd1;
      4'b0011: return 3'd2;
      4'b0111: return 3'd3;
      4'b1111: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  logic        take;
  logic [8:0]  word_count;
  logic [8:0]  index;
  logic [8:0]  header_index;
  logic        vlan;
  logic        vlan_tag;
  logic        at_3;
  logic        at_4;
  logic        at_5;
  logic        at_6;
  logic        at_7;
  logic        at_8;
  logic        at_9;
  logic        at_10;
  logic        at_11;

  logic        eth_ok;
  logic        ihl_ok;
  logic        frag_ok;
  logic        candidate;
  logic        is_tcp;
  logic [15:0] total_length;
  logic [16:0] ip_end;
  logic [19:0] checksum_sum;
  logic        checksum_ok;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [31:0] tcp_seq;
  logic [3:0]  data_offset;
  logic [15:0] udp_length;
  logic [6:0]  tcp_header_bytes;
  logic        udp_done;
  logic        udp_ok;
  logic        tcp_done;
  logic        tcp_ok;

  logic        req_issue;
  logic        req_sent;
  logic        req_wait;
  logic        req_return;
  logic        hit_seen;
  logic        hit_value;
  logic [2:0]  hit_session;
  logic        hit_now;
  logic [2:0]  session_now;
  logic        hdr_complete;
  logic        hdr_ok;
  logic        decided;
  logic        forward_reg;
  logic        decide_now;
  logic        known;
  logic        forward;
  logic        dropping;

  logic [15:0] remaining;
  logic [15:0] remaining_after;
  logic [2:0]  form_count;
  logic [15:0] high_half;
  logic [1:0]  high_keep;
  logic        payload_on;
  logic        payload_start;
  logic        form_word;
  logic        form_tail;
  logic        flush_pending;
  logic [11:0] frame_length;

  logic        held_valid;
  logic [31:0] held_data;
  logic [3:0]  held_keep;
  logic        held_can_leave;

  logic        end_pending;
  logic        end_good;
  logic        end_fit;
  logic        end_busy;
  logic        end_done;
  logic        end_move;
  logic        mid_move;
  logic        sop_sent;

  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic        out_sop;
  logic        out_eop;
  logic        out_good;
  logic        out_tcp;
  logic        out_free;

  // word position, one vlan tag shifts every later field by one word
  assign take = frm_valid && frm_ready;
  assign index = frm_sop ? 9'd0 : word_count;
  assign header_index = index - {8'd0, vlan};
  assign vlan_tag = index == 9'd3 && frm_data[15:0] == 16'h0081;

  assign at_3 = (index == 9'd3 && !vlan_tag) || (index == 9'd4 && vlan);
  assign at_4 = header_index == 9'd4;
  assign at_5 = header_index == 9'd5;
  assign at_6 = header_index == 9'd6;
  assign at_7 = header_index == 9'd7;
  assign at_8 = header_index == 9'd8;
  assign at_9 = header_index == 9'd9;
  assign at_10 = header_index == 9'd10;
  assign at_11 = header_index == 9'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 9'd0;
    end else if (take) begin
      word_count <= index + 9'd1;
    end
  end

  // ethernet and ipv4 fields
  always_ff @(posedge clk) begin
    if (take && index == 9'd3) begin
      vlan <= vlan_tag;
    end
    if (take && at_3) begin
      eth_ok <= frm_data[15:0] == 16'h0008;
      ihl_ok <= frm_data[23:16] == 8'h45;
      checksum_sum <= {4'd0, frm_data[31:16]};
    end
    if (take && at_4) begin
      total_length <= {frm_data[7:0], frm_data[15:8]};
    end
    if (take && at_5) begin
      frag_ok <= !frm_data[5] && frm_data[4:0] == 5'd0 && frm_data[15:8] == 8'd0;
      is_tcp <= frm_data[31:24] == PROTO_TCP;
      ip_end <= {1'b0, total_length} + (vlan ? 17'd18 : 17'd14);
    end
    if (take && (at_4 || at_5 || at_6 || at_7)) begin
      checksum_sum <= checksum_sum + {4'd0, frm_data[15:0]} + {4'd0, frm_data[31:16]};
    end
    if (take && at_8) begin
      checksum_sum <= checksum_sum + {4'd0, frm_data[15:0]};
    end
    if (take && at_6) begin
      src_ip[31:16] <= {frm_data[23:16], frm_data[31:24]};
    end
    if (take && at_7) begin
      src_ip[15:0] <= {frm_data[7:0], frm_data[15:8]};
      dst_ip[31:16] <= {frm_data[23:16], frm_data[31:24]};
    end
    if (take && at_8) begin
      dst_ip[15:0] <= {frm_data[7:0], frm_data[15:8]};
      src_port <= {frm_data[23:16], frm_data[31:24]};
    end
    if (take && at_9) begin
      dst_port <= {frm_data[7:0], frm_data[15:8]};
      tcp_seq[31:16] <= {frm_data[23:16], frm_data[31:24]};
    end
    if (take && at_10) begin
      tcp_seq[15:0] <= {frm_data[7:0], frm_data[15:8]};
    end
    if (take && at_11) begin
      data_offset <= frm_data[23:20];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      candidate <= 1'b0;
    end else if (take && at_5) begin
      candidate <= eth_ok && ihl_ok && (frm_data[31:24] == PROTO_TCP || frm_data[31:24] == PROTO_UDP);
    end
  end

  // udp and tcp checks, done as the length and data offset words are taken
  assign udp_length = {frm_data[23:16], frm_data[31:24]};
  assign tcp_header_bytes = {1'b0, frm_data[23:20], 2'b00} + 7'd20;

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      udp_done <= 1'b0;
      tcp_done <= 1'b0;
    end else begin
      if (take && at_9 && candidate && !is_tcp) begin
        udp_done <= 1'b1;
      end
      if (take && at_11 && candidate && is_tcp) begin
        tcp_done <= 1'b1;
      end
    end
  end

  // no fold is needed, because the folded sum is 0xffff only when bits 15:0 plus bits 19:16 make 0xffff
  always_ff @(posedge clk) begin
    if (take && at_9) begin
      checksum_ok <= checksum_sum[15:4] == 12'hFFF && checksum_sum[3:0] == ~checksum_sum[19:16];
      udp_ok <= udp_length > 16'd8 && {1'b0, udp_length} + 17'd20 <= {1'b0, total_length};
    end
    if (take && at_11) begin
      tcp_ok <= frm_data[23:20] >= 4'd5 && !frm_data[25] && !frm_data[26] && total_length > {9'd0, tcp_header_bytes};
    end
  end

  // table lookups
  assign req_issue = take && at_9 && candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_req <= 1'b0;
      ses_req <= 1'b0;
      req_wait <= 1'b0;
      req_return <= 1'b0;
    end else begin
      flt_req <= req_issue && !is_tcp;
      ses_req <= req_issue && is_tcp;
      req_wait <= flt_req || ses_req;
      req_return <= req_wait;
    end
  end

  assign flt_group = dst_ip;
  assign flt_port = dst_port;
  assign ses_server_ip = src_ip;
  assign ses_client_ip = dst_ip;
  assign ses_server_port = src_port;
  assign ses_client_port = dst_port;

  assign hit_now = req_return ? (is_tcp ? ses_hit : flt_hit) : hit_value;
  assign session_now = req_return ? ses_id : hit_session;

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      req_sent <= 1'b0;
      hit_seen <= 1'b0;
    end else begin
      if (req_issue) begin
        req_sent <= 1'b1;
      end
      if (req_return) begin
        hit_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_return) begin
      hit_value <= is_tcp ? ses_hit : flt_hit;
      hit_session <= ses_id;
    end
  end

  // forwarding decision, taken once the hit and the last header check are both in
  assign hdr_complete = is_tcp ? tcp_done : udp_done;
  assign hdr_ok = candidate && hdr_complete && frag_ok && checksum_ok && (is_tcp ? tcp_ok : udp_ok);
  assign decide_now = !decided && (req_return || hit_seen) && (hdr_complete || end_pending);
  assign known = decided || decide_now;
  assign forward = decided ? forward_reg : hdr_ok && hit_now;
  assign dropping = known && !forward;

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      decided <= 1'b0;
      forward_reg <= 1'b0;
    end else if (decide_now) begin
      decided <= 1'b1;
      forward_reg <= forward;
    end
  end

  // payload realignment by two bytes
  assign payload_start = candidate && (is_tcp ? tcp_done && header_index == 9'd8 + {5'd0, data_offset} : udp_done && at_10);
  assign form_count = remaining > 16'd4 ? 3'd4 : remaining[2:0];
  assign form_word = take && payload_on && remaining != 16'd0;
  assign remaining_after = form_word ? remaining - {13'd0, form_count} : remaining;
  assign form_tail = flush_pending && (!held_valid || held_can_leave);

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      payload_on <= 1'b0;
      flush_pending <= 1'b0;
      remaining <= 16'd0;
    end else begin
      if (take && at_9 && candidate && !is_tcp) begin
        remaining <= udp_length - 16'd8;
      end else if (take && at_11 && candidate && is_tcp) begin
        remaining <= total_length - {9'd0, tcp_header_bytes};
      end else if (form_word) begin
        remaining <= remaining_after;
      end else if (form_tail) begin
        remaining <= 16'd0;
      end
      if (take && payload_start) begin
        payload_on <= 1'b1;
      end
      if (take && frm_eop && (payload_on || payload_start) && frm_keep[2] && remaining_after != 16'd0) begin
        flush_pending <= 1'b1;
      end else if (form_tail) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      high_half <= frm_data[31:16];
      high_keep <= frm_keep[3:2];
    end
  end

  // the newest payload word is held until the next one, so that a frame cut short still ends on a real word
  assign out_free = !out_valid || (out_tcp ? tc_ready : mc_ready);
  assign held_can_leave = known && (!forward || out_free);
  assign frm_ready = !end_pending && !flush_pending && (!held_valid || remaining == 16'd0 || held_can_leave);

  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      held_valid <= 1'b0;
    end else if (form_word || form_tail) begin
      held_valid <= !dropping;
    end else if (dropping) begin
      held_valid <= 1'b0;
    end
  end

  // a last word carries fcs bytes above its keep, so the last two payload words are clipped to frm_keep
  always_ff @(posedge clk) begin
    if (form_word) begin
      held_data <= {frm_data[15:0], high_half};
      held_keep <= keep_of(form_count) & {frm_keep[1:0], 2'b11};
    end else if (form_tail) begin
      held_data <= {16'd0, high_half};
      held_keep <= {2'b00, high_keep[1] && remaining != 16'd1, high_keep[0]};
    end
  end

  // end of frame
  assign frame_length = {1'b0, index, 2'b00} + {9'd0, count_of(frm_keep)};
  assign end_busy = flt_req || ses_req || req_wait || req_return || flush_pending;
  assign end_move = end_pending && !end_busy && held_valid && known && forward && out_free;
  assign mid_move = held_valid && (form_word || form_tail) && known && forward;

  always_comb begin
    end_done = 1'b0;
    if (end_pending && !end_busy) begin
      if (held_valid) begin
        end_done = known && (!forward || out_free);
      end else begin
        end_done = !end_good || !req_sent || known;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      stat_other <= 1'b0;
    end else begin
      if (take && frm_eop) begin
        end_pending <= 1'b1;
      end else if (end_done) begin
        end_pending <= 1'b0;
      end
      stat_other <= end_done && end_good && !(known && forward && end_fit);
    end
  end

  always_ff @(posedge clk) begin
    if (take && frm_eop) begin
      end_good <= frm_good;
      end_fit <= ip_end <= {5'd0, frame_length};
    end
  end

  // output register shared by both payload streams
  always_ff @(posedge clk) begin
    if (!rst_n || end_done) begin
      sop_sent <= 1'b0;
    end else if (mid_move) begin
      sop_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_keep <= 4'b0000;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_good <= 1'b0;
      out_tcp <= 1'b0;
    end else if (mid_move || end_move) begin
      out_valid <= 1'b1;
      out_keep <= held_keep;
      out_sop <= !sop_sent;
      out_eop <= end_move;
      out_good <= end_move && end_good && end_fit;
      out_tcp <= is_tcp;
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_move || end_move) begin
      out_data <= held_data;
    end
    if ((mid_move || end_move) && !sop_sent) begin
      tc_session <= session_now;
      tc_seq <= tcp_seq;
    end
  end

  assign mc_valid = out_valid && !out_tcp;
  assign mc_data = out_data;
  assign mc_keep = out_keep;
  assign mc_sop = out_sop;
  assign mc_eop = out_eop;
  assign mc_good = out_good;
  assign tc_valid = out_valid && out_tcp;
  assign tc_data = out_data;
  assign tc_keep = out_keep;
  assign tc_sop = out_sop;
  assign tc_eop = out_eop;
  assign tc_good = out_good;

endmodule
