module replay_reparser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [79:0]  session_name,
  input  logic [31:0]  expected [8],
  input  logic [7:0]   session_restart,
  output logic [31:0]  base [8],
  output logic [7:0]   parse_error,
  output logic         rd_req,
  output logic [2:0]   rd_session,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic [63:0]  rd_data,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [63:0]  wr_seq,
  output logic [6:0]   wr_len,
  output logic [511:0] wr_data,
  output logic         evt_valid,
  output logic [7:0]   evt_type,
  output logic [31:0]  evt_info,
  output logic [63:0]  evt_seq,
  output logic         stat_message
);

  localparam logic [7:0] EVT_REPLAY_ERROR = 8'he4;
  localparam int         QUEUE_DEPTH      = 3;

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    LEN_HI,
    LEN_LO,
    BODY
  } phase_t;

  // session state
  logic [31:0] parse_pos [8];
  logic [7:0]  in_datagram;
  logic [63:0] next_seq [8];
  logic [15:0] msgs_left [8];
  logic [7:0]  len_known;
  logic [6:0]  known_len [8];
  logic [7:0]  error_flag;

  assign base        = parse_pos;
  assign parse_error = error_flag;

  // committed bytes ahead of each session, registered for the selection
  logic [11:0] committed [8];
  logic [11:0] committed_q [8];
  logic [7:0]  ready;
  logic [7:0]  ready_q;
  logic [7:0]  restart_q;

  // expected never runs more than 2048 bytes ahead of base, so the low 12 bits of the difference are exact
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [11:0] ahead;
      logic [6:0]  need;
      ahead = expected[s][11:0] - parse_pos[s][11:0];
      committed[s] = ahead[11] ? 12'd2048 : ahead;
      if (!in_datagram[s]) begin
        need = 7'd20;
      end else if (len_known[s]) begin
        need = known_len[s] + 7'd2;
      end else begin
        need = 7'd2;
      end
      ready[s] = !error_flag[s] && ahead >= 12'(need);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= '0;
      restart_q <= '0;
    end else begin
      ready_q   <= ready;
      restart_q <= session_restart;
    end
    committed_q <= committed;
  end

  // stream of one session's words
  logic        running;
  logic        just_ended;
  logic [2:0]  current;
  logic [2:0]  rr_next;
  logic [7:0]  fetch_addr;
  logic [8:0]  fetch_left;
  logic        inflight;
  logic [11:0] room;
  logic [3:0]  burst;

  // words read from the ring, head in entry 0
  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;

  // parse state
  phase_t       phase;
  logic [4:0]   header_count;
  logic [2:0]   cursor;
  logic [7:0]   len_hi;
  logic [5:0]   body_pos;
  logic [6:0]   body_left;
  logic [6:0]   msg_len;
  logic [511:0] slot;
  logic [63:0]  out_seq;
  logic         out_valid;

  assign wr_valid = out_valid;
  assign wr_seq   = out_seq;
  assign wr_len   = msg_len;
  assign wr_data  = slot;

  // selection
  logic [7:0] candidates;
  logic [7:0] current_mask;
  logic       select;
  logic [2:0] chosen;

  assign current_mask = 8'd1 << current;
  assign candidates   = ready_q & ~restart_q & ~session_restart & ~(just_ended ? current_mask : 8'd0);

  always_comb begin
    select = 1'b0;
    chosen = rr_next;
    for (int i = 7; i >= 0; i--) begin
      if (candidates[3'(rr_next + 3'(i))]) begin
        select = 1'b1;
        chosen = 3'(rr_next + 3'(i));
      end
    end
    select = select & ~running;
  end

  logic [8:0] first_words;

  assign first_words = 9'((12'(parse_pos[chosen][2:0]) + committed_q[chosen] + 12'd7) >> 3);

  // ring reads, at most three words outstanding so the queue never overflows
  assign rd_req     = running && fetch_left != 9'd0 && (3'(queue_count) + 3'(inflight)) < 3'(QUEUE_DEPTH);
  assign rd_session = current;
  assign rd_addr    = fetch_addr;

  // unit start checks
  logic unit_start;
  logic starve;
  logic yield_turn;
  logic abort;
  logic quiet_end;
  logic pass_enable;
  logic check_enable;

  assign unit_start   = (phase == HEADER && header_count == 5'd0) || phase == LEN_HI;
  assign starve       = unit_start && room < ((phase == HEADER) ? 12'd20 : 12'd2);
  assign yield_turn   = unit_start && burst == 4'hf && (ready_q & ~current_mask) != 8'd0;
  assign abort        = running && session_restart[current];
  assign quiet_end    = running && !abort && (starve || yield_turn);
  assign pass_enable  = running && !abort && !quiet_end && phase != CHECK && queue_count != 2'd0 &&
                        (!out_valid || wr_ready);
  assign check_enable = running && !abort && phase == CHECK;

  // one pass over the head word, ending after at most one unit
  logic [63:0] word;
  logic [3:0]  avail;

  assign word  = queue[0];
  assign avail = 4'd8 - 4'(cursor);

  function automatic logic [7:0] word_byte(input logic [63:0] data, input logic [2:0] index);
    return data[8*index +: 8];
  endfunction

  phase_t      phase_next;
  logic [2:0]  cursor_next;
  logic        pop;
  logic        msg_done;
  logic        bad_length;
  logic        short_message;
  logic        slot_clear;
  logic [7:0]  write_mask;
  logic [5:0]  write_offset;
  logic [15:0] length;
  logic        length_seen;
  logic        body_seen;
  logic [3:0]  body_start;
  logic [6:0]  body_need;
  logic [5:0]  body_base;
  logic [3:0]  body_avail;
  logic [3:0]  body_take;
  logic [3:0]  body_end;
  logic [4:0]  header_need;
  logic [3:0]  header_take;
  logic [6:0]  unit_len;

  always_comb begin
    phase_next    = phase;
    cursor_next   = 3'd0;
    pop           = 1'b1;
    msg_done      = 1'b0;
    bad_length    = 1'b0;
    short_message = 1'b0;
    slot_clear    = 1'b0;
    write_mask    = 8'd0;
    write_offset  = 6'd0;
    length        = 16'd0;
    length_seen   = 1'b0;
    body_seen     = 1'b0;
    body_start    = 4'(cursor);
    body_need     = body_left;
    body_base     = body_pos;
    body_avail    = 4'd0;
    body_take     = 4'd0;
    body_end      = 4'd0;
    header_need   = 5'd20 - header_count;
    header_take   = 4'd0;

    case (phase)
      HEADER: begin
        if (header_need <= 5'(avail)) begin
          header_take = header_need[3:0];
          phase_next  = CHECK;
          cursor_next = 3'(4'(cursor) + header_take);
          pop         = 4'(cursor) + header_take == 4'd8;
        end else begin
          header_take = avail;
        end
        write_offset = 6'(header_count) - 6'(cursor);
        for (int k = 0; k < 8; k++) begin
          write_mask[k] = 4'(k) >= 4'(cursor) && 4'(k) < 4'(cursor) + header_take;
        end
      end

      LEN_HI: begin
        if (cursor == 3'd7) begin
          phase_next = LEN_LO;
        end else begin
          length      = {word_byte(word, cursor), word_byte(word, cursor + 3'd1)};
          length_seen = 1'b1;
          body_start  = 4'(cursor) + 4'd2;
        end
      end

      LEN_LO: begin
        length      = {len_hi, word_byte(word, cursor)};
        length_seen = 1'b1;
        body_start  = 4'(cursor) + 4'd1;
      end

      BODY: begin
        body_seen = 1'b1;
      end

      default: ;
    endcase

    // new message, taken only once it is wholly committed
    if (length_seen) begin
      bad_length    = length == 16'd0 || length > 16'd64;
      short_message = 12'(length) + 12'd2 > room;
      slot_clear    = 1'b1;
      body_seen     = 1'b1;
      body_need     = length[6:0];
      body_base     = 6'd0;
    end

    if (body_seen) begin
      body_avail   = 4'd8 - body_start;
      write_offset = body_base - 6'(body_start);
      if (body_need <= 7'(body_avail)) begin
        body_take   = body_need[3:0];
        body_end    = body_start + body_need[3:0];
        msg_done    = 1'b1;
        phase_next  = (msgs_left[current] == 16'd1) ? HEADER : LEN_HI;
        cursor_next = body_end[2:0];
        pop         = body_end == 4'd8;
      end else begin
        body_take  = body_avail;
        phase_next = BODY;
      end
      for (int k = 0; k < 8; k++) begin
        write_mask[k] = 4'(k) >= body_start && 4'(k) < body_start + body_take;
      end
    end

    unit_len = (length_seen ? length[6:0] : msg_len) + 7'd2;
  end

  // header fields, checked in the cycle after the header is complete
  logic [79:0] header_name;
  logic [63:0] header_first;
  logic [15:0] header_count_field;
  logic        name_ok;
  logic        header_only;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      header_name[79-8*i -: 8] = slot[8*i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      header_first[63-8*i -: 8] = slot[8*(10+i) +: 8];
    end
    header_count_field = {slot[8*18 +: 8], slot[8*19 +: 8]};
    name_ok            = header_name == session_name;
    header_only        = header_count_field == 16'h0000 || header_count_field == 16'hffff;
  end

  // stream events
  logic pass_ok;
  logic msg_out;
  logic header_ok;
  logic parse_fault;
  logic stream_end;

  assign pass_ok     = pass_enable && !bad_length && !short_message;
  assign msg_out     = pass_ok && msg_done;
  assign header_ok   = check_enable && name_ok;
  assign parse_fault = (pass_enable && bad_length) || (check_enable && !name_ok);
  assign stream_end  = abort || quiet_end || parse_fault || (pass_enable && short_message);

  // slot byte enables and data, byte j of the slot takes word byte (j - write_offset) mod 8
  logic [127:0] enable_shift;
  logic [63:0]  byte_enable;
  logic [63:0]  data_rotated;

  assign enable_shift = {120'd0, write_mask} << write_offset;
  assign byte_enable  = enable_shift[63:0] | enable_shift[127:64];

  assign data_rotated = (word << (8 * write_offset[2:0])) | (word >> (64 - 8 * write_offset[2:0]));

  // slot words of eight bytes, each clocked only when it is written or cleared. A pass that ends the stream
  // may leave bytes here, which the next message start clears
  logic [7:0] word_load;
  logic [7:0] word_clk;

  for (genvar w = 0; w < 8; w++) begin : g_slot_word
    assign word_load[w] = pass_enable && (|byte_enable[8*w +: 8] || slot_clear);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .clk_gated   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      for (int j = 8 * w; j < 8 * w + 8; j++) begin
        if (byte_enable[j]) begin
          slot[8*j +: 8] <= data_rotated[8*(j%8) +: 8];
        end else if (slot_clear) begin
          slot[8*j +: 8] <= 8'd0;
        end
      end
    end
  end

  // stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      just_ended  <= 1'b0;
      current     <= 3'd0;
      rr_next     <= 3'd0;
      inflight    <= 1'b0;
      queue_count <= 2'd0;
      fetch_left  <= 9'd0;
    end else begin
      just_ended <= running && stream_end;

      if (select) begin
        running     <= 1'b1;
        current     <= chosen;
        rr_next     <= chosen + 3'd1;
        fetch_addr  <= parse_pos[chosen][10:3];
        fetch_left  <= first_words;
        room        <= committed_q[chosen];
        burst       <= 4'd0;
        cursor      <= parse_pos[chosen][2:0];
        phase       <= in_datagram[chosen] ? LEN_HI : HEADER;
        header_count <= 5'd0;
      end

      if (running && stream_end) begin
        running     <= 1'b0;
        inflight    <= 1'b0;
        queue_count <= 2'd0;
      end else begin
        inflight    <= rd_req && rd_grant;
        queue_count <= queue_count + 2'(inflight) - 2'(pass_enable && pop);
      end

      if (rd_req && rd_grant) begin
        fetch_addr <= fetch_addr + 8'd1;
        fetch_left <= fetch_left - 9'd1;
      end

      if (pass_ok) begin
        phase  <= phase_next;
        cursor <= cursor_next;
        if (phase == HEADER) begin
          header_count <= header_count + 5'(header_take);
        end
        if (phase == LEN_HI && cursor == 3'd7) begin
          len_hi <= word_byte(word, cursor);
        end
        if (slot_clear) begin
          msg_len <= length[6:0];
        end
        if (body_seen && !msg_done) begin
          body_pos  <= body_base + 6'(body_take);
          body_left <= body_need - 7'(body_take);
        end
        if (msg_done) begin
          header_count <= 5'd0;
          room         <= room - 12'(unit_len);
        end
      end

      if (header_ok) begin
        phase        <= header_only ? HEADER : LEN_HI;
        header_count <= 5'd0;
        room         <= room - 12'd20;
      end

      if ((msg_out || header_ok) && burst != 4'hf) begin
        burst <= burst + 4'd1;
      end
    end
  end

  // read data queue
  logic [1:0] push_index;

  assign push_index = queue_count - 2'(pass_enable && pop);

  always_ff @(posedge clk) begin
    if (pass_enable && pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    if (inflight) begin
      queue[push_index] <= rd_data;
    end
  end

  // updates of the current session
  logic [31:0] pos_next;
  logic [63:0] seq_next;
  logic [15:0] left_next;

  assign pos_next  = parse_pos[current] + (header_ok ? 32'd20 : 32'(unit_len));
  assign seq_next  = header_ok ? header_first : next_seq[current] + 64'd1;
  assign left_next = header_ok ? header_count_field : msgs_left[current] - 16'd1;

  // session state, a restart takes priority over the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        parse_pos[s] <= 32'd0;
        known_len[s] <= 7'd0;
      end
      in_datagram <= '0;
      len_known   <= '0;
      error_flag  <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (session_restart[s]) begin
          parse_pos[s]   <= expected[s];
          in_datagram[s] <= 1'b0;
          len_known[s]   <= 1'b0;
          error_flag[s]  <= 1'b0;
        end else if (running && current == 3'(s)) begin
          if (parse_fault) begin
            error_flag[s] <= 1'b1;
          end
          if (pass_enable && short_message && !bad_length) begin
            len_known[s] <= 1'b1;
            known_len[s] <= length[6:0];
          end
          if (msg_out) begin
            parse_pos[s] <= pos_next;
            len_known[s] <= 1'b0;
            if (msgs_left[s] == 16'd1) begin
              in_datagram[s] <= 1'b0;
            end
          end
          if (header_ok) begin
            parse_pos[s]   <= pos_next;
            in_datagram[s] <= !header_only;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!session_restart[s] && running && current == 3'(s)) begin
        if (msg_out || header_ok) begin
          next_seq[s]  <= seq_next;
          msgs_left[s] <= left_next;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      stat_message <= 1'b0;
    end else begin
      stat_message <= out_valid && wr_ready;
      if (out_valid && wr_ready) begin
        out_valid <= 1'b0;
      end
      if (msg_out) begin
        out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (msg_out) begin
      out_seq <= next_seq[current];
    end
  end

  // replay error event
  logic [2:0]  evt_session;
  logic [31:0] evt_pos;

  assign evt_type = EVT_REPLAY_ERROR;
  assign evt_info = {29'd0, evt_session};
  assign evt_seq  = {32'd0, evt_pos};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid   <= 1'b0;
      evt_session <= 3'd0;
      evt_pos     <= 32'd0;
    end else begin
      evt_valid <= parse_fault;
      if (parse_fault) begin
        evt_session <= current;
        evt_pos     <= parse_pos[current];
      end
    end
  end

endmodule
